# Release 2.0, the 100 MHz grade: release 1.2's function laid out anew from synthesis in rev A's
# outline, with rev A's pins. The stages of flow/flow.mk run again in the grade's own build folder,
# from the grade's source copy and constraints, with the settings below.

# The grade's folders, description and constraints are named in grade/grade_function.mk.
GRADE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')

# Synthesis aims at 7.0 ns. At the grade's own 10 ns it keeps the correlator's ripple adders, eight
# full adders deep, which miss the clock after layout; at 7.0 ns both correlator stages come out
# near 6.6 ns of cells for 7% more cells (runs/grade_synthesis.rst).
GRADE_SYNTH_PERIOD := 7.0

# The grade has no rev B, so both SRAM rows move south into rev B's strip, the lower by two grid
# steps and the upper by one. The strip grows by 6.9 um at the shared channel's mouth, and the north
# margin doubles to 15.6 um for the wires that pass between the arm and the field's east end. The
# supply pins stay rev A's. Global placement spreads cells out of congested tiles. Global routing
# holds back 30% of met2 for pin access, not 35%, since the shared channel, which the dec_* bus fills,
# has no cells, and it routes every net once more after the last repairs (runs/grade_layout.rst).
GRADE_LOWER_ROW_DROP := 2
GRADE_UPPER_ROW_DROP := 1
GRADE_PLACE_ROUTABILITY := 1
GRADE_ROUTE_MET2_ADJUSTMENT := 0.3

# Placement plan of the arm, empty for the flow's own regions (ARM_PLAN in flow/flow.mk)
GRADE_ARM_PLAN ?=

# The grade's arm holds 7% more cells than 1.0's and went through detailed routing with no violation
# at 66.7% (runs/grade_layout.rst), which is its bound in the arm check.
GRADE_ARM_ROUTED_DENSITY := 66.7

# The read capture's hold against the SRAM's rising edge is timed from placement on, so every layout
# stage reads the estimated SRAM view (eco/eco.mk), and the flow places the spare clusters.
GRADE_FLOW = FLOW_DIR=$(GRADE_DIR) SIGNOFF_CONFIG=$(GRADE_CONFIG) RTL_FILES="$(GRADE_RTL_FILES)" \
    FUNC_SDC=$(GRADE_FUNC_SDC) FLOW_SDC=flow/anhinga_sdi_100mhz.sdc STAGE_SRAM_LIB=$(ECO_SRAM_LIB) \
    SYNTH_PERIOD=$(GRADE_SYNTH_PERIOD) SPARE_CLUSTERS=1 SCAN_CHECK_DIR=$(GRADE_DIR)/scancheck \
    OUTLINE_LOWER_ROW_DROP=$(GRADE_LOWER_ROW_DROP) OUTLINE_UPPER_ROW_DROP=$(GRADE_UPPER_ROW_DROP) \
    PLACE_ROUTABILITY=$(GRADE_PLACE_ROUTABILITY) ARM_PLAN=$(GRADE_ARM_PLAN) ROUTE_MET2_ADJUSTMENT=$(GRADE_ROUTE_MET2_ADJUSTMENT) ROUTE_FINAL_FULL=1 \
    WEST_ARM_ROUTED_DENSITY=$(GRADE_ARM_ROUTED_DENSITY)

GRADE_STAGE_TARGETS := synth floorplan place-global place clock-tree route-global route finish gds \
                       congestion equivalence signoff-early floorplan-check flow-checks
.PHONY: grade grade-supply-feeds grade-picture grade-signoff grade-own-checks grade-scan-shift grade-xprop grade-clock-check \
        grade-compare-pins grade-compare-pins-test grade-floorplan-spares-test $(addprefix grade-,$(GRADE_STAGE_TARGETS))

# Each stage of the flow under the grade's settings, as grade-synth, grade-place and so on
$(addprefix grade-,$(GRADE_STAGE_TARGETS)): grade-%: grade-design $(ECO_SRAM_LIB)
	$(MAKE) --no-print-directory $* $(GRADE_FLOW)

grade: grade-gds

# The grade's feed points, renewed from its routed layout after the straps move
grade-supply-feeds: grade-gds
	cp $(GRADE_DIR)/$(DESIGN_TOP).feeds.toml signoff/anhinga_sdi_100mhz.feeds.toml

# Picture of the grade's layout
grade-picture: grade-gds
	$(MAKE) --no-print-directory picture $(GRADE_FLOW) PICTURE_OUT=doc/anhinga_sdi_100mhz_layout.png

# Own checks of the grade's routed layout

# Every pin identical to 1.2 rev A's: its place, layer, shape and order
GRADE_PINS_BEFORE := $(ECO12_DIR)/$(DESIGN_TOP).routed.def
GRADE_PINS_AFTER := $(GRADE_DIR)/$(DESIGN_TOP).routed.def

# Refused: the grade's pins with one north pin moved by a track
grade-compare-pins-test: grade-gds eco-1-2
	python3 tests/make_moved_pin.py --def $(GRADE_PINS_AFTER) --out $(GRADE_DIR)/moved_pin.def
	! python3 scripts/compare_pins.py --before $(GRADE_PINS_BEFORE) --after $(GRADE_DIR)/moved_pin.def \
	    --strip-um 0 > $(GRADE_DIR)/moved_pin.log 2>&1
	grep -q '^FAIL: .* north pin' $(GRADE_DIR)/moved_pin.log
	@echo "grade pin comparison test: a moved north pin refused"

grade-compare-pins: grade-compare-pins-test
	python3 scripts/compare_pins.py --before $(GRADE_PINS_BEFORE) --after $(GRADE_PINS_AFTER) --strip-um 0

# Scan shift through every chain of the routed netlist, with the flow's own chain and spare lists
grade-scan-shift: grade-gds
	$(MAKE) --no-print-directory scan-shift $(GRADE_FLOW) SCAN_CHAIN_LIST=$(GRADE_DIR)/scan_chains.txt \
	    SCAN_SPARES=$(GRADE_DIR)/spare_cells.txt

# The four-state reset run of the 1.2 copy's testbench, on the grade's RTL, with all five causes
# enabled. The refused copy is 1.2's (xprop-1-2-test), as the grade's RTL is 1.2's.
grade-xprop: grade-design xprop-1-2-test
	$(MAKE) --no-print-directory xprop RTL_FILES="$(GRADE_RTL_FILES)" XPROP_TB=$(GRADE_SRC)/tests/xprop_tb.sv \
	    SCAN_CHECK_DIR=$(GRADE_DIR)/scancheck

# The floorplan check with the grade's spare list must refuse a list that leaves one spare flop out.
grade-floorplan-spares-test: grade-place
	@mkdir -p $(GRADE_DIR)/floorplan-test
	awk '!done && $$3 ~ /df/ { done = 1; next } 1' $(GRADE_DIR)/spare_cells.txt > $(GRADE_DIR)/floorplan-test/spares_short.txt
	! python3 scripts/floorplan_check.py --def $(GRADE_DIR)/$(DESIGN_TOP).placed.def --outline $(GRADE_DIR)/outline.tcl \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(GRADE_DIR)/views/$(SRAM).lef --chains $(GRADE_DIR)/scan_chains.txt \
	    --flow-settings flow/common.tcl flow/4_pins.tcl flow/5_grid.tcl --before-tree \
	    --spares $(GRADE_DIR)/floorplan-test/spares_short.txt > $(GRADE_DIR)/floorplan-test/spares_short.log 2>&1
	grep -q '1 scan flops in no chain, such as spare_' $(GRADE_DIR)/floorplan-test/spares_short.log
	@echo "grade floorplan test: a spare list one flop short refused"

# Clock trees at three corners, on the routed database with the estimated SRAM view
grade-clock-check: grade-gds
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(GRADE_DIR)/14_finish.odb CLOCK_DIR=$(GRADE_DIR)/clockcheck \
	    CLOCK_SRAM_LIB=$(ECO_SRAM_LIB) FUNC_SDC=$(GRADE_FUNC_SDC)

# Every own check runs; the target fails if any of them fails.
GRADE_CHECKS := grade-rtl-equivalence grade-netlist-equivalence grade-floorplan-spares-test grade-floorplan-check grade-flow-checks \
                grade-scan-shift grade-xprop grade-clock-check grade-compare-pins
grade-own-checks: grade-gds
	@status=0; \
	for check in $(GRADE_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

grade-signoff: grade-gds eco-1-2
	@status=0; \
	$(SIGNOFF) run $(GRADE_CONFIG) -j 8 --out $(SIGNOFF_RUNS)/grade || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	exit $$status

# Hand-off views of the grade (GDS, routed database and DEF, LEF abstract, Liberty and SPEF by corner,
# netlist, SDC of both modes, pin table) into build/handoff/grade, its functional SDC being the
# grade's, and their check
GRADE_HANDOFF = HANDOFF_DIR=$(HANDOFF_ROOT)/grade HANDOFF_DB=$(GRADE_DIR)/14_finish.odb \
    HANDOFF_SOURCE_DEF=$(GRADE_DIR)/$(DESIGN_TOP).routed.def HANDOFF_SOURCE_GDS=$(GRADE_DIR)/$(DESIGN_TOP).gds \
    HANDOFF_SOURCE_NETLIST=$(GRADE_DIR)/$(DESIGN_TOP).routed.v HANDOFF_SRAM_LIB=$(ECO_SRAM_LIB) FUNC_SDC=$(GRADE_FUNC_SDC)

.PHONY: handoff-grade handoff-check-grade
handoff-grade: grade-gds $(ECO_SRAM_LIB)
	$(MAKE) --no-print-directory handoff-views $(GRADE_HANDOFF)

handoff-check-grade: handoff-grade
	$(MAKE) --no-print-directory handoff-check-views $(GRADE_HANDOFF)

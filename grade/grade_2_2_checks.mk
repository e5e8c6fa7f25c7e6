# Checks and hand-off of release 2.2, both revisions of the 100 MHz grade with the planned clock tree
# (grade/grade_2_2.mk)

GRADE22_DEF := $(GRADE22_DIR)/$(DESIGN_TOP).routed.def
GRADE22_NETLIST := $(GRADE22_DIR)/$(DESIGN_TOP).routed.v
GRADE22_DB := $(GRADE22_DIR)/14_finish.odb
GRADE22_CHECK_DIR := $(GRADE22_DIR)/checks
GRADE22_REVB_DEF := $(GRADE22_REVB_DIR)/$(DESIGN_TOP).routed.def
GRADE22_REVB_NETLIST := $(GRADE22_REVB_DIR)/$(DESIGN_TOP).routed.v
GRADE22_REVB_DB := $(GRADE22_REVB_DIR)/4_finish.odb
GRADE_CLOCK_REPORTS = $(foreach corner,$(CLOCK_CORNERS),$(GRADE_DIR)/clockcheck/clock_$(corner).rpt)
GRADE22_CLOCK_REPORTS = $(foreach corner,$(CLOCK_CORNERS),$(GRADE22_CHECK_DIR)/clockcheck/clock_$(corner).rpt)

.PHONY: grade-2-2-supply-feeds grade-revb-2-2-supply-feeds grade-2-2-own-checks grade-revb-2-2-own-checks \
        grade-2-2-signoff grade-revb-2-2-signoff grade-2-2-compare-pins grade-2-2-compare-pins-test \
        grade-2-2-scan-shift grade-2-2-clock-check grade-2-2-sram-ties grade-2-2-floorplan-check \
        grade-2-2-flow-checks grade-revb-2-2-clock-check grade-revb-2-2-picture \
        handoff-grade-2-2 handoff-check-grade-2-2 handoff-grade-revb-2-2 handoff-check-grade-revb-2-2

grade-revb-2-2-supply-feeds: grade-revb-2-2
	cp $(GRADE22_REVB_DIR)/$(DESIGN_TOP).feeds.toml signoff/anhinga_sdi_revb_100mhz_2_2.feeds.toml

# Pins
# Rev A is a drop-in for 2.0: every pin identical in place, layer, shape and order.
grade-2-2-compare-pins-test: grade-2-2 grade-gds
	@mkdir -p $(GRADE22_CHECK_DIR)
	python3 tests/make_moved_pin.py --def $(GRADE22_DEF) --out $(GRADE22_CHECK_DIR)/moved_pin.def
	! python3 scripts/compare_pins.py --before $(GRADE_PINS_AFTER) --after $(GRADE22_CHECK_DIR)/moved_pin.def \
	    --strip-um 0 > $(GRADE22_CHECK_DIR)/moved_pin.log 2>&1
	grep -q '^FAIL: .* north pin' $(GRADE22_CHECK_DIR)/moved_pin.log
	@echo "2.2 pin comparison test: a moved north pin refused"

grade-2-2-compare-pins: grade-2-2-compare-pins-test
	python3 scripts/compare_pins.py --before $(GRADE_PINS_AFTER) --after $(GRADE22_DEF) --strip-um 0

# Scan shift through every chain of the routed netlist, with the grade's chain and spare lists
grade-2-2-scan-shift: grade-2-2
	$(MAKE) --no-print-directory scan-shift SHIFT_NETLIST=$(GRADE22_NETLIST) SCAN_CHAIN_LIST=$(GRADE22_DIR)/scan_chains.txt \
	    SCAN_SPARES=$(GRADE22_DIR)/spare_cells.txt SCAN_CHECK_DIR=$(GRADE22_CHECK_DIR)/scancheck

# Clock trees at three corners, each clock's mean arrival held to 2.0's, whose reports the grade's
# clock check writes
grade-2-2-clock-check: grade-2-2 grade-clock-check
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(GRADE22_DB) CLOCK_DIR=$(GRADE22_CHECK_DIR)/clockcheck \
	    CLOCK_SRAM_LIB=$(ECO_SRAM_LIB) FUNC_SDC=$(GRADE_FUNC_SDC) CLOCK_CHECK_ARGS="--reference $(GRADE_CLOCK_REPORTS) --reference-key clock-reference-2-2"

# SRAM port-1 ties of both revisions; make sram-ties holds every layout's
grade-2-2-sram-ties: grade-2-2 grade-revb-2-2
	$(MAKE) --no-print-directory sram-ties SRAM_TIE_NETLISTS="$(GRADE22_NETLIST) $(GRADE22_REVB_NETLIST)" \
	    SRAM_TIES_TEST_NETLIST=$(GRADE22_NETLIST)

# Floorplan, arm and channels, on the routed layout with the grade's outline, as for rev B
GRADE22_FLOORPLAN_ARGS = --outline $(GRADE_DIR)/outline.tcl --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
    --chains $(GRADE22_DIR)/scan_chains.txt --spares $(GRADE22_DIR)/spare_cells.txt \
    --flow-settings flow/common.tcl flow/4_pins.tcl flow/5_grid.tcl
grade-2-2-floorplan-check: grade-2-2
	python3 scripts/floorplan_check.py --def $(GRADE22_DEF) $(GRADE22_FLOORPLAN_ARGS)

grade-2-2-flow-checks: grade-2-2
	python3 scripts/utilization.py --def $(GRADE22_DEF) --lef $(CELL_LEF) --lef $(SRAM_LEF)
	python3 scripts/west_arm.py --def $(GRADE22_DEF) --outline $(GRADE_DIR)/outline.tcl --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	    --routed-density $(GRADE_REVB_ARM_ROUTED_DENSITY)

# Every own check of rev A; the four-state run, the RTL proofs and the floorplan tests are the grade's.
GRADE22_CHECKS := grade-2-2-compare-pins grade-2-2-scan-shift grade-2-2-clock-check grade-2-2-sram-ties \
                  grade-2-2-floorplan-check grade-2-2-flow-checks
grade-2-2-own-checks: grade-2-2
	@status=0; \
	for check in $(GRADE22_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

grade-2-2-signoff: grade-2-2 grade-gds
	@status=0; \
	$(SIGNOFF) run $(GRADE22_CONFIG) -j 8 --out $(SIGNOFF_RUNS)/grade_2_2 || status=1; \
	$(MAKE) --no-print-directory grade-2-2-own-checks || status=1; \
	exit $$status

# Rev B of 2.2 runs 2.1 rev B's checks on its own layout: pins against 2.2 rev A and against 2.1 rev B,
# whose pins are 1.2 rev B's, the tie distance, and its clocks held to 2.0's and to 2.2 rev A's.
GRADE22_REVB_CHECK_VARS = GRADE_REVB_DIR=$(GRADE22_REVB_DIR) GRADE_REVB_START_DEF=$(GRADE22_DEF) \
    REVB12_DEF=$(GRADE_REVB_DEF)
grade-revb-2-2-clock-check: grade-revb-2-2 grade-2-2-clock-check
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(GRADE22_REVB_DB) CLOCK_DIR=$(GRADE22_REVB_DIR)/checks/clockcheck \
	    CLOCK_SRAM_LIB=$(ECO_SRAM_LIB) FUNC_SDC=$(GRADE_FUNC_SDC) \
	    CLOCK_CHECK_ARGS="--reference $(GRADE_CLOCK_REPORTS) --reference-key clock-reference-revb-2-2 \
	        --match $(GRADE22_CLOCK_REPORTS) --match-key clock-match-revb-2-2"

GRADE22_REVB_CHECKS := $(filter-out grade-revb-clock-check,$(GRADE_REVB_CHECKS))
grade-revb-2-2-own-checks: grade-revb-2-2 grade-revb revb-1-2
	@status=0; \
	for check in $(GRADE22_REVB_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(GRADE22_REVB_CHECK_VARS) || { echo "own check failed: 2.2 $$check"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory grade-revb-2-2-clock-check || { echo "own check failed: grade-revb-2-2-clock-check"; status=1; }; \
	exit $$status

grade-revb-2-2-signoff: grade-revb-2-2
	@status=0; \
	$(SIGNOFF) run $(GRADE22_REVB_CONFIG) -j 8 --out $(SIGNOFF_RUNS)/grade_revb_2_2 || status=1; \
	$(MAKE) --no-print-directory grade-revb-2-2-own-checks || status=1; \
	exit $$status

# Picture of rev B's layout, with the grade's regions
grade-revb-2-2-picture: grade-revb-2-2
	python3 flow/picture.py --def $(GRADE22_REVB_DEF) --regions-def $(GRADE_DIR)/$(DESIGN_TOP).global.def \
	    --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(GRADE_DIR)/views/$(SRAM).lef \
	    --top $(DESIGN_TOP) --highlight '^clk_(root|trunk|node|branch|sram|delay|pad)' --out doc/anhinga_sdi_revb_100mhz_2_2_layout.png

# Hand-off views of both revisions into build/handoff/grade_2_2 and grade_revb_2_2, with the grade's
# functional constraints and the estimated SRAM view, and their checks
GRADE22_HANDOFF = HANDOFF_DIR=$(HANDOFF_ROOT)/grade_2_2 HANDOFF_DB=$(GRADE22_DB) \
    HANDOFF_SOURCE_DEF=$(GRADE22_DEF) HANDOFF_SOURCE_GDS=$(GRADE22_DIR)/$(DESIGN_TOP).gds \
    HANDOFF_SOURCE_NETLIST=$(GRADE22_NETLIST) HANDOFF_SRAM_LIB=$(ECO_SRAM_LIB) FUNC_SDC=$(GRADE_FUNC_SDC)
GRADE22_REVB_HANDOFF = HANDOFF_DIR=$(HANDOFF_ROOT)/grade_revb_2_2 HANDOFF_DB=$(GRADE22_REVB_DB) \
    HANDOFF_SOURCE_DEF=$(GRADE22_REVB_DEF) HANDOFF_SOURCE_GDS=$(GRADE22_REVB_DIR)/$(DESIGN_TOP).gds \
    HANDOFF_SOURCE_NETLIST=$(GRADE22_REVB_NETLIST) HANDOFF_SRAM_LIB=$(ECO_SRAM_LIB) FUNC_SDC=$(GRADE_FUNC_SDC)

# Each revision's views carry a note of the arrivals that 2.2 changes (integration notes).
handoff-grade-2-2: grade-2-2 $(ECO_SRAM_LIB)
	$(MAKE) --no-print-directory handoff-views $(GRADE22_HANDOFF)
	@mkdir -p $(HANDOFF_ROOT)/grade_2_2/clocks
	cp grade/handoff/clocks_2_2.rst $(HANDOFF_ROOT)/grade_2_2/clocks/README.rst

handoff-check-grade-2-2: handoff-grade-2-2
	$(MAKE) --no-print-directory handoff-check-views $(GRADE22_HANDOFF)

handoff-grade-revb-2-2: grade-revb-2-2 $(ECO_SRAM_LIB)
	$(MAKE) --no-print-directory handoff-views $(GRADE22_REVB_HANDOFF)
	@mkdir -p $(HANDOFF_ROOT)/grade_revb_2_2/clocks
	cp grade/handoff/clocks_2_2.rst $(HANDOFF_ROOT)/grade_revb_2_2/clocks/README.rst

handoff-check-grade-revb-2-2: handoff-grade-revb-2-2
	$(MAKE) --no-print-directory handoff-check-views $(GRADE22_REVB_HANDOFF)

# The trees by level, for runs/: 2.0's and 2.2's at their tree stage on placement estimates, and
# their routed layouts with sign-off's power from the runs that GRADE_POWER_RUN and
# GRADE22_POWER_RUN name
GRADE_POWER_RUN ?= $(SIGNOFF_RUNS)/grade
GRADE22_POWER_RUN ?= $(SIGNOFF_RUNS)/grade_2_2
GRADE22_LEVELS_DIR := $(GRADE22_CHECK_DIR)/levels
GRADE22_LEVELS_ARGS = CLOCK_SRAM_LIB=$(ECO_SRAM_LIB) FUNC_SDC=$(GRADE_FUNC_SDC)
.PHONY: grade-2-2-clock-levels
grade-2-2-clock-levels: grade-2-2 grade-gds
	$(MAKE) --no-print-directory clock-levels $(GRADE22_LEVELS_ARGS) CLOCK_LEVELS_DB=$(GRADE_DIR)/11_clock_tree.odb \
	    CLOCK_LEVELS_OUT=$(GRADE22_LEVELS_DIR)/tree_2_0.txt CLOCK_LEVELS_TITLE="2.0 tree stage, tt, placement estimates"
	$(MAKE) --no-print-directory clock-levels $(GRADE22_LEVELS_ARGS) CLOCK_LEVELS_DB=$(GRADE22_DIR)/11_clock_tree.odb \
	    CLOCK_LEVELS_OUT=$(GRADE22_LEVELS_DIR)/tree_2_2.txt CLOCK_LEVELS_TITLE="2.2 tree stage, tt, placement estimates"
	$(MAKE) --no-print-directory clock-levels $(GRADE22_LEVELS_ARGS) CLOCK_LEVELS_DB=$(GRADE_DIR)/14_finish.odb \
	    CLOCK_LEVELS_OUT=$(GRADE22_LEVELS_DIR)/routed_2_0.txt CLOCK_LEVELS_SIGNOFF=$(GRADE_POWER_RUN)/power/instances.tsv \
	    CLOCK_LEVELS_TITLE="2.0 routed, tt, routed wire; sign-off power from $(GRADE_POWER_RUN)"
	$(MAKE) --no-print-directory clock-levels $(GRADE22_LEVELS_ARGS) CLOCK_LEVELS_DB=$(GRADE22_DB) \
	    CLOCK_LEVELS_OUT=$(GRADE22_LEVELS_DIR)/routed_2_2.txt CLOCK_LEVELS_SIGNOFF=$(GRADE22_POWER_RUN)/power/instances.tsv \
	    CLOCK_LEVELS_TITLE="2.2 routed, tt, routed wire; sign-off power from $(GRADE22_POWER_RUN)"
	{ echo "# Clock trees by level, written by scripts/clock_levels.tcl and scripts/clock_level_table.py"; \
	  echo "# (make grade-2-2-clock-levels); write it again, never edit it."; \
	  for table in tree_2_0 tree_2_2 routed_2_0 routed_2_2; do echo; cat $(GRADE22_LEVELS_DIR)/$$table.txt; done; } \
	    > runs/clock_levels_2_2.txt

# Timing correlation of 2.2 rev A with sign-off. The routed database is timed in each mode at the slow
# corner (setup) and the fast one (hold), one session each, on four sets of parasitics: the router's
# extraction as the ECO stage reads it, after the constraints (eco_order) and before them (eco), the
# same with the kit's via resistances (vias), and OpenROAD's extraction of the routed DEF as sign-off
# extracts it (def). Nothing is written into the layout. CORRELATION_SIGNOFF names a sign-off run of
# the same routed DEF, which the table checks. tools/tools.mk runs the router's sessions.
CORRELATION_DB ?= $(GRADE22_DB)
CORRELATION_DEF ?= $(GRADE22_DEF)
CORRELATION_SIGNOFF ?= $(SIGNOFF_RUNS)/grade_2_2
CORRELATION_SRAM_LIB ?= $(ECO_SRAM_LIB)
CORRELATION_SRAM_LEF ?= $(SRAM_LEF)
CORRELATION_DIR ?= $(GRADE22_CHECK_DIR)/correlation
CORRELATION_TABLE ?= runs/timing_correlation_2_2.txt
CORRELATION_SDC_func := $(GRADE_FUNC_SDC)
CORRELATION_SDC_shift := constraints/shift.sdc
CORRELATION_CORNERS := ss_100C_1v60 ff_n40C_1v95
CORRELATION_SIDE_ss_100C_1v60 := max
CORRELATION_SIDE_ff_n40C_1v95 := min
CORRELATION_SESSIONS := $(foreach method,eco eco_order vias def,$(foreach mode,func shift,$(foreach corner,$(CORRELATION_CORNERS),\
    $(CORRELATION_DIR)/$(method)/$(mode)_$(corner)/session.txt)))

.PHONY: grade-2-2-timing-correlation grade-2-2-timing-correlation-test grade-2-2-timing-correlation-sessions

# Sign-off's paths of each mode and corner, read from its reports
$(CORRELATION_DIR)/pairs/func_ss_100C_1v60.txt $(CORRELATION_DIR)/pairs/shift_ss_100C_1v60.txt \
$(CORRELATION_DIR)/pairs/func_ff_n40C_1v95.txt $(CORRELATION_DIR)/pairs/shift_ff_n40C_1v95.txt &: scripts/timing_correlation.py
	python3 scripts/timing_correlation.py pairs --signoff $(CORRELATION_SIGNOFF) --out-dir $(CORRELATION_DIR)/pairs

# Each corner as sign-off extracts it, from the routed DEF
$(CORRELATION_DIR)/spef/def_%.spef: $(CORRELATION_DEF) scripts/extract_spef.tcl scripts/cut_resistance.tcl
	test -f "$(RC_RULES_$*)" -a -f "$(KIT_TECH_LEF)"
	@mkdir -p $(@D)
	EXTRACT_LEFS="$(TECH_LEF) $(CELL_LEF) $(CORRELATION_SRAM_LEF)" EXTRACT_DEF=$(CORRELATION_DEF) \
	    EXTRACT_CUT_LEF=$(KIT_TECH_LEF) EXTRACT_CORNER=$* EXTRACT_RC_RULES=$(RC_RULES_$*) EXTRACT_SPEF=$@ \
	    $(OPENROAD) -threads 4 -exit -no_init scripts/extract_spef.tcl > $(@D)/def_$*.log 2>&1 \
	    || (tail -20 $(@D)/def_$*.log; exit 1)

# The tabulator must refuse a report cut short inside a path, a missing report and an unreadable row
grade-2-2-timing-correlation-test:
	python3 tests/timing_correlation_test.py

grade-2-2-timing-correlation-sessions: $(CORRELATION_SESSIONS)

# Every session runs again on each call, two side by side at four threads each.
grade-2-2-timing-correlation: grade-2-2-timing-correlation-test
	@for input in $(CORRELATION_DB) $(CORRELATION_DEF) $(CORRELATION_SIGNOFF)/report.json; do \
	    test -f $$input || { echo "missing $$input: make grade-2-2 and make signoff write it"; exit 1; }; done
	rm -rf $(CORRELATION_DIR)
	$(MAKE) --no-print-directory -j 2 grade-2-2-timing-correlation-sessions
	python3 scripts/timing_correlation.py table --signoff $(CORRELATION_SIGNOFF) --sessions $(CORRELATION_DIR) \
	    --database $(CORRELATION_DB) --def-file $(CORRELATION_DEF) --def-key $(GRADE22_DEF) \
	    --signoff-name $(basename $(notdir $(GRADE22_CONFIG))) \
	    --target grade-2-2-timing-correlation --out $(CORRELATION_TABLE)

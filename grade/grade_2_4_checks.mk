# Checks and hand-off of release 2.4, both revisions of the 100 MHz grade with 1.3's change
# (grade/grade_2_4.mk)

GRADE24_DB := $(GRADE24_DIR)/2_route.odb
GRADE24_DEF := $(GRADE24_DIR)/$(DESIGN_TOP).routed.def
GRADE24_ROUTED := $(GRADE24_DIR)/$(DESIGN_TOP).routed.v
GRADE24_CHECK_DIR := $(GRADE24_DIR)/checks
GRADE24_REVB_DB := $(GRADE24_REVB_DIR)/2_route.odb
GRADE24_REVB_DEF := $(GRADE24_REVB_DIR)/$(DESIGN_TOP).routed.def
GRADE24_REVB_ROUTED := $(GRADE24_REVB_DIR)/$(DESIGN_TOP).routed.v
GRADE24_REVB_CHECK_DIR := $(GRADE24_REVB_DIR)/checks
GRADE24_CLOCK_REPORTS = $(foreach corner,$(CLOCK_CORNERS),$(GRADE24_CHECK_DIR)/clockcheck/clock_$(corner).rpt)

.PHONY: grade-2-4-own-checks grade-revb-2-4-own-checks grade-2-4-signoff grade-revb-2-4-signoff \
        grade-2-4-compare-pins grade-2-4-compare-pins-test grade-2-4-scan-trace-test grade-2-4-scan-shift \
        grade-2-4-clock-check grade-2-4-sram-ties grade-2-4-floorplan-check grade-2-4-flow-checks \
        grade-revb-2-4-clock-check handoff-grade-2-4 handoff-check-grade-2-4 handoff-grade-revb-2-4 \
        handoff-check-grade-revb-2-4

# Pins and outline
# Rev A is still a drop-in for 2.0: every pin identical in place, layer, shape and order, and the same
# outline. Refused first: a moved north pin, and the notch moved 1 um east.
grade-2-4-compare-pins-test: grade-2-4 grade-gds
	@mkdir -p $(GRADE24_CHECK_DIR)
	python3 tests/make_moved_pin.py --def $(GRADE24_DEF) --out $(GRADE24_CHECK_DIR)/moved_pin.def
	! python3 scripts/compare_pins.py --before $(GRADE_PINS_AFTER) --after $(GRADE24_CHECK_DIR)/moved_pin.def \
	    --strip-um 0 > $(GRADE24_CHECK_DIR)/moved_pin.log 2>&1
	grep -q '^FAIL: .* north pin' $(GRADE24_CHECK_DIR)/moved_pin.log
	sed '/^DIEAREA/s/ 699200 / 700200 /g' $(GRADE24_DEF) > $(GRADE24_CHECK_DIR)/moved_notch.def
	! cmp -s $(GRADE24_DEF) $(GRADE24_CHECK_DIR)/moved_notch.def
	! python3 scripts/compare_pins.py --before $(GRADE_PINS_AFTER) --after $(GRADE24_CHECK_DIR)/moved_notch.def \
	    --strip-um 0 > $(GRADE24_CHECK_DIR)/moved_notch.log 2>&1
	grep -q '^FAIL: the outline is ' $(GRADE24_CHECK_DIR)/moved_notch.log
	@echo "2.4 pin comparison test: a moved north pin and a moved notch refused"

grade-2-4-compare-pins: grade-2-4-compare-pins-test
	python3 scripts/compare_pins.py --before $(GRADE_PINS_AFTER) --after $(GRADE24_DEF) --strip-um 0

# Scan shift
# 2.4's chain list is 2.3's with the new length flops stitched in, and its tree keeps 2.3's root
# inverters, which the trace must still pass only in pairs.
GRADE24_TRACE_TEST_DIR := $(GRADE24_CHECK_DIR)/scan-trace-test
grade-2-4-scan-trace-test: grade-2-4
	@mkdir -p $(GRADE24_TRACE_TEST_DIR)
	sed -e '/clkinv_2 clk_delay_core_clk_0 /{s/clkinv_2/clkbuf_2/;n;s/\.Y(/.X(/}' $(GRADE24_ROUTED) \
	    > $(GRADE24_TRACE_TEST_DIR)/odd_inverters.v
	! cmp -s $(GRADE24_ROUTED) $(GRADE24_TRACE_TEST_DIR)/odd_inverters.v
	! python3 scripts/scan_chains.py --netlist $(GRADE24_TRACE_TEST_DIR)/odd_inverters.v --chains $(GRADE24_DIR)/scan_chains.txt \
	    --reset-ports $(RESET_PORTS) --spares $(GRADE24_DIR)/spare_cells.txt --header $(GRADE24_TRACE_TEST_DIR)/odd.svh \
	    > $(GRADE24_TRACE_TEST_DIR)/odd_inverters.log 2>&1
	grep -q '^ERROR: chain 0 (core_clk): .* flops not clocked from core_clk' $(GRADE24_TRACE_TEST_DIR)/odd_inverters.log
	@echo "2.4 scan trace test: a core_clk root with an odd number of inverters refused"

grade-2-4-scan-shift: grade-2-4-scan-trace-test
	$(MAKE) --no-print-directory scan-shift SHIFT_NETLIST=$(GRADE24_ROUTED) SCAN_CHAIN_LIST=$(GRADE24_DIR)/scan_chains.txt \
	    SCAN_SPARES=$(GRADE24_DIR)/spare_cells.txt SCAN_CHECK_DIR=$(GRADE24_CHECK_DIR)/scancheck

# Clock trees at three corners, each clock's mean arrival held to 2.0's as for 2.3
grade-2-4-clock-check: grade-2-4 grade-clock-check
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(GRADE24_DB) CLOCK_DIR=$(GRADE24_CHECK_DIR)/clockcheck \
	    CLOCK_SRAM_LIB=$(ECO_SRAM_LIB) FUNC_SDC=$(GRADE_FUNC_SDC) \
	    CLOCK_CHECK_ARGS="--reference $(GRADE_CLOCK_REPORTS) --reference-key clock-reference-2-4"

# SRAM port-1 ties of both revisions
grade-2-4-sram-ties: grade-2-4 grade-revb-2-4
	$(MAKE) --no-print-directory sram-ties SRAM_TIE_NETLISTS="$(GRADE24_ROUTED) $(GRADE24_REVB_ROUTED)" \
	    SRAM_TIES_TEST_NETLIST=$(GRADE24_ROUTED)

SRAM_TIE_NETLISTS += $(GRADE24_ROUTED) $(GRADE24_REVB_ROUTED)

# Floorplan, arm and channels, on the routed layout with the grade's outline
GRADE24_FLOORPLAN_ARGS = --outline $(GRADE_DIR)/outline.tcl --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
    --chains $(GRADE24_DIR)/scan_chains.txt --spares $(GRADE24_DIR)/spare_cells.txt \
    --flow-settings flow/common.tcl flow/4_pins.tcl flow/5_grid.tcl
grade-2-4-floorplan-check: grade-2-4
	python3 scripts/floorplan_check.py --def $(GRADE24_DEF) $(GRADE24_FLOORPLAN_ARGS)

grade-2-4-flow-checks: grade-2-4
	python3 scripts/utilization.py --def $(GRADE24_DEF) --lef $(CELL_LEF) --lef $(SRAM_LEF)
	python3 scripts/west_arm.py --def $(GRADE24_DEF) --outline $(GRADE_DIR)/outline.tcl --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	    --routed-density $(GRADE_REVB_ARM_ROUTED_DENSITY)

# Every own check of rev A. The four-state run is 1.3's (xprop-1-3), whose RTL the 2.4 copy shares,
# and the floorplan tests are the grade's.
GRADE24_CHECKS := grade-2-4-compare-pins grade-2-4-scan-shift grade-2-4-clock-check grade-2-4-sram-ties \
                  grade-2-4-floorplan-check grade-2-4-flow-checks
grade-2-4-own-checks: grade-2-4
	@status=0; \
	for check in $(GRADE24_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

grade-2-4-signoff: grade-2-4 grade-gds
	@status=0; \
	$(SIGNOFF) run $(GRADE24_CONFIG) -j 8 --out $(SIGNOFF_RUNS)/grade_2_4 || status=1; \
	$(MAKE) --no-print-directory grade-2-4-own-checks || status=1; \
	exit $$status

# Rev B of 2.4 runs 2.1 rev B's checks on its own layout: pins against 2.4 rev A and against 2.1 rev B,
# the tie distance, and its clocks held to 2.0's and to 2.4 rev A's. Its chain and spare lists are
# rev A's, since the new flops are on 2.4's chains and not on the grade's.
GRADE24_REVB_CHECK_VARS = GRADE_REVB_DIR=$(GRADE24_REVB_DIR) GRADE_REVB_START_DEF=$(GRADE24_DEF) \
    REVB12_DEF=$(GRADE_REVB_DEF) GRADE_REVB_CHAINS=$(GRADE24_REVB_DIR)/scan_chains.txt \
    GRADE_REVB_SPARES=$(GRADE24_REVB_DIR)/spare_cells.txt
grade-revb-2-4-clock-check: grade-revb-2-4 grade-2-4-clock-check
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(GRADE24_REVB_DB) CLOCK_DIR=$(GRADE24_REVB_CHECK_DIR)/clockcheck \
	    CLOCK_SRAM_LIB=$(ECO_SRAM_LIB) FUNC_SDC=$(GRADE_FUNC_SDC) \
	    CLOCK_CHECK_ARGS="--reference $(GRADE_CLOCK_REPORTS) --reference-key clock-reference-revb-2-4 \
	        --match $(GRADE24_CLOCK_REPORTS) --match-key clock-match-revb-2-4"

GRADE24_REVB_CHECKS := $(filter-out grade-revb-clock-check,$(GRADE_REVB_CHECKS))
grade-revb-2-4-own-checks: grade-revb-2-4 grade-revb
	@status=0; \
	for check in $(GRADE24_REVB_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(GRADE24_REVB_CHECK_VARS) || { echo "own check failed: 2.4 $$check"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory grade-revb-2-4-clock-check || { echo "own check failed: grade-revb-2-4-clock-check"; status=1; }; \
	exit $$status

grade-revb-2-4-signoff: grade-revb-2-4 grade-revb
	@status=0; \
	$(SIGNOFF) run $(GRADE24_REVB_CONFIG) -j 8 --out $(SIGNOFF_RUNS)/grade_revb_2_4 || status=1; \
	$(MAKE) --no-print-directory grade-revb-2-4-own-checks || status=1; \
	exit $$status

# Hand-off views of both revisions into build/handoff/grade_2_4 and grade_revb_2_4, with the grade's
# functional constraints and the estimated SRAM view, and their checks
GRADE24_HANDOFF = HANDOFF_DIR=$(HANDOFF_ROOT)/grade_2_4 HANDOFF_DB=$(GRADE24_DB) \
    HANDOFF_SOURCE_DEF=$(GRADE24_DEF) HANDOFF_SOURCE_GDS=$(GRADE24_DIR)/$(DESIGN_TOP).gds \
    HANDOFF_SOURCE_NETLIST=$(GRADE24_ROUTED) HANDOFF_SRAM_LIB=$(ECO_SRAM_LIB) FUNC_SDC=$(GRADE_FUNC_SDC)
GRADE24_REVB_HANDOFF = HANDOFF_DIR=$(HANDOFF_ROOT)/grade_revb_2_4 HANDOFF_DB=$(GRADE24_REVB_DB) \
    HANDOFF_SOURCE_DEF=$(GRADE24_REVB_DEF) HANDOFF_SOURCE_GDS=$(GRADE24_REVB_DIR)/$(DESIGN_TOP).gds \
    HANDOFF_SOURCE_NETLIST=$(GRADE24_REVB_ROUTED) HANDOFF_SRAM_LIB=$(ECO_SRAM_LIB) FUNC_SDC=$(GRADE_FUNC_SDC)

# Each revision's views carry the note of 2.4's clock arrivals against 2.0's and 2.3's.
handoff-grade-2-4: grade-2-4 $(ECO_SRAM_LIB)
	$(MAKE) --no-print-directory handoff-views $(GRADE24_HANDOFF)
	@mkdir -p $(HANDOFF_ROOT)/grade_2_4/clocks
	cp grade/handoff/clocks_2_4.rst $(HANDOFF_ROOT)/grade_2_4/clocks/README.rst

handoff-check-grade-2-4: handoff-grade-2-4
	$(MAKE) --no-print-directory handoff-check-views $(GRADE24_HANDOFF)

handoff-grade-revb-2-4: grade-revb-2-4 $(ECO_SRAM_LIB)
	$(MAKE) --no-print-directory handoff-views $(GRADE24_REVB_HANDOFF)
	@mkdir -p $(HANDOFF_ROOT)/grade_revb_2_4/clocks
	cp grade/handoff/clocks_2_4.rst $(HANDOFF_ROOT)/grade_revb_2_4/clocks/README.rst

handoff-check-grade-revb-2-4: handoff-grade-revb-2-4
	$(MAKE) --no-print-directory handoff-check-views $(GRADE24_REVB_HANDOFF)

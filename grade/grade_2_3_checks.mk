# Checks and hand-off of release 2.3, both revisions of the 100 MHz grade with the clock tree set on
# extracted wires (grade/grade_2_3.mk)

GRADE23_DEF := $(GRADE23_DIR)/$(DESIGN_TOP).routed.def
GRADE23_NETLIST := $(GRADE23_DIR)/$(DESIGN_TOP).routed.v
GRADE23_DB := $(GRADE23_DIR)/14_finish.odb
GRADE23_CHECK_DIR := $(GRADE23_DIR)/checks
GRADE23_REVB_DEF := $(GRADE23_REVB_DIR)/$(DESIGN_TOP).routed.def
GRADE23_REVB_NETLIST := $(GRADE23_REVB_DIR)/$(DESIGN_TOP).routed.v
GRADE23_REVB_DB := $(GRADE23_REVB_DIR)/4_finish.odb
GRADE23_CLOCK_REPORTS = $(foreach corner,$(CLOCK_CORNERS),$(GRADE23_CHECK_DIR)/clockcheck/clock_$(corner).rpt)

.PHONY: grade-2-3-scan-trace-test grade-2-3-supply-feeds grade-revb-2-3-supply-feeds grade-2-3-own-checks grade-revb-2-3-own-checks \
        grade-2-3-signoff grade-revb-2-3-signoff grade-2-3-compare-pins grade-2-3-compare-pins-test \
        grade-2-3-scan-shift grade-2-3-clock-check grade-2-3-sram-ties grade-2-3-floorplan-check \
        grade-2-3-flow-checks grade-revb-2-3-clock-check grade-2-3-picture grade-revb-2-3-picture \
        handoff-grade-2-3 handoff-check-grade-2-3 handoff-grade-revb-2-3 handoff-check-grade-revb-2-3

# Feed points, renewed from each revision's routed layout
grade-2-3-supply-feeds: grade-2-3
	cp $(GRADE23_DIR)/$(DESIGN_TOP).feeds.toml signoff/anhinga_sdi_100mhz_2_3.feeds.toml

grade-revb-2-3-supply-feeds: grade-revb-2-3
	cp $(GRADE23_REVB_DIR)/$(DESIGN_TOP).feeds.toml signoff/anhinga_sdi_revb_100mhz_2_3.feeds.toml

# Pins
# Rev A is a drop-in for 2.0: every pin identical in place, layer, shape and order.
grade-2-3-compare-pins-test: grade-2-3 grade-gds
	@mkdir -p $(GRADE23_CHECK_DIR)
	python3 tests/make_moved_pin.py --def $(GRADE23_DEF) --out $(GRADE23_CHECK_DIR)/moved_pin.def
	! python3 scripts/compare_pins.py --before $(GRADE_PINS_AFTER) --after $(GRADE23_CHECK_DIR)/moved_pin.def \
	    --strip-um 0 > $(GRADE23_CHECK_DIR)/moved_pin.log 2>&1
	grep -q '^FAIL: .* north pin' $(GRADE23_CHECK_DIR)/moved_pin.log
	@echo "2.3 pin comparison test: a moved north pin refused"

grade-2-3-compare-pins: grade-2-3-compare-pins-test
	python3 scripts/compare_pins.py --before $(GRADE_PINS_AFTER) --after $(GRADE23_DEF) --strip-um 0

# Scan shift through every chain of the routed netlist, with the grade's chain and spare lists
grade-2-3-scan-shift: grade-2-3-scan-trace-test
	$(MAKE) --no-print-directory scan-shift SHIFT_NETLIST=$(GRADE23_NETLIST) SCAN_CHAIN_LIST=$(GRADE23_DIR)/scan_chains.txt \
	    SCAN_SPARES=$(GRADE23_DIR)/spare_cells.txt SCAN_CHECK_DIR=$(GRADE23_CHECK_DIR)/scancheck

# The chain trace passes core_clk's root inverters in pairs. With one of them made a buffer, the
# flops see the clock's complement and must be refused.
GRADE23_TRACE_TEST_DIR := $(GRADE23_CHECK_DIR)/scan-trace-test
grade-2-3-scan-trace-test: grade-2-3
	@mkdir -p $(GRADE23_TRACE_TEST_DIR)
	sed -e '/clkinv_2 clk_delay_core_clk_0 /{s/clkinv_2/clkbuf_2/;n;s/\.Y(/.X(/}' $(GRADE23_NETLIST) \
	    > $(GRADE23_TRACE_TEST_DIR)/odd_inverters.v
	! cmp -s $(GRADE23_NETLIST) $(GRADE23_TRACE_TEST_DIR)/odd_inverters.v
	! python3 scripts/scan_chains.py --netlist $(GRADE23_TRACE_TEST_DIR)/odd_inverters.v --chains $(GRADE23_DIR)/scan_chains.txt \
	    --reset-ports $(RESET_PORTS) --spares $(GRADE23_DIR)/spare_cells.txt --header $(GRADE23_TRACE_TEST_DIR)/odd.svh \
	    > $(GRADE23_TRACE_TEST_DIR)/odd_inverters.log 2>&1
	grep -q '^ERROR: chain 0 (core_clk): .* flops not clocked from core_clk' $(GRADE23_TRACE_TEST_DIR)/odd_inverters.log
	@echo "scan trace test: a core_clk root with an odd number of inverters refused"

# Clock trees at three corners, each clock's mean arrival held to 2.0's
grade-2-3-clock-check: grade-2-3 grade-clock-check
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(GRADE23_DB) CLOCK_DIR=$(GRADE23_CHECK_DIR)/clockcheck \
	    CLOCK_SRAM_LIB=$(ECO_SRAM_LIB) FUNC_SDC=$(GRADE_FUNC_SDC) CLOCK_CHECK_ARGS="--reference $(GRADE_CLOCK_REPORTS) --reference-key clock-reference-2-3"

# SRAM port-1 ties of both revisions
grade-2-3-sram-ties: grade-2-3 grade-revb-2-3
	$(MAKE) --no-print-directory sram-ties SRAM_TIE_NETLISTS="$(GRADE23_NETLIST) $(GRADE23_REVB_NETLIST)" \
	    SRAM_TIES_TEST_NETLIST=$(GRADE23_NETLIST)

# make sram-ties, which make signoff runs, holds 2.3's netlists beside every earlier layout's.
SRAM_TIE_NETLISTS += $(GRADE23_NETLIST) $(GRADE23_REVB_NETLIST)

# Floorplan, arm and channels, on the routed layout with the grade's outline
GRADE23_FLOORPLAN_ARGS = --outline $(GRADE_DIR)/outline.tcl --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
    --chains $(GRADE23_DIR)/scan_chains.txt --spares $(GRADE23_DIR)/spare_cells.txt \
    --flow-settings flow/common.tcl flow/4_pins.tcl flow/5_grid.tcl
grade-2-3-floorplan-check: grade-2-3
	python3 scripts/floorplan_check.py --def $(GRADE23_DEF) $(GRADE23_FLOORPLAN_ARGS)

grade-2-3-flow-checks: grade-2-3
	python3 scripts/utilization.py --def $(GRADE23_DEF) --lef $(CELL_LEF) --lef $(SRAM_LEF)
	python3 scripts/west_arm.py --def $(GRADE23_DEF) --outline $(GRADE_DIR)/outline.tcl --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	    --routed-density $(GRADE_REVB_ARM_ROUTED_DENSITY)

# Every own check of rev A; the four-state run, the RTL proofs and the floorplan tests are the grade's.
GRADE23_CHECKS := grade-2-3-compare-pins grade-2-3-scan-shift grade-2-3-clock-check grade-2-3-sram-ties \
                  grade-2-3-floorplan-check grade-2-3-flow-checks
grade-2-3-own-checks: grade-2-3
	@status=0; \
	for check in $(GRADE23_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

grade-2-3-signoff: grade-2-3 grade-gds
	@status=0; \
	$(SIGNOFF) run $(GRADE23_CONFIG) -j 8 --out $(SIGNOFF_RUNS)/grade_2_3 || status=1; \
	$(MAKE) --no-print-directory grade-2-3-own-checks || status=1; \
	exit $$status

# Rev B of 2.3 runs 2.1 rev B's checks on its own layout: pins against 2.3 rev A and against 2.1 rev B,
# the tie distance, and its clocks held to 2.0's and to 2.3 rev A's.
GRADE23_REVB_CHECK_VARS = GRADE_REVB_DIR=$(GRADE23_REVB_DIR) GRADE_REVB_START_DEF=$(GRADE23_DEF) \
    REVB12_DEF=$(GRADE_REVB_DEF)
grade-revb-2-3-clock-check: grade-revb-2-3 grade-2-3-clock-check
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(GRADE23_REVB_DB) CLOCK_DIR=$(GRADE23_REVB_DIR)/checks/clockcheck \
	    CLOCK_SRAM_LIB=$(ECO_SRAM_LIB) FUNC_SDC=$(GRADE_FUNC_SDC) \
	    CLOCK_CHECK_ARGS="--reference $(GRADE_CLOCK_REPORTS) --reference-key clock-reference-revb-2-3 \
	        --match $(GRADE23_CLOCK_REPORTS) --match-key clock-match-revb-2-3"

GRADE23_REVB_CHECKS := $(filter-out grade-revb-clock-check,$(GRADE_REVB_CHECKS))
grade-revb-2-3-own-checks: grade-revb-2-3 grade-revb
	@status=0; \
	for check in $(GRADE23_REVB_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(GRADE23_REVB_CHECK_VARS) || { echo "own check failed: 2.3 $$check"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory grade-revb-2-3-clock-check || { echo "own check failed: grade-revb-2-3-clock-check"; status=1; }; \
	exit $$status

grade-revb-2-3-signoff: grade-revb-2-3 grade-revb
	@status=0; \
	$(SIGNOFF) run $(GRADE23_REVB_CONFIG) -j 8 --out $(SIGNOFF_RUNS)/grade_revb_2_3 || status=1; \
	$(MAKE) --no-print-directory grade-revb-2-3-own-checks || status=1; \
	exit $$status

# Pictures of both revisions, with the grade's regions and the planned tree's buffers, gates excepted,
# marked in orange
GRADE23_PICTURE_ARGS = --regions-def $(GRADE_DIR)/$(DESIGN_TOP).global.def --tech $(KLAYOUT_TECH) \
    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(GRADE_DIR)/views/$(SRAM).lef --top $(DESIGN_TOP) \
    --highlight '^clk_(root|trunk|node|branch|sram|delay|pad)'
grade-2-3-picture: grade-2-3
	python3 flow/picture.py --def $(GRADE23_DEF) $(GRADE23_PICTURE_ARGS) --out doc/anhinga_sdi_100mhz_2_3_layout.png

grade-revb-2-3-picture: grade-revb-2-3
	python3 flow/picture.py --def $(GRADE23_REVB_DEF) $(GRADE23_PICTURE_ARGS) --out doc/anhinga_sdi_revb_100mhz_2_3_layout.png

# Hand-off views of both revisions into build/handoff/grade_2_3 and grade_revb_2_3, with the grade's
# functional constraints and the estimated SRAM view, and their checks
GRADE23_HANDOFF = HANDOFF_DIR=$(HANDOFF_ROOT)/grade_2_3 HANDOFF_DB=$(GRADE23_DB) \
    HANDOFF_SOURCE_DEF=$(GRADE23_DEF) HANDOFF_SOURCE_GDS=$(GRADE23_DIR)/$(DESIGN_TOP).gds \
    HANDOFF_SOURCE_NETLIST=$(GRADE23_NETLIST) HANDOFF_SRAM_LIB=$(ECO_SRAM_LIB) FUNC_SDC=$(GRADE_FUNC_SDC)
GRADE23_REVB_HANDOFF = HANDOFF_DIR=$(HANDOFF_ROOT)/grade_revb_2_3 HANDOFF_DB=$(GRADE23_REVB_DB) \
    HANDOFF_SOURCE_DEF=$(GRADE23_REVB_DEF) HANDOFF_SOURCE_GDS=$(GRADE23_REVB_DIR)/$(DESIGN_TOP).gds \
    HANDOFF_SOURCE_NETLIST=$(GRADE23_REVB_NETLIST) HANDOFF_SRAM_LIB=$(ECO_SRAM_LIB) FUNC_SDC=$(GRADE_FUNC_SDC)

# Each revision's views carry the note of its clock arrivals against 2.0's and 2.2's (integration notes).
handoff-grade-2-3: grade-2-3 $(ECO_SRAM_LIB)
	$(MAKE) --no-print-directory handoff-views $(GRADE23_HANDOFF)
	@mkdir -p $(HANDOFF_ROOT)/grade_2_3/clocks
	cp grade/handoff/clocks_2_3.rst $(HANDOFF_ROOT)/grade_2_3/clocks/README.rst

handoff-check-grade-2-3: handoff-grade-2-3
	$(MAKE) --no-print-directory handoff-check-views $(GRADE23_HANDOFF)

handoff-grade-revb-2-3: grade-revb-2-3 $(ECO_SRAM_LIB)
	$(MAKE) --no-print-directory handoff-views $(GRADE23_REVB_HANDOFF)
	@mkdir -p $(HANDOFF_ROOT)/grade_revb_2_3/clocks
	cp grade/handoff/clocks_2_3.rst $(HANDOFF_ROOT)/grade_revb_2_3/clocks/README.rst

handoff-check-grade-revb-2-3: handoff-grade-revb-2-3
	$(MAKE) --no-print-directory handoff-check-views $(GRADE23_REVB_HANDOFF)

# The trees by level, for runs/: 2.2's and 2.3's at their tree stage on placement estimates, and their
# routed layouts with sign-off's power from the runs that GRADE22_POWER_RUN and GRADE23_POWER_RUN name
GRADE23_POWER_RUN ?= $(SIGNOFF_RUNS)/grade_2_3
GRADE23_LEVELS_DIR := $(GRADE23_CHECK_DIR)/levels
.PHONY: grade-2-3-clock-levels
grade-2-3-clock-levels: grade-2-3 grade-2-2
	$(MAKE) --no-print-directory clock-levels $(GRADE22_LEVELS_ARGS) CLOCK_LEVELS_DB=$(GRADE22_DIR)/11_clock_tree.odb \
	    CLOCK_LEVELS_OUT=$(GRADE23_LEVELS_DIR)/tree_2_2.txt CLOCK_LEVELS_TITLE="2.2 tree stage, tt, placement estimates"
	$(MAKE) --no-print-directory clock-levels $(GRADE22_LEVELS_ARGS) CLOCK_LEVELS_DB=$(GRADE23_DIR)/11_clock_tree.odb \
	    CLOCK_LEVELS_OUT=$(GRADE23_LEVELS_DIR)/tree_2_3.txt CLOCK_LEVELS_TITLE="2.3 tree stage, tt, placement estimates"
	$(MAKE) --no-print-directory clock-levels $(GRADE22_LEVELS_ARGS) CLOCK_LEVELS_DB=$(GRADE22_DB) \
	    CLOCK_LEVELS_OUT=$(GRADE23_LEVELS_DIR)/routed_2_2.txt CLOCK_LEVELS_SIGNOFF=$(GRADE22_POWER_RUN)/power/instances.tsv \
	    CLOCK_LEVELS_TITLE="2.2 routed, tt, routed wire; sign-off power from $(GRADE22_POWER_RUN)"
	$(MAKE) --no-print-directory clock-levels $(GRADE22_LEVELS_ARGS) CLOCK_LEVELS_DB=$(GRADE23_DB) \
	    CLOCK_LEVELS_OUT=$(GRADE23_LEVELS_DIR)/routed_2_3.txt CLOCK_LEVELS_SIGNOFF=$(GRADE23_POWER_RUN)/power/instances.tsv \
	    CLOCK_LEVELS_TITLE="2.3 routed, tt, routed wire; sign-off power from $(GRADE23_POWER_RUN)"
	{ echo "# Clock trees by level, written by scripts/clock_levels.tcl and scripts/clock_level_table.py"; \
	  echo "# (make grade-2-3-clock-levels); write it again, never edit it."; \
	  for table in tree_2_2 tree_2_3 routed_2_2 routed_2_3; do echo; cat $(GRADE23_LEVELS_DIR)/$$table.txt; done; } \
	    > runs/clock_levels_2_3.txt

# Timing correlation of 2.3 rev A with its sign-off, by 2.2's sessions (grade/grade_2_2_checks.mk) on
# 2.3's layout. GRADE23_CORRELATION_SIGNOFF names a sign-off run of 2.3 rev A's routed DEF.
GRADE23_CORRELATION_SIGNOFF ?= $(SIGNOFF_RUNS)/grade_2_3
GRADE23_CORRELATION_DIR := $(GRADE23_CHECK_DIR)/correlation
GRADE23_CORRELATION_TABLE := runs/timing_correlation_2_3.txt
GRADE23_CORRELATION = CORRELATION_DB=$(GRADE23_DB) CORRELATION_DEF=$(GRADE23_DEF) \
    CORRELATION_SIGNOFF=$(GRADE23_CORRELATION_SIGNOFF) CORRELATION_DIR=$(GRADE23_CORRELATION_DIR) \
    CORRELATION_TABLE=$(GRADE23_CORRELATION_TABLE)

.PHONY: grade-2-3-timing-correlation

# Every session runs again on each call, two side by side at four threads each.
grade-2-3-timing-correlation: grade-2-2-timing-correlation-test
	@for input in $(GRADE23_DB) $(GRADE23_DEF) $(GRADE23_CORRELATION_SIGNOFF)/report.json; do \
	    test -f $$input || { echo "missing $$input: make grade-2-3 and make signoff write it"; exit 1; }; done
	rm -rf $(GRADE23_CORRELATION_DIR)
	$(MAKE) --no-print-directory -j 2 grade-2-2-timing-correlation-sessions $(GRADE23_CORRELATION)
	python3 scripts/timing_correlation.py table --signoff $(GRADE23_CORRELATION_SIGNOFF) \
	    --sessions $(GRADE23_CORRELATION_DIR) --database $(GRADE23_DB) --def-file $(GRADE23_DEF) --def-key $(GRADE23_DEF) \
	    --signoff-name $(basename $(notdir $(GRADE23_CONFIG))) --layout "2.3 rev A" \
	    --target grade-2-3-timing-correlation --out $(GRADE23_CORRELATION_TABLE)

# Checks and hand-off of release 2.1, rev B of the 100 MHz grade, whose cut grade/grade_revb.mk makes

GRADE_REVB_CHECK_DIR ?= $(GRADE_REVB_DIR)/checks

# Rev B keeps the grade's chains in their order and its spares, so both lists are the grade's.
GRADE_REVB_START_DEF := $(GRADE_DIR)/$(DESIGN_TOP).routed.def
GRADE_REVB_CHAINS := $(GRADE_DIR)/scan_chains.txt
GRADE_REVB_SPARES := $(GRADE_DIR)/spare_cells.txt
REVB12_DEF := $(REVB12_DIR)/$(DESIGN_TOP).routed.def

.PHONY: grade-revb-supply-feeds grade-revb-own-checks grade-revb-signoff grade-revb-compare-pins \
        grade-revb-compare-pins-test grade-revb-scan-shift grade-revb-clock-check grade-revb-sram-ties \
        grade-revb-floorplan-check grade-revb-floorplan-check-test grade-revb-flow-checks grade-revb-west-arm-test \
        grade-revb-tie-distance grade-revb-tie-distance-test handoff-grade-revb handoff-check-grade-revb

# Feed points, renewed from rev B's routed layout
grade-revb-supply-feeds: grade-revb
	cp $(GRADE_REVB_FEEDS) signoff/anhinga_sdi_revb_100mhz.feeds.toml

# Outline of the checks
# Rev B keeps rev A's coordinates, with the die starting at the strip's top. The outline model gives
# its SRAM rows: the lower row back at 1.x's place (39.66 um) and the upper row one grid step south, at
# the grade's 544.3 um. GRADE_REVB_UPPER_ROW_DROP = 0 puts the upper row at 1.x's place as well.
GRADE_REVB_UPPER_ROW_DROP ?= 1
GRADE_REVB_OUTLINE := $(GRADE_REVB_CHECK_DIR)/outline.tcl
GRADE_REVB_STRIP = $(shell sed -n 's/^set revb_strip //p' $(GRADE_REVB_OUTLINE))

$(GRADE_REVB_OUTLINE): flow/outline.py FORCE
	@mkdir -p $(@D)
	python3 flow/outline.py --cell-area-um2 $(OUTLINE_CELL_AREA) --allowance-um2 $(OUTLINE_ALLOWANCE) \
	    --west-cell-area-um2 $(OUTLINE_WEST_AREA) --arm-density $(OUTLINE_ARM_DENSITY) \
	    --strip-use $(OUTLINE_STRIP_USE) --lower-row-drop 0 --upper-row-drop $(GRADE_REVB_UPPER_ROW_DROP) \
	    --tcl $@.new > $(@D)/outline.txt
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Pins
# Against the grade's rev A, south pins moved north by the strip in their order and all else
# identical; against 1.2 rev B, every pin identical, the supply straps' pins included.
GRADE_REVB_PINS_DIR := $(GRADE_REVB_CHECK_DIR)/pins

# Refused: a north pin moved by a track, a south pin left at rev A's edge, and the vccd1 pin moved
# by a track against 1.2 rev B
grade-revb-compare-pins-test: $(GRADE_REVB_DEF) $(GRADE_REVB_START_DEF) $(REVB12_DEF) $(GRADE_REVB_OUTLINE)
	@mkdir -p $(GRADE_REVB_PINS_DIR)
	python3 tests/make_moved_pin.py --def $(GRADE_REVB_DEF) --out $(GRADE_REVB_PINS_DIR)/moved_north.def
	! python3 scripts/compare_pins.py --before $(GRADE_REVB_START_DEF) --after $(GRADE_REVB_PINS_DIR)/moved_north.def \
	    --strip-um $(GRADE_REVB_STRIP) > $(GRADE_REVB_PINS_DIR)/moved_north.log 2>&1
	grep -q '^FAIL: s_axi_awvalid: north pin' $(GRADE_REVB_PINS_DIR)/moved_north.log
	python3 tests/make_moved_pin.py --def $(GRADE_REVB_DEF) --pin dec_valid --south-um $(GRADE_REVB_STRIP) \
	    --out $(GRADE_REVB_PINS_DIR)/south_left.def
	! python3 scripts/compare_pins.py --before $(GRADE_REVB_START_DEF) --after $(GRADE_REVB_PINS_DIR)/south_left.def \
	    --strip-um $(GRADE_REVB_STRIP) > $(GRADE_REVB_PINS_DIR)/south_left.log 2>&1
	grep -q '^FAIL: dec_valid: south pin' $(GRADE_REVB_PINS_DIR)/south_left.log
	python3 tests/make_moved_pin.py --def $(GRADE_REVB_DEF) --pin vccd1 --out $(GRADE_REVB_PINS_DIR)/moved_supply.def
	! python3 scripts/compare_pins.py --before $(REVB12_DEF) --after $(GRADE_REVB_PINS_DIR)/moved_supply.def \
	    --strip-um 0 > $(GRADE_REVB_PINS_DIR)/moved_supply.log 2>&1
	grep -q '^FAIL: vccd1: supply pin' $(GRADE_REVB_PINS_DIR)/moved_supply.log
	@echo "grade rev B pin comparison test: a moved north pin, an unmoved south pin and a moved supply pin refused"

grade-revb-compare-pins: grade-revb-compare-pins-test
	python3 scripts/compare_pins.py --before $(GRADE_REVB_START_DEF) --after $(GRADE_REVB_DEF) --strip-um $(GRADE_REVB_STRIP)
	python3 scripts/compare_pins.py --before $(REVB12_DEF) --after $(GRADE_REVB_DEF) --strip-um 0

# Scan shift through every chain of rev B's routed netlist
grade-revb-scan-shift: $(GRADE_REVB_NETLIST) $(GRADE_REVB_CHAINS) $(GRADE_REVB_SPARES)
	$(MAKE) --no-print-directory scan-shift SHIFT_NETLIST=$(GRADE_REVB_NETLIST) SCAN_CHAIN_LIST=$(GRADE_REVB_CHAINS) \
	    SCAN_SPARES=$(GRADE_REVB_SPARES) SCAN_CHECK_DIR=$(GRADE_REVB_CHECK_DIR)/scancheck

# Clock trees at three corners, with the estimated SRAM view and the grade's constraints
grade-revb-clock-check: $(GRADE_REVB_DB) $(ECO_SRAM_LIB)
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(GRADE_REVB_DB) CLOCK_DIR=$(GRADE_REVB_CHECK_DIR)/clockcheck \
	    CLOCK_SRAM_LIB=$(ECO_SRAM_LIB) FUNC_SDC=$(GRADE_FUNC_SDC)

# SRAM port-1 ties of rev B alone, refusing rev B's own netlist with one clk1 on a tie-low net first;
# make sram-ties holds every layout's
grade-revb-sram-ties: $(GRADE_REVB_NETLIST)
	$(MAKE) --no-print-directory sram-ties SRAM_TIE_NETLISTS=$(GRADE_REVB_NETLIST) SRAM_TIES_TEST_NETLIST=$(GRADE_REVB_NETLIST)

# SRAM tie distance
# The cut places the moved row's ties again within 75 um of the nearest pin that each drives. The
# upper row, which the cut leaves, stands within that limit as well (72.6 um in 2.0 and 2.1 rev B),
# so every SRAM tie is held to it. Another rev B layout names its own DEF and folder.
GRADE_REVB_TIE_DEF ?= $(GRADE_REVB_DEF)
GRADE_REVB_TIE_DIR ?= $(GRADE_REVB_CHECK_DIR)/ties
GRADE_REVB_TIE_ARGS = --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(KIT_SRAM)/lef/$(SRAM).lef --max-um 75

# Refused: the layout with one tie of the lower row moved 30 um north into the central strip
grade-revb-tie-distance-test: $(GRADE_REVB_TIE_DEF)
	@mkdir -p $(GRADE_REVB_TIE_DIR)
	python3 tests/make_far_tie.py --def $(GRADE_REVB_TIE_DEF) --out $(GRADE_REVB_TIE_DIR)/far_tie.def
	! python3 scripts/tie_distance.py --def $(GRADE_REVB_TIE_DIR)/far_tie.def $(GRADE_REVB_TIE_ARGS) \
	    > $(GRADE_REVB_TIE_DIR)/far_tie.log 2>&1
	grep -q '^FAIL: u_deinterleaver.g_bank\[3\].u_low.u_macro_tie1 at ' $(GRADE_REVB_TIE_DIR)/far_tie.log
	@echo "grade rev B tie distance test: a lower-row tie moved 30 um away from its pins refused"

grade-revb-tie-distance: grade-revb-tie-distance-test
	python3 scripts/tie_distance.py --def $(GRADE_REVB_TIE_DEF) $(GRADE_REVB_TIE_ARGS)

# Floorplan
# Rev B has no placed layout of its own, so the check reads the routed one, with no allowance for the
# tree. Utilization is held to the specification's 48% for rev B under revb-utilization, which the
# pending list carries with its bound.
REVB_UTILIZATION := 48
GRADE_REVB_FLOORPLAN_ARGS = --outline $(GRADE_REVB_OUTLINE) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
    --chains $(GRADE_REVB_CHAINS) --spares $(GRADE_REVB_SPARES) --flow-settings flow/common.tcl flow/4_pins.tcl flow/5_grid.tcl \
    --utilization $(REVB_UTILIZATION) --utilization-key revb-utilization
GRADE_REVB_FLOORPLAN_DIR := $(GRADE_REVB_CHECK_DIR)/floorplan

# Refused: the bad floorplan of tests/cases, and rev B with a south pin left at rev A's edge
grade-revb-floorplan-check-test: $(GRADE_REVB_DEF) $(GRADE_REVB_OUTLINE) $(SRAM_LEF)
	@mkdir -p $(GRADE_REVB_FLOORPLAN_DIR)
	python3 tests/floorplan_check_test.py $(GRADE_REVB_FLOORPLAN_ARGS)
	python3 tests/make_moved_pin.py --def $(GRADE_REVB_DEF) --pin dec_valid --south-um $(GRADE_REVB_STRIP) \
	    --out $(GRADE_REVB_FLOORPLAN_DIR)/south_left.def
	! python3 scripts/floorplan_check.py --def $(GRADE_REVB_FLOORPLAN_DIR)/south_left.def $(GRADE_REVB_FLOORPLAN_ARGS) \
	    > $(GRADE_REVB_FLOORPLAN_DIR)/south_left.log 2>&1
	grep -q 'pin dec_valid is not on the south edge' $(GRADE_REVB_FLOORPLAN_DIR)/south_left.log
	@echo "grade rev B floorplan test: a flipped SRAM and a south pin left at rev A's edge refused"

grade-revb-floorplan-check: grade-revb-floorplan-check-test
	python3 scripts/floorplan_check.py --def $(GRADE_REVB_DEF) $(GRADE_REVB_FLOORPLAN_ARGS)

# Arm and channels
# The arm is checked routed, so its bound is the density of the grade's own routed arm, 69.6% by
# scripts/west_arm.py on the routed DEF of the release 2.0 build, which routed with no violation. The
# placed bound (66.7%) leaves out the tree and hold buffers. No congestion report is read: the cut
# database is routed incrementally with no trial route of a placed design, and sign-off's routing
# check judges the result.
GRADE_REVB_ARM_ROUTED_DENSITY := 69.6
GRADE_REVB_ARM_ARGS = --outline $(GRADE_REVB_OUTLINE) --lef $(CELL_LEF) --lef $(SRAM_LEF)

# Refused: rev B with 9,000 um2 of the field's cells moved into the arm, three points of its density
grade-revb-west-arm-test: $(GRADE_REVB_DEF) $(GRADE_REVB_OUTLINE) $(SRAM_LEF)
	@mkdir -p $(GRADE_REVB_FLOORPLAN_DIR)
	python3 tests/make_dense_arm.py --def $(GRADE_REVB_DEF) $(GRADE_REVB_ARM_ARGS) --area-um2 9000 \
	    --out $(GRADE_REVB_FLOORPLAN_DIR)/dense_arm.def
	! python3 scripts/west_arm.py --def $(GRADE_REVB_FLOORPLAN_DIR)/dense_arm.def $(GRADE_REVB_ARM_ARGS) \
	    --routed-density $(GRADE_REVB_ARM_ROUTED_DENSITY) --pending /dev/null > $(GRADE_REVB_FLOORPLAN_DIR)/dense_arm.log 2>&1
	grep -q '^FAIL     west-arm-density' $(GRADE_REVB_FLOORPLAN_DIR)/dense_arm.log
	@echo "grade rev B arm test: a denser arm refused"

grade-revb-flow-checks: grade-revb-west-arm-test
	python3 scripts/utilization.py --def $(GRADE_REVB_DEF) --lef $(CELL_LEF) --lef $(SRAM_LEF)
	python3 scripts/west_arm.py --def $(GRADE_REVB_DEF) $(GRADE_REVB_ARM_ARGS) --routed-density $(GRADE_REVB_ARM_ROUTED_DENSITY)

# All own checks
# The four-state run and the RTL proof are the grade's, whose RTL rev B shares. Every check runs; the
# target fails if any of them fails.
GRADE_REVB_CHECKS := grade-revb-compare-pins grade-revb-scan-shift grade-revb-clock-check grade-revb-sram-ties \
                     grade-revb-tie-distance grade-revb-floorplan-check grade-revb-flow-checks
grade-revb-own-checks: grade-revb revb-1-2
	@status=0; \
	for check in $(GRADE_REVB_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

grade-revb-signoff: grade-revb revb-1-2
	@status=0; \
	$(SIGNOFF) run $(GRADE_REVB_CONFIG) -j 8 --out $(SIGNOFF_RUNS)/grade_revb || status=1; \
	$(MAKE) --no-print-directory grade-revb-own-checks || status=1; \
	exit $$status

# Hand-off views of rev B into build/handoff/grade_revb, with the grade's functional constraints and
# the estimated SRAM view, and their check
GRADE_REVB_HANDOFF = HANDOFF_DIR=$(HANDOFF_ROOT)/grade_revb HANDOFF_DB=$(GRADE_REVB_DB) \
    HANDOFF_SOURCE_DEF=$(GRADE_REVB_DEF) HANDOFF_SOURCE_GDS=$(GRADE_REVB_GDS) \
    HANDOFF_SOURCE_NETLIST=$(GRADE_REVB_NETLIST) HANDOFF_SRAM_LIB=$(ECO_SRAM_LIB) FUNC_SDC=$(GRADE_FUNC_SDC)

handoff-grade-revb: grade-revb $(ECO_SRAM_LIB)
	$(MAKE) --no-print-directory handoff-views $(GRADE_REVB_HANDOFF)

handoff-check-grade-revb: handoff-grade-revb
	$(MAKE) --no-print-directory handoff-check-views $(GRADE_REVB_HANDOFF)

# Checks of release 1.3, both revisions (eco/eco_1_3.mk)

ECO13_DB := $(ECO13_DIR)/2_route.odb
ECO13_DEF := $(ECO13_DIR)/$(DESIGN_TOP).routed.def
ECO13_ROUTED := $(ECO13_DIR)/$(DESIGN_TOP).routed.v
ECO13_CHECK_DIR := $(ECO13_DIR)/checks
REVB13_DB := $(REVB13_DIR)/2_route.odb
REVB13_DEF := $(REVB13_DIR)/$(DESIGN_TOP).routed.def
REVB13_ROUTED := $(REVB13_DIR)/$(DESIGN_TOP).routed.v
REVB13_CHECK_DIR := $(REVB13_DIR)/checks

.PHONY: eco-1-3-own-checks revb-1-3-checks signoff-1-3 revb-1-3-signoff eco-1-3-scan-shift eco-1-3-clock-check \
        xprop-1-3 xprop-1-3-test sram-ties-1-3 compare-pins-1-3 compare-pins-1-3-test revb-1-3-scan-shift \
        revb-1-3-clock-check revb-1-3-sram-ties revb-1-3-tie-distance

# Scan shift
# The new length flops stand on rev A's chains, and rev B takes the same list.
eco-1-3-scan-shift: eco-1-3
	$(MAKE) --no-print-directory scan-shift SHIFT_NETLIST=$(ECO13_ROUTED) SCAN_CHAIN_LIST=$(ECO13_DIR)/scan_chains.txt \
	    SCAN_SPARES=$(ECO13_DIR)/spare_cells.txt SCAN_CHECK_DIR=$(ECO13_CHECK_DIR)/scancheck

revb-1-3-scan-shift: revb-1-3
	$(MAKE) --no-print-directory scan-shift SHIFT_NETLIST=$(REVB13_ROUTED) SCAN_CHAIN_LIST=$(REVB13_DIR)/scan_chains.txt \
	    SCAN_SPARES=$(REVB13_DIR)/spare_cells.txt SCAN_CHECK_DIR=$(REVB13_CHECK_DIR)/scancheck

# Clock trees at three corners, with the estimated SRAM view
eco-1-3-clock-check: eco-1-3
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(ECO13_DB) CLOCK_DIR=$(ECO13_CHECK_DIR)/clockcheck \
	    CLOCK_SRAM_LIB=$(ECO_SRAM_LIB)

revb-1-3-clock-check: revb-1-3
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(REVB13_DB) CLOCK_DIR=$(REVB13_CHECK_DIR)/clockcheck \
	    CLOCK_SRAM_LIB=$(ECO_SRAM_LIB)

# Four-state reset run of the 1.3 copy, with 1.2's testbench
ECO13_XPROP_TB := $(ECO13_SRC)/tests/xprop_tb.sv
xprop-1-3: eco-1-3-source xprop-1-3-test
	$(MAKE) --no-print-directory xprop RTL_FILES="$(ECO13_RTL_FILES)" XPROP_TB=$(ECO13_XPROP_TB) \
	    SCAN_CHECK_DIR=$(ECO13_CHECK_DIR)/scancheck

# The length register has no reset and is read only once loaded. A copy that loads it at the block
# count's wrap never loads it at all, so its dec_cw_start must turn unknown at the first delivered
# branch 15.
XPROP13_WRAP_LOAD := $(ECO13_CHECK_DIR)/xprop_wrap_load
XPROP13_WRAP_LOAD_FILES = $(patsubst $(ECO13_SRC)/%,$(XPROP13_WRAP_LOAD)/%,$(ECO13_RTL_FILES))

$(XPROP13_WRAP_LOAD)/rtl/deinterleaver.sv: $(ECO13_DESIGN) tests/cases/xprop_1_3_wrap_load.patch
	rm -rf $(XPROP13_WRAP_LOAD)
	mkdir -p $(XPROP13_WRAP_LOAD)
	cp -r $(ECO13_SRC)/rtl $(XPROP13_WRAP_LOAD)/
	patch -d $(XPROP13_WRAP_LOAD) -p1 --no-backup-if-mismatch < tests/cases/xprop_1_3_wrap_load.patch

xprop-1-3-test: $(XPROP13_WRAP_LOAD)/rtl/deinterleaver.sv
	$(MAKE) --no-print-directory xprop-refused RTL_FILES="$(XPROP13_WRAP_LOAD_FILES)" XPROP_TB=$(ECO13_XPROP_TB) \
	    XPROP_REFUSED_DIR=$(XPROP13_WRAP_LOAD) XPROP_REFUSED_MESSAGE='^ERROR: dec_cw_start unknown in core cycle'
	@echo "xprop 1.3 test: the copy that loads the codeword length at the wrap refused"

# SRAM port-1 ties of each revision, with that revision's netlist as the refused input; make
# sram-ties holds both beside every earlier layout's
sram-ties-1-3: eco-1-3
	$(MAKE) --no-print-directory sram-ties SRAM_TIE_NETLISTS=$(ECO13_ROUTED) SRAM_TIES_TEST_NETLIST=$(ECO13_ROUTED)

revb-1-3-sram-ties: revb-1-3
	$(MAKE) --no-print-directory sram-ties SRAM_TIE_NETLISTS=$(REVB13_ROUTED) SRAM_TIES_TEST_NETLIST=$(REVB13_ROUTED)

SRAM_TIE_NETLISTS += $(ECO13_ROUTED) $(REVB13_ROUTED)

# Rev B's pins against rev A's: south pins moved north by the strip in their order, all else identical
compare-pins-1-3-test: eco-1-3 revb-1-3
	@mkdir -p $(REVB13_CHECK_DIR)
	python3 tests/make_moved_pin.py --def $(REVB13_DEF) --out $(REVB13_CHECK_DIR)/moved_pin.def
	! python3 scripts/compare_pins.py --before $(ECO13_DEF) --after $(REVB13_CHECK_DIR)/moved_pin.def \
	    --strip-um $(REVB_STRIP) > $(REVB13_CHECK_DIR)/moved_pin.log 2>&1
	grep -q '^FAIL: .* north pin' $(REVB13_CHECK_DIR)/moved_pin.log
	@echo "1.3 pin comparison test: a moved north pin refused"

compare-pins-1-3: compare-pins-1-3-test
	python3 scripts/compare_pins.py --before $(ECO13_DEF) --after $(REVB13_DEF) --strip-um $(REVB_STRIP)

# Rev B's SRAM ties, held to the 75 um of the grade's rev B (grade/grade_revb_checks.mk)
revb-1-3-tie-distance: revb-1-3
	$(MAKE) --no-print-directory grade-revb-tie-distance GRADE_REVB_TIE_DEF=$(REVB13_DEF) \
	    GRADE_REVB_TIE_DIR=$(REVB13_CHECK_DIR)/ties

# Own checks of each revision. Every check runs, and the target fails if any of them fails.
ECO13_CHECKS := eco-1-3-scan-shift eco-1-3-clock-check xprop-1-3 sram-ties-1-3
eco-1-3-own-checks: eco-1-3
	@status=0; \
	for check in $(ECO13_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

REVB13_CHECKS := compare-pins-1-3 revb-1-3-scan-shift revb-1-3-clock-check revb-1-3-sram-ties revb-1-3-tie-distance
revb-1-3-checks: revb-1-3
	@status=0; \
	for check in $(REVB13_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

# Sign-off of each revision with its own checks
signoff-1-3: eco-1-3
	@status=0; \
	$(SIGNOFF) run $(ECO13_CONFIG) -j 8 --out $(SIGNOFF_RUNS)/eco_1_3 || status=1; \
	$(MAKE) --no-print-directory eco-1-3-own-checks || status=1; \
	exit $$status

revb-1-3-signoff: eco-1-3 revb-1-3
	@status=0; \
	$(SIGNOFF) run $(REVB13_CONFIG) -j 8 --out $(SIGNOFF_RUNS)/revb_1_3 || status=1; \
	$(MAKE) --no-print-directory revb-1-3-checks || status=1; \
	exit $$status

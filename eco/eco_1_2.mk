# Release 1.2: the ERASURE interrupt cause and ID version 0x03, made in the metal layers alone on
# the spare cells of release 1.1's routed layout. Releases 1.0 and 1.1 stay as they are; the 1.2
# RTL and bench changes are patches applied on top of 1.1's patched copy.

ECO12_DIR ?= build/eco_1_2
REVB12_DIR ?= build/revb_1_2
ECO12_SRC := $(ECO12_DIR)/src
ECO12_PATCHES := eco/rtl_1_2.patch eco/bench_1_2.patch eco/xprop_1_2.patch
ECO12_DESIGN := $(ECO12_SRC)/design.json
export ECO12_DIR REVB12_DIR

.PHONY: eco-1-2-source

# 1.1's patched copy with the four-state bench beside it, then the 1.2 patches
eco-1-2-source: $(ECO12_DESIGN)
$(ECO12_DESIGN): $(ECO_DESIGN) $(ECO12_PATCHES) tests/xprop_tb.sv
	rm -rf $(ECO12_SRC)
	mkdir -p $(ECO12_SRC)/tests
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO12_SRC)/
	cp tests/xprop_tb.sv $(ECO12_SRC)/tests/
	for patch in $(ECO12_PATCHES); do patch -d $(ECO12_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's|"rtl/|"$(ECO12_SRC)/rtl/|' -e 's|"tb/|"$(ECO12_SRC)/tb/|' design.json > $@.new
	mv $@.new $@

# Synthesis of the 1.2 RTL with 1.0's script and settings: the netlist that equivalence holds the
# 1.2 layout to
ECO12_SYNTH_DIR := $(ECO12_DIR)/synth
ECO12_NETLIST := $(ECO12_SYNTH_DIR)/$(DESIGN_TOP).v
ECO12_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO12_DESIGN)"))["files"]))')

.PHONY: eco-1-2-synth
eco-1-2-synth: $(ECO12_NETLIST)
$(ECO12_DIR)/synth.inputs: $(ECO12_DESIGN) $(SRAM_LIB) FORCE
	@python3 flow/stamp.py $@ tools/synth.tcl $(ECO12_RTL_FILES) $(FUNC_SDC) $(CELL_LIB) $(SRAM_LIB) $(SRAM_LEF)

# The ECO's stages, on 1.1 rev A's routed database for rev A and on 1.1 rev B's for rev B, so that
# each revision keeps its own base layers. Both read 1.1's estimated SRAM view and its chain and
# spare lists, which rev B shares with rev A.
ECO12_STAGES := 1_rewire 2_route
ECO12_COMMON_INPUTS := flow/common.tcl $(FLOW_SDC) $(FUNC_SDC) $(OUTLINE_TCL) $(ECO_SRAM_LIB) $(CELL_LIB) $(FAST_CELL_LIB) -- \
                       '$(PLATFORM_DIR)' '$(RESET_PORTS)'

# Stages, GDS and feed points of one revision: its folder, 1.1's routed database and DEF
define eco12_layout
$(1)/1_rewire.inputs: $(2) $(ECO_SRAM_LIB) FORCE
	@mkdir -p $(1)
	@python3 flow/stamp.py $$@ eco/release_1_2/1_rewire.tcl $(2) $(ECO_DIR)/scan_chains.txt $(ECO_DIR)/spare_cells.txt \
	    $(ECO12_COMMON_INPUTS)
$(1)/2_route.inputs: $(1)/1_rewire.odb $(1)/base_connections.txt FORCE
	@python3 flow/stamp.py $$@ eco/release_1_2/2_route.tcl eco/parasitics.tcl $(1)/1_rewire.odb $(1)/base_connections.txt \
	    $(ECO12_COMMON_INPUTS)
$(1)/base_connections.txt: $(2) scripts/def_connections.py
	@mkdir -p $(1)
	python3 scripts/def_connections.py --def $(3) --out $$@
$(1)/$(DESIGN_TOP).gds: $(1)/2_route.odb flow/gds.py
	python3 flow/gds.py --def $(1)/$(DESIGN_TOP).routed.def --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) \
	    --top $(DESIGN_TOP) --out $$@
$(eval $(call feed_points,$(1)/$(4).feeds.toml,$(1)/2_route.odb,$(1)/$(DESIGN_TOP).routed.def))
endef

ECO12_FEEDS := $(ECO12_DIR)/$(DESIGN_TOP).feeds.toml
REVB12_FEEDS := $(REVB12_DIR)/$(DESIGN_TOP)_revb.feeds.toml
$(eval $(call eco12_layout,$(ECO12_DIR),$(ECO_DIR)/3_route.odb,$(ECO_DIR)/$(DESIGN_TOP).routed.def,$(DESIGN_TOP)))
$(eval $(call eco12_layout,$(REVB12_DIR),$(REVB11_DIR)/revb.odb,$(REVB11_DEF),$(DESIGN_TOP)_revb))

.PHONY: eco-1-2 revb-1-2
eco-1-2: $(ECO12_DIR)/$(DESIGN_TOP).gds $(ECO12_FEEDS) $(ECO12_NETLIST)
revb-1-2: $(REVB12_DIR)/$(DESIGN_TOP).gds $(REVB12_FEEDS) $(ECO12_NETLIST)

# Sign-off of release 1.2: both revisions, each with the project's own checks on its layout
ECO12_CONFIG := signoff/anhinga_sdi_1_2.toml
REVB12_CONFIG := signoff/anhinga_sdi_revb_1_2.toml
ECO12_SCAN = SCAN_CHAIN_LIST=$(ECO12_DIR)/scan_chains.txt SCAN_SPARES=$(ECO12_DIR)/spare_cells.txt
REVB12_SCAN = SCAN_CHAIN_LIST=$(REVB12_DIR)/scan_chains.txt SCAN_SPARES=$(REVB12_DIR)/spare_cells.txt

.PHONY: eco-1-2-own-checks revb-1-2-checks compare-pins-1-2 signoff-1-2 revb-1-2-signoff

eco-1-2-own-checks: eco-1-2
	@status=0; \
	$(MAKE) --no-print-directory scan-shift $(ECO12_SCAN) SHIFT_NETLIST=$(ECO12_DIR)/$(DESIGN_TOP).routed.v \
	    SCAN_CHECK_DIR=$(ECO12_DIR)/scancheck || { echo "own check failed: 1.2 scan shift"; status=1; }; \
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(ECO12_DIR)/2_route.odb CLOCK_DIR=$(ECO12_DIR)/clockcheck \
	    CLOCK_SRAM_LIB=$(ECO_SRAM_LIB) || { echo "own check failed: 1.2 clock check"; status=1; }; \
	$(MAKE) --no-print-directory xprop-1-2 || { echo "own check failed: 1.2 four-state run"; status=1; }; \
	exit $$status

# Rev B's pins against rev A's, both of release 1.2
compare-pins-1-2: eco-1-2 revb-1-2
	python3 scripts/compare_pins.py --before $(ECO12_DIR)/$(DESIGN_TOP).routed.def \
	    --after $(REVB12_DIR)/$(DESIGN_TOP).routed.def --strip-um $(REVB_STRIP)

revb-1-2-checks: revb-1-2
	@status=0; \
	$(MAKE) --no-print-directory compare-pins-1-2 || { echo "own check failed: 1.2 rev B pin comparison"; status=1; }; \
	$(MAKE) --no-print-directory scan-shift $(REVB12_SCAN) SHIFT_NETLIST=$(REVB12_DIR)/$(DESIGN_TOP).routed.v \
	    SCAN_CHECK_DIR=$(REVB12_DIR)/scancheck || { echo "own check failed: 1.2 rev B scan shift"; status=1; }; \
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(REVB12_DIR)/2_route.odb CLOCK_DIR=$(REVB12_DIR)/clockcheck \
	    CLOCK_SRAM_LIB=$(ECO_SRAM_LIB) || { echo "own check failed: 1.2 rev B clock check"; status=1; }; \
	exit $$status

signoff-1-2: eco-1-2
	@status=0; \
	$(SIGNOFF) run $(ECO12_CONFIG) -j 8 --out $(SIGNOFF_RUNS)/eco_1_2 || status=1; \
	$(MAKE) --no-print-directory eco-1-2-own-checks || status=1; \
	exit $$status

revb-1-2-signoff: revb-1-2
	@status=0; \
	$(SIGNOFF) run $(REVB12_CONFIG) -j 8 --out $(SIGNOFF_RUNS)/revb_1_2 || status=1; \
	$(MAKE) --no-print-directory revb-1-2-checks || status=1; \
	exit $$status


# Function of release 1.2

.PHONY: xprop-1-2 xprop-1-2-test

# Four-state reset run of the 1.2 copy, with all five causes enabled and unknown read data refused
ECO12_XPROP_TB := $(ECO12_SRC)/tests/xprop_tb.sv
xprop-1-2: eco-1-2-source xprop-1-2-test
	$(MAKE) --no-print-directory xprop RTL_FILES="$(ECO12_RTL_FILES)" XPROP_TB=$(ECO12_XPROP_TB) \
	    SCAN_CHECK_DIR=$(ECO12_DIR)/scancheck

# Refused: the copy without the erasure cause's clear during reset, whose first IRQ_STATUS read
# returns an unknown bit 4
XPROP12_NO_CLEAR := $(ECO12_DIR)/xprop_no_clear
XPROP12_NO_CLEAR_FILES = $(patsubst $(ECO12_SRC)/%,$(XPROP12_NO_CLEAR)/%,$(ECO12_RTL_FILES))

$(XPROP12_NO_CLEAR)/rtl/core_regs.sv: $(ECO12_DESIGN) tests/cases/xprop_1_2_no_clear.patch
	rm -rf $(XPROP12_NO_CLEAR)
	mkdir -p $(XPROP12_NO_CLEAR)
	cp -r $(ECO12_SRC)/rtl $(XPROP12_NO_CLEAR)/
	patch -d $(XPROP12_NO_CLEAR) -p1 --no-backup-if-mismatch < tests/cases/xprop_1_2_no_clear.patch

xprop-1-2-test: $(XPROP12_NO_CLEAR)/rtl/core_regs.sv
	$(MAKE) --no-print-directory xprop-refused RTL_FILES="$(XPROP12_NO_CLEAR_FILES)" XPROP_TB=$(ECO12_XPROP_TB) \
	    XPROP_REFUSED_DIR=$(XPROP12_NO_CLEAR) XPROP_REFUSED_MESSAGE='^ERROR: s_axi_rdata unknown with s_axi_rvalid high'
	@echo "xprop 1.2 test: the copy without the erasure cause's clear during reset refused"

# Layout checks of release 1.2

.PHONY: sram-ties sram-ties-test mask-list-test mask-list-1-2

# Port-1 ties of every SRAM (DR-19), on the netlist of every released layout. A netlist that is
# missing fails the check, so the list names every layout before it is built.
SRAM_TIE_LEFS := --lef $(CELL_LEF) --lef $(KIT_SRAM)/lef/$(SRAM).lef
SRAM_TIE_NETLISTS ?= $(FLOW_DIR)/$(DESIGN_TOP).routed.v $(REVB_DIR)/$(DESIGN_TOP).routed.v \
                     $(ECO_DIR)/$(DESIGN_TOP).routed.v $(REVB11_DIR)/$(DESIGN_TOP).routed.v \
                     $(ECO12_DIR)/$(DESIGN_TOP).routed.v $(REVB12_DIR)/$(DESIGN_TOP).routed.v \
                     $(GRADE_DIR)/$(DESIGN_TOP).routed.v $(GRADE_REVB_NETLIST) \
                     $(GRADE22_DIR)/$(DESIGN_TOP).routed.v $(GRADE22_REVB_DIR)/$(DESIGN_TOP).routed.v
SRAM_TIES_TEST_NETLIST ?= $(ECO_DIR)/$(DESIGN_TOP).routed.v
SRAM_TIES_TEST_DIR := build/sram-ties-test

# Refused: one SRAM's clk1 moved onto a tie-low net
sram-ties-test:
	rm -rf $(SRAM_TIES_TEST_DIR) && mkdir -p $(SRAM_TIES_TEST_DIR)
	python3 tests/make_bad_ties.py --netlist $(SRAM_TIES_TEST_NETLIST) --out $(SRAM_TIES_TEST_DIR)/bad_ties.v
	! python3 scripts/sram_ties.py $(SRAM_TIE_LEFS) $(SRAM_TIES_TEST_DIR)/bad_ties.v \
	    > $(SRAM_TIES_TEST_DIR)/bad_ties.log 2>&1
	grep -q '^FAIL: .* clk1: net .* is a tie-low net' $(SRAM_TIES_TEST_DIR)/bad_ties.log
	@echo "SRAM tie test: clk1 on a tie-low net refused"

sram-ties: sram-ties-test
	python3 scripts/sram_ties.py $(SRAM_TIE_LEFS) $(SRAM_TIE_NETLISTS)

# Mask list of each revision, with the GDS layers that 1.2 changes against 1.1. A change in any
# layer below li1 fails it.
MASK_LIST_PROPERTIES ?= $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp
# The GDS writer puts the DEF's placement blockages on 14/0, under the DEF reader's own name. The
# kit names no layer 14/0, and no mask is made from it.
MASK_LIST := python3 scripts/mask_list.py --top $(DESIGN_TOP) --layer-properties $(MASK_LIST_PROPERTIES) \
             --layer-name PLACEMENT_BLK=14/0 --metal-only
MASK_BEFORE_REVA ?= $(ECO_DIR)/$(DESIGN_TOP).gds
MASK_AFTER_REVA ?= $(ECO12_DIR)/$(DESIGN_TOP).gds
MASK_BEFORE_REVB ?= $(REVB11_DIR)/$(DESIGN_TOP).gds
MASK_AFTER_REVB ?= $(REVB12_DIR)/$(DESIGN_TOP).gds
MASK_LIST_REVA ?= runs/masks_1_2_reva.rst
MASK_LIST_REVB ?= runs/masks_1_2_revb.rst
MASK_TEST_DIR := build/mask-list-test

# Refused: 1.1 against 1.0, since 1.1 added cells
mask-list-test:
	rm -rf $(MASK_TEST_DIR) && mkdir -p $(MASK_TEST_DIR)
	! $(MASK_LIST) --before $(FLOW_DIR)/$(DESIGN_TOP).gds --after $(ECO_DIR)/$(DESIGN_TOP).gds \
	    --out $(MASK_TEST_DIR)/masks_1_1.rst > $(MASK_TEST_DIR)/masks_1_1.log 2>&1
	grep -q '^FAIL: base layer diff.drawing (65/20) differs' $(MASK_TEST_DIR)/masks_1_1.log
	@echo "mask list test: 1.1 against 1.0 refused as a metal-only change"

mask-list-1-2: mask-list-test
	@status=0; \
	$(MASK_LIST) --before $(MASK_BEFORE_REVA) --after $(MASK_AFTER_REVA) --out $(MASK_LIST_REVA) || status=1; \
	$(MASK_LIST) --before $(MASK_BEFORE_REVB) --after $(MASK_AFTER_REVB) --out $(MASK_LIST_REVB) || status=1; \
	exit $$status

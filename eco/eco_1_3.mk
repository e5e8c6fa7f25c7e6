# Release 1.3: dec_cw_start of the symbols that a restart still delivers after a FRAME write, taken
# from their own lock's codeword length. The deinterleaver holds the length from each lock's first
# visit. Releases 1.0 to 1.2 stay as they are; the RTL and bench changes are patches applied on top
# of 1.2's patched copy, and the grade's release 2.4 takes the same copy.

ECO13_DIR ?= build/eco_1_3
REVB13_DIR ?= build/revb_1_3
ECO13_SRC := $(ECO13_DIR)/src
ECO13_PATCHES := eco/rtl_1_3.patch $(wildcard eco/bench_1_3.patch)
ECO13_DESIGN := $(ECO13_SRC)/design.json
ECO13_CONFIG := signoff/anhinga_sdi_1_3.toml
REVB13_CONFIG := signoff/anhinga_sdi_revb_1_3.toml
export ECO13_DIR REVB13_DIR

.PHONY: eco-1-3-source signoff-function-1-3

# 1.2's copy with its four-state bench, then the 1.3 patches
eco-1-3-source: $(ECO13_DESIGN)
$(ECO13_DESIGN): $(ECO12_DESIGN) $(ECO13_PATCHES)
	rm -rf $(ECO13_SRC)
	mkdir -p $(ECO13_SRC)
	cp -r $(ECO12_SRC)/rtl $(ECO12_SRC)/tb $(ECO12_SRC)/tests $(ECO13_SRC)/
	for patch in $(ECO13_PATCHES); do patch -d $(ECO13_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's|"rtl/|"$(ECO13_SRC)/rtl/|' -e 's|"tb/|"$(ECO13_SRC)/tb/|' design.json > $@.new
	mv $@.new $@

# Lock, design, bench, coverage and mutants of the 1.3 copy
signoff-function-1-3: eco-1-3-source
	$(SIGNOFF) run $(ECO13_CONFIG) $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_RUNS)/function_1_3

# Synthesis of the 1.3 RTL with 1.0's script and settings: the netlist that equivalence holds the
# 1.3 layouts to, and where the new register's names come from
ECO13_SYNTH_DIR := $(ECO13_DIR)/synth
ECO13_NETLIST := $(ECO13_SYNTH_DIR)/$(DESIGN_TOP).v
ECO13_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO13_DESIGN)"))["files"]))')

.PHONY: eco-1-3-synth
eco-1-3-synth: $(ECO13_NETLIST)
$(ECO13_DIR)/synth.inputs: $(ECO13_DESIGN) $(SRAM_LIB) FORCE
	@python3 flow/stamp.py $@ tools/synth.tcl $(ECO13_RTL_FILES) $(FUNC_SDC) $(CELL_LIB) $(SRAM_LIB) $(SRAM_LEF)

# The change's stages on a routed layout, for each revision of 1.3 and of the grade's 2.4: the
# length register and the copied gates placed among the start's cells, then the touched nets routed
# again. Rev B takes rev A's chain list, so that both revisions keep the same chains.
CHANGE13_STAGES := 1_change 2_route

# $(call change13_layout,FOLDER,START_ODB,START_DEF,CHAINS,CHAIN_FROM,LEAVES,OUTLINE,SDC,FEEDS_NAME)
define change13_layout
$(1)/1_change.inputs: $(2) $(4) $(5) $(ECO_SRAM_LIB) FORCE
	@mkdir -p $(1)
	@python3 flow/stamp.py $$@ eco/release_1_3/1_change.tcl $(2) $(4) $(5) flow/common.tcl $(7) $(8) $(ECO_SRAM_LIB) \
	    $(CELL_LIB) -- '$(6)' '$(PLATFORM_DIR)'
$(1)/2_route.inputs: $(1)/1_change.odb $(1)/base_connections.txt FORCE
	@python3 flow/stamp.py $$@ eco/release_1_3/2_route.tcl eco/parasitics.tcl $(1)/1_change.odb $(1)/base_connections.txt \
	    flow/common.tcl $(7) $(8) $(ECO_SRAM_LIB) $(CELL_LIB) $(FAST_CELL_LIB) -- '$(PLATFORM_DIR)' '$(RESET_PORTS)'
$(1)/base_connections.txt: $(3) scripts/def_connections.py
	@mkdir -p $(1)
	python3 scripts/def_connections.py --def $(3) --out $$@
$(1)/$(DESIGN_TOP).gds: $(1)/2_route.odb flow/gds.py
	python3 flow/gds.py --def $(1)/$(DESIGN_TOP).routed.def --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) \
	    --top $(DESIGN_TOP) --out $$@
$(eval $(call feed_points,$(1)/$(9).feeds.toml,$(1)/2_route.odb,$(1)/$(DESIGN_TOP).routed.def))
$(addprefix $(1)/,$(addsuffix .odb,$(CHANGE13_STAGES))): CHANGE_SETTINGS = CHANGE_START=$(strip $(2)) \
    CHANGE_CHAINS=$(strip $(4)) CHANGE_CHAIN_FROM=$(strip $(5)) CHANGE_LEAVES='$(strip $(6))' OUTLINE_TCL=$(strip $(7)) \
    FLOW_SDC=$(strip $(8))
CHANGE13_DIRS += $(1)
endef

# 1.3 on each revision of 1.2
ECO13_LEAVES := clknet_leaf_*_core_clk
$(eval $(call change13_layout,$(ECO13_DIR),$(ECO12_DIR)/2_route.odb,$(ECO12_DIR)/$(DESIGN_TOP).routed.def,\
    $(ECO12_DIR)/scan_chains.txt,,$(ECO13_LEAVES),$(FLOW_DIR)/outline.tcl,$(FLOW_SDC),$(DESIGN_TOP)))
$(eval $(call change13_layout,$(REVB13_DIR),$(REVB12_DIR)/2_route.odb,$(REVB12_DIR)/$(DESIGN_TOP).routed.def,\
    $(REVB12_DIR)/scan_chains.txt,$(ECO13_DIR)/scan_chains.txt,$(ECO13_LEAVES),$(FLOW_DIR)/outline.tcl,$(FLOW_SDC),$(DESIGN_TOP)_revb))

# The spare list of 1.2 holds for 1.3, whose spares are untouched.
$(ECO13_DIR)/spare_cells.txt $(REVB13_DIR)/spare_cells.txt: $(ECO12_DIR)/spare_cells.txt
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco-1-3 revb-1-3
eco-1-3: $(ECO13_DIR)/$(DESIGN_TOP).gds $(ECO13_DIR)/$(DESIGN_TOP).feeds.toml $(ECO13_DIR)/spare_cells.txt $(ECO13_NETLIST)
revb-1-3: $(REVB13_DIR)/$(DESIGN_TOP).gds $(REVB13_DIR)/$(DESIGN_TOP)_revb.feeds.toml $(REVB13_DIR)/spare_cells.txt $(ECO13_NETLIST)

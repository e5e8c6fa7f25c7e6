# Release 1.2: the ERASURE interrupt cause and ID version 0x03, made in the metal layers alone on
# the spare cells of release 1.1's routed layout. Releases 1.0 and 1.1 stay as they are; the 1.2
# RTL and bench changes are patches applied on top of 1.1's patched copy.

ECO12_DIR ?= build/eco_1_2
REVB12_DIR ?= build/revb_1_2
ECO12_SRC := $(ECO12_DIR)/src
ECO12_PATCHES := eco/rtl_1_2.patch $(wildcard eco/bench_1_2.patch)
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

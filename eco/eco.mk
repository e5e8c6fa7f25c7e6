# Release 1.1: a functional change made as an ECO on release 1.0's routed layout. The 1.0 RTL and
# flow stay as they are; the changed RTL and bench are patches applied to a copy in the ECO's own
# build folder, and the layout change is a script on 1.0's routed database. The recipes that run
# the synthesis and layout tools are in tools/tools.mk.

ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_DESIGN := $(ECO_SRC)/design.json
export ECO_DIR

.PHONY: eco-source

# Patched copy of the RTL, the bench and the design description, whose files then point into it
eco-source: $(ECO_DESIGN)
$(ECO_DESIGN): design.json $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.v)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' design.json > $@.new
	mv $@.new $@

# Synthesis of the patched RTL with 1.0's script and settings: the netlist that equivalence
# holds the ECO's layout to, and where the new registers' names come from
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)
$(ECO_DIR)/synth.inputs: $(ECO_DESIGN) $(SRAM_LIB) FORCE
	@python3 flow/stamp.py $@ tools/synth.tcl $(ECO_RTL_FILES) $(FUNC_SDC) $(CELL_LIB) $(SRAM_LIB) $(SRAM_LEF)

# ---------------------------------------------------------------------------------------------
# Estimated SRAM view
# The ECO's sessions and 1.1's sign-off read a copy of the flow's run-time view with a rising-edge
# arc to dout0 and dout1. It is written here, never over the flow's view, whose digest every stage
# of 1.0 and its synthesis depend on. The LEF is the flow's, copied so that the folder holds both.

ECO_VIEWS := $(ECO_DIR)/views
ECO_SRAM_LIB := $(ECO_VIEWS)/$(SRAM).lib
ECO_SRAM_LEF := $(ECO_VIEWS)/$(SRAM).lef
export ECO_SRAM_LIB

ifeq ($(abspath $(ECO_VIEWS)),$(abspath $(dir $(SRAM_LIB))))
$(error the ECO's views must not be written into the flow's folder $(dir $(SRAM_LIB)))
endif

.PHONY: eco-views

eco-views: $(ECO_SRAM_LIB) $(ECO_SRAM_LEF)
$(ECO_SRAM_LIB): $(SRAM_LIB) eco/estimated_sram_view.py
	python3 eco/estimated_sram_view.py --lib $(SRAM_LIB) --out $@
$(ECO_SRAM_LEF): $(SRAM_LEF)
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------------------------
# Read-capture hold
# Hold of the capture flops against the SRAM's rising edge at every corner in both modes, on 1.0's
# routed layout unless CAPTURE_DB names another. Each corner is extracted with its rules unless
# CAPTURE_SPEF_<corner> names a SPEF. The recipes are in tools/tools.mk.

CAPTURE_DB ?= $(FLOW_DIR)/14_finish.odb
CAPTURE_DIR ?= build/capture_hold
CAPTURE_MODES := func shift
CAPTURE_REPORTS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(CAPTURE_MODES),$(CAPTURE_DIR)/$(corner).$(mode).rpt))

.PHONY: capture-hold capture-hold-test

# ---------------------------------------------------------------------------------------------
# Hold stage
# Delay cells in front of the capture flops whose hold against the SRAM's rising edge is short, on
# the functional change's layout. ECO_HOLD_INPUT can name another database to try the stage on.

ECO_HOLD_INPUT ?= $(ECO_DIR)/1_change.odb
export ECO_HOLD_INPUT

.PHONY: eco-hold

eco-hold: $(ECO_DIR)/2_hold.odb

# ---------------------------------------------------------------------------------------------
# The ECO's stages on 1.0's routed database. The SRAM's estimated view, with its rising-edge arc,
# is read by every session of the ECO in place of 1.0's. Stage 2 has its own recipe.
ECO_STAGES := 1_change 3_route
ECO_COMMON_INPUTS := flow/common.tcl $(FLOW_SDC) $(FUNC_SDC) $(OUTLINE_TCL) $(ECO_SRAM_LIB) $(CELL_LIB) $(FAST_CELL_LIB) -- \
                     '$(PLATFORM_DIR)' '$(RESET_PORTS)'

.PHONY: eco eco-route
ECO_FEEDS := $(ECO_DIR)/$(DESIGN_TOP).feeds.toml
eco: $(ECO_DIR)/$(DESIGN_TOP).gds $(ECO_FEEDS) $(ECO_NETLIST)
eco-route: $(ECO_DIR)/3_route.odb

$(ECO_DIR)/1_change.inputs: $(FLOW_DIR)/14_finish.odb $(ECO_SRAM_LIB) FORCE
	@mkdir -p $(ECO_DIR)
	@python3 flow/stamp.py $@ eco/1_change.tcl $< $(FLOW_DIR)/scan_chains.txt $(ECO_COMMON_INPUTS)
$(ECO_DIR)/2_hold.inputs: $(ECO_HOLD_INPUT) FORCE
	@python3 flow/stamp.py $@ eco/2_hold.tcl eco/parasitics.tcl $< $(ECO_COMMON_INPUTS)
$(ECO_DIR)/3_route.inputs: $(ECO_DIR)/2_hold.odb $(ECO_DIR)/base_connections.txt FORCE
	@python3 flow/stamp.py $@ eco/3_route.tcl $(ECO_DIR)/2_hold.odb $(ECO_DIR)/base_connections.txt $(ECO_COMMON_INPUTS)

# 1.0's connections and places, which the routing stage compares the changed layout with
$(ECO_DIR)/base_connections.txt: $(FLOW_DIR)/14_finish.odb scripts/def_connections.py
	@mkdir -p $(@D)
	python3 scripts/def_connections.py --def $(FLOW_DIR)/$(DESIGN_TOP).routed.def --out $@

# The ECO leaves the grid as it was, so its feed points must equal the committed ones of 1.0.
$(eval $(call feed_points,$(ECO_FEEDS),$(ECO_DIR)/3_route.odb,$(ECO_DIR)/$(DESIGN_TOP).routed.def))

$(ECO_DIR)/$(DESIGN_TOP).gds: $(ECO_DIR)/3_route.odb flow/gds.py
	python3 flow/gds.py --def $(ECO_DIR)/$(DESIGN_TOP).routed.def --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) \
	    --top $(DESIGN_TOP) --out $@

# Rev B of release 1.1: 1.0's strip script run on the ECO's routed layout, in a folder of its own
REVB11_DEF := $(REVB11_DIR)/$(DESIGN_TOP).routed.def

.PHONY: revb-1-1
REVB11_FEEDS := $(REVB11_DIR)/$(DESIGN_TOP)_revb.feeds.toml
revb-1-1: $(REVB11_DIR)/$(DESIGN_TOP).gds $(REVB11_FEEDS)
$(eval $(call feed_points,$(REVB11_FEEDS),$(REVB11_DIR)/revb.odb,$(REVB11_DEF)))
$(REVB11_DIR)/$(DESIGN_TOP).gds: $(REVB11_DIR)/revb.odb flow/gds.py
	python3 flow/gds.py --def $(REVB11_DEF) --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) \
	    --top $(DESIGN_TOP) --out $@

# Sign-off of release 1.1: both revisions, each with the project's own checks on its layout
ECO_CONFIG := signoff/anhinga_sdi_1_1.toml
REVB11_CONFIG := signoff/anhinga_sdi_revb_1_1.toml
ECO_SCAN = SCAN_CHAIN_LIST=$(ECO_DIR)/scan_chains.txt SCAN_SPARES=$(ECO_DIR)/spare_cells.txt

.PHONY: signoff-1-1 revb-1-1-signoff compare-pins-1-1 eco-own-checks

eco-own-checks: eco
	@status=0; \
	$(MAKE) --no-print-directory scan-shift $(ECO_SCAN) SHIFT_NETLIST=$(ECO_DIR)/$(DESIGN_TOP).routed.v \
	    SCAN_CHECK_DIR=$(ECO_DIR)/scancheck || { echo "own check failed: 1.1 scan shift"; status=1; }; \
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(ECO_DIR)/3_route.odb CLOCK_DIR=$(ECO_DIR)/clockcheck \
	    CLOCK_SRAM_LIB=$(ECO_SRAM_LIB) || { echo "own check failed: 1.1 clock check"; status=1; }; \
	$(MAKE) --no-print-directory xprop RTL_FILES="$(ECO_RTL_FILES)" SCAN_CHECK_DIR=$(ECO_DIR)/scancheck \
	    || { echo "own check failed: 1.1 four-state run"; status=1; }; \
	exit $$status

signoff-1-1: eco
	@status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j 8 --out $(SIGNOFF_RUNS)/eco || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

compare-pins-1-1: $(REVB11_DIR)/revb.odb
	python3 scripts/compare_pins.py --before $(ECO_DIR)/$(DESIGN_TOP).routed.def --after $(REVB11_DEF) \
	    --strip-um $(REVB_STRIP)

.PHONY: revb-1-1-checks
revb-1-1-checks: revb-1-1
	@status=0; \
	$(MAKE) --no-print-directory compare-pins-1-1 || { echo "own check failed: 1.1 rev B pin comparison"; status=1; }; \
	$(MAKE) --no-print-directory scan-shift $(ECO_SCAN) SHIFT_NETLIST=$(REVB11_DIR)/$(DESIGN_TOP).routed.v \
	    SCAN_CHECK_DIR=$(REVB11_DIR)/scancheck || { echo "own check failed: 1.1 rev B scan shift"; status=1; }; \
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(REVB11_DIR)/revb.odb CLOCK_DIR=$(REVB11_DIR)/clockcheck \
	    CLOCK_SRAM_LIB=$(ECO_SRAM_LIB) || { echo "own check failed: 1.1 rev B clock check"; status=1; }; \
	exit $$status

revb-1-1-signoff: eco revb-1-1
	@status=0; \
	$(SIGNOFF) run $(REVB11_CONFIG) -j 8 --out $(SIGNOFF_RUNS)/revb_1_1 || status=1; \
	$(MAKE) --no-print-directory revb-1-1-checks || status=1; \
	exit $$status

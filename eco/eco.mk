# Release 1.1: a functional change made as an ECO on release 1.0's routed layout. The 1.0 RTL and
# flow stay as they are; the changed RTL and bench are patches applied to a copy in the ECO's own
# build folder, and the layout change is a script on 1.0's routed database. The recipes that run
# the synthesis and layout tools are in tools/tools.mk.

ECO_DIR ?= build/eco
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

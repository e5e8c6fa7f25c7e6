# Release 2.1, rev B of the 100 MHz grade: the decoder's strip cut off the grade's routed layout
# (release 2.0 as make grade builds it) by the stages in grade/revb/, in a folder of its own. The
# stages run under the grade's settings (GRADE_FLOW), with FLOW_DIR the grade's folder.

GRADE_REVB_DIR ?= build/grade_revb
GRADE_REVB_DB ?= $(GRADE_REVB_DIR)/4_finish.odb
GRADE_REVB_DEF ?= $(GRADE_REVB_DIR)/$(DESIGN_TOP).routed.def
GRADE_REVB_NETLIST ?= $(GRADE_REVB_DIR)/$(DESIGN_TOP).routed.v
GRADE_REVB_GDS ?= $(GRADE_REVB_DIR)/$(DESIGN_TOP).gds
GRADE_REVB_FEEDS ?= $(GRADE_REVB_DIR)/$(DESIGN_TOP).feeds.toml
GRADE_REVB_CONFIG ?= signoff/anhinga_sdi_revb_100mhz.toml
export GRADE_REVB_DIR

# The grade's lower row stands 13.8 um into the strip and rises two grid steps to 1.x's place, the
# least that leaves its tie margin above the cut. The upper row stays where 2.0 put it, so the north
# margin keeps its 15.6 um (runs/grade_revb_layout.rst).
GRADE_REVB_LOWER_ROW_RISE := 2
GRADE_REVB_UPPER_ROW_RISE := 0
export REVB_LOWER_ROW_RISE := $(GRADE_REVB_LOWER_ROW_RISE)
export REVB_UPPER_ROW_RISE := $(GRADE_REVB_UPPER_ROW_RISE)

GRADE_REVB_STAGES := 1_cut 2_route 3_eco 4_finish

# The ECO stage's script, and the extraction that it times on: the router's own (router), or
# OpenROAD's of the routed cut as sign-off extracts it (signoff), as for rev A's ECO (flow/flow.mk)
GRADE_REVB_ECO_SCRIPT ?= grade/revb/3_eco.tcl
GRADE_REVB_ECO_EXTRACTION ?= router
ifeq ($(GRADE_REVB_ECO_EXTRACTION),signoff)
GRADE_REVB_ECO_SPEFS = $(GRADE_REVB_DIR)/eco_extraction/route_ss_100C_1v60.spef $(GRADE_REVB_DIR)/eco_extraction/route_ff_n40C_1v95.spef
GRADE_REVB_ECO_INPUTS = $(GRADE_REVB_DIR)/2_route.def scripts/extract_spef.tcl scripts/cut_resistance.tcl
endif
GRADE_REVB_INPUTS = $(COMMON_INPUTS) '$(GRADE_REVB_LOWER_ROW_RISE)' '$(GRADE_REVB_UPPER_ROW_RISE)' \
    $(if $(filter-out 0.05,$(ECO_SETUP_MARGIN)),'setup margin $(ECO_SETUP_MARGIN)')

.PHONY: grade-revb grade-revb-layout $(addprefix grade-revb-,$(GRADE_REVB_STAGES))

grade-revb: grade-gds
	$(MAKE) --no-print-directory grade-revb-layout $(GRADE_FLOW)

# Each stage alone, as grade-revb-1_cut and so on
$(addprefix grade-revb-,$(GRADE_REVB_STAGES)): grade-revb-%: grade-gds
	$(MAKE) --no-print-directory $(GRADE_REVB_DIR)/$*.odb $(GRADE_FLOW)

# The stages exist only under the settings of a grade's rev A, 2.0's, 2.2's or 2.3's, so that no other make
# can build them from another layout.
ifneq ($(filter $(FLOW_DIR),$(GRADE_DIR) $(GRADE22_DIR) $(GRADE23_DIR)),)
grade-revb-layout: $(GRADE_REVB_GDS) $(GRADE_REVB_FEEDS)

$(GRADE_REVB_DIR)/1_cut.inputs: $(FLOW_DIR)/14_finish.odb FORCE
	@python3 flow/stamp.py $@ grade/revb/1_cut.tcl grade/revb/wires.tcl flow/sram_stubs.tcl $(FLOW_DIR)/$(DESIGN_TOP).routed.def \
	    $(GRADE_REVB_INPUTS)
$(GRADE_REVB_DIR)/2_route.inputs: $(GRADE_REVB_DIR)/1_cut.odb FORCE
	@python3 flow/stamp.py $@ grade/revb/2_route.tcl $< $(GRADE_REVB_INPUTS)
$(GRADE_REVB_DIR)/3_eco.inputs: $(GRADE_REVB_DIR)/2_route.odb $(GRADE_REVB_ECO_SPEFS) FORCE
	@python3 flow/stamp.py $@ $(GRADE_REVB_ECO_SCRIPT) eco/parasitics.tcl eco/routed_eco.tcl $< $(GRADE_REVB_ECO_INPUTS) \
	    $(GRADE_REVB_INPUTS)

# Each corner of the routed cut as sign-off extracts it, for an ECO that times that way
$(GRADE_REVB_DIR)/eco_extraction/route_%.spef: $(GRADE_REVB_DIR)/2_route.def scripts/extract_spef.tcl scripts/cut_resistance.tcl
	@mkdir -p $(@D)
	$(call extract_spef,$<,$*,$@,$(@D)/extract_$*.log)
$(GRADE_REVB_DIR)/4_finish.inputs: $(GRADE_REVB_DIR)/3_eco.odb FORCE
	@python3 flow/stamp.py $@ grade/revb/4_finish.tcl $< $(GRADE_REVB_INPUTS)

$(GRADE_REVB_GDS): $(GRADE_REVB_DB) flow/gds.py
	python3 flow/gds.py --def $(GRADE_REVB_DEF) --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) \
	    --top $(DESIGN_TOP) --out $@

$(eval $(call feed_points,$(GRADE_REVB_FEEDS),$(GRADE_REVB_DB),$(GRADE_REVB_DEF)))
endif

# Picture of rev B's layout, with the grade's regions
.PHONY: grade-revb-picture
grade-revb-picture: grade-revb
	python3 flow/picture.py --def $(GRADE_REVB_DEF) --regions-def $(GRADE_DIR)/$(DESIGN_TOP).global.def \
	    --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(GRADE_DIR)/views/$(SRAM).lef \
	    --top $(DESIGN_TOP) --out doc/anhinga_sdi_revb_100mhz_layout.png

# Release 2.3, the 100 MHz grade with its planned clock tree set on extracted wires. Synthesis,
# floorplan, scan and placement through stage 10 are the grade's (release 2.0); the tree, routing and
# finishing stages run again from the grade's placed database into a folder of their own, with
# flow/11_clock_plan_2_3.tcl as the tree stage (runs/grade_2_3_clock_tree.rst).

GRADE23_DIR ?= build/grade_2_3
GRADE23_CONFIG := signoff/anhinga_sdi_100mhz_2_3.toml
GRADE23_REVB_DIR ?= build/grade_revb_2_3
GRADE23_REVB_CONFIG := signoff/anhinga_sdi_revb_100mhz_2_3.toml

# The plan below the trunk is 2.2's (GRADE22_TREE in grade/grade_2_2.mk).
GRADE23_TREE ?= $(GRADE22_TREE)

# The trunk's plan (flow/11_clock_plan_2_3.tcl): direct, as 2.2's, or repeated
GRADE23_TRUNK_PLAN ?= direct

# Width and spacing factors of the trunk's rule on met3 and met4, empty for the layers' own
GRADE23_TRUNK_NDR ?= 2 2
GRADE23_NDR_LEVELS ?= upper

# The shared delay at each root, from the pin onwards, set by iteration on the routed layout's
# extracted wires so that each clock's mean arrival at its flops is within 0.05 ns of 2.0's at ss, tt
# and ff (runs/grade_2_3_clock_tree.rst gives each iteration).
GRADE23_CORE_DELAY ?= clkinv_2 clkinv_2 clkinv_2 clkinv_2 clkinv_2 clkinv_2
GRADE23_AXI_DELAY ?= clkbuf_1 clkbuf_1 clkbuf_1 clkbuf_4 clkbuf_2 clkbuf_2 clkdlybuf4s25_1 clkbuf_1 clkbuf_1 clkbuf_1 clkbuf_1 clkbuf_1

# 2.3's setup goal is 2.0's slack, 0.431 ns, in every mode, which the ECO on routed wires repairs to
# with the margin that the timing correlation of 2.3 rev A gives.
GRADE23_SETUP_GOAL ?= 0.6

GRADE23_FLOW = $(subst FLOW_DIR=$(GRADE_DIR),FLOW_DIR=$(GRADE23_DIR),$(GRADE_FLOW)) \
    CLOCK_TREE_SCRIPT=flow/11_clock_plan_2_3.tcl TREE_START_DB=$(GRADE_DIR)/10_detail_place.odb FINISH_FROM=13_eco_2 \
    ECO_SETUP_MARGIN=$(GRADE23_SETUP_GOAL) ECO_STAGE_SCRIPT=flow/13_eco_2_3.tcl ECO_EXTRACTION=signoff \
    $(GRADE23_TREE) TREE_TRUNK_PLAN=$(GRADE23_TRUNK_PLAN) TREE_TRUNK_NDR="$(GRADE23_TRUNK_NDR)" TREE_NDR_LEVELS=$(GRADE23_NDR_LEVELS) \
    TREE_CORE_DELAY="$(GRADE23_CORE_DELAY)" TREE_AXI_DELAY="$(GRADE23_AXI_DELAY)" \
    TREE_SETTINGS="$(GRADE23_TREE) trunk $(GRADE23_TRUNK_PLAN) rule $(GRADE23_TRUNK_NDR) $(GRADE23_NDR_LEVELS) core $(GRADE23_CORE_DELAY) axi $(GRADE23_AXI_DELAY)"

GRADE23_STAGE_TARGETS := clock-tree route-global route finish gds
.PHONY: grade-2-3 grade-revb-2-3 grade-2-3-lists $(addprefix grade-2-3-,$(GRADE23_STAGE_TARGETS))

# The grade's chain and spare lists hold for 2.3, whose scan is the grade's.
grade-2-3-lists: grade-place
	@mkdir -p $(GRADE23_DIR)
	cmp -s $(GRADE_DIR)/scan_chains.txt $(GRADE23_DIR)/scan_chains.txt || cp $(GRADE_DIR)/scan_chains.txt $(GRADE23_DIR)/
	cmp -s $(GRADE_DIR)/spare_cells.txt $(GRADE23_DIR)/spare_cells.txt || cp $(GRADE_DIR)/spare_cells.txt $(GRADE23_DIR)/

$(addprefix grade-2-3-,$(GRADE23_STAGE_TARGETS)): grade-2-3-%: grade-design grade-place grade-2-3-lists $(ECO_SRAM_LIB)
	$(MAKE) --no-print-directory views $* $(GRADE23_FLOW)

grade-2-3: grade-2-3-gds

# Rev B of 2.3: the stages of 2.1's rev B (grade/grade_revb.mk) on 2.3's routed database, into a
# folder of their own, with an ECO that times the routed cut as sign-off extracts it
GRADE23_REVB_FLOW = $(GRADE23_FLOW) GRADE_REVB_DIR=$(GRADE23_REVB_DIR) \
    GRADE_REVB_ECO_SCRIPT=grade/revb/3_eco_2_3.tcl GRADE_REVB_ECO_EXTRACTION=signoff
grade-revb-2-3: grade-2-3
	$(MAKE) --no-print-directory grade-revb-layout $(GRADE23_REVB_FLOW)

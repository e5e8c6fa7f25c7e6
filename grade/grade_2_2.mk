# Release 2.2, the 100 MHz grade with a planned clock tree. Synthesis, floorplan, scan and placement
# through stage 10 are the grade's (release 2.0); the tree, routing and finishing stages run again
# from the grade's placed database into a folder of their own, with flow/11_clock_plan.tcl as the
# tree stage.

GRADE22_DIR ?= build/grade_2_2
GRADE22_CONFIG := signoff/anhinga_sdi_100mhz_2_2.toml

# Plan of the tree (runs/grade_2_2_clock_tree.rst). Loads are estimates in fF, pins and wire at
# 0.2 fF/um; a leaf whose sinks see over 0.21 ns at the slow corner is split, which keeps sign-off's
# 150 ps at the typical corner with some margin. The strip's branches are clkbuf_16, which drive a
# quarter of the strip each.
GRADE22_TREE := TREE_LEAF_CELL=clkbuf_4 TREE_LEAF_LOAD=40 TREE_LEAF_SLEW=0.21 \
    TREE_BRANCH_CELL=clkbuf_8 TREE_BRANCH_LOAD=120 TREE_STRIP_BRANCH_LOAD=300 TREE_NODE_LOAD=400 \
    TREE_PAD_CELL=clkbuf_1 TREE_PAD_STEP=0.15 TREE_WIRE_CAP=0.2

# The mean arrival of each clock at its registers at the slow and the fast corner, which the shared
# delay at each root keeps: release 2.0's, from its clock check (slow, typical, fast: core_clk 3.898,
# 2.240, 1.545 ns; axi_clk 4.083, 2.210, 1.467 ns).
GRADE22_CORE_ARRIVAL := 3.898 1.545
GRADE22_AXI_ARRIVAL := 4.083 1.467

GRADE22_FLOW = $(subst FLOW_DIR=$(GRADE_DIR),FLOW_DIR=$(GRADE22_DIR),$(GRADE_FLOW)) \
    CLOCK_TREE_SCRIPT=flow/11_clock_plan.tcl TREE_START_DB=$(GRADE_DIR)/10_detail_place.odb \
    $(GRADE22_TREE) TREE_CORE_ARRIVAL="$(GRADE22_CORE_ARRIVAL)" TREE_AXI_ARRIVAL="$(GRADE22_AXI_ARRIVAL)" \
    TREE_SETTINGS="$(GRADE22_TREE) core $(GRADE22_CORE_ARRIVAL) axi $(GRADE22_AXI_ARRIVAL)"

GRADE22_STAGE_TARGETS := clock-tree route-global route finish gds
.PHONY: grade-2-2 grade-2-2-picture grade-2-2-supply-feeds grade-2-2-lists $(addprefix grade-2-2-,$(GRADE22_STAGE_TARGETS))

# The grade's chain and spare lists hold for 2.2, whose scan is the grade's.
grade-2-2-lists: grade-place
	@mkdir -p $(GRADE22_DIR)
	cmp -s $(GRADE_DIR)/scan_chains.txt $(GRADE22_DIR)/scan_chains.txt || cp $(GRADE_DIR)/scan_chains.txt $(GRADE22_DIR)/
	cmp -s $(GRADE_DIR)/spare_cells.txt $(GRADE22_DIR)/spare_cells.txt || cp $(GRADE_DIR)/spare_cells.txt $(GRADE22_DIR)/

$(addprefix grade-2-2-,$(GRADE22_STAGE_TARGETS)): grade-2-2-%: grade-design grade-place grade-2-2-lists $(ECO_SRAM_LIB)
	$(MAKE) --no-print-directory views $* $(GRADE22_FLOW)

grade-2-2: grade-2-2-gds

grade-2-2-supply-feeds: grade-2-2
	cp $(GRADE22_DIR)/$(DESIGN_TOP).feeds.toml signoff/anhinga_sdi_100mhz_2_2.feeds.toml

grade-2-2-picture: grade-2-2
	$(MAKE) --no-print-directory picture $(GRADE22_FLOW) PICTURE_OUT=doc/anhinga_sdi_100mhz_2_2_layout.png

# Release 2.2, the 100 MHz grade with a planned clock tree. Synthesis, floorplan, scan and placement
# through stage 10 are the grade's (release 2.0); the tree, routing and finishing stages run again
# from the grade's placed database into a folder of their own, with flow/11_clock_plan.tcl as the
# tree stage.

GRADE22_DIR ?= build/grade_2_2
GRADE22_CONFIG := signoff/anhinga_sdi_100mhz_2_2.toml
GRADE22_REVB_DIR ?= build/grade_revb_2_2
GRADE22_REVB_CONFIG := signoff/anhinga_sdi_revb_100mhz_2_2.toml

# Plan of the tree (runs/grade_2_2_clock_tree.rst). Loads are estimates in fF, pins and wire at
# 0.2 fF/um; a leaf whose sinks see over 0.205 ns at the slow corner is split, which keeps sign-off's
# 150 ps at the typical corner with some margin. The strip's branches are clkbuf_16, which drive a
# quarter of the strip each.
GRADE22_TREE := TREE_LEAF_CELL=clkbuf_4 TREE_LEAF_LOAD=40 TREE_LEAF_SLEW=0.205 \
    TREE_BRANCH_CELL=clkbuf_8 TREE_BRANCH_LOAD=120 TREE_STRIP_BRANCH_LOAD=300 TREE_NODE_LOAD=400 \
    TREE_GATE_SLEW=0.45 TREE_PAD_CELL=clkbuf_1 TREE_PAD_STEP=0.15 TREE_WIRE_CAP=0.2

# The mean arrival of each clock at its registers at the slow and the fast corner, which the shared
# delay at each root keeps: release 2.0's, from its clock check (slow, typical, fast: core_clk 3.898,
# 2.240, 1.545 ns; axi_clk 4.083, 2.210, 1.467 ns).
GRADE22_CORE_ARRIVAL := 3.898 1.545
GRADE22_AXI_ARRIVAL := 4.083 1.467

# 2.2's setup goal is 2.0's slack, 0.431 ns, in every mode. The ECO after routing repairs the paths
# below 0.6 ns on its own timing, which read the reset ports' shift-mode recovery paths into the
# dec_* registers 0.14 ns more slack than sign-off (rev B's first sign-off, 0.384 ns).
GRADE22_SETUP_GOAL := 0.6

# The tree stage is the planned one, on the grade's placed database. After detailed routing an ECO
# on the extracted wires repairs what they miss (flow/13_eco.tcl), since the tree's nets in the arm
# make some neighbours detour, and the paths below the setup goal.
GRADE22_FLOW = $(subst FLOW_DIR=$(GRADE_DIR),FLOW_DIR=$(GRADE22_DIR),$(GRADE_FLOW)) \
    CLOCK_TREE_SCRIPT=flow/11_clock_plan.tcl TREE_START_DB=$(GRADE_DIR)/10_detail_place.odb FINISH_FROM=13_eco \
    ECO_SETUP_MARGIN=$(GRADE22_SETUP_GOAL) \
    $(GRADE22_TREE) TREE_CORE_ARRIVAL="$(GRADE22_CORE_ARRIVAL)" TREE_AXI_ARRIVAL="$(GRADE22_AXI_ARRIVAL)" \
    TREE_SETTINGS="$(GRADE22_TREE) core $(GRADE22_CORE_ARRIVAL) axi $(GRADE22_AXI_ARRIVAL)"

GRADE22_STAGE_TARGETS := clock-tree route-global route finish gds
.PHONY: grade-2-2 grade-revb-2-2 grade-2-2-picture grade-2-2-lists $(addprefix grade-2-2-,$(GRADE22_STAGE_TARGETS))

# The grade's chain and spare lists hold for 2.2, whose scan is the grade's.
grade-2-2-lists: grade-place
	@mkdir -p $(GRADE22_DIR)
	cmp -s $(GRADE_DIR)/scan_chains.txt $(GRADE22_DIR)/scan_chains.txt || cp $(GRADE_DIR)/scan_chains.txt $(GRADE22_DIR)/
	cmp -s $(GRADE_DIR)/spare_cells.txt $(GRADE22_DIR)/spare_cells.txt || cp $(GRADE_DIR)/spare_cells.txt $(GRADE22_DIR)/

$(addprefix grade-2-2-,$(GRADE22_STAGE_TARGETS)): grade-2-2-%: grade-design grade-place grade-2-2-lists $(ECO_SRAM_LIB)
	$(MAKE) --no-print-directory views $* $(GRADE22_FLOW)

grade-2-2: grade-2-2-gds

# Rev B of 2.2: the stages of 2.1's rev B (grade/grade_revb.mk) on 2.2's routed database, into a
# folder of their own
grade-revb-2-2: grade-2-2
	$(MAKE) --no-print-directory grade-revb-layout $(GRADE22_FLOW) GRADE_REVB_DIR=$(GRADE22_REVB_DIR)

grade-2-2-supply-feeds: grade-2-2
	cp $(GRADE22_DIR)/$(DESIGN_TOP).feeds.toml signoff/anhinga_sdi_100mhz_2_2.feeds.toml

# Picture of the layout, with the grade's regions and the planned tree's buffers, gates excepted,
# marked in orange
grade-2-2-picture: grade-2-2
	python3 flow/picture.py --def $(GRADE22_DIR)/$(DESIGN_TOP).routed.def --regions-def $(GRADE_DIR)/$(DESIGN_TOP).global.def \
	    --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(GRADE_DIR)/views/$(SRAM).lef \
	    --top $(DESIGN_TOP) --highlight '^clk_(root|trunk|node|branch|sram|delay|pad)' --out doc/anhinga_sdi_100mhz_2_2_layout.png

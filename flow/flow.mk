# Physical flow of anhinga_sdi, by stage. The recipes that run the tools are in tools/tools.mk.
# A stage runs again when the content of its inputs changes, whatever their dates: each stage's
# .inputs file holds their digests and is rewritten only when one of them differs.

DESIGN_TOP ?= anhinga_sdi
FLOW_DIR ?= build/flow
SIGNOFF_CONFIG ?= signoff/anhinga_sdi.toml
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd

# Kit views; the SRAM's own are run-time copies made by flow/macro_views.py
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_CELL_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_LEF := $(FLOW_DIR)/views/$(SRAM).lef
SRAM_LIB := $(FLOW_DIR)/views/$(SRAM).lib

# Design
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
FLOW_SDC := flow/anhinga_sdi.sdc
NETLIST := $(FLOW_DIR)/synth/$(DESIGN_TOP).v

# Floorplan settings: the placed cell area that sizes the outline, the clock tree and hold buffers
# still to come, and the detection datapath's share that the west arm holds (all measured on the
# placed netlist until RTL freeze); how macros are told apart by name; and the reset ports whose
# synchronizers stay out of scan
OUTLINE_CELL_AREA ?= 251000
OUTLINE_ALLOWANCE ?= 13000
OUTLINE_WEST_AREA ?= 195000
# The west arm's density, which sizes the arm; the SRAM field is sized from its wire counts
OUTLINE_ARM_DENSITY ?= 0.65
OUTLINE_STRIP_USE ?= 0.45
# Grid steps by which a layout without rev B moves its SRAM rows south: the lower row into rev B's
# strip, the upper row by as much or less, for a taller strip and north margin in the same outline
OUTLINE_LOWER_ROW_DROP ?= 0
OUTLINE_UPPER_ROW_DROP ?= 0
MACRO_BANK_PATTERN ?= g_bank\D*(\d+)
MACRO_HIGH_PATTERN ?= u_high
RESET_PORTS ?= core_rst_n axi_rst_n

# Placement settings
PLACE_DENSITY ?= 0.7

# Global placement that spreads cells from congested tiles (1), or by density alone (0)
PLACE_ROUTABILITY ?= 0

# Placement plan of the west arm: the flow's regions (empty), or a column for each window quarter with
# the peak select and scores under them (quarters), the scores anywhere in the arm (quarters-open) or
# the scores in a column of their own (quarters-column)
ARM_PLAN ?=

# Share of met2 that global routing holds back for the cells' pin access
ROUTE_MET2_ADJUSTMENT ?= 0.35

# A full global route after the last repairs (1), or their incremental routes alone (0)
ROUTE_FINAL_FULL ?= 0

# Synthesis target period, where one tighter than the clock is wanted (empty: the constraints' clocks)
SYNTH_PERIOD ?=

# Spare clusters placed by the flow (1), or none (0)
SPARE_CLUSTERS ?= 0

# The clock tree stage's script and the placed database that it starts from: the flow's own tree on
# the flow's placement, or a planned tree (grade/grade_2_2.mk), whose settings TREE_SETTINGS names
CLOCK_TREE_SCRIPT ?= flow/11_clock_tree.tcl
TREE_SETTINGS ?=
# Not exported: a layout's own make computes it from its FLOW_DIR, and the planned tree's make gives
# it on the command line, which reaches the stage's environment.
TREE_START_DB ?= $(FLOW_DIR)/10_detail_place.odb

# The stage that the finish reads: the detailed routes, or an ECO on them (13_eco) where the extracted
# wires miss what the estimates met
FINISH_FROM ?= 13_detail_route
export FINISH_FROM

# Setup slack, in ns, below which an ECO on routed wires repairs a path
ECO_SETUP_MARGIN ?= 0.05
export ECO_SETUP_MARGIN

# The ECO stage's script and the extraction that it times on: the router's own (router), or OpenROAD's
# of the routed DEF as sign-off extracts it (signoff), for which the stage reads the SPEF of each
# corner below
ECO_STAGE_SCRIPT ?= flow/13_eco.tcl
ECO_EXTRACTION ?= router
ECO_DEF := $(FLOW_DIR)/13_detail_route.def
ECO_SPEF_DIR := $(FLOW_DIR)/eco_extraction
ifeq ($(ECO_EXTRACTION),signoff)
ECO_SPEF_SLOW := $(ECO_SPEF_DIR)/route_ss_100C_1v60.spef
ECO_SPEF_FAST := $(ECO_SPEF_DIR)/route_ff_n40C_1v95.spef
ECO_EXTRACTION_INPUTS := $(ECO_DEF) scripts/extract_spef.tcl scripts/cut_resistance.tcl
else ifneq ($(ECO_EXTRACTION),router)
$(error unknown ECO_EXTRACTION $(ECO_EXTRACTION))
endif

# A second pass of the ECO (FINISH_FROM = 13_eco_2) repairs what the first pass's new wires lose, on
# OpenROAD's extraction of the first pass's layout.
ECO2_DEF := $(FLOW_DIR)/13_eco.def
ECO2_SPEF_SLOW := $(ECO_SPEF_DIR)/eco_ss_100C_1v60.spef
ECO2_SPEF_FAST := $(ECO_SPEF_DIR)/eco_ff_n40C_1v95.spef

# The SRAM view that the layout stages time with: the flow's own, or a copy with more arcs
STAGE_SRAM_LIB ?= $(SRAM_LIB)

export DESIGN_TOP FLOW_DIR PLATFORM_DIR TECH_LEF CELL_LEF CELL_LIB FAST_CELL_LIB SRAM_LEF SRAM_LIB RTL_FILES
export FLOW_SDC NETLIST MACRO_BANK_PATTERN MACRO_HIGH_PATTERN RESET_PORTS PLACE_DENSITY PLACE_ROUTABILITY ARM_PLAN SYNTH_PERIOD SPARE_CLUSTERS ROUTE_MET2_ADJUSTMENT ROUTE_FINAL_FULL
export OUTLINE_TCL := $(FLOW_DIR)/outline.tcl
export SDC_FILE := $(FUNC_SDC)
export SYNTH_DIR := $(FLOW_DIR)/synth

STAGES := 1_floorplan 2_macros 3_taps 4_pins 5_grid 6_scan_swap 7_global_place 8_scan_stitch 9_repair 10_detail_place \
          11_clock_tree 12_global_route 13_detail_route 14_finish $(if $(filter 13_eco%,$(FINISH_FROM)),13_eco) \
          $(filter 13_eco_2,$(FINISH_FROM))
COMMON_INPUTS := flow/common.tcl $(FLOW_SDC) $(FUNC_SDC) $(OUTLINE_TCL) $(STAGE_SRAM_LIB) $(CELL_LIB) -- \
                 '$(PLATFORM_DIR)' '$(MACRO_BANK_PATTERN)' '$(MACRO_HIGH_PATTERN)' '$(RESET_PORTS)' '$(PLACE_DENSITY)'

.PHONY: views synth floorplan place-global place clock-tree route-global route finish gds supply-feeds congestion equivalence signoff-early signoff-grid floorplan-check floorplan-check-test flow-checks west-arm-test picture FORCE
FORCE:

# Stage targets
views: $(SRAM_LEF) $(SRAM_LIB)
synth: $(NETLIST)
floorplan: $(FLOW_DIR)/5_grid.odb
place-global: $(FLOW_DIR)/8_scan_stitch.odb
place: $(FLOW_DIR)/10_detail_place.odb
clock-tree: $(FLOW_DIR)/11_clock_tree.odb
route-global: $(FLOW_DIR)/12_global_route.odb
route: $(FLOW_DIR)/13_detail_route.odb
finish: $(FLOW_DIR)/14_finish.odb

$(SRAM_LEF) $(SRAM_LIB) &: flow/macro_views.py
	python3 flow/macro_views.py --lef $(KIT_SRAM)/lef/$(SRAM).lef \
	    --lib $(KIT_SRAM)/lib/$(SRAM)_TT_1p8V_25C.lib --out $(FLOW_DIR)/views

$(OUTLINE_TCL): flow/outline.py FORCE
	@mkdir -p $(FLOW_DIR)
	python3 flow/outline.py --cell-area-um2 $(OUTLINE_CELL_AREA) --allowance-um2 $(OUTLINE_ALLOWANCE) \
	    --west-cell-area-um2 $(OUTLINE_WEST_AREA) --arm-density $(OUTLINE_ARM_DENSITY) \
	    --strip-use $(OUTLINE_STRIP_USE) --lower-row-drop $(OUTLINE_LOWER_ROW_DROP) \
	    --upper-row-drop $(OUTLINE_UPPER_ROW_DROP) --tcl $@.new > $(FLOW_DIR)/outline.txt
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_DIR)/synth.inputs: $(SRAM_LIB) FORCE
	@python3 flow/stamp.py $@ tools/synth.tcl $(RTL_FILES) $(FUNC_SDC) $(CELL_LIB) $(SRAM_LIB) $(SRAM_LEF) \
	    $(if $(SYNTH_PERIOD),-- 'period $(SYNTH_PERIOD)')

# Each stage reads the previous stage's database.
$(FLOW_DIR)/1_floorplan.inputs: $(NETLIST) $(OUTLINE_TCL) FORCE
	@python3 flow/stamp.py $@ flow/1_floorplan.tcl $(NETLIST) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(COMMON_INPUTS)
$(FLOW_DIR)/2_macros.inputs: $(FLOW_DIR)/1_floorplan.odb FORCE
	@python3 flow/stamp.py $@ flow/2_macros.tcl $< $(COMMON_INPUTS)
$(FLOW_DIR)/3_taps.inputs: $(FLOW_DIR)/2_macros.odb FORCE
	@python3 flow/stamp.py $@ flow/3_taps.tcl $< $(COMMON_INPUTS)
$(FLOW_DIR)/4_pins.inputs: $(FLOW_DIR)/3_taps.odb FORCE
	@python3 flow/stamp.py $@ flow/4_pins.tcl $< $(COMMON_INPUTS)
$(FLOW_DIR)/5_grid.inputs: $(FLOW_DIR)/4_pins.odb FORCE
	@python3 flow/stamp.py $@ flow/5_grid.tcl flow/sram_stubs.tcl $< $(COMMON_INPUTS)
$(FLOW_DIR)/6_scan_swap.inputs: $(FLOW_DIR)/5_grid.odb FORCE
	@python3 flow/stamp.py $@ flow/6_scan_swap.tcl $< $(COMMON_INPUTS)
$(FLOW_DIR)/7_global_place.inputs: $(FLOW_DIR)/6_scan_swap.odb FORCE
	@python3 flow/stamp.py $@ flow/7_global_place.tcl flow/regions.tcl $< $(COMMON_INPUTS) \
	    $(if $(filter 1,$(PLACE_ROUTABILITY)),'routability-driven') $(if $(ARM_PLAN),'arm plan $(ARM_PLAN)')
$(FLOW_DIR)/8_scan_stitch.inputs: $(FLOW_DIR)/7_global_place.odb FORCE
	@python3 flow/stamp.py $@ flow/8_scan_stitch.tcl $< $(COMMON_INPUTS)
$(FLOW_DIR)/9_repair.inputs: $(FLOW_DIR)/8_scan_stitch.odb FORCE
	@python3 flow/stamp.py $@ flow/9_repair.tcl $(if $(filter 1,$(SPARE_CLUSTERS)),flow/spares.tcl) $< $(COMMON_INPUTS) \
	    $(if $(filter 1,$(SPARE_CLUSTERS)),'spare clusters')
$(FLOW_DIR)/10_detail_place.inputs: $(FLOW_DIR)/9_repair.odb FORCE
	@python3 flow/stamp.py $@ flow/10_detail_place.tcl $< $(COMMON_INPUTS)
$(FLOW_DIR)/11_clock_tree.inputs: $(TREE_START_DB) $(OUTLINE_TCL) FORCE
	@python3 flow/stamp.py $@ $(CLOCK_TREE_SCRIPT) $< $(FAST_CELL_LIB) $(COMMON_INPUTS) $(if $(TREE_SETTINGS),'tree $(TREE_SETTINGS)')
$(FLOW_DIR)/12_global_route.inputs: $(FLOW_DIR)/11_clock_tree.odb FORCE
	@python3 flow/stamp.py $@ flow/12_global_route.tcl $< $(FAST_CELL_LIB) $(COMMON_INPUTS) \
	    'met2 held back $(ROUTE_MET2_ADJUSTMENT)' $(if $(filter 1,$(ROUTE_FINAL_FULL)),'final full route')
$(FLOW_DIR)/13_detail_route.inputs: $(FLOW_DIR)/12_global_route.odb FORCE
	@python3 flow/stamp.py $@ flow/13_detail_route.tcl $< $(FAST_CELL_LIB) $(COMMON_INPUTS)
$(FLOW_DIR)/13_eco.inputs: $(FLOW_DIR)/13_detail_route.odb $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) FORCE
	@python3 flow/stamp.py $@ $(ECO_STAGE_SCRIPT) eco/routed_eco.tcl eco/parasitics.tcl $< $(ECO_EXTRACTION_INPUTS) $(FAST_CELL_LIB) $(COMMON_INPUTS) \
	    'met2 held back $(ROUTE_MET2_ADJUSTMENT)' 'setup margin $(ECO_SETUP_MARGIN)'
$(FLOW_DIR)/13_eco_2.inputs: $(FLOW_DIR)/13_eco.odb $(ECO2_SPEF_SLOW) $(ECO2_SPEF_FAST) FORCE
	@python3 flow/stamp.py $@ $(ECO_STAGE_SCRIPT) eco/routed_eco.tcl eco/parasitics.tcl $< $(ECO2_DEF) \
	    scripts/extract_spef.tcl scripts/cut_resistance.tcl $(FAST_CELL_LIB) $(COMMON_INPUTS) \
	    'met2 held back $(ROUTE_MET2_ADJUSTMENT)' 'setup margin $(ECO_SETUP_MARGIN)'
$(FLOW_DIR)/14_finish.inputs: $(FLOW_DIR)/$(FINISH_FROM).odb FORCE
	@python3 flow/stamp.py $@ flow/14_finish.tcl $< $(FAST_CELL_LIB) $(COMMON_INPUTS)

# Checks of the placed design against the floorplan and scan targets
FLOORPLAN_CHECK_ARGS = --outline $(OUTLINE_TCL) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
    --chains $(FLOW_DIR)/scan_chains.txt --flow-settings flow/common.tcl flow/4_pins.tcl flow/5_grid.tcl \
    $(if $(filter 1,$(SPARE_CLUSTERS)),--spares $(FLOW_DIR)/spare_cells.txt)
floorplan-check: $(FLOW_DIR)/10_detail_place.odb floorplan-check-test
	python3 scripts/floorplan_check.py --def $(FLOW_DIR)/$(DESIGN_TOP).placed.def --before-tree $(FLOORPLAN_CHECK_ARGS)

# The check must refuse a floorplan with a flipped SRAM and a pin on the wrong edge.
floorplan-check-test: $(OUTLINE_TCL) $(SRAM_LEF)
	python3 tests/floorplan_check_test.py $(FLOORPLAN_CHECK_ARGS)

# Arm density, in percent, at which this layout's arm has routed with no violation
WEST_ARM_ROUTED_DENSITY ?= 65.1
WEST_ARM_ARGS = --outline $(OUTLINE_TCL) --lef $(CELL_LEF) --lef $(SRAM_LEF)
flow-checks: $(FLOW_DIR)/10_detail_place.odb $(FLOW_DIR)/reports/congestion.rpt west-arm-test
	python3 scripts/utilization.py --def $(FLOW_DIR)/$(DESIGN_TOP).placed.def --lef $(CELL_LEF) --lef $(SRAM_LEF)
	python3 scripts/west_arm.py --def $(FLOW_DIR)/$(DESIGN_TOP).placed.def $(WEST_ARM_ARGS) \
	    --routed-density $(WEST_ARM_ROUTED_DENSITY) --congestion $(FLOW_DIR)/reports/congestion.rpt

# The arm check must refuse the placed layout with 6,000 um2 of the field's cells moved into the arm.
west-arm-test: $(FLOW_DIR)/10_detail_place.odb
	python3 tests/make_dense_arm.py --def $(FLOW_DIR)/$(DESIGN_TOP).placed.def $(WEST_ARM_ARGS) --area-um2 6000 \
	    --out $(FLOW_DIR)/dense_arm.def
	! python3 scripts/west_arm.py --def $(FLOW_DIR)/dense_arm.def $(WEST_ARM_ARGS) \
	    --routed-density $(WEST_ARM_ROUTED_DENSITY) --pending /dev/null \
	    > $(FLOW_DIR)/dense_arm.log 2>&1
	grep -q '^FAIL     west-arm-density' $(FLOW_DIR)/dense_arm.log
	@echo "west arm test: a denser arm refused"

# Sign-off's early check on the DEF of the flow through global placement, and its grid and macro checks
signoff-early: $(FLOW_DIR)/8_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/$(DESIGN_TOP).global.def

signoff-grid:
	signoff run $(SIGNOFF_CONFIG) -D stage=floorplan --only grid,macros --out build/signoff-runs/grid

# Sign-off's supply feed points, where the top level's met5 straps would cross a routed layout's met4
# straps. Each routed layout writes its own into its build folder, and sign-off's rebuilt check holds
# the committed copy, which the configuration includes, to them. supply-feeds renews the committed
# copy after the straps move. $(call feed_points,FEEDS,DATABASE,DEF) makes the rule of one layout.
define feed_points
$(1): $(2) scripts/supply_feeds.py
	python3 scripts/supply_feeds.py --def $(3) --out $$@
endef

FEEDS := $(FLOW_DIR)/$(DESIGN_TOP).feeds.toml
$(eval $(call feed_points,$(FEEDS),$(FLOW_DIR)/14_finish.odb,$(FLOW_DIR)/$(DESIGN_TOP).routed.def))

supply-feeds: $(FEEDS)
	cp $< signoff/$(DESIGN_TOP).feeds.toml

# GDS of the finished block, merged with the kit's cells and the SRAM's layout, and its feed points
KLAYOUT_TECH ?= $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS ?= $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(KIT_SRAM)/gds/$(SRAM).gds
gds: $(FLOW_DIR)/$(DESIGN_TOP).gds $(FEEDS)
$(FLOW_DIR)/$(DESIGN_TOP).gds: $(FLOW_DIR)/14_finish.odb flow/gds.py
	python3 flow/gds.py --def $(FLOW_DIR)/$(DESIGN_TOP).routed.def --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) \
	    --top $(DESIGN_TOP) --out $@

# Picture of the block: the routed layout once it exists, else the placed one, with the regions
PICTURE_OUT ?= doc/$(DESIGN_TOP)_layout.png
PICTURE_DEF = $(firstword $(wildcard $(FLOW_DIR)/$(DESIGN_TOP).routed.def) $(FLOW_DIR)/$(DESIGN_TOP).placed.def)
picture: $(FLOW_DIR)/10_detail_place.odb $(FLOW_DIR)/$(DESIGN_TOP).global.def flow/picture.py
	python3 flow/picture.py --def $(PICTURE_DEF) --regions-def $(FLOW_DIR)/$(DESIGN_TOP).global.def \
	    --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --top $(DESIGN_TOP) \
	    --out $(PICTURE_OUT)

# Global routing of the placed design with its congestion report, no detailed routing
congestion: $(FLOW_DIR)/reports/congestion.rpt

# Rev B: the decoder's strip cut off the south edge of rev A's routed layout by the script in eco/,
# its GDS, its sign-off, the comparison of its pins with rev A's and the scan shift through its
# routed netlist, whose chains are rev A's
REVB_DIR ?= build/revb
REVB_CONFIG := signoff/anhinga_sdi_revb.toml
REVB_DEF := $(REVB_DIR)/$(DESIGN_TOP).routed.def
REVB_STRIP = $(shell sed -n 's/^set revb_strip //p' $(OUTLINE_TCL))
export REVB_DIR

.PHONY: revb revb-signoff revb-supply-feeds compare-pins compare-pins-test revb-clock-check

REVB_FEEDS := $(REVB_DIR)/$(DESIGN_TOP)_revb.feeds.toml
$(eval $(call feed_points,$(REVB_FEEDS),$(REVB_DIR)/revb.odb,$(REVB_DEF)))

revb: $(REVB_DIR)/$(DESIGN_TOP).gds $(REVB_FEEDS)
$(REVB_DIR)/$(DESIGN_TOP).gds: $(REVB_DIR)/revb.odb flow/gds.py
	python3 flow/gds.py --def $(REVB_DEF) --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) \
	    --top $(DESIGN_TOP) --out $@

revb-supply-feeds: $(REVB_FEEDS)
	cp $< signoff/$(DESIGN_TOP)_revb.feeds.toml

# The comparison must refuse rev B's pins with one north pin moved by a track.
compare-pins-test: $(REVB_DIR)/revb.odb
	python3 tests/make_moved_pin.py --def $(REVB_DEF) --out $(REVB_DIR)/moved_pin.def
	! python3 scripts/compare_pins.py --before $(FLOW_DIR)/$(DESIGN_TOP).routed.def \
	    --after $(REVB_DIR)/moved_pin.def --strip-um $(REVB_STRIP) > $(REVB_DIR)/moved_pin.log 2>&1
	grep -q '^FAIL: .* north pin' $(REVB_DIR)/moved_pin.log
	@echo "pin comparison test: a moved north pin refused"

compare-pins: compare-pins-test
	python3 scripts/compare_pins.py --before $(FLOW_DIR)/$(DESIGN_TOP).routed.def --after $(REVB_DEF) \
	    --strip-um $(REVB_STRIP)

revb-clock-check: revb
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(REVB_DIR)/revb.odb CLOCK_DIR=$(REVB_DIR)/clockcheck

revb-signoff: revb
	@status=0; \
	$(SIGNOFF) run $(REVB_CONFIG) -j 8 --out build/signoff-runs/revb || status=1; \
	$(MAKE) --no-print-directory compare-pins || { echo "own check failed: compare-pins"; status=1; }; \
	$(MAKE) --no-print-directory revb-clock-check || { echo "own check failed: rev B clock check"; status=1; }; \
	$(MAKE) --no-print-directory scan-shift SHIFT_NETLIST=$(REVB_DIR)/$(DESIGN_TOP).routed.v \
	    SCAN_CHECK_DIR=$(REVB_DIR)/scancheck || { echo "own check failed: rev B scan shift"; status=1; }; \
	exit $$status

# Hand-off views of the routed block for the top level, one folder per kind and one tree per
# layout. The recipes that run the place-and-route tool are in tools/tools.mk. 'handoff' writes the
# views of the four layouts that are handed off, both revisions of 1.3 and of 2.4, by calling make
# again with each layout's sources: 1.3's into reva and revb (the deinterleaver's change on 1.2's
# layouts, eco/eco_1_3.mk, with 1.1's estimated SRAM view) and 2.4's into grade_2_4 and
# grade_revb_2_4 (grade/grade_2_4_checks.mk). It removes every other folder under build/handoff, so
# that the folder holds those four alone. The views of the layouts that these take the place of
# (handoff-grade and the like) are not handed off.
ECO_DIR ?= build/eco
REVB11_DIR ?= build/revb_1_1
ECO12_DIR ?= build/eco_1_2
REVB12_DIR ?= build/revb_1_2
ECO13_DIR ?= build/eco_1_3
REVB13_DIR ?= build/revb_1_3
HANDOFF_ROOT := build/handoff
HANDOFF_DIR ?= $(HANDOFF_ROOT)/reva
HANDOFF_DB ?= $(ECO13_DIR)/2_route.odb
HANDOFF_SOURCE_DEF ?= $(ECO13_DIR)/$(DESIGN_TOP).routed.def
HANDOFF_SOURCE_GDS ?= $(ECO13_DIR)/$(DESIGN_TOP).gds
HANDOFF_SOURCE_NETLIST ?= $(ECO13_DIR)/$(DESIGN_TOP).routed.v
HANDOFF_SRAM_LIB ?= $(ECO_DIR)/views/$(SRAM).lib
export HANDOFF_DB
REVB_HANDOFF = HANDOFF_DIR=$(HANDOFF_ROOT)/revb HANDOFF_DB=$(REVB13_DIR)/2_route.odb \
    HANDOFF_SOURCE_DEF=$(REVB13_DIR)/$(DESIGN_TOP).routed.def HANDOFF_SOURCE_GDS=$(REVB13_DIR)/$(DESIGN_TOP).gds \
    HANDOFF_SOURCE_NETLIST=$(REVB13_DIR)/$(DESIGN_TOP).routed.v
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Extraction rules of each corner: the kit's calibre-derived sets, maximum RC at the slow corner and
# minimum at the fast one, which are those that sign-off extracts with. The platform's single set
# would leave the slow and fast views on nominal wires.
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_RULES_ss_100C_1v60 := $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RC_RULES_tt_025C_1v80 := $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
RC_RULES_ff_n40C_1v95 := $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
# The kit's technology LEF, whose via cut resistances sign-off's extraction sets; the flow's own
# technology LEF gives the cuts none
KIT_TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# Clock check of a routed layout: its DEF, and each corner's parasitics extracted from it as sign-off
# extracts them (OpenROAD's extractor, the corner's rules, the kit's via resistances, the views that
# sign-off reads). The router's own extractor read core_clk's mean arrival on 2.0 0.125 ns earlier
# than sign-off at ss, so it does not serve this step. tools/tools.mk writes the DEF and the report.
CLOCK_DB ?= $(FLOW_DIR)/14_finish.odb
CLOCK_DIR ?= build/clockcheck
OPENROAD ?= openroad
EXTRACT_LEFS := $(TECH_LEF) $(CELL_LEF) build/flow/views/$(SRAM).lef

# $(call extract_spef,DEF,CORNER,SPEF,LOG)
extract_spef = test -f "$(RC_RULES_$(2))" -a -f "$(KIT_TECH_LEF)" && rm -f $(3) && \
    EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$(1) EXTRACT_CUT_LEF=$(KIT_TECH_LEF) EXTRACT_CORNER=$(2) \
    EXTRACT_RC_RULES=$(RC_RULES_$(2)) EXTRACT_SPEF=$(3) \
    $(OPENROAD) -exit -no_init scripts/extract_spef.tcl > $(4) 2>&1 || (tail -20 $(4); exit 1)

# The routed layout's corners for an ECO that times as sign-off does (ECO_EXTRACTION = signoff). The
# stage stamps the DEF that they come from, since each SPEF carries its date.
$(ECO_SPEF_DIR)/route_%.spef: $(ECO_DEF) scripts/extract_spef.tcl scripts/cut_resistance.tcl
	@mkdir -p $(@D)
	$(call extract_spef,$<,$*,$@,$(ECO_SPEF_DIR)/extract_$*.log)
$(ECO_SPEF_DIR)/eco_%.spef: $(ECO2_DEF) scripts/extract_spef.tcl scripts/cut_resistance.tcl
	@mkdir -p $(@D)
	$(call extract_spef,$<,$*,$@,$(ECO_SPEF_DIR)/extract_eco_$*.log)

$(CLOCK_DIR)/clock_%.spef: $(CLOCK_DIR)/layout.def scripts/extract_spef.tcl scripts/cut_resistance.tcl
	$(call extract_spef,$<,$*,$@,$(CLOCK_DIR)/extract_$*.log)
.PRECIOUS: $(CLOCK_DIR)/clock_%.spef

# Timing models are written from the functional constraints without set_driving_cell, because the
# model would otherwise count the clock port's driver into every arc.
VIEWS_SDC := $(HANDOFF_DIR)/work/func_views.sdc

HANDOFF_LEF := $(HANDOFF_DIR)/lef/$(DESIGN_TOP).lef
HANDOFF_LIBS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/lib/$(DESIGN_TOP)_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/spef/$(DESIGN_TOP)_$(corner).spef)
HANDOFF_PINS := $(HANDOFF_DIR)/pins/$(DESIGN_TOP)_pins.csv
HANDOFF_COPIES := $(HANDOFF_DIR)/gds/$(DESIGN_TOP).gds $(HANDOFF_DIR)/def/$(DESIGN_TOP).def \
                  $(HANDOFF_DIR)/odb/$(DESIGN_TOP).odb \
                  $(HANDOFF_DIR)/netlist/$(DESIGN_TOP).v $(HANDOFF_DIR)/sdc/func.sdc $(HANDOFF_DIR)/sdc/shift.sdc \
                  $(HANDOFF_DIR)/sdc/README.rst

.PHONY: handoff handoff-views handoff-check handoff-check-views handoff-check-test

HANDOFF_FOLDERS := reva revb grade_2_4 grade_revb_2_4
handoff: eco-1-3 revb-1-3 handoff-grade-2-4 handoff-grade-revb-2-4
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-views $(REVB_HANDOFF)
	@for folder in $(HANDOFF_ROOT)/*/; do name=$$(basename $$folder); \
	    case " $(HANDOFF_FOLDERS) " in *" $$name "*) ;; *) echo "handoff: removing $$folder, not handed off"; rm -rf $$folder;; esac; \
	done
	@echo "handoff: $(HANDOFF_FOLDERS) in $(HANDOFF_ROOT)"; test "$$(ls $(HANDOFF_ROOT))" = "$$(printf '%s\n' $(HANDOFF_FOLDERS) | sort)"

handoff-views: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_COPIES) $(HANDOFF_PINS)
	@cd $(HANDOFF_DIR) && ls -l $(patsubst $(HANDOFF_DIR)/%,%,$^)

# Copies of the finished layout, its database, netlist and the constraints of both modes
$(HANDOFF_DIR)/gds/$(DESIGN_TOP).gds: $(HANDOFF_SOURCE_GDS)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/def/$(DESIGN_TOP).def: $(HANDOFF_DB)
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE_DEF) $@
$(HANDOFF_DIR)/odb/$(DESIGN_TOP).odb: $(HANDOFF_DB)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/netlist/$(DESIGN_TOP).v: $(HANDOFF_DB)
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE_NETLIST) $@

# Pin placement table: name, direction, edge, layer and centre
$(HANDOFF_PINS): $(HANDOFF_DIR)/def/$(DESIGN_TOP).def scripts/pin_table.py scripts/compare_pins.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py --def $< --out $@
$(HANDOFF_DIR)/sdc/func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/sdc/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -q '^set_driving_cell ' $<
	sed '/^set_driving_cell /d' $< > $@

# Each corner's parasitics, extracted as for the clock check, so that the hand-off's parasitics and
# timing models are those of sign-off's extraction
$(HANDOFF_DIR)/spef/$(DESIGN_TOP)_%.spef: $(HANDOFF_DB) scripts/extract_spef.tcl scripts/cut_resistance.tcl
	@mkdir -p $(@D) $(HANDOFF_DIR)/logs
	$(call extract_spef,$(HANDOFF_SOURCE_DEF),$*,$@,$(HANDOFF_DIR)/logs/extract_$*.log)

# The abstract is written with every layer closed over the bounding box; the notch and met5 are
# opened again here.
$(HANDOFF_LEF): $(HANDOFF_DIR)/work/abstract.lef flow/abstract_outline.py
	@mkdir -p $(@D)
	python3 flow/abstract_outline.py --lef $< --def $(HANDOFF_SOURCE_DEF) --top-layer met4 --out $@

# Views held to each other. The check must first refuse an abstract that lacks one pin.
HANDOFF_CHECK_ARGS = --top $(DESIGN_TOP) --netlist $(HANDOFF_DIR)/netlist/$(DESIGN_TOP).v \
    --def $(HANDOFF_DIR)/def/$(DESIGN_TOP).def --clock core_clk --clock axi_clk \
    $(foreach corner,$(VIEW_CORNERS),--lib $(corner) $(HANDOFF_DIR)/lib/$(DESIGN_TOP)_$(corner).lib \
        --spef $(corner) $(HANDOFF_DIR)/spef/$(DESIGN_TOP)_$(corner).spef)
handoff-check: handoff handoff-check-grade-2-4 handoff-check-grade-revb-2-4
	$(MAKE) --no-print-directory handoff-check-views
	$(MAKE) --no-print-directory handoff-check-views $(REVB_HANDOFF)

handoff-check-test: handoff-views
	python3 tests/make_bad_lef.py --lef $(HANDOFF_LEF) --pin rng_strobe --out $(HANDOFF_DIR)/work/missing_pin.lef
	! python3 scripts/handoff_check.py $(HANDOFF_CHECK_ARGS) --lef $(HANDOFF_DIR)/work/missing_pin.lef \
	    > $(HANDOFF_DIR)/work/missing_pin.log 2>&1
	grep -q '^ERROR: netlist port rng_strobe has no pin in the LEF' $(HANDOFF_DIR)/work/missing_pin.log
	@echo "handoff check test: abstract without rng_strobe refused"

handoff-check-views: handoff-check-test
	python3 scripts/handoff_check.py $(HANDOFF_CHECK_ARGS) --lef $(HANDOFF_LEF)

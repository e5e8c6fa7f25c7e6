# Recipes that run the synthesis, layout, simulation and equivalence tools. flow/flow.mk names the
# stages and their inputs; everything tool-specific stays here.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Synthesis
$(NETLIST): $(FLOW_DIR)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@cat $(SYNTH_DIR)/cell_count.txt

# Layout stages, each from its own script in flow/
$(addprefix $(FLOW_DIR)/,$(addsuffix .odb,$(STAGES))): $(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.inputs
	@mkdir -p $(FLOW_DIR)/logs
	SRAM_LIB=$(STAGE_SRAM_LIB) RC_RULES_SLOW=$(RC_RULES_ss_100C_1v60) RC_RULES_FAST=$(RC_RULES_ff_n40C_1v95) \
	    $(if $(filter 13_eco,$*),ECO_FROM=13_detail_route ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST)) \
	    $(if $(filter 13_eco_2,$*),ECO_FROM=13_eco ECO_SPEF_SLOW=$(ECO2_SPEF_SLOW) ECO_SPEF_FAST=$(ECO2_SPEF_FAST)) \
	    $(LAYPNR) -exit $(if $(filter 11_clock_tree,$*),$(CLOCK_TREE_SCRIPT),$(if $(filter 13_eco%,$*),$(ECO_STAGE_SCRIPT),flow/$*.tcl)) \
	    > $(FLOW_DIR)/logs/$*.log 2>&1 \
	    || (tail -30 $(FLOW_DIR)/logs/$*.log; exit 1)

# DEFs for sign-off and the checks, written from the databases
$(FLOW_DIR)/$(DESIGN_TOP).global.def: $(FLOW_DIR)/8_scan_stitch.odb
	DATABASE=$< DEF=$@ $(LAYPNR) -exit tools/write_def.tcl > $(FLOW_DIR)/logs/global_def.log 2>&1
$(FLOW_DIR)/$(DESIGN_TOP).floorplan.def: $(FLOW_DIR)/5_grid.odb
	DATABASE=$< DEF=$@ $(LAYPNR) -exit tools/write_def.tcl > $(FLOW_DIR)/logs/floorplan_def.log 2>&1
$(ECO_DEF): $(FLOW_DIR)/13_detail_route.odb
	DATABASE=$< DEF=$@ $(LAYPNR) -exit tools/write_def.tcl > $(FLOW_DIR)/logs/detail_route_def.log 2>&1
$(ECO2_DEF): $(FLOW_DIR)/13_eco.odb
	DATABASE=$< DEF=$@ $(LAYPNR) -exit tools/write_def.tcl > $(FLOW_DIR)/logs/eco_def.log 2>&1
place-global: $(FLOW_DIR)/$(DESIGN_TOP).global.def
signoff-grid: $(FLOW_DIR)/$(DESIGN_TOP).floorplan.def
signoff-early: $(FLOW_DIR)/$(DESIGN_TOP).global.def

# Equivalence of the netlist after scan stitching and global placement with the RTL. The checker
# refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs one level down.
EQ_DIR = $(realpath $(FLOW_DIR))/eqcheck
equivalence: $(FLOW_DIR)/8_scan_stitch.odb
	rm -rf $(EQ_DIR) && mkdir -p $(realpath $(FLOW_DIR))/eqcheck/in
	$(GATESYN) ref --top $(DESIGN_TOP) --lib $(CELL_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	    -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	python3 tools/drop_ports.py --port scan_out $(FLOW_DIR)/8_scan_stitch.v $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@SRAM_LIB@|$(realpath $(SRAM_LIB))|' \
	    tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	    echo "eqcheck exit $$status"; test $$status -eq 0

# Scan shift through every chain of the stitched netlist, and the four-state run of the RTL, in
# the simulator. Each check is first run on a bad input that it must refuse.
SCAN_CHECK_DIR ?= build/scancheck
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_MODELS := -DFUNCTIONAL -DUNIT_DELAY= -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
              -v tb/sram_model.v
POPPY_RUN = $(POPPY) sim --threads 4 --build-threads 4
SHIFT_DIR := $(SCAN_CHECK_DIR)/shift
XPROP_DIR := $(SCAN_CHECK_DIR)/xprop

.PHONY: scan-shift scan-shift-test xprop xprop-test

# The chains are simulated in the routed netlist, with the tree, repair and hold buffers in them
SHIFT_NETLIST ?= $(FLOW_DIR)/$(DESIGN_TOP).routed.v

# An ECO's layout brings its own chain list and a list of spare flops that stand on no chain.
SCAN_CHAIN_LIST ?= $(FLOW_DIR)/scan_chains.txt
SCAN_SPARES ?=
SPARE_ARGS = $(if $(SCAN_SPARES),--spares $(SCAN_SPARES))
SPARE_REFUSED := ^ERROR: 1 scan flops on no chain, such as spare_

$(SHIFT_DIR)/scan_chains.svh: $(SHIFT_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_SPARES) scripts/scan_chains.py
	@mkdir -p $(SHIFT_DIR)
	python3 scripts/scan_chains.py --netlist $(SHIFT_NETLIST) --chains $(SCAN_CHAIN_LIST) \
	    --reset-ports $(RESET_PORTS) $(SPARE_ARGS) --header $@

# Refused: chain 3 cut at its 300th flop, a shift with the reset synchronizers left in the path,
# and, with spares, a spare list that leaves one spare flop out
scan-shift-test: $(SHIFT_DIR)/scan_chains.svh
	$(if $(SCAN_SPARES),awk '!done && $$3 ~ /df/ { done = 1; next } 1' $(SCAN_SPARES) > $(SHIFT_DIR)/spares_short.txt)
	$(if $(SCAN_SPARES),! python3 scripts/scan_chains.py --netlist $(SHIFT_NETLIST) --chains $(SCAN_CHAIN_LIST) \
	    --reset-ports $(RESET_PORTS) --spares $(SHIFT_DIR)/spares_short.txt --header $(SHIFT_DIR)/short.svh \
	    > $(SHIFT_DIR)/spares_short.log 2>&1)
	$(if $(SCAN_SPARES),grep -q '$(SPARE_REFUSED)' $(SHIFT_DIR)/spares_short.log)
	python3 scripts/cut_scan_chain.py --netlist $(SHIFT_NETLIST) --chains $(SCAN_CHAIN_LIST) \
	    --chain 3 --position 300 --out $(SHIFT_DIR)/cut.v
	printf '%s\n' $(SIM_MODELS) -nospecify +incdir+$(SHIFT_DIR) $(SHIFT_DIR)/cut.v tests/scan_shift_tb.sv > $(SHIFT_DIR)/cut.f
	! $(POPPY_RUN) -f $(SHIFT_DIR)/cut.f --top scan_shift_tb --seed 1 > $(SHIFT_DIR)/cut.log 2>&1
	grep -q '^ERROR: chain 3: pattern never came out whole' $(SHIFT_DIR)/cut.log
	printf '%s\n' $(SIM_MODELS) -nospecify +incdir+$(SHIFT_DIR) $(SHIFT_NETLIST) tests/scan_shift_tb.sv \
	    > $(SHIFT_DIR)/shift.f
	! $(POPPY_RUN) -f $(SHIFT_DIR)/shift.f --top scan_shift_tb --seed 1 +scan_mode=0 > $(SHIFT_DIR)/no_bypass.log 2>&1
	grep -qE '^ERROR: chain [0-9]+: pattern never came out whole' $(SHIFT_DIR)/no_bypass.log
	@echo "scan shift test: cut chain and synchronizer in the path both refused"

scan-shift: scan-shift-test
	$(POPPY_RUN) -f $(SHIFT_DIR)/shift.f --top scan_shift_tb --seed 1 > $(SHIFT_DIR)/shift.log 2>&1; \
	    status=$$?; grep -E '^(chain|synchronizer|scan shift|ERROR|FATAL)' $(SHIFT_DIR)/shift.log; \
	    test $$status -eq 0 && grep -q '^scan shift: PASS' $(SHIFT_DIR)/shift.log

# The four-state testbench; a release's copy brings its own
XPROP_TB ?= tests/xprop_tb.sv

$(XPROP_DIR)/files.f: design.json $(XPROP_TB)
	@mkdir -p $(XPROP_DIR)
	printf '%s\n' $(SIM_MODELS) $(RTL_FILES) $(XPROP_TB) > $@

# Refused: checks from the first cycle of reset
xprop-test: $(XPROP_DIR)/files.f
	! $(POPPY_RUN) -f $< --top xprop_tb --seed 1 +check_from_reset > $(XPROP_DIR)/from_reset.log 2>&1
	grep -q '^ERROR: .* unknown in core cycle' $(XPROP_DIR)/from_reset.log
	@echo "xprop test: checks from reset refused"

# A faulty copy of the RTL (RTL_FILES), on which the four-state run must fail with
# XPROP_REFUSED_MESSAGE
XPROP_REFUSED_DIR ?= $(XPROP_DIR)/refused

.PHONY: xprop-refused
xprop-refused:
	@mkdir -p $(XPROP_REFUSED_DIR)
	printf '%s\n' $(SIM_MODELS) $(RTL_FILES) $(XPROP_TB) > $(XPROP_REFUSED_DIR)/files.f
	! $(POPPY_RUN) -f $(XPROP_REFUSED_DIR)/files.f --top xprop_tb --seed 1 > $(XPROP_REFUSED_DIR)/run.log 2>&1
	grep -E '^(ERROR|xprop)' $(XPROP_REFUSED_DIR)/run.log | head -5
	grep -q '$(XPROP_REFUSED_MESSAGE)' $(XPROP_REFUSED_DIR)/run.log

# AXI reset released before the core reset (its minimum length), then after it
xprop: xprop-test
	for run in "1 4" "2 30"; do set -- $$run; \
	    $(POPPY_RUN) -f $(XPROP_DIR)/files.f --top xprop_tb --seed $$1 +axi_reset_cycles=$$2 \
	        > $(XPROP_DIR)/seed_$$1.log 2>&1; status=$$?; \
	    grep -E '^(both resets|note|xprop|ERROR|FATAL)' $(XPROP_DIR)/seed_$$1.log; \
	    test $$status -eq 0 && grep -q '^xprop: PASS' $(XPROP_DIR)/seed_$$1.log || exit 1; done

# ---------------------------------------------------------------------------------------------
# One run of a design description's testbench (eco/eco_1_3_bench.mk). BENCH_RUN_MODELS go ahead of
# the RTL, and the simulator's exit status is left in exit_status for the caller to judge.
BENCH_RUN_DESIGN ?= design.json
BENCH_RUN_DIR ?= build/bench_run
BENCH_RUN_MODELS ?=
BENCH_RUN_PLUSARGS ?=

.PHONY: bench-run
bench-run:
	rm -rf $(BENCH_RUN_DIR) && mkdir -p $(BENCH_RUN_DIR)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    print("\n".join(sys.argv[2:] + design["files"] + design["bench"]["files"]))' \
	    $(BENCH_RUN_DESIGN) $(BENCH_RUN_MODELS) > $(BENCH_RUN_DIR)/files.f
	$(POPPY_RUN) -f $(BENCH_RUN_DIR)/files.f --top $$(python3 -c 'import json, sys; \
	    print(json.load(open(sys.argv[1]))["bench"]["top"])' $(BENCH_RUN_DESIGN)) --seed 1 $(BENCH_RUN_PLUSARGS) \
	    > $(BENCH_RUN_DIR)/run.log 2>&1; echo $$? > $(BENCH_RUN_DIR)/exit_status
	@grep -E '^(ERROR|FATAL|run:|BENCH)' $(BENCH_RUN_DIR)/run.log; \
	    echo "simulator exit $$(cat $(BENCH_RUN_DIR)/exit_status)"

# Global routing of the placed design, to judge the floorplan's congestion before the clock tree
$(FLOW_DIR)/reports/congestion.rpt: $(FLOW_DIR)/10_detail_place.odb flow/global_route_trial.tcl
	$(LAYPNR) -exit flow/global_route_trial.tcl > $(FLOW_DIR)/logs/global_route_trial.log 2>&1 \
	    || (tail -30 $(FLOW_DIR)/logs/global_route_trial.log; exit 1)

# Clock-tree latency and skew of both trees, one corner a session, and the project's check of them.
# The check first refuses its typed-in bad reports. CLOCK_CHECK_ARGS can hold its comparisons with
# another layout's reports (--reference, --match).
CLOCK_SRAM_LIB ?= $(SRAM_LIB)
CLOCK_CHECK_ARGS ?=
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/clock_$(corner).rpt)
CLOCK_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

.PHONY: clock-report clock-check clock-check-test

# The layout as DEF for the extraction in flow/flow.mk, written afresh from the database each time
$(CLOCK_DIR)/layout.def: $(CLOCK_DB) FORCE
	@mkdir -p $(CLOCK_DIR)
	rm -f $@
	DATABASE=$(CLOCK_DB) DEF=$@ $(LAYPNR) -exit tools/write_def.tcl > $(CLOCK_DIR)/layout_def.log 2>&1 \
	    || (tail -20 $(CLOCK_DIR)/layout_def.log; exit 1)

$(CLOCK_DIR)/clock_%.rpt: $(CLOCK_DB) $(CLOCK_DIR)/clock_%.spef scripts/clock_report.tcl $(FUNC_SDC) FORCE
	rm -f $@
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_DIR)/clock_$*.spef CLOCK_RC_RULES=$(RC_RULES_$*) CLOCK_CORNER=$* CLOCK_REPORT=$@ \
	    CLOCK_SINKS=$(CLOCK_DIR)/sinks_$*.txt \
	    SRAM_LIB=$(CLOCK_SRAM_LIB) CLOCK_SDC=$(FUNC_SDC) CLOCK_CELL_LIB=$(CLOCK_LIB_DIR)/sky130_fd_sc_hd__$*.lib \
	    $(LAYPNR) -exit scripts/clock_report.tcl > $(CLOCK_DIR)/clock_$*.log 2>&1 \
	    || (tail -20 $(CLOCK_DIR)/clock_$*.log; exit 1)

clock-report: $(CLOCK_REPORTS)

# Clock tree by level at the typical corner, with the router's power on placement estimates and, where
# CLOCK_LEVELS_SIGNOFF names the power table of a sign-off run of the same layout, sign-off's
CLOCK_LEVELS_DB ?= $(FLOW_DIR)/14_finish.odb
CLOCK_LEVELS_OUT ?= $(FLOW_DIR)/reports/clock_levels.txt
CLOCK_LEVELS_TITLE ?= $(CLOCK_LEVELS_DB)
CLOCK_LEVELS_SIGNOFF ?=
CLOCK_LEVELS_BASE = $(basename $(CLOCK_LEVELS_OUT))
.PHONY: clock-levels
clock-levels: $(CLOCK_LEVELS_DB) scripts/clock_levels.tcl scripts/clock_level_table.py
	@mkdir -p $(dir $(CLOCK_LEVELS_OUT))
	CLOCK_CELL_LIB=$(CLOCK_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib SRAM_LIB=$(CLOCK_SRAM_LIB) CLOCK_DB=$(CLOCK_LEVELS_DB) \
	    CLOCK_SDC=$(FUNC_SDC) CLOCK_LEVELS=$(CLOCK_LEVELS_BASE).tsv \
	    $(LAYPNR) -exit scripts/clock_levels.tcl > $(CLOCK_LEVELS_BASE).log 2>&1 || (tail -20 $(CLOCK_LEVELS_BASE).log; exit 1)
	python3 scripts/clock_level_table.py $(CLOCK_LEVELS_BASE).tsv --title "$(CLOCK_LEVELS_TITLE)" \
	    $(if $(CLOCK_LEVELS_SIGNOFF),--signoff-power $(CLOCK_LEVELS_SIGNOFF)) > $(CLOCK_LEVELS_OUT)
	@cat $(CLOCK_LEVELS_OUT)


clock-check-test:
	python3 tests/clock_check_test.py

clock-check: clock-check-test
	$(MAKE) --no-print-directory clock-report
	python3 scripts/clock_check.py $(CLOCK_REPORTS) $(CLOCK_CHECK_ARGS)

# ---------------------------------------------------------------------------------------------
# Hand-off views: the abstract, and the parasitics and timing model of each corner, each corner in
# a session of its own. flow/flow.mk names the views and collects them.

$(HANDOFF_DIR)/work/abstract.lef: $(HANDOFF_DB) flow/15_abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_DIR)/logs
	rm -f $@
	ABSTRACT_LEF=$@ $(LAYPNR) -exit flow/15_abstract.tcl > $(HANDOFF_DIR)/logs/abstract.log 2>&1 \
	    || (tail -20 $(HANDOFF_DIR)/logs/abstract.log; exit 1)

$(HANDOFF_DIR)/lib/$(DESIGN_TOP)_%.lib: $(HANDOFF_DB) $(HANDOFF_DIR)/spef/$(DESIGN_TOP)_%.spef \
        flow/15_timing_views.tcl $(VIEWS_SDC)
	@mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/logs
	rm -f $@
	FLOW_SDC=$(VIEWS_SDC) SRAM_LIB=$(HANDOFF_SRAM_LIB) VIEW_CORNER=$* VIEW_CELL_LIB=$(VIEW_LIB_DIR)/sky130_fd_sc_hd__$*.lib \
	    VIEW_SPEF=$(HANDOFF_DIR)/spef/$(DESIGN_TOP)_$*.spef \
	    VIEW_LIB=$(HANDOFF_DIR)/lib/$(DESIGN_TOP)_$*.lib \
	    $(LAYPNR) -exit flow/15_timing_views.tcl > $(HANDOFF_DIR)/logs/views_$*.log 2>&1 \
	    || (tail -30 $(HANDOFF_DIR)/logs/views_$*.log; exit 1)

# ---------------------------------------------------------------------------------------------
# Rev B: the cut of the decoder's strip, run on rev A's routed layout

$(REVB_DIR)/revb.odb: $(FLOW_DIR)/14_finish.odb eco/revb.tcl flow/common.tcl $(OUTLINE_TCL)
	@mkdir -p $(REVB_DIR)/logs
	$(LAYPNR) -exit eco/revb.tcl > $(REVB_DIR)/logs/revb.log 2>&1 || (tail -30 $(REVB_DIR)/logs/revb.log; exit 1)

# ---------------------------------------------------------------------------------------------
# Release 1.1: synthesis of the patched RTL, and the ECO's stages on 1.0's routed database

$(ECO_NETLIST): $(ECO_DIR)/synth.inputs
	@mkdir -p $(ECO_SYNTH_DIR)
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    $(GATESYN) tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	@cat $(ECO_SYNTH_DIR)/cell_count.txt

# Release 1.2: synthesis of the 1.2 RTL
$(ECO12_NETLIST): $(ECO12_DIR)/synth.inputs
	@mkdir -p $(ECO12_SYNTH_DIR)
	RTL_FILES="$(ECO12_RTL_FILES)" SYNTH_DIR=$(ECO12_SYNTH_DIR) \
	    $(GATESYN) tools/synth.tcl > $(ECO12_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO12_SYNTH_DIR)/synth.log; exit 1)
	@cat $(ECO12_SYNTH_DIR)/cell_count.txt

# Release 1.3: synthesis of the 1.3 RTL
$(ECO13_NETLIST): $(ECO13_DIR)/synth.inputs
	@mkdir -p $(ECO13_SYNTH_DIR)
	RTL_FILES="$(ECO13_RTL_FILES)" SYNTH_DIR=$(ECO13_SYNTH_DIR) \
	    $(GATESYN) tools/synth.tcl > $(ECO13_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO13_SYNTH_DIR)/synth.log; exit 1)
	@cat $(ECO13_SYNTH_DIR)/cell_count.txt

# Release 2.4: synthesis of the grade's 2.4 RTL
$(GRADE24_NETLIST): $(GRADE24_DIR)/synth.inputs
	@mkdir -p $(GRADE24_SYNTH_DIR)
	RTL_FILES="$(GRADE24_RTL_FILES)" SYNTH_DIR=$(GRADE24_SYNTH_DIR) SDC_FILE=$(GRADE_FUNC_SDC) SYNTH_PERIOD=$(GRADE_SYNTH_PERIOD) \
	    $(GATESYN) tools/synth.tcl > $(GRADE24_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(GRADE24_SYNTH_DIR)/synth.log; exit 1)
	@cat $(GRADE24_SYNTH_DIR)/cell_count.txt

# Release 1.3 and 2.4: the change's stages on a routed layout, with each layout's settings from
# eco/eco_1_3.mk
$(foreach dir,$(CHANGE13_DIRS),$(addprefix $(dir)/,$(addsuffix .odb,$(CHANGE13_STAGES)))): %.odb: %.inputs
	@mkdir -p $(@D)/logs
	CHANGE_DIR=$(@D) $(CHANGE_SETTINGS) SRAM_LIB=$(ECO_SRAM_LIB) \
	    RC_RULES_SLOW=$(RC_RULES_ss_100C_1v60) RC_RULES_FAST=$(RC_RULES_ff_n40C_1v95) \
	    $(LAYPNR) -exit eco/release_1_3/$(notdir $*).tcl > $(@D)/logs/$(notdir $*).log 2>&1 \
	    || (tail -30 $(@D)/logs/$(notdir $*).log; exit 1)

# Release 1.2: the ECO's stages of each revision, on its 1.1 database
define eco12_stages
$(addprefix $(1)/,$(addsuffix .odb,$(ECO12_STAGES))): $(1)/%.odb: $(1)/%.inputs
	@mkdir -p $(1)/logs
	ECO12_DIR=$(1) ECO12_START=$(2) SRAM_LIB=$(ECO_SRAM_LIB) \
	    RC_RULES_SLOW=$(RC_RULES_ss_100C_1v60) RC_RULES_FAST=$(RC_RULES_ff_n40C_1v95) \
	    $(LAYPNR) -exit eco/release_1_2/$$*.tcl > $(1)/logs/$$*.log 2>&1 || (tail -30 $(1)/logs/$$*.log; exit 1)
endef
$(eval $(call eco12_stages,$(ECO12_DIR),$(ECO_DIR)/3_route.odb))
$(eval $(call eco12_stages,$(REVB12_DIR),$(REVB11_DIR)/revb.odb))

$(addprefix $(ECO_DIR)/,$(addsuffix .odb,$(ECO_STAGES))): $(ECO_DIR)/%.odb: $(ECO_DIR)/%.inputs
	@mkdir -p $(ECO_DIR)/logs
	SRAM_LIB=$(ECO_SRAM_LIB) $(LAYPNR) -exit eco/$*.tcl > $(ECO_DIR)/logs/$*.log 2>&1 \
	    || (tail -30 $(ECO_DIR)/logs/$*.log; exit 1)

$(REVB11_DIR)/revb.odb: $(ECO_DIR)/3_route.odb eco/revb.tcl flow/common.tcl $(OUTLINE_TCL)
	@mkdir -p $(REVB11_DIR)/logs
	FLOW_DIR=$(ECO_DIR) REVB_DIR=$(REVB11_DIR) SRAM_LIB=$(ECO_SRAM_LIB) \
	    $(LAYPNR) -exit eco/revb.tcl > $(REVB11_DIR)/logs/revb.log 2>&1 || (tail -30 $(REVB11_DIR)/logs/revb.log; exit 1)
# Read-capture hold against the SRAM's rising edge, one corner and mode a session; eco/eco.mk names
# the reports. Each report is made again on every call, so that a failed one never stands as done.

capture_hold = CAPTURE_CORNER=$(1) CAPTURE_MODE=$(2) FLOW_SDC=constraints/$(2).sdc \
    CAPTURE_CELL_LIB=$(VIEW_LIB_DIR)/sky130_fd_sc_hd__$(1).lib CAPTURE_RC_RULES=$(RC_RULES_$(1)) \
    CAPTURE_SPEF=$(CAPTURE_SPEF_$(1)) CAPTURE_DB=$(CAPTURE_DB) $(LAYPNR) -exit eco/capture_hold.tcl
capture_stem = $(basename $(notdir $(1)))
capture_report = rm -f $(1); test -f "$(RC_RULES_$(basename $(call capture_stem,$(1))))" && \
    CAPTURE_SRAM_LIB=$(ECO_SRAM_LIB) CAPTURE_REPORT=$(1) \
    $(call capture_hold,$(basename $(call capture_stem,$(1))),$(subst .,,$(suffix $(call capture_stem,$(1))))) \
    > $(basename $(1)).log 2>&1

$(CAPTURE_DIR)/%.rpt: $(CAPTURE_DB) $(ECO_SRAM_LIB) eco/capture_hold.tcl eco/parasitics.tcl FORCE
	@mkdir -p $(@D)
	$(call capture_report,$@) || (tail -3 $(basename $@).log; exit 1)

# Refused: 1.0's view, which has no rising-edge arc
capture-hold-test: $(CAPTURE_DB)
	@mkdir -p $(CAPTURE_DIR)/test
	! CAPTURE_SRAM_LIB=$(SRAM_LIB) CAPTURE_REPORT=$(CAPTURE_DIR)/test/no_arc.rpt \
	    $(call capture_hold,ss_100C_1v60,func) > $(CAPTURE_DIR)/test/no_arc.log 2>&1
	grep -q 'has no rising-edge arc from clk0 to dout0' $(CAPTURE_DIR)/test/no_arc.log
	@echo "capture hold test: the view without a rising-edge arc refused"

# Every corner and mode runs; the target fails if any report fails or is missing.
capture-hold: capture-hold-test $(CAPTURE_DB) $(ECO_SRAM_LIB)
	@status=0; \
	$(foreach report,$(CAPTURE_REPORTS),echo $(report); $(call capture_report,$(report)) || status=1;) \
	for report in $(CAPTURE_REPORTS); do \
	    printf '%-50s %s\n' $$report "$$(grep -h '^hold worst' $$report 2>/dev/null || echo 'no report')"; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------------------------
# Release 1.1, ECO stage 2: delay cells in front of the read capture flops, on the functional
# change's layout (ECO_HOLD_INPUT), with both corners' extraction rules

$(ECO_DIR)/2_hold.odb: $(ECO_DIR)/2_hold.inputs
	@mkdir -p $(ECO_DIR)/logs
	RC_RULES_SLOW=$(RC_RULES_ss_100C_1v60) RC_RULES_FAST=$(RC_RULES_ff_n40C_1v95) \
	    $(LAYPNR) -exit eco/2_hold.tcl > $(ECO_DIR)/logs/2_hold.log 2>&1 || (tail -30 $(ECO_DIR)/logs/2_hold.log; exit 1)
	@grep -E '^(before|after|design hold|cells added)' $(ECO_DIR)/logs/2_hold.log

# ---------------------------------------------------------------------------------------------
# Release 2.0, the 100 MHz grade: its RTL proved equal to release 1.2's
# The checker compares a netlist with a reference of the RTL and refuses an RTL reference as the
# candidate, so the grade's copy is synthesized with the project's script and the grade's constraints
# into a scratch folder, and that netlist is proved against 1.2's RTL register by register from the
# first clock. A paired job refuses a register with no partner, such as one that the grade copies
# for fan-out in its RTL, and names it in the diagnosis. grade/grade_function.mk names the copy.

GRADE_EQ_DIR := $(GRADE_DIR)/rtl_equivalence
GRADE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')

# One run: GRADE_EQ_RTL synthesized into GRADE_EQ_RUN/synth and proved in GRADE_EQ_RUN/eqcheck,
# which the checker needs as a real folder with its inputs one level down. The checker's exit
# status is left in exit_status for the caller to judge.
GRADE_EQ_RUN ?= $(GRADE_EQ_DIR)/grade
GRADE_EQ_RTL ?= $(GRADE_RTL_FILES)

.PHONY: grade-equivalence-run grade-rtl-equivalence grade-rtl-equivalence-test

grade-equivalence-run: $(SRAM_LIB)
	rm -rf $(GRADE_EQ_RUN) && mkdir -p $(GRADE_EQ_RUN)/synth $(GRADE_EQ_RUN)/eqcheck/in
ifeq ($(GRADE_EQ_SYNTH_DIR),)
	RTL_FILES="$(GRADE_EQ_RTL)" SYNTH_DIR=$(GRADE_EQ_RUN)/synth SDC_FILE=$(GRADE_FUNC_SDC) \
	    $(GATESYN) tools/synth.tcl > $(GRADE_EQ_RUN)/synth/synth.log 2>&1 \
	    || (tail -20 $(GRADE_EQ_RUN)/synth/synth.log; exit 1)
	@grep -h 'FLOW-040' $(GRADE_EQ_RUN)/synth/synth.log
else
	cp -r $(GRADE_EQ_SYNTH_DIR)/$(DESIGN_TOP).v $(GRADE_EQ_SYNTH_DIR)/stages $(GRADE_EQ_RUN)/synth/
endif
	$(GATESYN) ref --top $(DESIGN_TOP) --lib $(CELL_LIB) --lib $(SRAM_LIB) \
	    -o $(GRADE_EQ_RUN)/eqcheck/in/ref.v $(ECO12_RTL_FILES) > $(GRADE_EQ_RUN)/eqcheck/ref.log 2>&1 \
	    || (tail -20 $(GRADE_EQ_RUN)/eqcheck/ref.log; exit 1)
	cp $(GRADE_EQ_RUN)/synth/$(DESIGN_TOP).v $(GRADE_EQ_RUN)/eqcheck/in/net.v
	cp -r $(GRADE_EQ_RUN)/synth/stages $(GRADE_EQ_RUN)/eqcheck/in/stages
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e "s|@SRAM_LIB@|$$(realpath $(SRAM_LIB))|" \
	    tools/grade_eqcheck.yaml > $(GRADE_EQ_RUN)/eqcheck/job.yaml
	(cd "$$(realpath $(GRADE_EQ_RUN)/eqcheck)" && $(EQCHECK) --config job.yaml > run.log 2>&1); \
	    echo $$? > $(GRADE_EQ_RUN)/eqcheck/exit_status
	python3 tools/eq_summary.py --report $(GRADE_EQ_RUN)/eqcheck/report.json \
	    --log $(GRADE_EQ_RUN)/eqcheck/run.log --ladder $(GRADE_EQ_RUN)/eqcheck/in/stages/ladder.txt
	@echo "eqcheck exit $$(cat $(GRADE_EQ_RUN)/eqcheck/exit_status)"

# Refused: the grade's copy with the miss limit's reset value changed
GRADE_EQ_PLANTED := $(GRADE_EQ_DIR)/planted
grade-rtl-equivalence-test: grade-design
	rm -rf $(GRADE_EQ_PLANTED)_src && mkdir -p $(GRADE_EQ_PLANTED)_src
	cp -r $(GRADE_SRC)/rtl $(GRADE_EQ_PLANTED)_src/
	patch -d $(GRADE_EQ_PLANTED)_src -p1 --batch --forward --no-backup-if-mismatch \
	    < tests/equivalence_reset_value.patch
	$(MAKE) --no-print-directory grade-equivalence-run GRADE_EQ_RUN=$(GRADE_EQ_PLANTED) \
	    GRADE_EQ_RTL="$(patsubst $(GRADE_SRC)/%,$(GRADE_EQ_PLANTED)_src/%,$(GRADE_RTL_FILES))"
	test "$$(cat $(GRADE_EQ_PLANTED)/eqcheck/exit_status)" = 1
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(GRADE_EQ_PLANTED)/eqcheck/run.log
	@echo "grade equivalence test: the copy with the miss limit reset to 4 refused"

grade-rtl-equivalence: grade-rtl-equivalence-test
	$(MAKE) --no-print-directory grade-equivalence-run GRADE_EQ_RUN=$(GRADE_EQ_DIR)/grade
	test "$$(cat $(GRADE_EQ_DIR)/grade/eqcheck/exit_status)" = 0

# The layout's own netlist, synthesized at the grade's 7.0 ns target, against 1.2's RTL register by
# register. Sign-off's rtl check leaves part of the correlator's segment sums to random cycles, and
# its equiv check holds the routed netlists of both revisions to this one.
GRADE_EQ_SYNTH_DIR ?=
.PHONY: grade-netlist-equivalence
grade-netlist-equivalence: grade-synth grade-rtl-equivalence-test
	$(MAKE) --no-print-directory grade-equivalence-run GRADE_EQ_RUN=$(GRADE_EQ_DIR)/netlist \
	    GRADE_EQ_SYNTH_DIR=$(GRADE_DIR)/synth
	test "$$(cat $(GRADE_EQ_DIR)/netlist/eqcheck/exit_status)" = 0

# ---------------------------------------------------------------------------------------------
# Release 2.1: the stages of rev B of the 100 MHz grade, on the grade's routed database (2.0's, or
# 2.2's or 2.3's for their rev B)

ifneq ($(filter $(FLOW_DIR),$(GRADE_DIR) $(GRADE22_DIR) $(GRADE23_DIR)),)
$(addprefix $(GRADE_REVB_DIR)/,$(addsuffix .odb,$(GRADE_REVB_STAGES))): $(GRADE_REVB_DIR)/%.odb: $(GRADE_REVB_DIR)/%.inputs
	@mkdir -p $(GRADE_REVB_DIR)/logs
	SRAM_LIB=$(STAGE_SRAM_LIB) RC_RULES_SLOW=$(RC_RULES_ss_100C_1v60) RC_RULES_FAST=$(RC_RULES_ff_n40C_1v95) \
	    $(LAYPNR) -exit $(if $(filter 3_eco,$*),$(GRADE_REVB_ECO_SCRIPT),grade/revb/$*.tcl) > $(GRADE_REVB_DIR)/logs/$*.log 2>&1 \
	    || (tail -30 $(GRADE_REVB_DIR)/logs/$*.log; exit 1)

$(GRADE_REVB_DIR)/2_route.def: $(GRADE_REVB_DIR)/2_route.odb
	DATABASE=$< DEF=$@ $(LAYPNR) -exit tools/write_def.tcl > $(GRADE_REVB_DIR)/logs/route_def.log 2>&1
endif

# ---------------------------------------------------------------------------------------------
# Timing correlation of a routed layout with sign-off (grade/grade_2_2_checks.mk): the router's
# extraction of each corner without and with the kit's via resistances, and one timing session for
# each set of parasitics, mode and corner

$(CORRELATION_DIR)/spef/eco_%.spef: $(CORRELATION_DB) scripts/router_spef.tcl
	test -f "$(RC_RULES_$*)"
	@mkdir -p $(@D)
	EXTRACT_DB=$(CORRELATION_DB) EXTRACT_CORNER=$* EXTRACT_RC_RULES=$(RC_RULES_$*) EXTRACT_SPEF=$@ \
	    $(LAYPNR) -exit scripts/router_spef.tcl > $(@D)/eco_$*.log 2>&1 || (tail -20 $(@D)/eco_$*.log; exit 1)

$(CORRELATION_DIR)/spef/vias_%.spef: $(CORRELATION_DB) scripts/router_spef.tcl scripts/cut_resistance.tcl
	test -f "$(RC_RULES_$*)" -a -f "$(KIT_TECH_LEF)"
	@mkdir -p $(@D)
	EXTRACT_DB=$(CORRELATION_DB) EXTRACT_CUT_LEF=$(KIT_TECH_LEF) EXTRACT_CORNER=$* EXTRACT_RC_RULES=$(RC_RULES_$*) \
	    EXTRACT_SPEF=$@ $(LAYPNR) -exit scripts/router_spef.tcl > $(@D)/vias_$*.log 2>&1 \
	    || (tail -20 $(@D)/vias_$*.log; exit 1)

# $(call correlation_session,FOLDER,SPEF,ORDER,ESTIMATE,MODE,CORNER): a session's rule
define correlation_session
$(CORRELATION_DIR)/$(1)/$(5)_$(6)/session.txt: $(CORRELATION_DIR)/spef/$(2)_$(6).spef $(CORRELATION_DIR)/pairs/$(5)_$(6).txt \
        scripts/timing_correlation.tcl $(CORRELATION_SDC_$(5)) $(CORRELATION_SRAM_LIB)
	@mkdir -p $$(@D)
	CORRELATION_CELL_LIB=$(VIEW_LIB_DIR)/sky130_fd_sc_hd__$(6).lib CORRELATION_SRAM_LIB=$(CORRELATION_SRAM_LIB) \
	    CORRELATION_DB=$(CORRELATION_DB) CORRELATION_SPEF=$(CORRELATION_DIR)/spef/$(2)_$(6).spef \
	    CORRELATION_ORDER=$(3) CORRELATION_ESTIMATE=$(4) CORRELATION_SDC=$(CORRELATION_SDC_$(5)) \
	    CORRELATION_SIDE=$(CORRELATION_SIDE_$(6)) CORRELATION_PAIRS=$(CORRELATION_DIR)/pairs/$(5)_$(6).txt \
	    CORRELATION_OUT=$$(@D) $(LAYPNR) -exit scripts/timing_correlation.tcl > $$(@D).log 2>&1 \
	    || (tail -20 $$(@D).log; exit 1)
endef
$(foreach mode,func shift,$(foreach corner,$(CORRELATION_CORNERS),\
    $(eval $(call correlation_session,eco,eco,signoff,1,$(mode),$(corner)))\
    $(eval $(call correlation_session,eco_order,eco,eco,1,$(mode),$(corner)))\
    $(eval $(call correlation_session,vias,vias,signoff,1,$(mode),$(corner)))\
    $(eval $(call correlation_session,def,def,signoff,0,$(mode),$(corner)))))

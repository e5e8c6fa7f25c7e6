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
	$(LAYPNR) -exit flow/$*.tcl > $(FLOW_DIR)/logs/$*.log 2>&1 || (tail -30 $(FLOW_DIR)/logs/$*.log; exit 1)

# DEFs for sign-off and the checks, written from the databases
$(FLOW_DIR)/$(DESIGN_TOP).global.def: $(FLOW_DIR)/8_scan_stitch.odb
	DATABASE=$< DEF=$@ $(LAYPNR) -exit tools/write_def.tcl > $(FLOW_DIR)/logs/global_def.log 2>&1
$(FLOW_DIR)/$(DESIGN_TOP).floorplan.def: $(FLOW_DIR)/5_grid.odb
	DATABASE=$< DEF=$@ $(LAYPNR) -exit tools/write_def.tcl > $(FLOW_DIR)/logs/floorplan_def.log 2>&1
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

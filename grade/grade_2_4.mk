# Release 2.4: 1.3's change made as an ECO on each revision of 2.3's routed layout. The grade's copy
# of 2.4 is 1.3's patched copy, with the grade's clocks and bench period as for 2.0.

GRADE24_DIR ?= build/grade_2_4
GRADE24_REVB_DIR ?= build/grade_revb_2_4
GRADE24_SRC := $(GRADE24_DIR)/src
GRADE24_DESIGN := $(GRADE24_SRC)/design.json
GRADE24_CONFIG := signoff/anhinga_sdi_100mhz_2_4.toml
GRADE24_REVB_CONFIG := signoff/anhinga_sdi_revb_100mhz_2_4.toml
GRADE24_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE24_DESIGN)"))["files"]))')

.PHONY: grade-2-4-design grade-2-4-synth signoff-function-2-4 grade-2-4 grade-revb-2-4

# Copy and design description
$(GRADE24_SRC)/files.txt: $(ECO13_DESIGN)
	rm -rf $(GRADE24_SRC)
	mkdir -p $(GRADE24_SRC)
	cp -r $(ECO13_SRC)/rtl $(ECO13_SRC)/tb $(ECO13_SRC)/tests $(GRADE24_SRC)/
	cd $(GRADE24_SRC) && find rtl tb tests -type f | sort > files.txt

grade-2-4-design: $(GRADE24_DESIGN)
$(GRADE24_DESIGN): design.json $(ECO13_DESIGN) $(GRADE24_SRC)/files.txt scripts/grade_design.py
	python3 scripts/grade_design.py --locked design.json --release-source $(ECO13_SRC) --source $(GRADE24_SRC) \
	    $(addprefix --period ,$(GRADE_PERIODS)) --release $(ECO13_DESIGN) --out $@

# Lock, design, bench, coverage and mutants of the 2.4 copy, with every bench run at 100 MHz
signoff-function-2-4: grade-2-4-design
	$(SIGNOFF) run $(GRADE24_CONFIG) $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_RUNS)/function_2_4

# Synthesis of the 2.4 RTL with the grade's script settings: the netlist that equivalence holds
# both 2.4 layouts to
GRADE24_SYNTH_DIR := $(GRADE24_DIR)/synth
GRADE24_NETLIST := $(GRADE24_SYNTH_DIR)/$(DESIGN_TOP).v
grade-2-4-synth: $(GRADE24_NETLIST)
$(GRADE24_DIR)/synth.inputs: $(GRADE24_DESIGN) $(SRAM_LIB) FORCE
	@python3 flow/stamp.py $@ tools/synth.tcl $(GRADE24_RTL_FILES) $(GRADE_FUNC_SDC) $(CELL_LIB) $(SRAM_LIB) $(SRAM_LEF) \
	    -- 'period $(GRADE_SYNTH_PERIOD)'

# The change on each revision of 2.3. The tree's leaves in the deinterleaver clock the new flops.
GRADE24_LEAVES := clknet_leaf_deinterleaver_*
$(eval $(call change13_layout,$(GRADE24_DIR),$(GRADE23_DIR)/14_finish.odb,$(GRADE23_DIR)/$(DESIGN_TOP).routed.def,\
    $(GRADE23_DIR)/scan_chains.txt,,$(GRADE24_LEAVES),$(GRADE_DIR)/outline.tcl,flow/anhinga_sdi_100mhz.sdc,$(DESIGN_TOP)))
$(eval $(call change13_layout,$(GRADE24_REVB_DIR),$(GRADE23_REVB_DIR)/4_finish.odb,$(GRADE23_REVB_DIR)/$(DESIGN_TOP).routed.def,\
    $(GRADE23_DIR)/scan_chains.txt,$(GRADE24_DIR)/scan_chains.txt,$(GRADE24_LEAVES),$(GRADE_DIR)/outline.tcl,\
    flow/anhinga_sdi_100mhz.sdc,$(DESIGN_TOP)))

$(GRADE24_DIR)/spare_cells.txt $(GRADE24_REVB_DIR)/spare_cells.txt: $(GRADE23_DIR)/spare_cells.txt
	@mkdir -p $(@D)
	cp $< $@

# 2.3's layouts are built by their own make calls, so each 2.4 revision asks for its 2.3 first.
.PHONY: grade-2-4-layout grade-revb-2-4-layout
grade-2-4: grade-2-3
	$(MAKE) --no-print-directory grade-2-4-layout
grade-2-4-layout: $(GRADE24_DIR)/$(DESIGN_TOP).gds $(GRADE24_DIR)/$(DESIGN_TOP).feeds.toml $(GRADE24_DIR)/spare_cells.txt \
    $(GRADE24_NETLIST)

grade-revb-2-4: grade-2-4 grade-revb-2-3
	$(MAKE) --no-print-directory grade-revb-2-4-layout
grade-revb-2-4-layout: $(GRADE24_REVB_DIR)/$(DESIGN_TOP).gds $(GRADE24_REVB_DIR)/$(DESIGN_TOP).feeds.toml \
    $(GRADE24_REVB_DIR)/spare_cells.txt $(GRADE24_NETLIST)

# Picture of 2.4 rev A with the change's cells marked
.PHONY: grade-2-4-picture
grade-2-4-picture: grade-2-4
	$(MAKE) --no-print-directory $(GRADE_DIR)/$(DESIGN_TOP).global.def $(GRADE_FLOW)
	python3 flow/picture.py --def $(GRADE24_DIR)/$(DESIGN_TOP).routed.def --regions-def $(GRADE_DIR)/$(DESIGN_TOP).global.def \
	    --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(GRADE_DIR)/views/$(SRAM).lef --top $(DESIGN_TOP) \
	    --highlight '^(eco_length_|u_deinterleaver[.]visit_length)' --out doc/anhinga_sdi_100mhz_2_4_layout.png

# Release 2.0, the 100 MHz grade: release 1.2's function cycle for cycle, laid out anew from
# synthesis in rev A's outline and pins. Its sources are 1.2's patched copy with the grade's own
# patches; rtl/ and the 1.x patches stay as they are. The recipes that run synthesis and the
# equivalence checker are in tools/tools.mk.

GRADE_DIR ?= build/grade
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_DESIGN := $(GRADE_SRC)/design.json
GRADE_CONFIG := signoff/anhinga_sdi_100mhz.toml
GRADE_FUNC_SDC := constraints/func_100mhz.sdc
GRADE_PERIODS := core_clk=10.0 axi_clk=20.0
export GRADE_DIR

.PHONY: grade-source grade-design grade-design-test signoff-function-2-0

# Grade copy
# The stamp holds a digest of every file of 1.2's copy and of every grade patch, so the copy is
# made again when one of them changes, or when a file or patch is added or removed.
grade-source: $(GRADE_SRC)/patches.txt

$(GRADE_DIR)/source.inputs: $(ECO12_DESIGN) FORCE
	@python3 flow/stamp.py $@ $$(find $(ECO12_SRC)/rtl $(ECO12_SRC)/tb $(ECO12_SRC)/tests -type f | sort) \
	    $(GRADE_PATCHES)

$(GRADE_SRC)/patches.txt: $(GRADE_DIR)/source.inputs
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO12_SRC)/rtl $(ECO12_SRC)/tb $(ECO12_SRC)/tests $(GRADE_SRC)/
	touch $@.new
	for patch in $(GRADE_PATCHES); do \
	    patch -d $(GRADE_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	    echo $$patch >> $@.new; done
	mv $@.new $@

# Design description
# The locked description with the grade copy's files, the grade's clocks and its period on every
# bench run. The script refuses it when anything else differs from 1.2's description.
GRADE_DESIGN_ARGS = --locked design.json --release-source $(ECO12_SRC) --source $(GRADE_SRC) \
    $(addprefix --period ,$(GRADE_PERIODS))

grade-design: grade-design-test $(GRADE_DESIGN)

$(GRADE_DESIGN): design.json $(ECO12_DESIGN) $(GRADE_SRC)/patches.txt scripts/grade_design.py
	python3 scripts/grade_design.py $(GRADE_DESIGN_ARGS) --release $(ECO12_DESIGN) --out $@

# Refused: 1.2's description with its last bench run taken off
GRADE_DESIGN_TEST := $(GRADE_DIR)/design-test

grade-design-test: $(ECO12_DESIGN) $(GRADE_SRC)/patches.txt
	rm -rf $(GRADE_DESIGN_TEST) && mkdir -p $(GRADE_DESIGN_TEST)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["plusargs"].pop(); \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO12_DESIGN) $(GRADE_DESIGN_TEST)/short_1_2.json
	! python3 scripts/grade_design.py $(GRADE_DESIGN_ARGS) --release $(GRADE_DESIGN_TEST)/short_1_2.json \
	    --out $(GRADE_DESIGN_TEST)/design.json > $(GRADE_DESIGN_TEST)/short.log 2>&1
	cat $(GRADE_DESIGN_TEST)/short.log
	grep -q '^ERROR: bench run 12 of the grade is not in release 1.2: +test=resets,scan' \
	    $(GRADE_DESIGN_TEST)/short.log
	test ! -e $(GRADE_DESIGN_TEST)/design.json
	@echo "grade design test: a run list one run short of the grade's refused"

# Function sign-off
# Lock, design, bench, coverage and mutants of the grade's copy under its own configuration, with
# every bench run at 100 MHz
signoff-function-2-0: grade-design
	$(SIGNOFF) run $(GRADE_CONFIG) -j 4 --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_RUNS)/function_2_0

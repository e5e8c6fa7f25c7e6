# anhinga_sdi: model checks, sign-off runs and the physical flow

include flow/flow.mk
include eco/eco.mk
include tools/tools.mk

SIGNOFF ?= signoff
SIGNOFF_RUNS ?= build/signoff-runs

.PHONY: all ci model-check signoff-function signoff release path-excerpt path-excerpt-test help

all: gds

# Reference model: marker search, self-test and the committed cases
model-check:
	python3 model/marker.py
	python3 -m unittest model/test_model.py
	python3 model/make_cases.py --check

# Specification lock, design description, testbench, coverage and mutants
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_RUNS)/function

# What every landing runs
ci: model-check signoff-function place-global equivalence signoff-early floorplan-check

# The whole sign-off of rev A and the project's own checks on it, then rev B's change on rev A's
# routed layout with its own sign-off and the pin comparison; every one runs, and the target fails
# if any of them fails
OWN_CHECKS := floorplan-check flow-checks clock-check scan-shift xprop
signoff: gds
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory revb-signoff || { echo "rev B failed"; status=1; }; \
	exit $$status

# A release: the whole sign-off of both revisions with the project's own checks, the hand-off views
# held together, and the sign-off command's release bars on both configurations, under which
# nothing may be open. Every step runs, and the target fails if any of them fails.
release: gds
	@status=0; \
	$(MAKE) --no-print-directory signoff || { echo "release: signoff failed"; status=1; }; \
	$(MAKE) --no-print-directory handoff-check || { echo "release: handoff-check failed"; status=1; }; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_RUNS)/release || status=1; \
	$(SIGNOFF) run $(REVB_CONFIG) --release -j 8 --out $(SIGNOFF_RUNS)/release_revb || status=1; \
	exit $$status

# Worst setup and hold path of every mode and corner of a sign-off run, for runs/. PATHS_RUN is the
# run's folder and PATHS_COMMIT the commit that it ran at, which its report does not hold.
PATHS_RUN ?= build/signoff/$(DESIGN_TOP)
PATHS_OUT ?= runs/paths_$(basename $(notdir $(SIGNOFF_CONFIG))).txt
PATHS_TEST_DIR := build/paths-test

# Refused: a setup report cut off inside its first path, and a run without one hold report
path-excerpt-test:
	rm -rf $(PATHS_TEST_DIR) && mkdir -p $(PATHS_TEST_DIR)
	cd $(PATHS_RUN) && cp --parents report.json timing/*/*/setup.rpt timing/*/*/hold.rpt $(abspath $(PATHS_TEST_DIR))
	head -n 40 $(PATHS_RUN)/timing/func/ss_100C_1v60/setup.rpt > $(PATHS_TEST_DIR)/timing/func/ss_100C_1v60/setup.rpt
	! python3 scripts/path_excerpt.py --run $(PATHS_TEST_DIR) --commit test --out $(PATHS_TEST_DIR)/paths.txt \
	    > $(PATHS_TEST_DIR)/truncated.log 2>&1
	grep -q '^ERROR: .*/setup.rpt: the path at line 1 has no slack' $(PATHS_TEST_DIR)/truncated.log
	cp $(PATHS_RUN)/timing/func/ss_100C_1v60/setup.rpt $(PATHS_TEST_DIR)/timing/func/ss_100C_1v60/
	rm $(PATHS_TEST_DIR)/timing/shift/ss_100C_1v60/hold.rpt
	! python3 scripts/path_excerpt.py --run $(PATHS_TEST_DIR) --commit test --out $(PATHS_TEST_DIR)/paths.txt \
	    > $(PATHS_TEST_DIR)/missing.log 2>&1
	grep -q '^ERROR: .*/shift/ss_100C_1v60/hold.rpt: missing' $(PATHS_TEST_DIR)/missing.log
	@echo "path excerpt test: truncated and missing reports refused"

path-excerpt: path-excerpt-test
	@test -n "$(PATHS_COMMIT)" || { echo "PATHS_COMMIT: give the commit that $(PATHS_RUN) ran at"; exit 1; }
	python3 scripts/path_excerpt.py --run $(PATHS_RUN) --commit $(PATHS_COMMIT) --out $(PATHS_OUT)

help:
	@echo "make ci            model checks, function sign-off, flow through global placement, equivalence, early sign-off, floorplan check"
	@echo "make place         the flow through detailed placement"
	@echo "make signoff       rev A to GDS, its whole sign-off and own checks, then rev B and its sign-off"
	@echo "make revb          rev B: the decoder's strip cut off rev A's routed layout, to GDS"
	@echo "make handoff       views of both revisions (GDS, database, DEF, LEF, Liberty and SPEF by corner,"
	@echo "                   netlist, SDC, pin table) into build/handoff/reva and build/handoff/revb"
	@echo "make handoff-check the views against each other, after refusing a bad LEF"
	@echo "make release       signoff, handoff-check and the release bars of both configurations"
	@echo "make path-excerpt  worst paths of a sign-off run (PATHS_RUN, PATHS_COMMIT) into runs/paths_NAME.txt"

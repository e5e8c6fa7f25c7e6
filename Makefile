# anhinga_sdi: model checks, sign-off runs and the physical flow

include flow/flow.mk
include eco/eco.mk
include eco/eco_1_2.mk
include eco/eco_1_3.mk
-include eco/eco_1_3_bench.mk
include grade/grade_function.mk
include grade/grade.mk
include grade/grade_2_2.mk
include grade/grade_2_3.mk
include grade/grade_2_4.mk
include grade/grade_revb.mk
include grade/grade_revb_checks.mk
include grade/grade_2_2_checks.mk
include grade/grade_2_3_checks.mk
include eco/eco_1_3_checks.mk
include grade/grade_2_4_checks.mk
include tools/tools.mk

SIGNOFF ?= signoff
SIGNOFF_RUNS ?= build/signoff-runs

.PHONY: all ci ci-function ci-grade model-check signoff-function signoff-function-1-1 signoff-function-1-2 signoff release path-excerpt path-excerpt-test help

all: gds

# Reference model: marker search, self-test and the committed cases
model-check:
	python3 model/marker.py
	python3 -m unittest model/test_model.py
	python3 model/make_cases.py --check

# Specification lock, design description, testbench, coverage and mutants. FUNCTION_JOBS bounds the
# cores of each run, where several run side by side.
FUNCTION_JOBS ?=
FUNCTION_CORES = $(if $(FUNCTION_JOBS),-j $(FUNCTION_JOBS))
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_RUNS)/function

# The same for release 1.1's patched copy, under its own configuration
signoff-function-1-1: eco-source
	$(SIGNOFF) run $(ECO_CONFIG) $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_RUNS)/function_1_1

# And for release 1.2's copy
signoff-function-1-2: eco-1-2-source
	$(SIGNOFF) run $(ECO12_CONFIG) $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_RUNS)/function_1_2

# What every landing runs: the function sign-off of every release's copy, four runs side by side on
# four cores each, then the flows of 1.0 and of the 100 MHz grade through global placement, each
# with its equivalence proof and early sign-off
CI_FUNCTION := signoff-function signoff-function-1-1 signoff-function-1-2 signoff-function-2-0 signoff-function-1-3 \
               signoff-function-2-4
ci: model-check ci-function place-global equivalence signoff-early floorplan-check ci-grade
ci-function: eco-source eco-1-2-source grade-design
	$(MAKE) --no-print-directory --output-sync=target -j 4 $(CI_FUNCTION) FUNCTION_JOBS=4
ci-grade: grade-place-global grade-equivalence grade-signoff-early

# The whole sign-off of releases 2.4 and 1.3 and of the layouts that the earlier releases stand on:
# both revisions of 2.4 and of 1.3, the deinterleaver's change made on each revision of 2.3 and of
# 1.2; both revisions of 2.3, the grade's planned clock tree set again on extracted wires; both
# revisions of 2.2, the grade with its planned clock tree; rev B of the 100 MHz grade (2.1), the strip
# cut off the grade's routed layout; the grade (release 2.0), laid out anew from synthesis; release
# 1.2's two revisions, the metal change on each of 1.1's; release 1.1's rev A, the ECO on 1.0's routed
# layout, and rev B, the strip cut off it; and the 1.0 base. The record checks hold every rebuilt
# layout to its released figures. Each layout gets the project's own checks, the clock check on its
# extracted wires among them (1.0's rev B too), and the floorplan checks of the 1.0 base. The fifteen
# sign-off runs go eight at a time. Every step runs, and the target fails if any of them fails.
BASE_CHECKS := floorplan-check flow-checks clock-check revb-clock-check
SIGNOFF_JOBS ?= 3
# Runs at a time: eleven side by side ran out of the machine's 47 GB in the release run of 2.3 (one
# routing check killed), where nine had fitted in 2.2.1's.
SIGNOFF_WAVE ?= 8
SIGNOFF_SET := base:$(SIGNOFF_CONFIG) eco:$(ECO_CONFIG) revb_1_1:$(REVB11_CONFIG) eco_1_2:$(ECO12_CONFIG) \
               revb_1_2:$(REVB12_CONFIG) grade:$(GRADE_CONFIG) grade_revb:$(GRADE_REVB_CONFIG) \
               grade_2_2:$(GRADE22_CONFIG) grade_revb_2_2:$(GRADE22_REVB_CONFIG) \
               grade_2_3:$(GRADE23_CONFIG) grade_revb_2_3:$(GRADE23_REVB_CONFIG) \
               eco_1_3:$(ECO13_CONFIG) revb_1_3:$(REVB13_CONFIG) \
               grade_2_4:$(GRADE24_CONFIG) grade_revb_2_4:$(GRADE24_REVB_CONFIG)
signoff: gds revb eco revb-1-1 eco-1-2 revb-1-2 grade grade-revb grade-2-2 grade-revb-2-2 grade-2-3 grade-revb-2-3 \
         eco-1-3 revb-1-3 grade-2-4 grade-revb-2-4
	@status=0; mkdir -p $(SIGNOFF_RUNS); pids=""; count=0; \
	for entry in $(SIGNOFF_SET); do run=$${entry%%:*}; config=$${entry#*:}; \
	    $(SIGNOFF) run $$config -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/$$run > $(SIGNOFF_RUNS)/$$run.log 2>&1 & \
	    pids="$$pids $$!"; count=$$((count + 1)); \
	    if [ $$count -ge $(SIGNOFF_WAVE) ]; then for pid in $$pids; do wait $$pid || status=1; done; pids=""; count=0; fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for entry in $(SIGNOFF_SET); do run=$${entry%%:*}; echo "== sign-off: $$run"; cat $(SIGNOFF_RUNS)/$$run.log; done; \
	for check in $(BASE_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory eco-own-checks || { echo "own checks of 1.1 rev A failed"; status=1; }; \
	$(MAKE) --no-print-directory revb-1-1-checks || { echo "own checks of 1.1 rev B failed"; status=1; }; \
	$(MAKE) --no-print-directory eco-1-2-own-checks || { echo "own checks of 1.2 rev A failed"; status=1; }; \
	$(MAKE) --no-print-directory revb-1-2-checks || { echo "own checks of 1.2 rev B failed"; status=1; }; \
	$(MAKE) --no-print-directory grade-own-checks || { echo "own checks of the 100 MHz grade failed"; status=1; }; \
	$(MAKE) --no-print-directory grade-revb-own-checks || { echo "own checks of the grade's rev B failed"; status=1; }; \
	$(MAKE) --no-print-directory grade-2-2-own-checks || { echo "own checks of 2.2 rev A failed"; status=1; }; \
	$(MAKE) --no-print-directory grade-revb-2-2-own-checks || { echo "own checks of 2.2 rev B failed"; status=1; }; \
	$(MAKE) --no-print-directory grade-2-3-own-checks || { echo "own checks of 2.3 rev A failed"; status=1; }; \
	$(MAKE) --no-print-directory grade-revb-2-3-own-checks || { echo "own checks of 2.3 rev B failed"; status=1; }; \
	$(MAKE) --no-print-directory eco-1-3-own-checks || { echo "own checks of 1.3 rev A failed"; status=1; }; \
	$(MAKE) --no-print-directory revb-1-3-checks || { echo "own checks of 1.3 rev B failed"; status=1; }; \
	$(MAKE) --no-print-directory grade-2-4-own-checks || { echo "own checks of 2.4 rev A failed"; status=1; }; \
	$(MAKE) --no-print-directory grade-revb-2-4-own-checks || { echo "own checks of 2.4 rev B failed"; status=1; }; \
	$(MAKE) --no-print-directory sram-ties || { echo "own check failed: SRAM port-1 ties"; status=1; }; \
	$(MAKE) --no-print-directory mask-list-1-2 || { echo "own check failed: 1.2 mask lists"; status=1; }; \
	exit $$status

# A release: the whole sign-off with the project's own checks, the clock check's arrivals beside
# sign-off's, the hand-off views of the four layouts that are handed off (both revisions of 1.3 and
# of 2.4) held together, and the sign-off command's release bars on the same four layouts, under
# which nothing may be open, side by side. Every step runs, and the target fails if any of them fails.
RELEASE_SET := release_1_3:$(ECO13_CONFIG) release_revb_1_3:$(REVB13_CONFIG) \
               release:$(GRADE24_CONFIG) release_revb:$(GRADE24_REVB_CONFIG)
RELEASE_JOBS ?= 3
release: gds revb eco revb-1-1 eco-1-2 revb-1-2 grade grade-revb grade-2-2 grade-revb-2-2 grade-2-3 grade-revb-2-3 \
         eco-1-3 revb-1-3 grade-2-4 grade-revb-2-4
	@status=0; \
	$(MAKE) --no-print-directory signoff || { echo "release: signoff failed"; status=1; }; \
	$(MAKE) --no-print-directory clock-arrival-table || { echo "release: clock-arrival-table failed"; status=1; }; \
	$(MAKE) --no-print-directory handoff-check || { echo "release: handoff-check failed"; status=1; }; \
	pids=""; \
	for entry in $(RELEASE_SET); do run=$${entry%%:*}; config=$${entry#*:}; \
	    $(SIGNOFF) run $$config --release -j $(RELEASE_JOBS) --out $(SIGNOFF_RUNS)/$$run > $(SIGNOFF_RUNS)/$$run.log 2>&1 & \
	    pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for entry in $(RELEASE_SET); do run=$${entry%%:*}; echo "== release bars: $$run"; cat $(SIGNOFF_RUNS)/$$run.log; done; \
	exit $$status

# Mean clock arrivals of every layout's clock check beside sign-off's figures of the same layout, after
# make signoff. CLOCK_TABLE_RUNS names the folder of the sign-off runs. The table is refused first for
# a report that was cut short.
CLOCK_TABLE_RUNS ?= $(SIGNOFF_RUNS)
CLOCK_TABLE_OUT ?= build/clock_arrivals.txt
CLOCK_TABLE_SET = base=build/clockcheck=$(CLOCK_TABLE_RUNS)/base revb_1_0=$(REVB_DIR)/clockcheck=none \
    eco_1_1=$(ECO_DIR)/clockcheck=$(CLOCK_TABLE_RUNS)/eco revb_1_1=$(REVB11_DIR)/clockcheck=$(CLOCK_TABLE_RUNS)/revb_1_1 \
    eco_1_2=$(ECO12_DIR)/clockcheck=$(CLOCK_TABLE_RUNS)/eco_1_2 revb_1_2=$(REVB12_DIR)/clockcheck=$(CLOCK_TABLE_RUNS)/revb_1_2 \
    grade=$(GRADE_DIR)/clockcheck=$(CLOCK_TABLE_RUNS)/grade \
    grade_revb=$(GRADE_REVB_CHECK_DIR)/clockcheck=$(CLOCK_TABLE_RUNS)/grade_revb \
    grade_2_2=$(GRADE22_CHECK_DIR)/clockcheck=$(CLOCK_TABLE_RUNS)/grade_2_2 \
    grade_revb_2_2=$(GRADE22_REVB_DIR)/checks/clockcheck=$(CLOCK_TABLE_RUNS)/grade_revb_2_2 \
    grade_2_3=$(GRADE23_CHECK_DIR)/clockcheck=$(CLOCK_TABLE_RUNS)/grade_2_3 \
    grade_revb_2_3=$(GRADE23_REVB_DIR)/checks/clockcheck=$(CLOCK_TABLE_RUNS)/grade_revb_2_3 \
    eco_1_3=$(ECO13_CHECK_DIR)/clockcheck=$(CLOCK_TABLE_RUNS)/eco_1_3 \
    revb_1_3=$(REVB13_CHECK_DIR)/clockcheck=$(CLOCK_TABLE_RUNS)/revb_1_3 \
    grade_2_4=$(GRADE24_CHECK_DIR)/clockcheck=$(CLOCK_TABLE_RUNS)/grade_2_4 \
    grade_revb_2_4=$(GRADE24_REVB_CHECK_DIR)/clockcheck=$(CLOCK_TABLE_RUNS)/grade_revb_2_4
CLOCK_TABLE_TEST_DIR := build/clock-table-test
.PHONY: clock-arrival-table clock-arrival-table-test
clock-arrival-table-test:
	rm -rf $(CLOCK_TABLE_TEST_DIR) && mkdir -p $(CLOCK_TABLE_TEST_DIR)
	cp $(GRADE22_CHECK_DIR)/clockcheck/clock_*.rpt $(CLOCK_TABLE_TEST_DIR)/
	sed -i '$$d' $(CLOCK_TABLE_TEST_DIR)/clock_tt_025C_1v80.rpt
	! python3 scripts/clock_arrival_table.py test=$(CLOCK_TABLE_TEST_DIR)=$(CLOCK_TABLE_RUNS)/grade_2_2 \
	    > $(CLOCK_TABLE_TEST_DIR)/cut.log 2>&1
	grep -q '^ERROR: .*clock_tt_025C_1v80.rpt: missing or cut short' $(CLOCK_TABLE_TEST_DIR)/cut.log
	@echo "clock arrival table test: a report cut short refused"

clock-arrival-table: clock-arrival-table-test
	{ echo "# make clock-arrival-table at commit $$(git rev-parse --short HEAD): the clock check's mean flop arrivals (func mode)"; \
	  echo "# beside sign-off's clock_arrival figures from $(CLOCK_TABLE_RUNS)"; \
	  python3 scripts/clock_arrival_table.py $(CLOCK_TABLE_SET); } > $(CLOCK_TABLE_OUT); status=$$?; \
	cat $(CLOCK_TABLE_OUT); exit $$status

# Worst setup and hold path of every mode and corner of a sign-off run, for runs/. PATHS_RUN is the
# run's folder and PATHS_COMMIT the commit that it ran at, which its report does not hold.
PATHS_RUN ?= $(SIGNOFF_RUNS)/base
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
	@echo "make ci            model checks, function sign-off of every release's copy, flows through global"
	@echo "                   placement with equivalence and early sign-off, floorplan check"
	@echo "make grade         release 2.0, the 100 MHz grade: RTL to GDS in build/grade (grade-place, grade-route ...)"
	@echo "make grade-design  the 100 MHz grade's copy (1.2's with grade/*.patch) and design description"
	@echo "make signoff-function-2-0   lock, design, bench, coverage and mutants of the 100 MHz grade"
	@echo "make grade-rtl-equivalence  the 100 MHz grade's RTL against 1.2's, register by register"
	@echo "make grade-signoff the grade's sign-off and own checks (pins, scan, four-state, clocks, floorplan)"
	@echo "make grade-revb    release 2.1, rev B of the 100 MHz grade: the strip cut off the grade's routed layout"
	@echo "make grade-revb-signoff  its sign-off and own checks (pins against the grade and 1.2 rev B, scan,"
	@echo "                   clocks, SRAM ties, floorplan, arm and channels)"
	@echo "make grade-revb-supply-feeds  its feed points from its routed layout into signoff/"
	@echo "make grade-2-2     release 2.2, the grade with a planned clock tree, from the grade's placement"
	@echo "make grade-revb-2-2  its rev B by 2.1's stages; grade-2-2-signoff and grade-revb-2-2-signoff"
	@echo "                   sign them off with their own checks; grade-2-2-clock-levels writes the"
	@echo "                   trees by level into runs/"
	@echo "make grade-2-2-timing-correlation  2.2 rev A's routed database timed on the router's and on"
	@echo "                   sign-off's extraction beside its sign-off run, into runs/timing_correlation_2_2.txt"
	@echo "make grade-2-3     release 2.3, 2.2's planned clock tree set again on extracted wires"
	@echo "make grade-revb-2-3  its rev B by 2.1's stages; grade-2-3-signoff and grade-revb-2-3-signoff"
	@echo "                   sign them off with their own checks; grade-2-3-clock-levels writes the"
	@echo "                   trees by level into runs/"
	@echo "make grade-2-3-timing-correlation  the same for 2.3 rev A, into runs/timing_correlation_2_3.txt"
	@echo "make grade-2-4 grade-revb-2-4  release 2.4: 1.3's change made on each revision of 2.3"
	@echo "make grade-2-4-signoff grade-revb-2-4-signoff  their sign-off and own checks; grade-2-4-own-checks and"
	@echo "                   grade-revb-2-4-own-checks run the own checks alone (pins against 2.0, 2.4 rev A and"
	@echo "                   2.1 rev B, scan, clocks against 2.0 and rev A, SRAM ties, tie distance, floorplan, arm)"
	@echo "make signoff-function-2-4  lock, design, bench, coverage and mutants of the 2.4 copy"
	@echo "make place         the flow through detailed placement"
	@echo "make gds           release 1.0's rev A, RTL to GDS (the base of release 1.1)"
	@echo "make eco           release 1.1's rev A: the ECO on 1.0's routed layout, to GDS"
	@echo "make revb-1-1      release 1.1's rev B: the decoder's strip cut off 1.1's rev A, to GDS"
	@echo "make eco-1-2 revb-1-2   release 1.2's rev A and rev B: the metal change on each 1.1 revision"
	@echo "make eco-1-3 revb-1-3   release 1.3's rev A and rev B: the deinterleaver's change on each 1.2 revision"
	@echo "make signoff-1-3 revb-1-3-signoff  their sign-off and own checks; eco-1-3-own-checks and"
	@echo "                   revb-1-3-checks run the own checks alone (scan, clocks, four-state run, SRAM ties,"
	@echo "                   rev B's pins against rev A and its tie distance)"
	@echo "make signoff-function-1-3  lock, design, bench, coverage and mutants of the 1.3 copy"
	@echo "make signoff       sign-off of both revisions of 2.4, 2.3, 2.2 and the grade, both 1.3, 1.2 and 1.1"
	@echo "                   revisions and the 1.0 base, with the own checks"
	@echo "make sram-ties     the SRAMs' port-1 ties on every released layout"
	@echo "make mask-list-1-2 the GDS layers that 1.2 changes against 1.1, into runs/masks_1_2_*.rst"
	@echo "make handoff       views of the layouts handed off, both revisions of 1.3 and of 2.4 (GDS,"
	@echo "                   database, DEF, LEF, Liberty and SPEF by corner, netlist, SDC, pin table) into"
	@echo "                   build/handoff/reva, revb, grade_2_4 and grade_revb_2_4, and nothing else there"
	@echo "make handoff-check the views of each of those layouts against each other, after refusing a bad LEF"
	@echo "make clock-arrival-table  every layout's clock check means beside sign-off's (after make signoff)"
	@echo "make release       signoff, the clock arrival table, handoff-check and the release bars of the"
	@echo "                   four layouts handed off (1.3 and 2.4, both revisions)"
	@echo "make revb revb-signoff   release 1.0's rev B and its sign-off"
	@echo "make path-excerpt  worst paths of a sign-off run (PATHS_RUN, PATHS_COMMIT) into runs/paths_NAME.txt"

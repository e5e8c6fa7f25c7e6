# anhinga_sdi: model checks, sign-off runs and the physical flow

include flow/flow.mk
include tools/tools.mk

SIGNOFF ?= signoff
SIGNOFF_RUNS ?= build/signoff-runs

.PHONY: all ci model-check bench function signoff-function signoff-full help

all: place

# Reference model: marker search, self-test and the committed cases
model-check:
	python3 model/marker.py
	python3 -m unittest model/test_model.py
	python3 model/make_cases.py --check

# Specification lock, design description, testbench and mutants
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_RUNS)/function

# What every landing runs
ci: model-check signoff-function place-global equivalence signoff-early floorplan-check

# The whole sign-off on the finished layout
signoff-full: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG)

help:
	@echo "make ci            model checks, function sign-off, flow through global placement, equivalence, early sign-off, floorplan check"
	@echo "make place         the flow through detailed placement"
	@echo "make signoff-full  the whole sign-off run"

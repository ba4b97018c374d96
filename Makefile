# Bluefish-RSD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/bluefish_rsd.toml
NUM_THREADS ?= 8

.PHONY: all model cases cases-check bench function ci ci-function clean signoff

all: bench

# check the reference model
model:
	$(PYTHON) model/check_model.py

# regenerate the committed test cases
cases:
	$(PYTHON) model/gen_cases.py --output tests/cases

# confirm the committed test cases match their generator
cases-check:
	rm -rf build/cases
	mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --output build/cases
	diff -r -q tests/cases build/cases

# lock, design and bench checks of the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(NUM_THREADS) --out build/signoff/bench

# bench, coverage and mutants of the sign-off command
# Mutants run on four cores: with eight, one run on a loaded machine stopped on 'Text file busy'
# when the command started a bench script.
FUNCTION_THREADS ?= 4
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_THREADS) --out build/signoff/function

# everything CI runs
ci-function: model cases-check function

ci: ci-function ci-eco ci-compact ci-flow

include flow/flow.mk
include flow/views.mk
include flow/rc.mk
include scripts/checks.mk
include flow/trial_flag.mk
include flow/compact.mk

# The whole flow, the sign-off runs and the own checks: release 1.3, its ECO and the derivative
signoff:
	status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) signoff-base || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-signoff || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) compact-signoff || status=1; \
	exit $$status

clean:
	rm -rf build/*

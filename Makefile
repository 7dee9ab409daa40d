PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_CONFIG ?= signoff/nacrite_pce.toml
PYTHON ?= python3

include flow/flow.mk

.DEFAULT_GOAL := all

.PHONY: all ci signoff-function cases check-cases test-floorplan-check

all: flow-place

# landing checks, as CI runs them
ci: signoff-function flow-ci

# sign-off's function group: lock, design, bench and mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# test inputs from the reference model
cases:
	$(PYTHON) tests/gen_cases.py --out tests/cases

check-cases:
	$(PYTHON) tests/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

include tools/checks.mk

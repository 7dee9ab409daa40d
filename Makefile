PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_CONFIG ?= signoff/nacrite_pce.toml
PYTHON ?= python3

include flow/flow.mk
include flow/eco.mk

.DEFAULT_GOAL := all

.PHONY: all ci signoff signoff-function signoff-whole views cases check-cases

all: flow-final

# landing checks, as CI runs them
ci: signoff-function flow-ci

# sign-off's function group: lock, design, bench, coverage and mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the whole design from a clean checkout to GDS and views, then sign-off and the own checks
signoff: flow-final flow-views
	$(MAKE) check-own test-own-checks flow-check-final flow-equivalence-final
	$(MAKE) signoff-whole

signoff-whole:
	signoff run $(SIGNOFF_CONFIG)

# hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC under build/views
views: flow-final flow-views

# test inputs from the reference model
cases:
	$(PYTHON) tests/gen_cases.py --out tests/cases

check-cases:
	$(PYTHON) tests/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

include tools/checks.mk

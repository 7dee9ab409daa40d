PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_CONFIG ?= signoff/nacrite_pce.toml
PYTHON ?= python3

include flow/flow.mk
# the grades' patch lists first, since the late changes' make file hashes a copy's patches as it is read
include flow/grade.mk
include flow/eco.mk

.DEFAULT_GOAL := all

.PHONY: all ci signoff signoff-function signoff-whole signoff-release signoff-layouts eco-function grade-functions ecos views cases \
	check-handoff-constraints \
	check-cases check-corner-factor units units-r6 views-eco2 views-eco3 views-g1400 views-r6 trial-spares

all: flow-final

# landing checks, as CI runs them
ci: signoff-function check-corner-factor flow-ci eco-function grade-functions

# sign-off's function group: lock, design, bench, coverage and mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the late revisions' patched sources and their benches
eco-function:
	for eco in $(ECOS); do \
		$(MAKE) --no-print-directory eco-source ECO=$$eco || exit 1; \
		signoff run signoff/nacrite_pce-$$eco.toml --only lock,design,bench --out build/signoff/$$eco-function || exit 1; \
	done

# the grade's and the derivative's patched sources and their benches
grade-functions:
	for grade in $(GRADES); do $(MAKE) --no-print-directory grade-function GRADE=$$grade || exit 1; done

# the late changes, each on the routed database of the revision before it
ecos: flow-final
	for eco in $(ECOS); do $(MAKE) --no-print-directory eco ECO=$$eco || exit 1; done

# every revision from a clean checkout to GDS and views, then the own checks and sign-off of each
signoff: flow-final flow-views
	$(MAKE) signoff-layouts
	$(MAKE) check-own check-corner-factor test-own-checks flow-check-final flow-equivalence-final check-handoff-constraints
	for eco in $(ECOS); do $(MAKE) --no-print-directory eco-checks eco-check-final eco-equivalence ECO=$$eco || exit 1; done
	for grade in $(GRADES); do \
		$(MAKE) --no-print-directory grade-checks grade-check-final grade-equivalence GRADE=$$grade || exit 1; \
	done
	$(MAKE) signoff-whole
	$(MAKE) trial-spares

# the hand-off SDC of each delivered product against its hand-off netlist
HANDOFF_VIEWS = views views-eco3 views-g1400 views-r6
check-handoff-constraints:
	for views in $(HANDOFF_VIEWS); do \
		$(MAKE) --no-print-directory -f flow/flow.mk check-views-constraints VIEWS_CHECK_DIR=$(PROJECT_ROOT)/build/$$views || exit 1; \
	done

# The late changes, the grade and the derivative start from independent inputs, so they are laid
# out side by side, each make on its own and logged under build/. Each keeps its pinned thread count.
signoff-layouts: flow-final
	mkdir -p build/logs
	$(MAKE) -j1 ecos > build/logs/layouts-ecos.log 2>&1 && $(MAKE) -j1 eco-views ECO=eco3 >> build/logs/layouts-ecos.log 2>&1 & ecos=$$!; \
	pids=""; for grade in $(GRADES); do \
		$(MAKE) -j1 grade-views GRADE=$$grade > build/logs/layouts-$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; wait $$ecos || { status=1; tail -30 build/logs/layouts-ecos.log; }; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do tail -3 build/logs/layouts-$$grade.log; done; exit $$status

# Three whole runs side by side, each logged beside its folder, which is what memory allows at this
# size (four took 44 GB). Every revision and grade is run, and any failure fails the target.
SIGNOFF_JOBS ?= 3
SIGNOFF_CONFIGS = $(SIGNOFF_CONFIG) $(foreach eco,$(ECOS) $(GRADES),signoff/nacrite_pce-$(eco).toml)
signoff-whole:
	mkdir -p build/signoff
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_JOBS) -I CONFIG \
		sh -c 'log=build/signoff/$$(basename CONFIG .toml).log; signoff run CONFIG > $$log 2>&1; status=$$?; tail -1 $$log; exit $$status'

# Hand-off: the release bars on every configuration, each in a folder of its own
# (build/signoff/release-NAME), three at a time. RELEASE_CONFIGS names fewer.
RELEASE_CONFIGS ?= $(SIGNOFF_CONFIGS)
signoff-release:
	mkdir -p build/signoff
	printf '%s\n' $(RELEASE_CONFIGS) | xargs -P $(SIGNOFF_JOBS) -I CONFIG \
		sh -c 'name=$$(basename CONFIG .toml); log=build/signoff/release-$$name.log; \
			signoff run CONFIG --release --out build/signoff/release-$$name > $$log 2>&1; status=$$?; \
			echo "$$name: $$(tail -1 $$log)"; exit $$status'

# the macros' corner factors in the constraints are those of the kit's cells
check-corner-factor:
	$(PYTHON) scripts/corner_factor.py --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --sdc constraints/interfaces.sdc

# hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC under build/views
views: flow-final flow-views

# the same views of a late revision, under build/views-eco2 and build/views-eco3
views-eco2: ecos
	$(MAKE) eco-views ECO=eco2

views-eco3: ecos
	$(MAKE) eco-views ECO=eco3

# the 1.4 GHz grade's views, under build/views-g1400
views-g1400:
	$(MAKE) grade-views GRADE=g1400

# the six-rule derivative's views, under build/views-r6
views-r6:
	$(MAKE) grade-views GRADE=r6

# Trial of the spare plan, not delivered: ECO 1 from the base revision's spares alone, with
# sign-off's timing and frozen checks. Its verdict is a record, so a FAIL (exit 1) does
# not stop the target, while a run that cannot judge (exit 2) or leaves no report does.
trial-spares: flow-final
	$(MAKE) eco ECO=trial1
	status=0; signoff run signoff/nacrite_pce-trial1.toml --only slack,frozen --out build/signoff/trial1 || status=$$?; \
		test $$status -le 1 && test -f build/signoff/trial1/report.json

# test inputs from the reference model
cases:
	$(PYTHON) tests/gen_cases.py --out tests/cases

check-cases:
	$(PYTHON) tests/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

# synthesized cells and flops by unit, for the specification
units: flow-synth flow-synth-units
	$(PYTHON) scripts/unit_counts.py --grouped $(UNITS_NETLIST) --flat $(NETLIST) --out doc/units.rst

# the same for the six-rule derivative's first synthesis, against the base's
units-r6: flow-synth flow-synth-units
	$(MAKE) grade-units GRADE=r6
	$(PYTHON) scripts/unit_counts.py --grouped build/r6/synth-units/nacrite_pce.v --flat build/r6/synth/nacrite_pce.v \
		--reference-grouped $(UNITS_NETLIST) --out doc/units-r6.rst

include tools/checks.mk

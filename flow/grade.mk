# The 1.4 GHz speed grade (release 1.3): the late revision's function, ECO 1 to ECO 3 on the frozen
# RTL as the late changes' patches make it, laid out afresh at 714 ps on the released floorplan.
# Its sources are a patched copy like a late revision's (build/g1400/source); its layout runs the
# released flow with the grade's constraints (constraints/g1400) and settings (flow/settings/g1400.mk)
# in build/g1400, from synthesis to GDS; its views go to build/views-g1400.

GRADE ?= g1400
GRADES = g1400 r6
g1400_PATCHES = $(eco3_PATCHES)
g1400_FLOORPLAN = base
g1400_DESIGN_ARGS = --core-period-ns 0.714 --flow-sdc constraints/g1400/flow.sdc constraints/g1400/layout.sdc \
	constraints/g1400/routed.sdc
g1400_SOURCE_INPUTS = $(PROJECT_ROOT)/flow/grade.mk

# The six-rule derivative (release 1.4): the late revision with six rules per bucket in four leaf
# tables, its own change set over the late changes' (eco/r6), on an outline of its own at 833 ps.
r6_PATCHES = $(eco3_PATCHES) eco/r6/rtl.patch eco/r6/bench.patch
r6_FLOORPLAN = r6
r6_DESIGN_ARGS = --flow-sdc constraints/r6/flow.sdc constraints/r6/layout.sdc constraints/r6/routed.sdc
r6_SOURCE_INPUTS = $(PROJECT_ROOT)/flow/grade.mk

GRADE_BUILD = $(PROJECT_ROOT)/build/$(GRADE)
GRADE_VARS = FLOW_BUILD=$(GRADE_BUILD) RTL_DIR=$(GRADE_BUILD)/source/rtl FLOW_GRADE=$(GRADE) \
	FLOORPLAN_PLAN=$($(GRADE)_FLOORPLAN)

.PHONY: grade-source grade-synth grade-units grade-place grade-cts grade-route grade-final grade-views grade-checks \
	grade-equivalence grade-check-final grade-function grade-correlate grade-ir grade-path-classes

grade-source:
	$(MAKE) --no-print-directory eco-source ECO=$(GRADE)

grade-synth: grade-source
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-synth $(GRADE_VARS)

# the grade's synthesis with each cell put into its module, for the counts by unit
grade-units: grade-source
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-synth flow-synth-units $(GRADE_VARS)

grade-place: grade-source
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-place $(GRADE_VARS)

grade-cts: grade-source
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-cts $(GRADE_VARS)

grade-route: grade-source
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-route $(GRADE_VARS)

grade-final: grade-source
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-final $(GRADE_VARS)

grade-views: grade-final
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-views $(GRADE_VARS) VIEWS_DIR=$(PROJECT_ROOT)/build/views-$(GRADE)

grade-ir:
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-ir $(GRADE_VARS)

# scan shift, reset, threshold mix and clock checks on the grade's netlist and layout
grade-checks:
	$(MAKE) -f $(PROJECT_ROOT)/Makefile check-own $(GRADE_VARS) XPROP_RTL_DIR=$(GRADE_BUILD)/source/rtl \
		CHECKS_BUILD=$(GRADE_BUILD)/checks

grade-equivalence:
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-equivalence-final $(GRADE_VARS)

# the floorplan checks, and for a grade on the released floorplan, the macros and spare cells on
# the base revision's sites
grade-check-final:
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-check-final $(GRADE_VARS)
	$(if $(filter base,$($(GRADE)_FLOORPLAN)),$(PYTHON) $(PROJECT_ROOT)/scripts/check_same_sites.py \
		--reference $(PROJECT_ROOT)/build/flow/final/nacrite_pce.def --placed $(GRADE_BUILD)/final/nacrite_pce.def)

# the grade's source and its bench, as CI checks the late revisions'
grade-function: grade-source
	signoff run signoff/nacrite_pce-$(GRADE).toml --only lock,design,bench --out build/signoff/$(GRADE)-function

# the worst path of each class in sign-off's timing of the grade
grade-path-classes:
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-path-classes $(GRADE_VARS) PATHS_SIGNOFF=$(PROJECT_ROOT)/build/signoff/nacrite_pce-$(GRADE)

# the flow's timing of the grade's layout against sign-off's (run correlation-g1400)
grade-correlate:
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-correlate $(GRADE_VARS) CORRELATE_SIGNOFF=$(PROJECT_ROOT)/build/signoff/nacrite_pce-$(GRADE)

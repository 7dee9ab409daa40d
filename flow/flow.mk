FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(FLOW_DIR)/..)
include $(PROJECT_ROOT)/tools/tools.mk

PYTHON ?= python3
FLOORPLAN_DATA_DIR = $(FLOW_BUILD)/floorplan
FLOORPLAN_LEFS = $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,fakeram7_128x64 fakeram_256x64 fakeram7_256x256,$(ASAP7)/lef/$(macro).lef)
PLACED_STAGE = 3_6_place_repair_timing
CI_STAGE = 3_3_place_gp

# outline, macros and pins from the synthesized area: the released floorplan, or the six-rule
# derivative's own (FLOORPLAN_PLAN=r6)
FLOORPLAN_PLAN ?= base
$(eval $(call stage_inputs,floorplan_data,$(NETLIST) $(FLOW_DIR)/floorplan.py))
$(FLOORPLAN_DATA_DIR)/floorplan.mk: $(STAMP_DIR)/floorplan_data.sha256
	$(PYTHON) $(FLOW_DIR)/floorplan.py --plan $(FLOORPLAN_PLAN) --counts $(SYNTH_DIR)/cell_counts.txt --lef $(FLOORPLAN_LEFS) \
		--out $(FLOORPLAN_DATA_DIR)

# stage inputs: the database of the stage before, the stage's settings and hooks, and the
# constraints for every stage that reads them (placement reads them through the floorplan's SDC,
# which the floorplan database does not hash)
$(FLOORPLAN_DATA_DIR)/floorplan.tcl: $(FLOORPLAN_DATA_DIR)/floorplan.mk ;
$(eval $(call stage_inputs,floorplan,$(NETLIST) $(FLOORPLAN_DATA_DIR)/floorplan.mk $(FLOORPLAN_DATA_DIR)/floorplan.tcl $(FLOW_DIR)/config.mk $(GRADE_SETTINGS) \
	$(FLOW_DIR)/settings/floorplan.mk $(addprefix $(FLOW_DIR)/,floorplan.tcl macros.tcl macro_place.tcl pins.tcl \
	tapcell.tcl pdn.tcl pdn_check.tcl scan_swap.tcl) $(CONSTRAINTS)))
$(eval $(call stage_inputs,place,$(ORFS_RESULTS)/2_floorplan.odb $(FLOW_DIR)/config.mk $(GRADE_SETTINGS) $(FLOW_DIR)/settings/place.mk \
	$(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/place_check.tcl $(ROUTER_HOOKS) $(CONSTRAINTS)))
# the six-rule derivative plans its tables' clocks after the tree (flow/table_clock_plan.tcl)
GRADE_CTS_HOOKS = $(if $(filter r6,$(FLOW_GRADE)),$(FLOW_DIR)/table_clock_plan.tcl)
$(eval $(call stage_inputs,cts,$(ORFS_RESULTS)/3_place.odb $(FLOW_DIR)/config.mk $(GRADE_SETTINGS) $(FLOW_DIR)/settings/cts.mk \
	$(FLOW_DIR)/pre_cts.tcl $(FLOW_DIR)/post_cts.tcl $(FLOW_DIR)/scan_order.tcl $(CONSTRAINTS) $(ROUTER_HOOKS) $(GRADE_CTS_HOOKS)))
$(eval $(call stage_inputs,route,$(ORFS_RESULTS)/4_cts.odb $(FLOW_DIR)/config.mk $(GRADE_SETTINGS) $(FLOW_DIR)/settings/route.mk \
	$(FLOW_DIR)/fastroute.tcl $(FLOW_DIR)/post_grt.tcl $(FLOW_DIR)/post_route.tcl $(FLOW_DIR)/route_check.tcl $(ROUTER_HOOKS) \
	$(CONSTRAINTS)))
$(eval $(call stage_inputs,final,$(ORFS_RESULTS)/5_route.odb $(FLOW_DIR)/config.mk $(GRADE_SETTINGS) $(FLOW_DIR)/settings/final.mk \
	$(FLOW_DIR)/final_report.tcl $(FLOW_DIR)/write_def.tcl $(ROUTER_HOOKS)))
$(eval $(call stage_inputs,views,$(FLOW_BUILD)/final/nacrite_pce.gds $(FLOW_DIR)/views.tcl $(FLOW_DIR)/mode_sdc.tcl $(FLOW_DIR)/abstract.tcl $(CONSTRAINTS)))

.PHONY: flow-floorplan flow-place flow-cts flow-route flow-final flow-views flow-ir flow-picture flow-routed-picture
.PHONY: flow-check-floorplan flow-check-floorplan-test flow-check-final flow-early flow-ci flow-stage-timing
flow-floorplan: $(ORFS_RESULTS)/2_floorplan.odb

# the full placement, through timing repair
flow-place: $(ORFS_RESULTS)/3_place.odb
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-defs flow-picture EXTRA_DEFS="3_4_place_resized 3_5_place_dp $(PLACED_STAGE)"
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-timing LAST_STAGE=$(PLACED_STAGE)

flow-cts: $(ORFS_RESULTS)/4_cts.odb
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-stage-timing STAGE=4_cts PARASITICS=placement CLOCK_TREE=1

flow-route: $(ORFS_RESULTS)/5_route.odb
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-stage-timing STAGE=5_route PARASITICS=extraction

# routed, filled and merged with the cells' layouts
flow-final: $(FLOW_BUILD)/final/nacrite_pce.gds
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-defs
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-check-final flow-routed-picture

flow-views: $(VIEWS_DIR)/nacrite_pce.lef

# static drop of each rail, fed at the M9 pins, at the typical corner that power is judged at and at the slow one
IR_CORNERS ?= TT SS
flow-ir:
	mkdir -p $(FLOW_BUILD)/ir
	for corner in $(IR_CORNERS); do \
		ODB=$(FINAL_DIR)/nacrite_pce.odb SDC=$(MODE_SDC_DIR)/func.sdc LIB_CORNER=$$corner OUT=$(FLOW_BUILD)/ir \
			$(ROUTER) $(FLOW_DIR)/ir_drop.tcl > $(FLOW_BUILD)/ir/ir_$$corner.log 2>&1 || exit 1; \
		grep -E "^(Net|Total power|Worstcase IR drop|Percentage drop)" $(FLOW_BUILD)/ir/ir_$$corner.log | sed "s/^/$$corner: /"; \
	done

# setup and hold at each corner, in every mode
STAGE_MODES ?= flow func shift
flow-stage-timing:
	for mode in $(STAGE_MODES); do for corner in SS TT FF; do \
		ODB=$(ORFS_RESULTS)/$(STAGE).odb SDC=$(MODE_SDC_DIR)/$$mode.sdc LIB_CORNER=$$corner PARASITICS=$(PARASITICS) \
			SPEF=$(FLOW_BUILD)/timing_$(STAGE).$$mode.$$corner.spef $(ROUTER) $(FLOW_DIR)/stage_timing.tcl > $(FLOW_BUILD)/timing_$(STAGE).$$mode.$$corner.txt 2>&1 || exit 1; \
		grep -E "^(worst slack|tns)" $(FLOW_BUILD)/timing_$(STAGE).$$mode.$$corner.txt | sed "s/^/$(STAGE) $$mode $$corner: /"; \
	done; done

# The flow's timing of the final layout against sign-off's timing of it (scripts/correlate.py):
# per endpoint and per wire, for the placement and global route estimates, the flow's own
# extraction, and sign-off's parasitics read by the flow's timer. CORRELATE_WIRE_VALUES=platform
# times the estimates with the platform's wire values alone, as the flow did up to release 1.1.
CORRELATE_DIR ?= $(FLOW_BUILD)/correlate
CORRELATE_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/nacrite_pce
CORRELATE_ODB ?= $(FINAL_DIR)/nacrite_pce.odb
CORRELATE_WIRE_VALUES ?= flow
CORRELATE_JOBS ?= 4
.PHONY: flow-correlate
flow-correlate:
	rm -rf $(CORRELATE_DIR) && mkdir -p $(CORRELATE_DIR)
	for source in placement global_routing extraction spef; do for mode in func shift; do for corner in SS FF; do \
		echo "LAYER_PARASITICS_FILE=$(if $(filter flow,$(CORRELATE_WIRE_VALUES)),$(ROUTER_PARASITICS)) ODB=$(CORRELATE_ODB) \
			LIB_CORNER=$$corner SDC=$(MODE_SDC_DIR)/$$mode.sdc PARASITICS=$$source OUT=$(CORRELATE_DIR)/$$source.$$mode.$$corner.tsv \
			SPEF=$$(if [ $$source = spef ]; then echo $(CORRELATE_SIGNOFF)/parasitics/$$corner.spef; else echo $(CORRELATE_DIR)/$$source.$$mode.$$corner.spef; fi) \
			FLOW_SCRIPTS=$(FLOW_DIR) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
			$(ROUTER) $(FLOW_DIR)/correlate.tcl > $(CORRELATE_DIR)/$$source.$$mode.$$corner.log 2>&1 || echo FAILED $$source.$$mode.$$corner"; \
	done; done; done | xargs -P $(CORRELATE_JOBS) -I JOB sh -c JOB | tee $(CORRELATE_DIR)/failed.txt
	test ! -s $(CORRELATE_DIR)/failed.txt
	$(PYTHON) $(PROJECT_ROOT)/scripts/correlate.py --signoff $(CORRELATE_SIGNOFF)/timing --reference-wires spef \
		--flow $(CORRELATE_DIR)/*.tsv > $(CORRELATE_DIR)/all.txt
	$(PYTHON) $(PROJECT_ROOT)/scripts/correlate.py --signoff $(CORRELATE_SIGNOFF)/timing --reference-wires spef \
		--slack-below $(CORRELATE_NEAR) --setup-below $(CORRELATE_NEAR_SETUP) --flow $(CORRELATE_DIR)/*.tsv > $(CORRELATE_DIR)/near.txt
	@echo "correlation in $(CORRELATE_DIR)/all.txt and, for endpoints near their limit at sign-off, near.txt"
CORRELATE_NEAR ?= 30
CORRELATE_NEAR_SETUP ?= 100

# The worst path of each class of sign-off's timing, with its parts (scripts/path_classes.py):
# setup at SS and hold at FF in func, read again from sign-off's own state of the layout.
PATHS_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/nacrite_pce
PATHS_DIR ?= $(FLOW_BUILD)/paths
.PHONY: flow-path-classes
flow-path-classes:
	rm -rf $(PATHS_DIR) && mkdir -p $(PATHS_DIR)
	for job in "SS max" "FF min"; do set -- $$job; \
		$(PYTHON) $(PROJECT_ROOT)/scripts/path_classes.py $(PATHS_SIGNOFF)/timing/func/$$1 --side $$2 --tcl $(PATHS_DIR)/$$1.tcl || exit 1; \
		SIGNOFF_RUN=$(PATHS_SIGNOFF) LIB_CORNER=$$1 MODE=func CLASSES_TCL=$(PATHS_DIR)/$$1.tcl \
			openroad -exit -no_init -no_splash -threads 4 $(FLOW_DIR)/signoff_paths.tcl > $(PATHS_DIR)/$$1.rpt 2>&1 || { tail -20 $(PATHS_DIR)/$$1.rpt; exit 1; }; \
		$(PYTHON) $(PROJECT_ROOT)/scripts/path_classes.py $(PATHS_SIGNOFF)/timing/func/$$1 --side $$2 --window 10 \
			--paths $(PATHS_DIR)/$$1.rpt > $(PATHS_DIR)/classes.$$1.txt || exit 1; \
	done
	@echo "worst path of each class in $(PATHS_DIR)/classes.SS.txt (setup) and classes.FF.txt (hold)"

# Each table's clock arrival against the registers that launch into it and capture from it, on
# sign-off's own state of the layout at SS (flow/table_clocks.tcl, scripts/table_clocks.py)
TABLE_CLOCKS_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/nacrite_pce
TABLE_CLOCKS_DIR ?= $(FLOW_BUILD)/table_clocks
.PHONY: flow-table-clocks
flow-table-clocks:
	mkdir -p $(TABLE_CLOCKS_DIR)
	SIGNOFF_RUN=$(TABLE_CLOCKS_SIGNOFF) LIB_CORNER=SS OUT=$(TABLE_CLOCKS_DIR)/SS.tsv \
		openroad -exit -no_init -no_splash -threads 4 $(FLOW_DIR)/table_clocks.tcl > $(TABLE_CLOCKS_DIR)/SS.log 2>&1 \
		|| { tail -20 $(TABLE_CLOCKS_DIR)/SS.log; exit 1; }
	$(PYTHON) $(PROJECT_ROOT)/scripts/table_clocks.py $(TABLE_CLOCKS_DIR)/SS.tsv > $(TABLE_CLOCKS_DIR)/table.txt
	cat $(TABLE_CLOCKS_DIR)/table.txt

flow-picture:
	QT_QPA_PLATFORM=offscreen DEF=$(DEF_DIR)/$(PLACED_STAGE).def IMAGE=$(FLOW_BUILD)/placed.png \
		openroad -exit -no_init $(FLOW_DIR)/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

# drawn at twice the width and scaled down, since cells under a pixel are not drawn
flow-routed-picture:
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_BUILD)/final/nacrite_pce.def IMAGE=$(FLOW_BUILD)/routed_full.png IMAGE_WIDTH=1600 \
		openroad -exit -no_init $(FLOW_DIR)/picture.tcl > $(FLOW_BUILD)/routed_picture.log 2>&1
	convert $(FLOW_BUILD)/routed_full.png -resize 800x $(FLOW_BUILD)/routed.png

# the routed design against the floorplan targets, the monitor square's wiring included
FLOORPLAN_CHECK_PLAN = $(if $(filter r6,$(FLOORPLAN_PLAN)),--plan $(FLOORPLAN_DATA_DIR)/floorplan.json)
flow-check-final:
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --start $(DEF_DIR)/3_1_place_gp_skip_io.def \
		--placed $(FLOW_BUILD)/final/nacrite_pce.def --config $(FLOW_DIR)/config.mk --lef $(FLOORPLAN_LEFS) $(FLOORPLAN_CHECK_PLAN)

flow-check-floorplan:
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --start $(DEF_DIR)/3_1_place_gp_skip_io.def \
		--placed $(DEF_DIR)/$(LAST_STAGE).def --config $(FLOW_DIR)/config.mk --lef $(FLOORPLAN_LEFS) $(FLOORPLAN_CHECK_PLAN)

# the check is seen to fail on perturbed copies of the placed DEF
flow-check-floorplan-test:
	$(PYTHON) $(PROJECT_ROOT)/tests/test_check_floorplan.py $(DEF_DIR)/3_1_place_gp_skip_io.def $(DEF_DIR)/$(LAST_STAGE).def

SIGNOFF_CONFIG ?= signoff/nacrite_pce.toml
flow-early:
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --early $(DEF_DIR)/$(LAST_STAGE).def

# landing checks: synthesis to global placement, then constraints, floorplan, equivalence and early sign-off
flow-ci: flow-floorplan
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-orfs-global-place
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-defs
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-sdc-check flow-sdc-check-test flow-check-floorplan flow-check-floorplan-test \
		flow-equivalence flow-early LAST_STAGE=$(CI_STAGE)

# Constraints of every mode against a netlist, in the timer that sign-off times each mode with
# (OpenSTA): every register and latch has a clock, every endpoint has a constraint, and every object
# the constraints name exists. Any of these fails the check, in every mode. The router's own timer
# is not used here, since it keeps a clock gate's clock arc when the gate's SE pin is held constant,
# where sign-off's timer turns the arc off and leaves the registers behind the gate without a clock.
SDC_CHECK_MODES ?= flow func shift
SDC_CHECK_NETLIST ?= $(DEF_DIR)/$(LAST_STAGE).v
SDC_CHECK_DIR ?= $(FLOW_BUILD)/sdc_check
SDC_CHECK_SDC_DIR ?= $(MODE_SDC_DIR)
SDC_CHECK_SDC_PREFIX ?=
.PHONY: flow-sdc-check flow-sdc-check-test check-constraints check-views-constraints
flow-sdc-check:
	@test -f "$(SDC_CHECK_NETLIST)" || { echo "error: no netlist for the constraint check: '$(SDC_CHECK_NETLIST)'"; exit 1; }
	rm -rf $(SDC_CHECK_DIR) && mkdir -p $(SDC_CHECK_DIR)
	@status=0; for mode in $(SDC_CHECK_MODES); do \
		log=$(SDC_CHECK_DIR)/$$mode.log; \
		NETLIST=$(SDC_CHECK_NETLIST) SDC=$(SDC_CHECK_SDC_DIR)/$(SDC_CHECK_SDC_PREFIX)$$mode.sdc MODE=$$mode REPORT_DIR=$(SDC_CHECK_DIR) \
			sta -no_init -no_splash -exit $(FLOW_DIR)/sdc_check.tcl > $$log 2>&1; \
		if ! grep -q "^sdc_check: $$mode checked" $$log; then \
			tail -5 $$log; echo "error: the constraint check of $$mode did not run to its end"; status=1; continue; fi; \
		if grep -E "Warning.*\.sdc line [0-9]+.*(not found|does nothing|matches nothing)" $$log; then \
			echo "error: the constraints of $$mode name objects that do not exist"; status=1; fi; \
		for kind in unclocked unconstrained; do \
			report=$(SDC_CHECK_DIR)/$$mode.$$kind.txt; \
			if [ ! -f $$report ]; then echo "error: no $$kind report for $$mode"; status=1; \
			elif [ -s $$report ]; then head -4 $$report; \
				echo "error: $$mode: $$(grep -c . $$report) lines in the $$kind report ($$report)"; status=1; fi; \
		done; \
	done; \
	if [ $$status = 0 ]; then echo "constraints of $(SDC_CHECK_MODES) on $(notdir $(SDC_CHECK_NETLIST)): every register clocked, every endpoint constrained"; fi; \
	exit $$status

# the same check on the final netlist of the layout in FLOW_BUILD, one of the own checks
check-constraints:
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk flow-sdc-check SDC_CHECK_NETLIST=$(FINAL_DIR)/nacrite_pce.v \
		SDC_CHECK_DIR=$(FLOW_BUILD)/sdc_check_final

# the same check on a product's hand-off views: their netlist with the SDC of each sign-off mode
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)
check-views-constraints:
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk flow-sdc-check SDC_CHECK_NETLIST=$(VIEWS_CHECK_DIR)/nacrite_pce.v \
		SDC_CHECK_SDC_DIR=$(VIEWS_CHECK_DIR) SDC_CHECK_SDC_PREFIX=nacrite_pce_ SDC_CHECK_MODES="func shift" \
		SDC_CHECK_DIR=$(PROJECT_ROOT)/build/sdc_check/$(notdir $(VIEWS_CHECK_DIR))

# The check is seen to fail on a copy of the constraints whose shift mode holds the scan_en port at 1,
# which turns off every clock gate's clock arc in sign-off's timer.
SDC_CHECK_TEST_DIR = $(FLOW_BUILD)/sdc_check_test
flow-sdc-check-test:
	rm -rf $(SDC_CHECK_TEST_DIR) && mkdir -p $(SDC_CHECK_TEST_DIR)/constraints
	cp $(PROJECT_ROOT)/constraints/*.sdc $(SDC_CHECK_TEST_DIR)/constraints/
	sed -i 's/^set_case_analysis 1 \$$scan_register_se$$/set_case_analysis 1 [get_ports scan_en]/' \
		$(SDC_CHECK_TEST_DIR)/constraints/shift_mode.sdc
	@grep -q "^set_case_analysis 1 \[get_ports scan_en\]$$" $(SDC_CHECK_TEST_DIR)/constraints/shift_mode.sdc \
		|| { echo "error: the broken copy of the shift constraints was not made"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk flow-sdc-check SDC_CHECK_MODES=shift \
		SDC_CHECK_SDC_DIR=$(SDC_CHECK_TEST_DIR)/constraints SDC_CHECK_DIR=$(SDC_CHECK_TEST_DIR)/check \
		> $(SDC_CHECK_TEST_DIR)/check.log 2>&1; then \
		echo "error: the constraint check passed shift constraints that hold scan_en at 1 on the port"; exit 1; fi
	@test -s $(SDC_CHECK_TEST_DIR)/check/shift.unconstrained.txt \
		|| { tail -5 $(SDC_CHECK_TEST_DIR)/check.log; echo "error: the constraint check failed for another reason"; exit 1; }
	@echo "constraint check seen to fail on the broken shift constraints: $$(grep -c . $(SDC_CHECK_TEST_DIR)/check/shift.unconstrained.txt) report lines"


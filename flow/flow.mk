FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(FLOW_DIR)/..)
include $(PROJECT_ROOT)/tools/tools.mk

PYTHON ?= python3
FLOORPLAN_DATA_DIR = $(FLOW_BUILD)/floorplan
FLOORPLAN_LEFS = $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,fakeram7_128x64 fakeram_256x64 fakeram7_256x256,$(ASAP7)/lef/$(macro).lef)
PLACED_STAGE = 3_6_place_repair_timing
CI_STAGE = 3_3_place_gp

# outline, macros and pins from the synthesized area
$(FLOORPLAN_DATA_DIR)/floorplan.mk: $(NETLIST) $(FLOW_DIR)/floorplan.py
	$(PYTHON) $(FLOW_DIR)/floorplan.py --counts $(SYNTH_DIR)/cell_counts.txt --lef $(FLOORPLAN_LEFS) --out $(FLOORPLAN_DATA_DIR)

.PHONY: flow-floorplan flow-place flow-picture flow-check-floorplan flow-check-floorplan-test flow-early flow-ci
flow-floorplan: $(FLOORPLAN_DATA_DIR)/floorplan.mk
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-orfs-floorplan

# the full placement, through timing repair
flow-place: flow-floorplan
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-orfs-global-place flow-orfs-detail-place
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-defs flow-picture EXTRA_DEFS="3_4_place_resized 3_5_place_dp $(PLACED_STAGE)"
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-timing LAST_STAGE=$(PLACED_STAGE)

flow-picture:
	QT_QPA_PLATFORM=offscreen DEF=$(DEF_DIR)/$(PLACED_STAGE).def IMAGE=$(FLOW_BUILD)/placed.png \
		openroad -exit -no_init $(FLOW_DIR)/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

flow-check-floorplan:
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --start $(DEF_DIR)/3_1_place_gp_skip_io.def \
		--placed $(DEF_DIR)/$(LAST_STAGE).def --config $(FLOW_DIR)/config.mk --lef $(FLOORPLAN_LEFS)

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
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-sdc-check flow-check-floorplan flow-check-floorplan-test flow-eqcheck flow-early \
		LAST_STAGE=$(CI_STAGE)

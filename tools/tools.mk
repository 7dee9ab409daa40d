TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(TOOLS_DIR)/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
THREADS ?= 8
ASAP7 = $(FLOW_HOME)/platforms/asap7

RTL_DIR ?= $(PROJECT_ROOT)/rtl
RTL_SOURCES = $(wildcard $(RTL_DIR)/files.f $(RTL_DIR)/*.sv)
SYNTH_DIR = $(FLOW_BUILD)/synth
NETLIST = $(SYNTH_DIR)/nacrite_pce.v

ORFS_WORK = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/nacrite_pce/base
ORFS_LOGS = $(ORFS_WORK)/logs/asap7/nacrite_pce/base
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*
# The router's own hooks: its estimates follow the extraction rules at every stage, and the routed
# layout gets its hold repaired on extracted wires (flow/post_route.tcl calls that hook).
ROUTER_PARASITICS = $(TOOLS_DIR)/parasitics.tcl
ROUTER_HOOKS = $(ROUTER_PARASITICS) $(TOOLS_DIR)/routed_repair.tcl
ORFS = $(MAKE) --no-print-directory -C $(ORFS_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) PROJECT_BUILD=$(FLOW_BUILD) \
	OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(THREADS) FLOW_GRADE=$(FLOW_GRADE) DONT_USE_CELLS="$(ORFS_DONT_USE)" \
	LAYER_PARASITICS_FILE=$(ROUTER_PARASITICS) ROUTED_REPAIR_TCL=$(TOOLS_DIR)/routed_repair.tcl
FLOORPLAN_STEPS = do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
GLOBAL_PLACE_STEPS = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
DETAIL_PLACE_STEPS = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
STAGE_DEFS = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp

CTS_STEPS = do-4_1_cts do-4_cts
ROUTE_STEPS = do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
FINAL_STEPS = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

ROUTER = laypnr -exit -no_init -threads $(THREADS)
DEF_DIR = $(FLOW_BUILD)/def
FINAL_DIR = $(FLOW_BUILD)/final
VIEWS_DIR = $(PROJECT_ROOT)/build/views
EQUIVALENCE_DIR ?= $(realpath $(FLOW_BUILD))/eqcheck
# A speed grade (FLOW_GRADE, such as g1400) has its own mode constraints in constraints/GRADE and
# its own settings in flow/settings/GRADE.mk; without one, the 1.2 GHz revisions' are read.
FLOW_GRADE ?=
MODE_SDC_DIR = $(PROJECT_ROOT)/constraints$(if $(FLOW_GRADE),/$(FLOW_GRADE))
GRADE_SETTINGS = $(if $(FLOW_GRADE),$(PROJECT_ROOT)/flow/settings/$(FLOW_GRADE).mk)
CONSTRAINTS = $(wildcard $(PROJECT_ROOT)/constraints/*.sdc) $(if $(FLOW_GRADE),$(wildcard $(MODE_SDC_DIR)/*.sdc))
SYNTH_SDC = $(MODE_SDC_DIR)/flow.sdc

# Each stage hashes its inputs into a stamp that is rewritten only when the hash changes,
# so a stage is redone when the content of an input changes, not its date.
STAMP_DIR = $(FLOW_BUILD)/stamps
define stage_inputs
$(STAMP_DIR)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
$(eval $(call stage_inputs,synth,$(RTL_SOURCES) $(TOOLS_DIR)/synth.tcl $(CONSTRAINTS)))
$(NETLIST): $(STAMP_DIR)/synth.sha256
	mkdir -p $(SYNTH_DIR)
	gatesyn $(TOOLS_DIR)/synth.tcl $(RTL_DIR) $(SYNTH_DIR) $(SYNTH_SDC) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@! grep -E "SDC-00[0-9]" $(SYNTH_DIR)/synth.log

.PHONY: flow-synth
flow-synth: $(NETLIST)

# the same synthesis with each cell put into its module, for the counts by unit
UNITS_DIR = $(FLOW_BUILD)/synth-units
UNITS_NETLIST = $(UNITS_DIR)/nacrite_pce.v
$(eval $(call stage_inputs,synth_units,$(RTL_SOURCES) $(TOOLS_DIR)/synth_units.tcl $(CONSTRAINTS)))
$(UNITS_NETLIST): $(STAMP_DIR)/synth_units.sha256
	mkdir -p $(UNITS_DIR)
	gatesyn $(TOOLS_DIR)/synth_units.tcl $(RTL_DIR) $(UNITS_DIR) $(THREADS) $(SYNTH_SDC) > $(UNITS_DIR)/synth.log 2>&1 \
		|| { tail -40 $(UNITS_DIR)/synth.log; exit 1; }
	@! grep -E "SDC-00[0-9]" $(UNITS_DIR)/synth.log

.PHONY: flow-synth-units
flow-synth-units: $(UNITS_NETLIST)

# floorplan and placement in the flow, with the router's own steps
.PHONY: flow-orfs-global-place
$(ORFS_RESULTS)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha256
	mkdir -p $(ORFS_RESULTS) $(ORFS_WORK)
	rm -f $(ORFS_RESULTS)/2_*
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	echo "source $(MODE_SDC_DIR)/layout.sdc" > $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) $(FLOORPLAN_STEPS)

flow-orfs-global-place:
	$(ORFS) $(GLOBAL_PLACE_STEPS)

# placement ends with timing repair, whose database the clock tree starts from
$(ORFS_RESULTS)/3_place.odb: $(STAMP_DIR)/place.sha256
	$(ORFS) $(GLOBAL_PLACE_STEPS) $(DETAIL_PLACE_STEPS)
	cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb $@

# clock trees, routing and the final database, each from the database of the stage before
$(ORFS_RESULTS)/4_cts.odb: $(STAMP_DIR)/cts.sha256
	$(ORFS) $(CTS_STEPS)

$(ORFS_RESULTS)/5_route.odb: $(STAMP_DIR)/route.sha256
	$(ORFS) $(ROUTE_STEPS)

# The final DEF is written again from the final database, before extraction, because the
# flow's own DEF drops the routing blockages over the monitor square.
$(FINAL_DIR)/nacrite_pce.gds: $(STAMP_DIR)/final.sha256
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS) $(FINAL_STEPS)
	ODB=$(ORFS_RESULTS)/6_final.odb DEF=$(ORFS_RESULTS)/6_final.def VERILOG=$(ORFS_RESULTS)/6_final_check.v \
		$(ROUTER) $(PROJECT_ROOT)/flow/write_def.tcl > $(ORFS_LOGS)/6_final_def.log 2>&1
	$(ORFS) do-gds
	mkdir -p $(FINAL_DIR)
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DIR)/nacrite_pce.def
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_DIR)/nacrite_pce.v
	cp $(ORFS_RESULTS)/6_final.odb $(FINAL_DIR)/nacrite_pce.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(FINAL_DIR)/nacrite_pce.sdc
	cp $(ORFS_RESULTS)/6_final.gds $@

# hand-off views, each corner in a session of its own
VIEW_CORNERS = SS TT FF
$(VIEWS_DIR)/nacrite_pce.lef: $(STAMP_DIR)/views.sha256
	$(MAKE) --no-print-directory -f $(TOOLS_DIR)/tools.mk views-from-final FLOW_BUILD=$(FLOW_BUILD) VIEWS_DIR=$(VIEWS_DIR)

# the views of whatever layout lies in FINAL_DIR, with nothing rebuilt first
.PHONY: views-from-final
views-from-final:
	@test -f $(FINAL_DIR)/nacrite_pce.odb || { echo "error: no final database in $(FINAL_DIR)"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	for corner in $(VIEW_CORNERS); do \
		ODB=$(FINAL_DIR)/nacrite_pce.odb LIB_CORNER=$$corner OUT=$(VIEWS_DIR) SDC=$(MODE_SDC_DIR)/func.sdc \
			$(ROUTER) $(PROJECT_ROOT)/flow/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
		ODB=$(FINAL_DIR)/nacrite_pce.odb SDC=$(MODE_SDC_DIR)/$$mode.sdc OUT=$(VIEWS_DIR)/nacrite_pce_$$mode.sdc \
			$(ROUTER) $(PROJECT_ROOT)/flow/mode_sdc.tcl > $(VIEWS_DIR)/sdc_$$mode.log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc_$$mode.log; exit 1; }; \
	done
	cp $(FINAL_DIR)/nacrite_pce.v $(FINAL_DIR)/nacrite_pce.gds $(VIEWS_DIR)/
	ODB=$(FINAL_DIR)/nacrite_pce.odb LEF=$(VIEWS_DIR)/nacrite_pce.lef $(ROUTER) $(PROJECT_ROOT)/flow/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }

# one DEF for each saved stage
.PHONY: flow-defs
flow-defs:
	mkdir -p $(DEF_DIR)
	for stage in $(STAGE_DEFS) $(EXTRA_DEFS); do \
		if [ -f $(ORFS_RESULTS)/$$stage.odb ]; then \
			ODB=$(ORFS_RESULTS)/$$stage.odb DEF=$(DEF_DIR)/$$stage.def VERILOG=$(DEF_DIR)/$$stage.v \
				$(ROUTER) $(PROJECT_ROOT)/flow/write_def.tcl > $(DEF_DIR)/$$stage.log 2>&1 || exit 1; \
		fi; \
	done

# placed timing at the slow corner, by mode
TIMING_MODES ?= func flow
.PHONY: flow-timing
flow-timing:
	for mode in $(TIMING_MODES); do \
		ODB=$(ORFS_RESULTS)/$(LAST_STAGE).odb SDC=$(MODE_SDC_DIR)/$$mode.sdc \
			$(ROUTER) $(PROJECT_ROOT)/flow/timing_report.tcl > $(FLOW_BUILD)/timing_$(LAST_STAGE).$$mode.txt 2>&1 || exit 1; \
	done

# equivalence of the last placed netlist, or of the routed one, with the source
EQUIVALENCE_ODB ?= $(ORFS_RESULTS)/$(LAST_STAGE).odb
.PHONY: flow-equivalence flow-equivalence-final
flow-equivalence-final:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-equivalence EQUIVALENCE_ODB=$(FINAL_DIR)/nacrite_pce.odb \
		EQUIVALENCE_DIR=$(realpath $(FLOW_BUILD))/eqcheck_final

flow-equivalence:
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top nacrite_pce -I $(RTL_DIR) -f $(FLOW_BUILD)/eqcheck_files.f \
		$(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(EQUIVALENCE_DIR)/in/ref.v > $(EQUIVALENCE_DIR)/ref.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	ODB=$(EQUIVALENCE_ODB) VERILOG=$(EQUIVALENCE_DIR)/in/net.v \
		$(ROUTER) $(TOOLS_DIR)/eqcheck_netlist.tcl > $(EQUIVALENCE_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/netlist.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	sed -e 's|@LIBS@|$(foreach lib,$(EQUIVALENCE_LIBS),'$(realpath $(lib))',)|' -e 's|,]|]|' \
		$(TOOLS_DIR)/eqcheck.yaml.in > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; exit $$status

EQUIVALENCE_LIBS = $(foreach vt,LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(ASAP7)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)) \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
	$(foreach macro,fakeram7_128x64 fakeram_256x64 fakeram7_256x256,$(ASAP7)/lib/NLDM/$(macro).lib)

$(FLOW_BUILD)/eqcheck_files.f: $(RTL_SOURCES)
	mkdir -p $(FLOW_BUILD)
	if [ -f $(RTL_DIR)/files.f ]; then \
		sed -e '/^\s*#/d' -e '/^\s*$$/d' -e 's|^|$(RTL_DIR)/|' $(RTL_DIR)/files.f > $@; \
	else ls $(RTL_DIR)/*.sv | sort > $@; fi
flow-equivalence: $(FLOW_BUILD)/eqcheck_files.f

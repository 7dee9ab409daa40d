# Late changes. Each one starts from the routed database of the revision before it, and its
# RTL and test changes are patches in eco/ that are applied to a copy of the sources.

ECO ?= eco1
ECOS = eco1 eco2 eco3
ECO_BUILD = $(PROJECT_ROOT)/build/$(ECO)
ECO_SOURCE = $(ECO_BUILD)/source
eco1_START = $(PROJECT_ROOT)/build/flow/final
eco2_START = $(PROJECT_ROOT)/build/eco1/final
eco1_PATCHES = eco/eco1/rtl.patch eco/eco1/bench.patch
eco2_PATCHES = $(eco1_PATCHES) eco/eco2/rtl.patch eco/eco2/bench.patch
eco3_START = $(PROJECT_ROOT)/build/eco2/final
eco3_PATCHES = $(eco2_PATCHES) eco/eco3/rtl.patch eco/eco3/bench.patch

# ECO 1 and ECO 2 close setup by threshold swaps in place (flow/eco_vt.tcl); ECO 3 and the trial
# are metal only
eco1_SETUP_SWAPS = 1
eco2_SETUP_SWAPS = 1

# trial, not delivered: ECO 1 made again from the base revision's spare cells, metal only
trial1_START = $(PROJECT_ROOT)/build/flow/final
trial1_PATCHES = $(eco1_PATCHES)
trial1_POINTS = eco1
ECO_START = $($(ECO)_START)
ECO_PATCHES = $(wildcard $(addprefix $(PROJECT_ROOT)/,$($(ECO)_PATCHES)))
ECO_COPIED = rtl tb model tests models design.json
ECO_ORFS_RESULTS = $(ORFS_WORK)/results/asap7/nacrite_pce/$(ECO)
ECO_FILL_CELLS = $(foreach vt,L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
ECO_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 \
	OA_$(vt)_SS_nldm_211120,$(ASAP7)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(foreach macro,fakeram7_128x64 fakeram_256x64 fakeram7_256x256,$(ASAP7)/lib/NLDM/$(macro).lib)

.PHONY: eco eco-source eco-synth eco-layout eco-timing eco-views eco-equivalence eco-check-final eco-checks

# the patched sources, with the cases that the patched generator writes
$(eval $(call stage_inputs,$(ECO)_source,$(ECO_PATCHES) $(PROJECT_ROOT)/scripts/eco_design.py $($(ECO)_SOURCE_INPUTS) \
	$(foreach item,$(ECO_COPIED),$(shell find $(PROJECT_ROOT)/$(item) -type f | sort))))
$(ECO_SOURCE)/design.json: $(STAMP_DIR)/$(ECO)_source.sha256
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cd $(PROJECT_ROOT) && cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	rm -rf $(ECO_SOURCE)/tests/cases
	cd $(ECO_SOURCE) && $(PYTHON) tests/gen_cases.py --out tests/cases
	$(PYTHON) $(PROJECT_ROOT)/scripts/eco_design.py --design $(ECO_SOURCE)/design.json --root $(PROJECT_ROOT) $($(ECO)_DESIGN_ARGS)

eco-source: $(ECO_SOURCE)/design.json

# the changed RTL, synthesized by the base revision's script
eco-synth: eco-source
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-synth FLOW_BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_SOURCE)/rtl

# The splice points come from the start revision's routed netlist, and the change is made on
# its database. The result is finished like the base revision's: final report, DEF, GDS.
$(eval $(call stage_inputs,$(ECO)_layout,$(ECO_START)/nacrite_pce.odb $(FLOW_DIR)/$(ECO).tcl $(FLOW_DIR)/eco_layout.tcl \
	$(FLOW_DIR)/fastroute.tcl $(FLOW_DIR)/eco_vt.tcl $(PROJECT_ROOT)/scripts/eco_points.py $(PROJECT_ROOT)/scripts/netlist.py))
$(ECO_BUILD)/final/nacrite_pce.gds: $(STAMP_DIR)/$(ECO)_layout.sha256
	mkdir -p $(ECO_BUILD)/layout $(ECO_ORFS_RESULTS)
	$(PYTHON) $(PROJECT_ROOT)/scripts/eco_points.py --eco $(or $($(ECO)_POINTS),$(ECO)) --netlist $(ECO_START)/nacrite_pce.v \
		--liberty $(ECO_LIBERTY) --out $(ECO_BUILD)/layout/points.tcl > $(ECO_BUILD)/layout/points.log \
		|| { cat $(ECO_BUILD)/layout/points.log; exit 1; }
	rm -f $(ECO_ORFS_RESULTS)/6_*
	START_ODB=$(ECO_START)/nacrite_pce.odb POINTS=$(ECO_BUILD)/layout/points.tcl FLOW_DIR=$(FLOW_DIR) \
		OUT_ODB=$(ECO_ORFS_RESULTS)/6_1_fill.odb REPORT_DIR=$(ECO_BUILD)/layout FILL_CELLS="$(ECO_FILL_CELLS)" \
		MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 $(ROUTER) $(FLOW_DIR)/$(ECO).tcl > $(ECO_BUILD)/layout/$(ECO).log 2>&1 \
		|| { tail -30 $(ECO_BUILD)/layout/$(ECO).log; exit 1; }
	grep -E "^eco:|DPL-9537" $(ECO_BUILD)/layout/$(ECO).log
	$(if $($(ECO)_SETUP_SWAPS),ODB=$(ECO_ORFS_RESULTS)/6_1_fill.odb SDC=$(PROJECT_ROOT)/constraints/func.sdc \
		REPORT=$(ECO_BUILD)/layout/setup_swaps.txt $(ROUTER) $(FLOW_DIR)/eco_vt.tcl > $(ECO_BUILD)/layout/eco_vt.log 2>&1 \
		|| { tail -30 $(ECO_BUILD)/layout/eco_vt.log; exit 1; }; grep -E "^eco:|FLW-0801" $(ECO_BUILD)/layout/eco_vt.log)
	cp $(ECO_START)/nacrite_pce.sdc $(ECO_ORFS_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/nacrite_pce.sdc $(ECO_ORFS_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=$(ECO) do-6_final.sdc do-6_report
	ODB=$(ECO_ORFS_RESULTS)/6_final.odb DEF=$(ECO_ORFS_RESULTS)/6_final.def VERILOG=$(ECO_ORFS_RESULTS)/6_final_check.v \
		$(ROUTER) $(FLOW_DIR)/write_def.tcl > $(ECO_BUILD)/layout/6_final_def.log 2>&1
	$(ORFS) FLOW_VARIANT=$(ECO) do-gds
	mkdir -p $(ECO_BUILD)/final
	for kind in def v odb sdc; do cp $(ECO_ORFS_RESULTS)/6_final.$$kind $(ECO_BUILD)/final/nacrite_pce.$$kind; done
	cp $(ECO_ORFS_RESULTS)/6_final.gds $@

eco-layout: $(ECO_BUILD)/final/nacrite_pce.gds

# setup and hold at the slow and fast corners on the extracted change
eco-timing:
	for mode in func shift; do for corner in SS FF; do \
		ODB=$(ECO_BUILD)/final/nacrite_pce.odb SDC=$(PROJECT_ROOT)/constraints/$$mode.sdc LIB_CORNER=$$corner PARASITICS=extraction \
			SPEF=$(ECO_BUILD)/layout/timing.$$mode.$$corner.spef $(ROUTER) $(FLOW_DIR)/stage_timing.tcl \
			> $(ECO_BUILD)/layout/timing.$$mode.$$corner.txt 2>&1 || exit 1; \
		grep -E "^(worst slack|tns)" $(ECO_BUILD)/layout/timing.$$mode.$$corner.txt | sed "s/^/$(ECO) $$mode $$corner: /"; \
	done; done

eco-equivalence:
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-equivalence FLOW_BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_SOURCE)/rtl \
		EQUIVALENCE_ODB=$(ECO_BUILD)/final/nacrite_pce.odb EQUIVALENCE_DIR=$(realpath $(ECO_BUILD))/equivalence_final

eco-views:
	$(MAKE) -f $(PROJECT_ROOT)/tools/tools.mk views-from-final FLOW_BUILD=$(ECO_BUILD) VIEWS_DIR=$(PROJECT_ROOT)/build/views-$(ECO)

eco-check-final:
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --start $(DEF_DIR)/3_1_place_gp_skip_io.def \
		--placed $(ECO_BUILD)/final/nacrite_pce.def --config $(FLOW_DIR)/config.mk --lef $(FLOORPLAN_LEFS)

# scan shift, reset, threshold mix and clock checks on the revision's netlist and layout
eco-checks:
	$(MAKE) -f $(PROJECT_ROOT)/Makefile check-own FLOW_BUILD=$(ECO_BUILD) XPROP_RTL_DIR=$(ECO_SOURCE)/rtl \
		CHECKS_BUILD=$(ECO_BUILD)/checks

eco: eco-synth eco-layout

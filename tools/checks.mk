CHECKS_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(CHECKS_TOOLS_DIR)/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
PYTHON ?= python3
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 900
CHECKS_BUILD = $(PROJECT_ROOT)/build/checks
CHECK_SCRIPTS = $(PROJECT_ROOT)/scripts
CHECK_ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/nacrite_pce/base
ASAP7_PLATFORM = $(FLOW_HOME)/platforms/asap7

# the latest design that the flow wrote: the routed one, else the last saved placement stage
LATEST_NETLIST = $(firstword $(wildcard $(FLOW_BUILD)/final/nacrite_pce.v) $(lastword $(sort $(wildcard $(FLOW_BUILD)/def/[0-9]_*.v))))
LATEST_DEF = $(firstword $(wildcard $(FLOW_BUILD)/final/nacrite_pce.def) $(lastword $(sort $(wildcard $(FLOW_BUILD)/def/[0-9]_*.def))))
CHECK_NETLIST ?= $(LATEST_NETLIST)
CHECK_DEF ?= $(LATEST_DEF)

# simulation models: the kit's cells under each threshold flavour, and the project's macro models
CELL_MODELS = $(CHECKS_BUILD)/models/cells.f
MACRO_MODELS = $(foreach macro,fakeram7_128x64 fakeram_256x64 fakeram7_256x256,$(PROJECT_ROOT)/models/$(macro).v)
SIMULATE = timeout $(CHECK_TIMEOUT) poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	-f $(CELL_MODELS) $(MACRO_MODELS)

.PHONY: check-own check-scan check-xprop check-xprop-rtl check-xprop-netlist check-vt check-clocks test-own-checks

# every check runs, and the target fails if any of them failed
OWN_CHECKS = check-scan check-xprop check-vt check-clocks check-constraints
check-own:
	@failed=""; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "error: failed:$$failed"; exit 1; fi; echo "own checks passed: $(OWN_CHECKS)"

$(CELL_MODELS): $(CHECK_SCRIPTS)/cell_models.py
	$(PYTHON) $(CHECK_SCRIPTS)/cell_models.py --out $(dir $@)

# scan shift through every chain, with the clocks in phase and with core_clk late, which the lockup latches allow
SCAN_DIR ?= $(CHECKS_BUILD)/scan
SCAN_CORE_LAG_NS = 2
check-scan: $(CELL_MODELS)
	@test -f "$(CHECK_NETLIST)" || { echo "error: no netlist for the scan shift: '$(CHECK_NETLIST)'"; exit 1; }
	$(PYTHON) $(CHECK_SCRIPTS)/check_scan.py trace --netlist $(CHECK_NETLIST) --out $(SCAN_DIR)
	$(SIMULATE) $(CHECK_NETLIST) $(SCAN_DIR)/scan_shift_tb.sv --top scan_shift_tb > $(SCAN_DIR)/shift.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/shift.log; echo "error: the shift simulation failed"; exit 1; }
	$(SIMULATE) $(CHECK_NETLIST) $(SCAN_DIR)/scan_shift_tb.sv --top scan_shift_tb +core_lag_ns=$(SCAN_CORE_LAG_NS) \
		> $(SCAN_DIR)/shift_lag.log 2>&1 || { tail -20 $(SCAN_DIR)/shift_lag.log; echo "error: the shift simulation failed"; exit 1; }
	status=0; \
	$(PYTHON) $(CHECK_SCRIPTS)/check_scan.py judge --out $(SCAN_DIR) --log $(SCAN_DIR)/shift.log || status=1; \
	$(PYTHON) $(CHECK_SCRIPTS)/check_scan.py judge --out $(SCAN_DIR) --log $(SCAN_DIR)/shift_lag.log \
		--label "core_clk $(SCAN_CORE_LAG_NS) ns behind ctl_clk" || status=1; \
	exit $$status

# no output unknown after reset, in the RTL and in the latest netlist
XPROP_DIR ?= $(CHECKS_BUILD)/xprop
XPROP_RTL_DIR ?= $(PROJECT_ROOT)/rtl
XPROP_RTL = $(wildcard $(XPROP_RTL_DIR)/*.sv)
check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl: $(CELL_MODELS)
	@test -n "$(XPROP_RTL)" || { echo "error: no RTL in '$(XPROP_RTL_DIR)'"; exit 1; }
	mkdir -p $(XPROP_DIR)
	$(SIMULATE) $(XPROP_RTL) $(CHECK_SCRIPTS)/xprop_tb.sv --top xprop_tb > $(XPROP_DIR)/rtl.log 2>&1 \
		|| { tail -20 $(XPROP_DIR)/rtl.log; echo "error: the reset simulation of the RTL failed"; exit 1; }
	$(PYTHON) $(CHECK_SCRIPTS)/check_xprop.py $(XPROP_DIR)/rtl.log --design RTL

# a chain's last flop drives its scan output, and the specification gives it no reset value in the netlist
check-xprop-netlist: $(CELL_MODELS)
	@test -f "$(CHECK_NETLIST)" || { echo "error: no netlist for the reset simulation: '$(CHECK_NETLIST)'"; exit 1; }
	mkdir -p $(XPROP_DIR)
	$(SIMULATE) $(CHECK_NETLIST) $(CHECK_SCRIPTS)/xprop_tb.sv --top xprop_tb > $(XPROP_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(XPROP_DIR)/netlist.log; echo "error: the reset simulation of the netlist failed"; exit 1; }
	$(PYTHON) $(CHECK_SCRIPTS)/check_xprop.py $(XPROP_DIR)/netlist.log --design "netlist $(notdir $(CHECK_NETLIST))" \
		--unjudged scan_out

# share of SLVT cells
check-vt:
	@test -f "$(CHECK_DEF)" || { echo "error: no DEF for the threshold mix: '$(CHECK_DEF)'"; exit 1; }
	$(PYTHON) $(CHECK_SCRIPTS)/check_vt.py $(CHECK_DEF)

# clock insertion delay and skew after the tree, and port registers against the mean arrival
CLOCK_DATABASE ?= $(firstword $(wildcard $(FLOW_BUILD)/final/nacrite_pce.odb $(FLOW_BUILD)/final/nacrite_pce.def \
	$(CHECK_ORFS_RESULTS)/6_final.odb $(CHECK_ORFS_RESULTS)/5_3_fillcell.odb $(CHECK_ORFS_RESULTS)/5_2_route.odb \
	$(CHECK_ORFS_RESULTS)/4_1_cts.odb))
CLOCK_SPEF ?=
CLOCK_DIR ?= $(CHECKS_BUILD)/clocks
CLOCK_SDC ?= $(PROJECT_ROOT)/constraints$(if $(FLOW_GRADE),/$(FLOW_GRADE))/func.sdc
CLOCK_LIB_DIR = $(ASAP7_PLATFORM)/lib/NLDM
clock_libs = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(CLOCK_LIB_DIR)/asap7sc7p5t_$(group))) \
	$(foreach macro,fakeram7_128x64 fakeram_256x64 fakeram7_256x256,$(CLOCK_LIB_DIR)/$(macro).lib)
CLOCK_LEFS = $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,fakeram7_128x64 fakeram_256x64 fakeram7_256x256,$(ASAP7_PLATFORM)/lef/$(macro).lef)

check-clocks:
	@test -f "$(CLOCK_DATABASE)" || { echo "error: no database after the clock tree: '$(CLOCK_DATABASE)'"; exit 1; }
	mkdir -p $(CLOCK_DIR)
	CLOCK_DATABASE=$(CLOCK_DATABASE) SPEF=$(CLOCK_SPEF) SDC=$(CLOCK_SDC) ARRIVALS=$(CLOCK_DIR)/arrivals.tsv \
		SLOW_LIBS="$(call clock_libs,SS)" FAST_LIBS="$(call clock_libs,FF)" LEFS="$(CLOCK_LEFS)" \
		RC_FILE=$(ASAP7_PLATFORM)/setRC.tcl \
		timeout $(CHECK_TIMEOUT) laypnr -exit -no_init -threads $(CHECK_THREADS) $(CHECK_SCRIPTS)/clock_arrivals.tcl > $(CLOCK_DIR)/arrivals.log 2>&1 \
		|| { tail -20 $(CLOCK_DIR)/arrivals.log; echo "error: the clock arrivals could not be read"; exit 1; }
	$(PYTHON) $(CHECK_SCRIPTS)/check_clocks.py $(CLOCK_DIR)/arrivals.tsv

# each check is seen to fail on a broken copy of its input
test-own-checks:
	$(PYTHON) $(PROJECT_ROOT)/tests/test_own_checks.py
	$(PYTHON) $(PROJECT_ROOT)/tests/test_path_classes.py

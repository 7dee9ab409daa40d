export DESIGN_NAME = nacrite_pce
export DESIGN_NICKNAME = nacrite_pce
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export PROJECT_BUILD ?= $(PROJECT_ROOT)/build/flow
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

# netlist and constraints
export VERILOG_FILES = $(PROJECT_BUILD)/synth/nacrite_pce.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export FLOW_SDC = $(PROJECT_ROOT)/constraints/flow.sdc

# libraries: slow corner for setup, fast for hold, with the macros in both
MACROS = fakeram7_128x64 fakeram_256x64 fakeram7_256x256
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
include $(PROJECT_BUILD)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_check.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_check.tcl
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# clock tree: the port budgets follow the built tree, so the constraints are read again there
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

export DESIGN_NAME = nacrite_pce
export DESIGN_NICKNAME = nacrite_pce
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export PROJECT_BUILD ?= $(PROJECT_ROOT)/build/flow
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

# netlist and constraints
export VERILOG_FILES = $(PROJECT_BUILD)/synth/nacrite_pce.v
# (a speed grade, FLOW_GRADE, reads its own from constraints/GRADE)
export SDC_FILE = $(PROJECT_ROOT)/constraints$(if $(FLOW_GRADE),/$(FLOW_GRADE))/layout.sdc
export FLOW_SDC = $(SDC_FILE)

# libraries: slow corner for setup, fast for hold, with the macros in both
MACROS = fakeram7_128x64 fakeram_256x64 fakeram7_256x256
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# settings of each stage
include $(FLOW_SCRIPTS)/settings/floorplan.mk
include $(FLOW_SCRIPTS)/settings/place.mk
include $(FLOW_SCRIPTS)/settings/cts.mk
include $(FLOW_SCRIPTS)/settings/route.mk
include $(FLOW_SCRIPTS)/settings/final.mk
# a speed grade's own settings, over the ones above
ifneq ($(FLOW_GRADE),)
include $(FLOW_SCRIPTS)/settings/$(FLOW_GRADE).mk
endif

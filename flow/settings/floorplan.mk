include $(PROJECT_BUILD)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_check.tcl

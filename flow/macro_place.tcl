source $::env(FLOORPLAN_DATA)
source $::env(FLOW_SCRIPTS)/macros.tcl
place_floorplan_macros

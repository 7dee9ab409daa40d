# After detailed routing: hold repaired on extracted wires at the routed margin (ROUTED_HOLD_MARGIN),
# by the router's own step named in ROUTED_REPAIR_TCL, then the routed layout's own checks.
if {![info exists ::env(ROUTED_REPAIR_TCL)] || ![file exists $::env(ROUTED_REPAIR_TCL)]} {
  utl::error FLW 781 "no routed repair step: ROUTED_REPAIR_TCL is not set or names no file"
}
source $::env(ROUTED_REPAIR_TCL)
source $::env(FLOW_SCRIPTS)/route_check.tcl

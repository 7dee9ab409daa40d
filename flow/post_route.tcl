# After detailed routing: hold repaired on extracted wires at the routed margin (ROUTED_HOLD_MARGIN),
# by the router's own step named in ROUTED_REPAIR_TCL, then the routed layout's own checks.
if {![info exists ::env(ROUTED_REPAIR_TCL)] || ![file exists $::env(ROUTED_REPAIR_TCL)]} {
  utl::error FLW 781 "no routed repair step: ROUTED_REPAIR_TCL is not set or names no file"
}
# a grade's hold margin at the macros' pins for the routed repair alone, so that the repairs on
# estimated wires before it, which read those pins far apart from sign-off, add no cells for it
if {[info exists ::env(ROUTED_SDC)] && $::env(ROUTED_SDC) ne ""} {
  source $::env(ROUTED_SDC)
  puts "routed repair: constraints of its own from $::env(ROUTED_SDC)"
}
puts "routed repair: hold margin $::env(ROUTED_HOLD_MARGIN) ps,\
  setup margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0}] ps"
source $::env(ROUTED_REPAIR_TCL)
source $::env(FLOW_SCRIPTS)/route_check.tcl

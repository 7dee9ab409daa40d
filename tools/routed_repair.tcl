# The routed layout's hold, slew and capacitance repaired on extracted wires (the flow's
# ROUTED_REPAIR_TCL, called from flow/post_route.tcl after detailed routing, before fill cells).
# Only ends that miss the margin change (-hold_missed_only); each round is routed and extracted
# again, and a round that makes timing worse is taken back. The margin is the flow's setting
# ROUTED_HOLD_MARGIN, in ps, with ROUTED_SETUP_MARGIN for setup where a grade sets one (0 ps
# otherwise); the kit has no antenna rules, so antenna repair is left out.
set setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0}]
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $setup_margin \
  -hold_args {-hold_missed_only} -skip_antennas \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] -route_args $::all_args

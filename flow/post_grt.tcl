# The hold repair of the global route step leaves its buffers unchecked for slew, and extraction
# found one on a long net 46% over the limit. The design rules are repaired once more here.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

source $::env(FLOW_SCRIPTS)/route_check.tcl

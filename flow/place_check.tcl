# every endpoint is timed
check_setup -unconstrained_endpoints > $::env(REPORTS_DIR)/3_unconstrained.txt
set lines [string trim [read [set channel [open $::env(REPORTS_DIR)/3_unconstrained.txt]]]]
close $channel
if {$lines ne ""} {
  utl::error FLW 751 "unconstrained endpoints:\n$lines"
}

source $::env(FLOORPLAN_DATA)
source $::env(FLOW_SCRIPTS)/macros.tcl
check_floorplan_macros

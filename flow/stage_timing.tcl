set corner $::env(LIB_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ODB)
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_*VT_${corner}_nldm_*.lib*] {
  if {![string match *FAKE* $file] && ![string match *RVT* $file]} { read_liberty $file }
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_256x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# port budgets count from the built tree from the clock tree stage on
set ::clock_tree_built [expr {$::env(PARASITICS) ne "placement" || [info exists ::env(CLOCK_TREE)]}]
read_sdc $::env(SDC)
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction { extract_parasitics -ext_model_file $platform/rcx_patterns.rules }
}

set check [expr {$corner eq "FF" ? "min" : "max"}]
report_worst_slack -$check -digits 1
report_tns -$check -digits 1
report_clock_skew -digits 1
report_checks -path_delay $check -group_path_count 15 -format end -digits 1
report_checks -path_delay $check -group_path_count 3 -fields {fanout cap slew} -digits 1

read_db $::env(ODB)
foreach file [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib*] {
  if {![string match *FAKE* $file] && ![string match *RVT* $file]} { read_liberty $file }
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_256x256} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1

# level 10's child address to the leaf macros
report_checks -path_delay max -through [get_pins -hierarchical u_leaf*u_ram/addr_in*] -group_path_count 5 -format end -digits 1
report_checks -path_delay max -through [get_pins -hierarchical u_leaf*u_ram/addr_in*] -digits 1 -fields {fanout cap}

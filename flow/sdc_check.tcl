read_db $::env(ODB)
foreach file [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib*] {
  if {![string match *FAKE* $file] && ![string match *RVT* $file]} { read_liberty $file }
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_256x256} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
read_sdc $::env(SDC)
check_setup -unconstrained_endpoints > $::env(REPORT)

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

# The technology LEF gives the cuts no resistance, so the platform's values (in ohms) are set on
# them before extraction. Extracted wires reach the timer only through a SPEF.
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
      [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
    read_spef $::env(SPEF)
  }
}

# port budgets count from the built tree from the clock tree stage on
set ::clock_tree_built [expr {$::env(PARASITICS) ne "placement" || [info exists ::env(CLOCK_TREE)]}]
read_sdc $::env(SDC)

foreach check {max min} {
  report_worst_slack -$check -digits 1
  report_tns -$check -digits 1
}
report_clock_skew -digits 1
foreach check {max min} {
  report_checks -path_delay $check -group_path_count 15 -format end -digits 1
  report_checks -path_delay $check -group_path_count 3 -fields {fanout cap slew} -digits 1
}

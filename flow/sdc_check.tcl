# A mode's constraints on a netlist, in the timer that sign-off times each mode with: every register
# and latch has a clock, and every endpoint has a constraint. Each report lists what fails, one pin
# or port a line, after the timer's count, and is empty when nothing fails.
foreach file [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib*] {
  if {![string match *FAKE* $file] && ![string match *RVT* $file]} { read_liberty $file }
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_256x256} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
read_verilog $::env(NETLIST)
link_design nacrite_pce
read_sdc $::env(SDC)
check_setup -verbose -no_clock > $::env(REPORT_DIR)/$::env(MODE).unclocked.txt
check_setup -verbose -unconstrained_endpoints > $::env(REPORT_DIR)/$::env(MODE).unconstrained.txt
puts "sdc_check: $::env(MODE) checked"

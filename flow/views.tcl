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

# The views are written without the constraints' driving cells, which a timing model would
# otherwise add to every arc from an input; the integrator's own drivers take their place.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# the platform's via resistances in ohms, which the technology LEF leaves out
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/nacrite_pce_$corner.spef
read_spef $::env(OUT)/nacrite_pce_$corner.spef

# the model's arcs start at the clock port, so the tree's own latency stays in them
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name nacrite_pce_$corner -cell_name nacrite_pce $::env(OUT)/nacrite_pce_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set corner $::env(LIB_CORNER)
set supply [dict get {SS 0.63 TT 0.70 FF 0.77} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ODB)
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_*VT_${corner}_nldm_*.lib*] {
  if {![string match *FAKE* $file] && ![string match *RVT* $file]} { read_liberty $file }
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_256x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Sheet resistances in ohms a square: the platform's wire values times each layer's least width,
# with M8 and M9 from the extraction rules, which the platform leaves out. Cuts in ohms a cut.
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.336 M9 0.356
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/ir_$corner.spef
read_spef $::env(OUT)/ir_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# each macro at its view's own power plus the specification's figure for it
set macro_watts {fakeram7_256x256 4.0e-3 fakeram7_128x64 1.5e-3 fakeram_256x64 1.5e-3}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_watts $master]} continue
  set own [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_corner]] 3]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own + [dict get $macro_watts $master]}]
}
report_power -digits 4

# The chip grid's M9 straps feed the block where they cross it, so only the M9 pin shapes stay
# as sources in this session.
foreach net_name {VDD VSS} {
  foreach pin [[$block findBTerm $net_name] getBPins] {
    set top 0
    foreach box [$pin getBoxes] { if {[[$box getTechLayer] getName] eq "M9"} { set top 1 } }
    if {!$top} { odb::dbBPin_destroy $pin }
  }
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
}
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $::env(OUT)/ir_$net_name.csv
}

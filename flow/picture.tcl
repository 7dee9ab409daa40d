set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_256x256} {
  read_lef $lef/$macro.lef
}
read_def $::env(DEF)

# cells and macros only: the grid's wires are dropped from this session, which would hide them
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  }
}

# macros, cells and the monitor square's blockage: signal wires and the M8 and M9 pins would cover them
set hidden {Nets/Signal Nets/Clock Layers/M8 Layers/M9 {Instances/Physical/Fill cell}}
set options {}
foreach name $hidden { lappend options -display_option [list $name false] }
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -width $width {*}$options $::env(IMAGE)

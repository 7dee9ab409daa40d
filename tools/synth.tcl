lassign $argv rtl out sdc
if {$sdc eq ""} { error "usage: synth.tcl RTL_DIR OUT_DIR SDC" }
set root [file dirname [file dirname [file normalize [info script]]]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out

set_thread_count 8

# slow corner, lvt first, slvt where timing needs it
set libs {}
foreach vt {LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libs $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macros {fakeram7_128x64 fakeram_256x64 fakeram7_256x256}
foreach macro $macros {
  lappend libs $lib_dir/$macro.lib
}
read_liberty $libs

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# flops map to DFFHQN, whose scan twin SDFH is swapped in after the floorplan;
# clock gates and latches come from the source only
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHLx* DLLx*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# registers keep their names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_reset_inputs {rst_n ctl_rst_n}

# rtl/files.f fixes the reading order where one is given
set sources {}
if {[file exists $rtl/files.f]} {
  set list [open $rtl/files.f]
  foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources $rtl/$line
  }
  close $list
} else {
  set sources [lsort [glob $rtl/*.sv]]
}
read_rtl -top nacrite_pce -include $rtl $sources
read_sdc -read_dir /opt/signoff -read_dir $root/constraints $sdc

synthesize -effort medium -stages $out/stages
report_results
report_estimate -path_count 4

write_netlist $out/nacrite_pce.v
report_cell_usage > $out/cell_usage.txt
write_cell_counts -netlist $out/nacrite_pce.v -top nacrite_pce $out/cell_counts.txt
write_register_record $out/registers.tsv

# vt mix
set total 0
set slvt 0
set flops 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master] || [string match TAPCELL* $master]} continue
  incr total
  if {[string match *_SL $master]} { incr slvt }
  if {[string match DFF* $master]} { incr flops }
}
set share [expr {100.0 * $slvt / $total}]
puts [format "cells %d  flops %d  slvt %d (%.1f%%)" $total $flops $slvt $share]
set summary [open $out/summary.txt w]
puts $summary [format "cells %d\nflops %d\nslvt %d\nslvt_pct %.1f" $total $flops $slvt $share]
close $summary
if {$share > 35.0} {
  puts "Error: slvt share $share% is over 35%"
  exit 1
}

lassign $argv rtl out threads sdc
if {$sdc eq ""} { error "usage: synth_units.tcl RTL_DIR OUT_DIR THREADS SDC" }
set root [file dirname [file dirname [file normalize [info script]]]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out

if {$threads eq ""} { set threads 4 }
set_thread_count $threads

# libraries, views and rules as in synth.tcl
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

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHLx* DLLx*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_reset_inputs {rst_n ctl_rst_n}

# The design is optimised across the module borders as in the flat run, and each cell is
# then put into a module, so the cells are those of the flat netlist, named by their module.
set_keep_hierarchy -all -across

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

synthesize -effort medium

# per-module statistics, and one flat netlist whose cell names begin with their module's path
report_cell_usage > $out/modules.txt
write_netlist -flat -paths $out/nacrite_pce.v
write_cell_counts -netlist $out/nacrite_pce.v -top nacrite_pce $out/cell_counts.txt

# Setup of a late change closed by threshold swaps, in place on its routed database.
#
# A change adds logic to paths that met timing in the base revision with whatever slack the base
# layout happened to leave them (ECO 1's rule match took 100 ps and read from -6.4 to +48 ps
# across bases). Every standard cell on a path that misses setup here is swapped for its SLVT
# twin, which has the same footprint and pins (swapMaster): no cell is added, moved or removed,
# and every wire stays. Timed at SS on the flow's extracted wires in the functional mode, which
# read setup 1 to 50 ps worse than sign-off at the ends that bind (specification, Timing margins).
#   ODB          the revision's routed database, rewritten in place
#   SDC          the functional constraints
#   REPORT       the list of swaps
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ODB)
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib*] {
  if {![string match *FAKE* $file] && ![string match *RVT* $file]} { read_liberty $file }
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_256x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(REPORT).spef
read_spef $::env(REPORT).spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

set db [ord::get_db]
set report [open $::env(REPORT) w]
set swapped 0
# worst setup slack, in the library's unit (ps)
proc worst {} { sta::worst_slack -max }
puts $report "worst setup slack before: [format %.1f [worst]] ps"
for {set round 1} {$round <= 20} {incr round} {
  set ends [sta::find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0]
  if {![llength $ends]} break
  set candidates {}
  foreach end $ends {
    # the path's pins run from the endpoint back to the launching register or macro, and then
    # along its clock: only the data part is taken
    foreach pin [lrange [[$end path] pins] 1 end] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} continue
      if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]} break
      if {$inst in $candidates} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> function]} continue
      if {[regexp {^(SDF|DFF|ICG|DLL|DHL)} $function] || [$inst isDoNotTouch]} continue
      if {[$db findMaster ${function}_ASAP7_75t_SL] eq "NULL"} continue
      lappend candidates $inst
    }
  }
  if {![llength $candidates]} break
  foreach inst $candidates {
    set from [[$inst getMaster] getName]
    regsub {_L$} $from _SL to
    $inst swapMaster [$db findMaster $to]
    puts $report "round $round: [$inst getName] $from -> $to"
    incr swapped
  }
}
set after [worst]
puts $report "worst setup slack after: [format %.1f $after] ps, $swapped cells swapped"
close $report
puts "eco: $swapped cells swapped to SLVT on paths that missed setup; worst setup slack [format %.1f $after] ps at SS on the flow's extraction"
if {$after < 0} {
  utl::warn FLW 801 "setup still misses after the threshold swaps"
}
write_db $::env(ODB)

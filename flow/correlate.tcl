# Timing of one database under one parasitics source, written out per endpoint and per wire so
# that scripts/correlate.py can set it against sign-off's timing of the same layout.
#   ODB         database to time
#   LIB_CORNER  SS (setup is written) or FF (hold is written)
#   SDC         the mode's constraints
#   PARASITICS  placement | global_routing | extraction | spef
#   SPEF        with spef: the file to read; with extraction: where to write it
#   OUT         the table
set corner $::env(LIB_CORNER)
set check [expr {$corner eq "FF" ? "min" : "max"}]
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ODB)
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_*VT_${corner}_nldm_*.lib*] {
  if {![string match *FAKE* $file] && ![string match *RVT* $file]} { read_liberty $file }
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_256x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
# the wire values of the flow's stages: the platform's with the clock on M5, then the file that
# the flow names, if it names one, which may take estimates over from the lines before it
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  set ::env(PLATFORM_DIR) $platform
  source $::env(LAYER_PARASITICS_FILE)
}

switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing {
    source $::env(FLOW_SCRIPTS)/fastroute.tcl
    global_route
    estimate_parasitics -global_routing
  }
  extraction {
    foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
      [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
    read_spef $::env(SPEF)
  }
  spef { read_spef $::env(SPEF) }
  default { error "unknown parasitics source $::env(PARASITICS)" }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

set out [open $::env(OUT) w]
proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

# every endpoint's worst slack, with the capture clock's arrival and the startpoint
set count 0
foreach end [sta::find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1] {
  set path [$end path]
  puts $out [join [list end $check [get_full_name [$path pin]] [ps [$end slack]] [ps [$end target_clk_delay]]] \t]
  incr count
}
if {!$count} { error "no endpoint was timed" }

# every wire from its driver to each load: delay, slew at the load and the net's half perimeter
set block [ord::get_db_block]
set arrival [expr {$check eq "min" ? "arrival_min_rise" : "arrival_max_rise"}]
set slew [expr {$check eq "min" ? "slew_min" : "slew_max"}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || ![llength $loads]} continue
  set box [$net getTermBBox]
  set hpwl [format %.2f [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]]
  set dname "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  set dpin [get_pins -quiet $dname]
  if {$dpin eq ""} continue
  set t0 [get_property $dpin $arrival]
  if {$t0 eq "" || abs($t0) > 1e6} continue
  foreach iterm $loads {
    set lname "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set lpin [get_pins -quiet $lname]
    if {$lpin eq ""} continue
    set t1 [get_property $lpin $arrival]
    if {$t1 eq "" || abs($t1) > 1e6} continue
    puts $out [join [list wire [$net getName] $dname [[[$driver getInst] getMaster] getName] $lname \
      [[[$iterm getInst] getMaster] getName] [format %.2f [expr {$t1 - $t0}]] \
      [format %.2f [get_property $lpin $slew]] $hpwl] \t]
  }
}
close $out
puts "correlate: $count endpoints written to $::env(OUT)"

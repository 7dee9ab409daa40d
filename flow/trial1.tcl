# Trial, not delivered: ECO 1 again from the base revision's spare cells alone, metal and vias only.
# Each gate takes the nearest free spare of its function to where ECO 1 places its cell, and each
# reserved-bit flop the nearest core clock spare flop to the rule's wildcard flop.

read_db $::env(START_ODB)
source $::env(FLOW_DIR)/eco_layout.tcl
source $::env(POINTS)

source $::env(FLOW_DIR)/fastroute.tcl
global_route -start_incremental

# the middle of the drivers of some nets and of some cells, in dbu
proc trial_centre {nets cells} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      lassign [[$term getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  foreach cell $cells {
    lassign [$cell getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set report [open $::env(REPORT_DIR)/trial_spares.txt w]
puts $report "gate function spare distance_um clock_moved"
proc trial_note {gate function cell x y {clock -}} {
  lassign [$cell getLocation] cx cy
  puts $::report [format "%s %s %s %.1f %s" $gate $function [$cell getName] \
    [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]] $clock]
}

proc trial_gate {function name inputs x y} {
  set net [eco_spare_gate $function $name $inputs $x $y]
  trial_note $name $function [lindex $::eco_spares_used end] $x $y
  return $net
}

set bank [eco_find_cell u_leaf.u_bank4.u_ram]

foreach rule {0 1 2 3 4 5 6 7} {
  set point $::eco_match($rule)

  # reserved bit flop: a spare flop of the core clock on the wildcard flop's leaf, ahead of it in its chain
  set bit [expr {32 * $rule + 10}]
  set reserved [eco_pin_net $bank "rd_out\[$bit\]"]
  if {$reserved eq "NULL"} {
    set reserved [eco_net eco1_reserved_$rule]
    eco_connect $bank "rd_out\[$bit\]" $reserved
  }
  set wildcard [eco_register "u_leaf.info_q\[[expr {31 * $rule + 10}]\]"]
  lassign [$wildcard getLocation] x y
  lassign [eco_spare_flop "u_leaf.destination_invert_q\[$rule\]" $reserved $wildcard] flop moved
  trial_note destination_invert_q\[$rule\] SDFH $flop $x $y [expr {$moved ? "yes" : "no"}]
  set invert_n [eco_pin_net $flop QN]

  # the range match, in true polarity
  set sources [dict get $point sources]
  if {[llength $sources] == 1} {
    lassign [lindex $sources 0] name polarity
    set match [eco_find_net $name]
  } else {
    # as in ECO 1: each bound inverter at its bound's driver, the match gate beside the first load
    set nets [lmap source $sources {eco_find_net [lindex $source 0]}]
    set inputs {}
    foreach source $sources net $nets {
      if {[lindex $source 1] eq "true"} {
        lassign [trial_centre [list $net] {}] x y
        set net [trial_gate INV eco1_bound_n_${rule}_[llength $inputs] [list A $net] $x $y]
      }
      lappend inputs $net
    }
    set first [eco_find_cell [lindex [concat [dict get $point true_loads] [dict get $point complement_loads]] 0 0]]
    lassign [trial_centre {} [list $first]] x y
    set match [trial_gate NOR2 eco1_match_$rule [list A [lindex $inputs 0] B [lindex $inputs 1]] $x $y]
    set polarity true
  }

  # the inverted match and its complement, each beside its first load
  foreach {kind loads} [list true [dict get $point true_loads] complement [dict get $point complement_loads]] {
    if {$loads eq {}} continue
    set same [expr {($kind eq "true") == ($polarity eq "true")}]
    set function [expr {$same ? "XNOR2" : "XOR2"}]
    lassign [trial_centre {} [list [eco_find_cell [lindex $loads 0 0]]]] x y
    set net [trial_gate $function eco1_range_${kind}_$rule [list A $match B $invert_n] $x $y]
    foreach load $loads {
      lassign $load name pin
      eco_connect [eco_find_cell $name] $pin $net
    }
  }
}
close $report

eco_route_only
write_db $::env(OUT_ODB)

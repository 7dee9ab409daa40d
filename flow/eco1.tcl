# ECO 1: the rule's reserved bit inverts the destination port range match.
# Each rule gets a flop for bit 10 of leaf macro 4's slice, on the clock of its other
# info flops, and a gate that inverts the range match where scripts/eco_points.py found it
# in the routed netlist.

read_db $::env(START_ODB)
source $::env(FLOW_DIR)/eco_layout.tcl
source $::env(POINTS)

remove_fillers
source $::env(FLOW_DIR)/fastroute.tcl
global_route -start_incremental

set bank [eco_find_cell u_leaf.u_bank4.u_ram]

foreach rule {0 1 2 3 4 5 6 7} {
  set point $::eco_match($rule)

  # reserved bit flop, beside the rule's wildcard flop, on its clock and ahead of it in the chain
  set bit [expr {32 * $rule + 10}]
  set reserved [eco_pin_net $bank "rd_out\[$bit\]"]
  if {$reserved eq "NULL"} {
    set reserved [eco_net eco1_reserved_$rule]
    eco_connect $bank "rd_out\[$bit\]" $reserved
  }
  set wildcard [eco_register "u_leaf.info_q\[[expr {31 * $rule + 10}]\]"]
  set invert_n [eco_flop "u_leaf.destination_invert_q\[$rule\]\$_DFF_P_" $reserved $wildcard]

  # the range match, in true polarity, from the net that carries it or from its two bounds
  set sources [dict get $point sources]
  if {[llength $sources] == 1} {
    lassign [lindex $sources 0] name polarity
    set match [eco_find_net $name]
  } else {
    set inputs {}
    foreach source $sources {
      lassign $source name polarity
      set net [eco_find_net $name]
      if {$polarity eq "true"} {
        set net [eco_gate INVx2_ASAP7_75t_SL eco1_bound_n_${rule}_[llength $inputs] [list A $net]]
      }
      lappend inputs $net
    }
    set match [eco_gate NOR2x2_ASAP7_75t_SL eco1_match_$rule [list A [lindex $inputs 0] B [lindex $inputs 1]]]
    set polarity true
  }

  # the inverted match, and its complement where the netlist takes the range match complemented
  foreach {kind loads} [list true [dict get $point true_loads] complement [dict get $point complement_loads]] {
    if {$loads eq {}} continue
    set same [expr {($kind eq "true") == ($polarity eq "true")}]
    set master [expr {$same ? "XNOR2x2_ASAP7_75t_SL" : "XOR2x2_ASAP7_75t_SL"}]
    set net [eco_gate $master eco1_range_${kind}_$rule [list A $match B $invert_n]]
    # The range gate and the match gate sit beside the first load, so that the bound inverters
    # drive the long wires straight there. At the middle of its two bounds the match gate can lie
    # far off the line from the late bound to the load.
    set load [eco_find_cell [lindex $loads 0 0]]
    eco_anchor [eco_find_cell eco1_range_${kind}_$rule] $load
    if {[llength $sources] > 1 && ![dict exists $::eco_anchor eco1_match_$rule]} {
      eco_anchor [eco_find_cell eco1_match_$rule] $load
    }
    foreach load $loads {
      lassign $load name pin
      eco_connect [eco_find_cell $name] $pin $net
    }
  }
}

eco_place_and_route $::env(FILL_CELLS)
write_db $::env(OUT_ODB)

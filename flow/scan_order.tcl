# Scan chains put in clock tree order, once the tree is built (sourced by post_cts.tcl before any
# timing repair).
#
# A chain hop is a hold path from one flop's QN to the next flop's SI. Its launch clock is read
# early and its capture clock late, with the derates on each, and only the clock path that the two
# flops share is credited back (reconvergence pessimism). A hop between flops whose clock paths
# part near the root therefore loses about a tenth of the tree's insertion delay, some 15 ps at
# FF, and needs a hold buffer; a hop between flops of one leaf loses almost nothing. Each chain
# keeps its flops, its lockup latch and its ends; the core clock flops behind the latch are put
# in the order of a walk of the clock tree, each branch visited whole, branches in the order of
# their first flop along the chain's placed order, and the flops of one leaf in that order too.
# A synchronizer's first stage stays just ahead of its second stage, and no chain ends on one.
set block [ord::get_db_block]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

proc scan_buffer {inst} {
  expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

proc scan_is_flop {inst} {
  expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

# From a net, through buffers and inverters only, the next element of the chain: an SI pin of a
# scan flop, the D pin of a lockup latch, or a scan output port. Returns {kind object first-term},
# where first-term is the pin or port on the starting net that leads there.
proc scan_next {net} {
  set frontier [list [list $net ""]]
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item current first
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach port [$current getBTerms] {
      if {[string match scan_out* [$port getName]] && [$port getIoType] eq "OUTPUT"} {
        return [list port $port [expr {$first eq "" ? $port : $first}]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set lead [expr {$first eq "" ? $iterm : $first}]
      if {$pin eq "SI" && [scan_is_flop $inst]} { return [list flop $inst $lead] }
      if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} { return [list latch $inst $lead] }
      if {[scan_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [list [$output getNet] $lead] }
        }
      }
    }
  }
  return {}
}

# the clock tree above a flop, from the root down: the cells that drive its clock, one per level
proc scan_clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set driver [scan_driver $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set path [linsert $path 0 [$cell getName]]
    set input ""
    foreach name {CLK A} {
      set iterm [$cell findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input $iterm; break }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return $path
}

set synchronizer_first {}
foreach line [split [read [set handle [open $::env(RESULTS_DIR)/scan_first_stages.txt]]] \n] {
  if {$line ne ""} { dict set synchronizer_first $line 1 }
}
close $handle

set report [open $::env(REPORTS_DIR)/scan_order.txt w]
set moved_total 0
set removed 0
for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  # the chain as stitched: elements from the scan input to the scan output
  set elements {}
  set net [$port getNet]
  set leads {}
  while {1} {
    set next [scan_next $net]
    if {![llength $next]} { utl::error FLW 791 "scan chain $index breaks after [llength $elements] elements" }
    lassign $next kind object lead
    lappend elements [list $kind $object]
    lappend leads $lead
    if {$kind eq "port"} break
    set output [expr {$kind eq "flop" ? "QN" : "Q"}]
    set net [[$object findITerm $output] getNet]
    if {[llength $elements] > 100000} { utl::error FLW 792 "scan chain $index does not end" }
  }

  # the core clock segment: the flops after the lockup latch, or all of them if there is none
  set start 0
  for {set k 0} {$k < [llength $elements]} {incr k} {
    if {[lindex $elements $k 0] eq "latch"} { set start [expr {$k + 1}] }
  }
  set end [expr {[llength $elements] - 2}]
  set segment {}
  for {set k $start} {$k <= $end} {incr k} { lappend segment [lindex $elements $k 1] }
  if {[llength $segment] < 2} continue
  set input_net [[[lindex $segment 0] findITerm SI] getNet]
  # the pin or port to move onto the new last flop: walking back from the scan output through
  # buffers that serve it alone, the first one whose input net also serves other loads
  set output_port [lindex $elements end 1]
  set output_lead $output_port
  set net [$output_port getNet]
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "" || ![scan_buffer [$driver getInst]]} break
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
    set input ""
    foreach iterm [[$driver getInst] getITerms] { if {[$iterm isInputSignal]} { set input $iterm } }
    if {$input eq "" || [$input getNet] eq "NULL"} break
    set output_lead $input
    set net [$input getNet]
  }

  # units: a flop, or a synchronizer's first stage with the second stage that follows it
  set units {}
  for {set k 0} {$k < [llength $segment]} {incr k} {
    set inst [lindex $segment $k]
    if {[dict exists $synchronizer_first [$inst getName]] && $k + 1 < [llength $segment]} {
      lappend units [list $k [list $inst [lindex $segment [expr {$k + 1}]]]]
      incr k
    } else {
      lappend units [list $k [list $inst]]
    }
  }

  # each tree cell ranks by the first unit below it; a unit's key is its path of ranks
  set rank {}
  foreach unit $units {
    lassign $unit position members
    set path [scan_clock_path [lindex $members 0]]
    lappend paths $path
    foreach cell $path {
      if {![dict exists $rank $cell]} { dict set rank $cell $position }
    }
  }
  set keyed {}
  set i 0
  foreach unit $units {
    lassign $unit position members
    set key {}
    foreach cell [lindex $paths $i] { lappend key [format %06d [dict get $rank $cell]] }
    lappend key [format %06d $position]
    lappend keyed [list [join $key .] $members]
    incr i
  }
  unset paths
  set ordered {}
  foreach item [lsort -index 0 $keyed] { lappend ordered {*}[lindex $item 1] }

  # no chain ends on a synchronizer's first stage
  if {[dict exists $synchronizer_first [[lindex $ordered end] getName]]} {
    utl::error FLW 793 "scan chain $index would end on a synchronizer's first stage"
  }

  # rewire: SI of each flop from the QN of the one before it; the last one's QN to the output
  set moved 0
  for {set k 0} {$k < [llength $ordered]} {incr k} {
    set inst [lindex $ordered $k]
    set source [expr {$k == 0 ? $input_net : [[[lindex $ordered [expr {$k - 1}]] findITerm QN] getNet]}]
    set si [$inst findITerm SI]
    if {[$si getNet] ne $source} {
      $si disconnect
      $si connect $source
      incr moved
    }
  }
  set last_net [[[lindex $ordered end] findITerm QN] getNet]
  $output_lead disconnect
  $output_lead connect $last_net
  incr moved_total $moved

  # hops whose two flops share their clock leaf, before and after
  set same_before 0
  set same_after 0
  for {set k 1} {$k < [llength $segment]} {incr k} {
    if {[[[lindex $segment $k] findITerm CLK] getNet] eq [[[lindex $segment [expr {$k - 1}]] findITerm CLK] getNet]} { incr same_before }
    if {[[[lindex $ordered $k] findITerm CLK] getNet] eq [[[lindex $ordered [expr {$k - 1}]] findITerm CLK] getNet]} { incr same_after }
  }
  puts $report [format "chain %d: %d core clock flops, %d SI pins rewired, hops within one leaf %d before, %d after" \
    $index [llength $ordered] $moved $same_before $same_after]
}

# buffers left driving nothing once their SI loads moved
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![scan_buffer $inst] || [$inst isDoNotTouch]} continue
    set output ""
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
    if {$output eq ""} continue
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    incr removed
    set again 1
  }
}
puts $report "SI pins rewired: $moved_total; buffers left without a load and removed: $removed"
close $report
puts "scan order: $index chains in clock tree order, $moved_total SI pins rewired, $removed unloaded buffers removed"

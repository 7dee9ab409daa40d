source $::env(FLOORPLAN_DATA)

# pins by side, spread evenly over each side's range in bus order
proc port_order {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  if {[regexp {\[\*\]$} $pattern]} {
    set names [lsort -command compare_bits -decreasing $names]
  }
  return $names
}

proc compare_bits {a b} {
  regexp {\[(\d+)\]$} $a -> index_a
  regexp {\[(\d+)\]$} $b -> index_b
  expr {$index_a - $index_b}
}

lassign $::floorplan_die die_x0 die_y0 die_x1 die_y1
foreach group $::floorplan_pins {
  lassign $group side layer low high patterns
  set names {}
  foreach pattern $patterns {
    lappend names {*}[port_order $pattern]
  }
  set step [expr {($high - $low) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    # west and east run top-down, north and south west to east
    switch $side {
      west  { set location [list $die_x0 [expr {$high - $index * $step}]] }
      east  { set location [list $die_x1 [expr {$high - $index * $step}]] }
      north { set location [list [expr {$low + $index * $step}] $die_y1] }
      south { set location [list [expr {$low + $index * $step}] $die_y0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# every signal port has a side
set unplaced {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach pin [$port getBPins] {
    if {[$pin getPlacementStatus] ni {NONE UNPLACED}} { set placed 1 }
  }
  if {!$placed} { lappend unplaced [$port getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 701 "ports without a side: $unplaced"
}

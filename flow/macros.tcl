# macros are found by master and instance-name pattern, and placed as the floorplan data says
proc place_floorplan_macros {} {
  set block [ord::get_db_block]
  foreach entry $::floorplan_macros {
    lassign $entry master pattern x y orient
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 711 "$master matching $pattern: [llength $found] instances, one expected"
    }
    set inst [lindex $found 0]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
  check_floorplan_macros
}

# every macro inside the die, on the manufacturing grid, apart from the others
proc check_floorplan_macros {} {
  set block [ord::get_db_block]
  set grid [ord::microns_to_dbu 0.001]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      utl::error FLW 712 "macro $name is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      utl::error FLW 713 "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 714 "macro $name is off the manufacturing grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {min($x1, [$box xMax]) > max($x0, [$box xMin]) && min($y1, [$box yMax]) > max($y0, [$box yMin])} {
        utl::error FLW 715 "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "macros: [expr {[llength $boxes] / 5}] placed, inside the die, on grid, apart"
}

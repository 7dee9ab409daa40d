source $::env(FLOORPLAN_DATA)

# the monitor square holds no grid shape on M1 to M5
set block [ord::get_db_block]
lassign [lmap value $::floorplan_keepout { ord::microns_to_dbu $value }] x0 y0 x1 y1
set inside 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > 5} continue
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { incr inside }
    }
  }
}
if {$inside} {
  utl::error FLW 732 "$inside grid shapes on M1 to M5 in the monitor square"
}

# every supply pin on its net and every net whole
global_connect
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend open [$inst getName]/[[$iterm getMTerm] getName] }
  }
}
if {[llength $open]} {
  utl::error FLW 731 "[llength $open] supply pins on no net, such as [lrange $open 0 4]"
}
check_power_grid -net VDD
check_power_grid -net VSS

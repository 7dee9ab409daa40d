source $::env(FLOORPLAN_DATA)

# the monitor square keeps its blockage on each of M1 to M5
set block [ord::get_db_block]
lassign [lmap value $::floorplan_keepout { ord::microns_to_dbu $value }] x0 y0 x1 y1
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5} {
  if {$layer ni $covered} {
    utl::error FLW 771 "the monitor square has lost its $layer blockage"
  }
}
puts "monitor square: blockages on [lsort $covered]"

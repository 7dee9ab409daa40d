source $::env(FLOORPLAN_DATA)

# rows under a blocked strip or the monitor square are cut away, so no tap lands there
proc cut_rows_under {box} {
  set block [ord::get_db_block]
  lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $y0 || [$bounds yMin] >= $y1} continue
    if {[$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} continue
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set left [expr {($x0 - [$bounds xMin]) / $pitch}]
    set right_start [expr {[$bounds xMin] + (($x1 - [$bounds xMin] + $pitch - 1) / $pitch) * $pitch}]
    set right [expr {([$bounds xMax] - $right_start) / $pitch}]
    set y [$bounds yMin]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site [$bounds xMin] $y $orient HORIZONTAL $left $pitch
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right $pitch
    }
  }
}

foreach box $::floorplan_strips {
  cut_rows_under $box
}

tapcell \
  -distance $::floorplan_tap_distance \
  -tapcell_master $::floorplan_tap_master \
  -endcap_master $::floorplan_tap_master \
  -halo_width_x $::floorplan_row_halo \
  -halo_width_y $::floorplan_row_halo \
  -row_min_width $::floorplan_min_strip

source $::env(FLOORPLAN_DATA)
source $::env(FLOW_SCRIPTS)/macros.tcl

place_floorplan_macros

# strips too narrow for taps and the monitor square get no cells
foreach box $::floorplan_strips {
  create_blockage -region $box
}

# the monitor square gets no wires on M1 to M5
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign $::floorplan_keepout x0 y0 x1 y1
foreach name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}

source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# Cell edits on a routed database, and the incremental placement and routing after them.
# Cells that were there before stay where they are; only the new cells are legalized.

set ::eco_block [ord::get_db_block]
set ::eco_new_cells {}
set ::eco_touched_nets {}

# Names read from the netlist keep their brackets escaped, as in the rest of the database.
proc eco_cell {master name} {
  set name [string map {\\\[ \[ \\\] \]} $name]
  set name [string map {\[ \\\[ \] \\\]} $name]
  set cell [odb::dbInst_create $::eco_block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cannot create $name ($master)"
  }
  lappend ::eco_new_cells $cell
  return $cell
}

proc eco_net {name} {
  set net [odb::dbNet_create $::eco_block $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  lappend ::eco_touched_nets $net
  return $net
}

proc eco_find_cell {name} {
  set cell [$::eco_block findInst $name]
  if {$cell eq "NULL"} {
    error "no instance $name"
  }
  return $cell
}

proc eco_find_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc eco_pin_net {cell pin} {
  set term [$cell findITerm $pin]
  if {$term eq "NULL"} {
    error "no pin $pin on [$cell getName]"
  }
  return [$term getNet]
}

# moves a pin to another net; both nets are routed again
proc eco_connect {cell pin net} {
  set term [$cell findITerm $pin]
  if {$term eq "NULL"} {
    error "no pin $pin on [$cell getName]"
  }
  set old [$term getNet]
  if {$old ne "NULL"} {
    # a spare's tie net is dont_touch, which stops any change to its pins
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $held
    lappend ::eco_touched_nets $old
  }
  $term connect $net
  lappend ::eco_touched_nets $net
}

# a new scan flop goes into the chain just ahead of a neighbouring scan flop
proc eco_scan_insert {cell neighbour} {
  set shift_net [eco_pin_net $neighbour SI]
  set output_net [eco_pin_net $cell QN]
  eco_connect $cell SI $shift_net
  eco_connect $cell SE [eco_pin_net $neighbour SE]
  eco_connect $neighbour SI $output_net
}

# A new cell starts at the middle of the drivers of its inputs and the loads of its outputs,
# clock and scan pins aside, or on the cell that it is anchored to.
proc eco_place_near {cell} {
  if {[dict exists $::eco_anchor [$cell getName]]} {
    lassign [[dict get $::eco_anchor [$cell getName]] getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return
  }
  set xs {}
  set ys {}
  foreach term [$cell getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$term getMTerm] getName] in {CLK SE SI}} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell} continue
      if {[$term isOutputSignal] == [$other isOutputSignal]} continue
      if {[lsearch -exact $::eco_new_cells $inst] >= 0 && [$inst getPlacementStatus] ne "PLACED"} continue
      if {[[$inst getMaster] isBlock]} continue
      # a new register's output has a cycle to spare, so it does not pull its loads
      if {[$other isOutputSignal] && [lsearch -exact $::eco_new_cells $inst] >= 0 && [string match SDF* [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq {}} {
    error "[$cell getName] connects to no placed cell"
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

set ::eco_anchor [dict create]
proc eco_anchor {cell anchor} {
  dict set ::eco_anchor [$cell getName] $anchor
}

proc eco_place_and_route {fill_cells} {
  # new cells first at their connections, then legalized with every old cell locked
  # cells that touch old cells first, then those that touch only new ones
  set waiting $::eco_new_cells
  while {$waiting ne {}} {
    set left {}
    foreach cell $waiting {
      if {[catch {eco_place_near $cell}]} {
        lappend left $cell
      }
    }
    if {[llength $left] == [llength $waiting]} {
      error "cells with nothing placed to connect to: [lmap cell $left {$cell getName}]"
    }
    set waiting $left
  }
  set locked {}
  foreach cell [$::eco_block getInsts] {
    if {[lsearch -exact $::eco_new_cells $cell] >= 0} continue
    if {[$cell getPlacementStatus] eq "PLACED"} {
      $cell setPlacementStatus LOCKED
      lappend locked $cell
    }
  }
  detailed_placement
  check_placement -verbose
  foreach cell $locked {
    $cell setPlacementStatus PLACED
  }

  # power pins of the new cells
  global_connect

  # every net whose pins changed is routed again
  set done {}
  foreach net $::eco_touched_nets {
    set name [$net getName]
    if {[dict exists $done $name]} continue
    dict set done $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $::eco_new_cells] cells added, [dict size $done] nets to route again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt
  filler_placement $fill_cells
  global_connect
}

# a new gate from {pin net ...}, whose output drives a new net of the same name
proc eco_gate {master name inputs {output Y}} {
  set cell [eco_cell $master $name]
  foreach {pin net} $inputs {
    eco_connect $cell $pin $net
  }
  set net [eco_net ${name}_y]
  eco_connect $cell $output $net
  return $net
}

# a new flop on the clock of a neighbouring register, and ahead of it in its scan chain
proc eco_flop {name data neighbour} {
  set flop [eco_cell SDFHx1_ASAP7_75t_L $name]
  eco_anchor $flop $neighbour
  eco_connect $flop D $data
  eco_connect $flop CLK [eco_pin_net $neighbour CLK]
  set base [string map {. _ [ _ ] {}} [lindex [split $name \$] 0]]
  eco_connect $flop QN [eco_net eco_${base}_n]
  eco_scan_insert $flop $neighbour
  return [eco_pin_net $flop QN]
}

# registers by their source name, whatever suffix synthesis gave them
proc eco_register {name} {
  if {![info exists ::eco_registers]} {
    set ::eco_registers [dict create]
    foreach cell [$::eco_block getInsts] {
      if {![string match SDF* [[$cell getMaster] getName]]} continue
      set base [string map {\\\[ \[ \\\] \]} [lindex [split [$cell getName] \$] 0]]
      dict lappend ::eco_registers $base $cell
    }
  }
  if {![dict exists $::eco_registers $name] || [llength [dict get $::eco_registers $name]] != 1} {
    error "no single register named $name"
  }
  return [lindex [dict get $::eco_registers $name] 0]
}

# spare cells: a spare is free while every input but clock and scan is on its island's tie net
proc eco_function {master} {
  set function ""
  regexp {^(.*?)x(p?[0-9]+)_ASAP7} $master -> function
  return $function
}

proc eco_spare_free {cell} {
  if {![string match spare_* [$cell getName]] || [string match *_tie [$cell getName]]} { return 0 }
  foreach term [$cell getITerms] {
    if {![$term isInputSignal]} continue
    if {[[$term getMTerm] getName] in {CLK SE SI}} continue
    set net [$term getNet]
    if {$net eq "NULL" || ![string match spare_*_lo [$net getName]]} { return 0 }
  }
  return 1
}

# the free spare of a function nearest to a point, in dbu; an error when there is none
proc eco_spare {function x y {domain ""}} {
  set best {}
  foreach cell [$::eco_block getInsts] {
    if {[eco_function [[$cell getMaster] getName]] ne $function} continue
    if {[lsearch -exact $::eco_spares_used $cell] >= 0 || ![eco_spare_free $cell]} continue
    if {$domain ne "" && [eco_clock_root [eco_pin_net $cell CLK]] ne $domain} continue
    lassign [$cell getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $cell] }
  }
  if {$best eq {}} {
    error "no free spare $function"
  }
  lassign $best distance cell
  $cell setDoNotTouch 0
  lappend ::eco_spares_used $cell
  puts [format "eco: spare %s (%s) %.1f um from its place" [$cell getName] [[$cell getMaster] getName] \
    [ord::dbu_to_microns $distance]]
  return $cell
}
set ::eco_spares_used {}

# a spare gate wired from {pin net ...}; its output drives a new net of the given name
proc eco_spare_gate {function name inputs x y {output Y}} {
  set cell [eco_spare $function $x $y]
  foreach {pin net} $inputs {
    eco_connect $cell $pin $net
  }
  set net [eco_net ${name}_y]
  eco_connect $cell $output $net
  return $net
}

# metal and vias only: the touched nets are routed again, and no cell is placed
proc eco_route_only {} {
  set done {}
  foreach net $::eco_touched_nets {
    set name [$net getName]
    if {[dict exists $done $name]} continue
    dict set done $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $::eco_new_cells] cells added, [llength $::eco_spares_used] spares used, [dict size $done] nets to route again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt
}

# the clock port behind a clock net, through buffers, inverters and clock gates
proc eco_clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# A spare flop of the neighbour's clock domain takes the neighbour's clock leaf and goes into its
# chain just ahead of it. A flop moved to another leaf is a clock tree change that the frozen
# check reports, so the change's configuration lists it.
proc eco_spare_flop {name data neighbour} {
  set leaf [eco_pin_net $neighbour CLK]
  lassign [$neighbour getLocation] x y
  set flop [eco_spare SDFH $x $y [eco_clock_root $leaf]]
  eco_connect $flop D $data
  set moved [expr {[eco_pin_net $flop CLK] ne $leaf}]
  if {$moved} {
    eco_connect $flop CLK $leaf
  }
  set base [string map {. _ [ _ ] {}} [lindex [split $name \$] 0]]
  eco_connect $flop QN [eco_net eco_${base}_n]
  eco_scan_insert $flop $neighbour
  return [list $flop $moved]
}

# Spare gates are dont_touch so that no repair sizes or removes them. Spare flops stay free,
# because the tree builder refuses dont_touch sinks. All spares are FIRM, so no later placement moves them.
# Spare flops stay off the scan chains until a change takes one: tied and unread, they hold no state
# that the equivalence proof would have to match.

set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]

# mixes
# the leaf compare's NOR drives a long wire to its XOR, and ECO 1 takes two of each a rule
set spare_mix(leaf) {SDFHx1:L SDFHx1:L INVx2:SL INVx2:SL NOR2x2:SL NOR2x2:SL XNOR2x2:SL XNOR2x2:SL XOR2x2:SL XOR2x2:SL NAND2x1:SL}
set spare_mix(general) {SDFHx1:L INVx2:L NAND2x1:L NOR2x1:L AND3x1:L}
# the sixth cell of a general island takes the rarer kinds of the late changes in turn
set spare_rotation {AO22x1:L OR2x2:L AOI211x1:L AND4x1:L XOR2x2:L}

# island centres in um
set spare_islands(general) {
  {10 130} {30 130} {50 130} {90 130}
  {10 150} {30 150} {50 150} {90 150}
  {10 110} {30 110} {50 110} {90 110}
  {10 90} {30 90} {50 90} {90 90}
  {30 70} {50 70} {90 70} {170 70}
  {30 50} {50 50} {30 30} {50 30}
}
set spare_islands(leaf) {
  {105 50} {125 50} {105 80} {125 80} {105 110} {125 110}
  {105 135} {125 135} {105 158} {125 158} {125 150} {105 166} {125 166}
  {180 128} {205 128} {228 128} {180 148} {205 148} {228 148} {180 163} {205 163} {228 163}
}

# a floorplan of its own brings its own islands
source $::env(FLOORPLAN_DATA)
if {[array exists ::floorplan_spare_islands]} {
  array set spare_islands [array get ::floorplan_spare_islands]
}

proc spare_master {kind} {
  lassign [split $kind :] cell flavor
  set master [$::spare_db findMaster ${cell}_ASAP7_75t_$flavor]
  if {$master eq "NULL"} {
    utl::error FLW 751 "spares: no master for $kind"
  }
  return $master
}

# fixed cells and blockages, with macros kept 4 um clear for their pin access
proc spare_obstacles {} {
  set boxes {}
  foreach inst [$::spare_block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? [ord::microns_to_dbu 4.0] : 0}]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$::spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_free {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} { return 0 }
  }
  return 1
}

# nearest free run of sites within 20 um
proc spare_site {x y width} {
  set boxes [spare_obstacles]
  set best {}
  set limit [ord::microns_to_dbu 20.0]
  foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $limit} continue
    set site [[$row getSite] getWidth]
    set height [expr {[$box yMax] - $row_y}]
    set origin [$box xMin]
    set first [expr {max(0, ($x - $limit - $origin) / $site)}]
    set last [expr {min(([$box xMax] - $width - $origin) / $site, ($x + $limit - $origin) / $site)}]
    for {set k $first} {$k <= $last} {incr k} {
      set sx [expr {$origin + $k * $site}]
      set cost [expr {$dy + abs($sx + $width / 2 - $x)}]
      if {$best ne {} && $cost >= [lindex $best 0]} continue
      if {![spare_free $boxes $sx $row_y [expr {$sx + $width}] [expr {$row_y + $height}]]} continue
      set best [list $cost $sx $row_y [$row getOrient]]
    }
  }
  if {$best eq {}} {
    utl::error FLW 752 "spares: no free run of [ord::dbu_to_microns $width] um near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  return [lrange $best 1 3]
}

# the clock port behind a clock net, through buffers and clock gates
proc spare_clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Spare flops take the clock net and scan enable of the nearest core_clk register. None goes on
# ctl_clk, whose few registers set the control port's reference arrival.
set ::spare_registers {}
foreach inst [$::spare_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[spare_clock_root [[$inst findITerm CLK] getNet]] ne "core_clk"} continue
  lassign [$inst getLocation] x y
  lappend ::spare_registers [list $x $y $inst]
}

proc spare_nearest_register {x y} {
  set best {}
  foreach entry $::spare_registers {
    lassign $entry rx ry inst
    set d [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq {} || $d < [lindex $best 0]} { set best [list $d $inst] }
  }
  return [lindex $best 1]
}

set spare_report [open $::env(REPORTS_DIR)/spares.txt w]
puts $spare_report "island kind x_um y_um cells flops clock_of"
set spare_count 0
set spare_flops 0
set island_index 0
set rotation_index 0
foreach kind {leaf general} {
  foreach centre $spare_islands($kind) {
    lassign $centre cx cy
    set cells $spare_mix($kind)
    if {$kind eq "general"} {
      lappend cells [lindex $spare_rotation [expr {$rotation_index % [llength $spare_rotation]}]]
      incr rotation_index
    }
    set name [format "spare_%s%02d" [string index $kind 0] $island_index]
    incr island_index
    set masters [concat [list [spare_master TIELOx1:L]] [lmap cell $cells {spare_master $cell}]]
    set width 0
    foreach master $masters { incr width [$master getWidth] }
    lassign [spare_site [ord::microns_to_dbu $cx] [ord::microns_to_dbu $cy] $width] x y orient

    set tie [odb::dbInst_create $::spare_block [lindex $masters 0] ${name}_tie]
    set tie_net [odb::dbNet_create $::spare_block ${name}_lo]
    [$tie findITerm L] connect $tie_net
    set placed [list $tie]
    set register [spare_nearest_register $x $y]
    set index 0
    foreach cell $cells master [lrange $masters 1 end] {
      set label [string tolower [lindex [split $cell :] 0]]
      set inst [odb::dbInst_create $::spare_block $master ${name}_${index}_$label]
      incr index
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] ne "INPUT"} continue
        switch [$mterm getName] {
          CLK { $iterm connect [[$register findITerm CLK] getNet] }
          SE { $iterm connect [[$register findITerm SE] getNet] }
          default { $iterm connect $tie_net }
        }
      }
      if {[string match SDFH* [$master getName]]} {
        incr spare_flops
      } else {
        $inst setDoNotTouch 1
      }
      lappend placed $inst
      incr spare_count
    }
    foreach inst $placed {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    puts $spare_report [format "%s %s %.3f %.3f %s %d %s" $name $kind [ord::dbu_to_microns [lindex [[lindex $placed 0] getLocation] 0]] \
      [ord::dbu_to_microns $y] [join [lmap cell $cells {lindex [split $cell :] 0}] ,] \
      [llength [lsearch -all $cells SDFH*]] [[[$register findITerm CLK] getNet] getName]]
  }
}
close $spare_report
puts "spares: $spare_count spare cells ($spare_flops flops) in $island_index islands"

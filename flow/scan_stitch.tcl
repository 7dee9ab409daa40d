set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# first global placement, so that chains follow the cells' places
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# spare cells, before the chains are cut
source $::env(FLOW_SCRIPTS)/spares.tcl

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

proc input_of {inst names} {
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return ""
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set input [input_of [$driver getInst] {CLK A}]
    if {$input eq ""} break
    set net [$input getNet]
  }
  return ""
}

# what feeds a data pin, through buffers and inverters: a port or a flop
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] { return [list port [$port getName]] }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return [list flop [$inst getName]] }
    if {![regexp {^(BUF|INV|HB)} $master]} break
    set net [[input_of $inst {A}] getNet]
  }
  return {}
}

# scan flops with their place and clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string match spare_* $name]} continue
  lassign [$inst getLocation] x y
  set domain($name) [clock_root [$inst findITerm CLK]]
  set place($name) [list $x $y]
  set object($name) $inst
  lappend flops $name
}

# synchronizer first stages take an asynchronous port or another clock's flop, and go next to their second stage
set next_stage {}
foreach name $flops {
  lassign [data_source [$object($name) findITerm D]] kind source
  if {$kind eq "port" && $source in {rst_n ctl_rst_n}} {
    set first($name) 1
  } elseif {$kind eq "flop" && $domain($source) ne $domain($name)} {
    set first($name) 1
  }
}
# kept for the ordering of the chains after the clock tree (scan_order.tcl)
set handle [open $::env(RESULTS_DIR)/scan_first_stages.txt w]
foreach name [lsort [array names first]] { puts $handle $name }
close $handle
foreach name $flops {
  lassign [data_source [$object($name) findITerm D]] kind source
  if {$kind eq "flop" && [info exists first($source)] && $domain($source) eq $domain($name)} {
    dict set next_stage $source $name
  }
}

# units of one flop, or a first stage with its second; ordered along columns, up and down in turn
set die [$block getDieArea]
set column_width [expr {([$die xMax] - [$die xMin]) / 16}]
set units {}
set paired {}
dict for {source target} $next_stage { lappend paired $target }
foreach name $flops {
  if {$name in $paired} continue
  set members [list $name]
  if {[dict exists $next_stage $name]} { lappend members [dict get $next_stage $name] }
  lassign $place($name) x y
  set column [expr {int(($x - [$die xMin]) / $column_width)}]
  set key [expr {$column % 2 ? -$y : $y}]
  lappend units [list $column $key $members]
}
set units [lsort -integer -index 0 [lsort -real -index 1 $units]]

# cut into chains of near-equal length
set total [llength $flops]
set chains {}
set chain {}
set done 0
foreach unit $units {
  set members [lindex $unit 2]
  lappend chain {*}$members
  incr done [llength $members]
  if {$done >= $total * ([llength $chains] + 1) / $chain_count && [llength $chains] < $chain_count - 1} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_qn]
    $iterm connect $net
  }
  return [$iterm getNet]
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set members [lindex $chains $index]

  # control clock flops lead, then a lockup latch hands over to the core clock
  set control {}
  set core {}
  foreach name $members {
    if {$domain($name) eq "ctl_clk"} { lappend control $name } else { lappend core $name }
  }
  set ordered [concat $control $core]

  # a chain never ends on a synchronizer's first stage
  set last [lindex $ordered end]
  if {[info exists first($last)]} {
    for {set k [expr {[llength $ordered] - 2}]} {$k >= 0} {incr k -1} {
      set candidate [lindex $ordered $k]
      if {![info exists first($candidate)] && ![dict exists $next_stage $candidate] && $domain($candidate) eq $domain($last)} {
        set ordered [lreplace $ordered $k $k]
        lappend ordered $candidate
        break
      }
    }
  }

  set port_in [$block findBTerm "scan_in\[$index\]"]
  set net [$port_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port_in connect $net
  }
  set previous ""
  set latches 0
  foreach name $ordered {
    set inst $object($name)
    if {$previous ne "" && $domain($previous) eq "ctl_clk" && $domain($name) ne "ctl_clk"} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$index]
      lassign $place($previous) x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      connect_pin $latch D $net
      connect_pin $latch CLK [[$object($previous) findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${index}_q]
      [$latch findITerm Q] connect $net
      incr latches
    }
    connect_pin $inst SI $net
    set net [output_net $inst]
    set previous $name
  }

  # the scan output leaves its tie cell for the chain's last flop
  set port_out [$block findBTerm "scan_out\[$index\]"]
  set old [$port_out getNet]
  $port_out disconnect
  $port_out connect $net
  if {$old ne "NULL"} {
    set driver [net_driver $old]
    if {$driver ne "" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      odb::dbInst_destroy [$driver getInst]
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }

  set first_count 0
  foreach name $ordered { if {[info exists first($name)]} { incr first_count } }
  puts $report [format "chain %d: %d flops, %d on ctl_clk, %d lockup latch, %d synchronizer first stages, first %s, last %s" \
    $index [llength $ordered] [llength $control] $latches $first_count [lindex $ordered 0] [lindex $ordered end]]
}
close $report

set open 0
foreach name $flops {
  if {[[$object($name) findITerm SI] getNet] eq "NULL"} { incr open }
}
if {$open || [llength $chains] != $chain_count} {
  utl::error FLW 741 "scan stitch left $open flops off the chains, [llength $chains] chains"
}
puts "scan stitch: $total flops in [llength $chains] chains"

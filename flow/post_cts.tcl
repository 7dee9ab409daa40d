# Every SRAM clock pin must sit on a leaf of the register tree, not on a macro tree of its own.
# The tree builder balances the macros' clock pins with the registers around them when they stay
# on the clock net; taken off and hung on the tree afterwards they came out 60 to 70 ps late.
set block [ord::get_db_block]

proc count_registers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr count }
  }
  return $count
}

proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [$input getNet] }
    }
  }
  return "NULL"
}

# A macro's own leaf should hang from a branch that also feeds leaves of registers. The walk
# follows buffers, inverters and clock gates only, since a register's output leaves the tree.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  set branch [driver_input $net]
  set registers [count_registers $net]
  set frontier [expr {$branch eq "NULL" ? {} : [list $branch]}]
  set seen [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    if {$current in $seen} continue
    lappend seen $current
    incr registers [count_registers $current]
    foreach iterm [$current getITerms] {
      if {![regexp {^(BUF|INV|CLK|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
      }
    }
  }
  if {!$registers} {
    utl::warn FLW 761 "[$inst getName] is clocked by [$net getName], whose branch reaches no register"
  }
  puts "clock tree: [$inst getName] on [$net getName] from [expr {$branch eq "NULL" ? "-" : [$branch getName]}], a branch with $registers registers"
}

# scan chains in clock tree order, before any repair sees their hops
source $::env(FLOW_SCRIPTS)/scan_order.tcl

# Every input that switches drives one buffer at its pin. Timing-driven global placement took
# the port buffers off scan inputs whose only load is a scan flop, so they are put back here.
set clock_ports {core_clk ctl_clk}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} continue
  if {[$port getName] in $clock_ports} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name port_${name} -net_name port_${name}]
  set_dont_touch $buffer
  puts "port buffer: [$port getName] drove [llength $loads] pins directly"
}

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1

# Setup alone is repaired here. Hold waits for the global routes, since setup repair there
# rebuffers paths that a hold repair here had padded, and their estimate follows sign-off closer.
repair_timing_helper -setup
detailed_placement

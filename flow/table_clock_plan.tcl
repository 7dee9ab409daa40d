# The tree builder gives each table's clock pin a leaf buffer of its own, hung wherever it fits the
# skew window, so a table and the registers it feeds can share as few as two nets of the tree and
# the unshared part takes the derate on both sides (run trace-1.3). After the tree, each table's
# leaf buffer is therefore moved onto the ungated net that feeds the clock gate of the registers
# its read data reaches, and the buffer it leaves without a load is removed. Setup repair follows
# in the tree stage's own script, and hold repair after global routing.
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return "NULL"
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# each table and the clock gate of the registers that capture its read data
set tables {}
foreach level {3 4 5 6 7 8 9 10} {
  lappend tables u_level$level.u_bank.u_ram u_level$level.u_logic.u_node_gate.u_icg
}
foreach table {0 1 2 3} {
  lappend tables u_leaf.u_bank$table.u_ram "u_leaf.g_data\[$table\].u_data_gate.u_icg"
}

foreach {macro_name gate_name} $tables {
  set macro [$block findInst $macro_name]
  set gate [$block findInst $gate_name]
  if {$macro eq "NULL" || $gate eq "NULL"} {
    utl::error FLW 771 "table clocks: no $macro_name or no $gate_name"
  }
  set macro_net [[$macro findITerm clk] getNet]
  set target [[$gate findITerm CLK] getNet]
  set leaf [net_driver $macro_net]
  if {$leaf eq "NULL" || ![regexp {^BUF} [[$leaf getMaster] getName]] || [load_count $macro_net] != 1} {
    utl::error FLW 772 "table clocks: $macro_name is not driven by a leaf buffer of its own"
  }
  set leaf_input [input_iterm $leaf]
  set old_net [$leaf_input getNet]
  if {$old_net eq $target} {
    puts "table clocks: $macro_name already on [$target getName]"
    continue
  }
  set leaf_pin [$leaf getName]/[[$leaf_input getMTerm] getName]
  disconnect_pin [$old_net getName] $leaf_pin
  connect_pin [$target getName] $leaf_pin
  puts "table clocks: $macro_name leaf [$leaf getName] moved from [$old_net getName] to [$target getName]"

  # a padding buffer that drove only this leaf goes
  if {[load_count $old_net] == 0} {
    set padding [net_driver $old_net]
    if {$padding ne "NULL" && [regexp {^BUF} [[$padding getMaster] getName]]} {
      set padding_input [input_iterm $padding]
      puts "table clocks: [$padding getName] removed"
      odb::dbInst_destroy $padding
      odb::dbNet_destroy $old_net
    }
  }
}

source $::env(FLOW_SCRIPTS)/post_cts.tcl

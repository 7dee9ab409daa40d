# Scan shift mode, for every grade. The file that sources this one sets crossing_bound, the
# functional bound that the reset ports keep: shift.sdc (833 ps) or g1400/shift.sdc (714 ps).
if {![info exists crossing_bound]} { error "shift_mode.sdc: crossing_bound is not set; read shift.sdc or a grade's shift.sdc" }
set here [file dirname [info script]]

set core_period 10000
set ctl_period 10000
source [file join $here clocks.sdc]

# The tester drives both clock pins from one clock, with their edges up to 100 ps apart at the pins, so every
# chain hop between the two trees, lockup latches included, is timed for setup and hold with that skew.
set tester_skew 100
foreach {from to} {core_clk ctl_clk ctl_clk core_clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {25 + $tester_skew}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {8 + $tester_skew}]
}

# Shift mode: the tester holds scan enable high. The constant goes on the scan registers' SE pins and not
# on the port, since a clock gate whose SE pin is held high has no clock arc in the timer, and every
# register behind it would then have no clock. The gates' SE pins are timed from the port below.
set scan_register_se {}
foreach pin [get_pins -hierarchical */SE] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend scan_register_se $pin }
}
if {![llength $scan_register_se]} { error "shift_mode.sdc: no scan register SE pin found" }
set_case_analysis 1 $scan_register_se

set key_in_delay [expr {0.4 * $core_period}]
set result_out_delay [expr {0.4 * $core_period}]
set ctl_in_delay [expr {0.4 * $ctl_period}]
set ctl_out_delay [expr {0.4 * $ctl_period}]
set scan_in_delay [expr {0.4 * $core_period}]
set scan_out_delay [expr {0.4 * $core_period}]

# The tester gives each chain scan_in on the clock of its first register. A chain that begins on
# ctl_clk registers takes its port on that clock, since launched on core_clk the path would fall
# under the functional crossing bound of one core period.
proc clock_behind {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[get_full_name $net] in {core_clk ctl_clk}} { return [get_full_name $net] }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    set cell [get_cells -of_objects $driver]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == A || lib_pin_name == CLK"]]
  }
  return ""
}

proc chain_clock {port} {
  set net [get_nets [get_full_name $port]]
  for {set depth 0} {$depth < 32} {incr depth} {
    set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
    if {$load eq ""} { return "" }
    set cell [get_cells -of_objects $load]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin]} { return [clock_behind $clock_pin] }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  return ""
}

set ctl_scan_inputs {}
foreach port [get_ports {scan_in[*]}] {
  if {[chain_clock $port] eq "ctl_clk"} { lappend ctl_scan_inputs [get_full_name $port] }
}
source [file join $here interfaces.sdc]

# The tester holds scan_en through the shift, so it is timed like the reset ports: its wire to the
# clock gates' SE pins, on both trees, is bounded from the pin by the crossing bound.
set_input_delay {*}$core_outside 0 [get_ports scan_en]
# bound of scan_en's wire, which the tester holds through the shift
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_en]
# no hold relation to scan_en, which the tester holds through the shift
set_false_path -hold -from [get_ports scan_en]

# With scan_en at 1 every scan flop loads SI, so the functional crossings between the two clocks carry
# nothing into a D pin in shift. Only those D pins lose the hold check; chain hops end on SI and keep theirs.
foreach {from to} {ctl_clk core_clk core_clk ctl_clk} {
  set crossing_d [get_pins [all_registers -clock $to -data_pins] -filter "lib_pin_name == D"]
  set_false_path -hold -from [get_clocks $from] -to $crossing_d
}

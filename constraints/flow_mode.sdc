# The flow's constraints, for every grade. The file that sources this one sets core_period and
# crossing_bound: flow.sdc for the 1.2 GHz revisions, g1400/flow.sdc for the 1.4 GHz grade.
foreach name {core_period crossing_bound} {
  if {![info exists $name]} { error "flow_mode.sdc: $name is not set; read flow.sdc or a grade's flow.sdc" }
}
set here [file dirname [info script]]

set ctl_period 4000
source [file join $here clocks.sdc]

set key_in_delay 340
set result_out_delay 420
set ctl_in_delay 1800
set ctl_out_delay 1800
set scan_in_delay [expr {0.4 * $core_period}]
set scan_out_delay [expr {0.4 * $core_period}]
set ctl_scan_inputs {}
source [file join $here interfaces.sdc]
source [file join $here crossings.sdc]

# scan enable
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# scan_en reaches the ctl_clk registers on that clock. Launched on core_clk, the crossing bound
# would count the core tree's latency at the port and none at the register.
set_input_delay {*}$ctl_outside -max [expr {0.4 * $core_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$ctl_outside -min 0 -add_delay [get_ports scan_en]
# scan_en into ctl_clk registers is timed on ctl_clk above
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ctl_clk]
# and into core_clk registers on core_clk alone
set_false_path -from [get_clocks ctl_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# Chains that begin on ctl_clk registers take scan_in on that clock in shift, and shift's hold
# check there is the one that binds. The core_clk launch stays, since func times scan_in into
# those registers under the crossing bound.
set_input_delay {*}$ctl_outside -max $scan_in_delay -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$ctl_outside -min 0 -add_delay [get_ports {scan_in[*]}]

set here [file dirname [info script]]

set core_period 10000
set ctl_period 10000
source [file join $here clocks.sdc]

# shift mode: the tester holds scan enable high
set_case_analysis 1 [get_ports scan_en]

set key_in_delay [expr {0.4 * $core_period}]
set result_out_delay [expr {0.4 * $core_period}]
set ctl_in_delay [expr {0.4 * $ctl_period}]
set ctl_out_delay [expr {0.4 * $ctl_period}]
set scan_in_delay [expr {0.4 * $core_period}]
set scan_out_delay [expr {0.4 * $core_period}]
source [file join $here interfaces.sdc]

# Chains that begin on ctl_clk registers take scan_in on that clock. Launched on core_clk, the
# path would fall under the functional crossing bound of one core period.
set_input_delay {*}$ctl_outside -max $scan_in_delay -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$ctl_outside -min 0 -add_delay [get_ports {scan_in[*]}]
# the tester launches scan_in once a shift cycle, so its launch on the other clock is bounded by that cycle
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks ctl_clk]
# as above, for chains that begin on core_clk registers
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks core_clk]

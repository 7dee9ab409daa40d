set here [file dirname [info script]]

set core_period 833
set ctl_period 4000
source [file join $here clocks.sdc]

# functional mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]

set key_in_delay 340
set result_out_delay 420
set ctl_in_delay 1800
set ctl_out_delay 1800
set scan_in_delay [expr {0.4 * $core_period}]
set scan_out_delay [expr {0.4 * $core_period}]
set ctl_scan_inputs {}
source [file join $here interfaces.sdc]
source [file join $here crossings.sdc]

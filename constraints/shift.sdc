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

set here [file dirname [info script]]

set core_period 833
set ctl_period 4000
source [file join $here clocks.sdc]

set key_in_delay 340
set result_out_delay 420
set ctl_in_delay 1800
set ctl_out_delay 1800
set scan_in_delay [expr {0.4 * $core_period}]
set scan_out_delay [expr {0.4 * $core_period}]
source [file join $here interfaces.sdc]

# scan enable
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

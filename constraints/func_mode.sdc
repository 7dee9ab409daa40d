# Functional mode, for every grade. The file that sources this one sets core_period and
# crossing_bound: func.sdc for the 1.2 GHz revisions, g1400/func.sdc for the 1.4 GHz grade.
foreach name {core_period crossing_bound} {
  if {![info exists $name]} { error "func_mode.sdc: $name is not set; read func.sdc or a grade's func.sdc" }
}
set here [file dirname [info script]]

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

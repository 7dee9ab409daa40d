# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only. Their arcs take the kit's corner factors on top of the cells' 5%,
# late from SS (1.44) and early from FF (0.73), and their setup and hold checks grow by the late one.
set macro_late [expr {1.44 * 1.05}]
set macro_early [expr {0.73 * 0.95}]
set_timing_derate -early $macro_early -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late $macro_late -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early $macro_late -cell_check [get_lib_cells */fakeram*]
set_timing_derate -late $macro_late -cell_check [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctl_outside [at_mean_arrival ctl_clk]

# key port
set_input_delay {*}$core_outside -max $key_in_delay [get_ports {key_valid key_data[*] key_tag[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {key_valid key_data[*] key_tag[*]}]

# result port
set_output_delay {*}$core_outside -max $result_out_delay [get_ports {result_valid result_hit result_rule[*] result_tag[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {result_valid result_hit result_rule[*] result_tag[*]}]

# control port
set_input_delay {*}$ctl_outside -max $ctl_in_delay [get_ports {ctl_req ctl_write ctl_addr[*] ctl_wdata[*]}]
set_input_delay {*}$ctl_outside -min 0 [get_ports {ctl_req ctl_write ctl_addr[*] ctl_wdata[*]}]
set_output_delay {*}$ctl_outside -max $ctl_out_delay [get_ports {ctl_ack ctl_rdata[*]}]
set_output_delay {*}$ctl_outside -min 0 [get_ports {ctl_ack ctl_rdata[*]}]

# scan port, on core_clk unless the mode lists the port in ctl_scan_inputs
foreach port [get_ports {scan_in[*]}] {
  set outside $core_outside
  if {[get_full_name $port] in $ctl_scan_inputs} { set outside $ctl_outside }
  set_input_delay {*}$outside -max $scan_in_delay $port
  set_input_delay {*}$outside -min 0 $port
}
set_output_delay {*}$core_outside -max $scan_out_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# resets
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ctl_outside 0 [get_ports ctl_rst_n]

# rst_n is asynchronous and enters a two-flop synchronizer; bound its wire to the crossing bound (one core period in func)
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# no hold relation to the asynchronous rst_n
set_false_path -hold -from [get_ports rst_n]
# ctl_rst_n is asynchronous and enters a two-flop synchronizer; bound its wire to the crossing bound (one core period in func)
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ctl_rst_n]
# no hold relation to the asynchronous ctl_rst_n
set_false_path -hold -from [get_ports ctl_rst_n]

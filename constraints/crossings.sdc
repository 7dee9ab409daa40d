# The clocks are asynchronous in func. In shift the tester drives both pins, and shift.sdc times them as one clock.

# control to core crossing (request synchronizer, address and data sampled under it); the crossing bound, one core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so no hold relation exists across the crossing
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks core_clk]
# core to control crossing (acknowledge, idle and read data); the crossing bound, one core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ctl_clk]
# the clocks are asynchronous, so no hold relation exists across the crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctl_clk]

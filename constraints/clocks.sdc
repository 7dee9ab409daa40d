set_units -time ps -capacitance fF

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# control port clock
create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]
set_clock_uncertainty -setup 25 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

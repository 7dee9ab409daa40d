# The flow's constraints of the six-rule derivative (synthesis reads them): core_clk at 833 ps.
set core_period 833
set crossing_bound $core_period
source [file join [file dirname [info script]] .. flow_mode.sdc]

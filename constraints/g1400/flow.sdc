# The flow's constraints of the 1.4 GHz grade (synthesis reads them): core_clk at 714 ps.
set core_period 714
set crossing_bound $core_period
source [file join [file dirname [info script]] .. flow_mode.sdc]

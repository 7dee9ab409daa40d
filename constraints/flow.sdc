# The flow's constraints of the 1.2 GHz revisions (synthesis reads them): core_clk at 833 ps.
# The constraints themselves are in flow_mode.sdc, which every grade shares.
set core_period 833
set crossing_bound $core_period
source [file join [file dirname [info script]] flow_mode.sdc]

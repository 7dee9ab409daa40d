# Functional mode of the 1.2 GHz revisions: core_clk at 833 ps, and the crossing bounds of one
# core period. The mode's constraints are in func_mode.sdc, which every grade shares.
set core_period 833
set crossing_bound $core_period
source [file join [file dirname [info script]] func_mode.sdc]

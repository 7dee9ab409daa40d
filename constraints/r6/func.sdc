# Functional mode of the six-rule derivative: core_clk at 833 ps, and the crossing bounds of one
# core period, as in the 1.2 GHz revisions.
set core_period 833
set crossing_bound $core_period
source [file join [file dirname [info script]] .. func_mode.sdc]

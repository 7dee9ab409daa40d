# Functional mode of the 1.4 GHz grade: core_clk at 714 ps, and the crossing bounds of one core
# period. Everything else is the 1.2 GHz revisions' mode (func_mode.sdc).
set core_period 714
set crossing_bound $core_period
source [file join [file dirname [info script]] .. func_mode.sdc]

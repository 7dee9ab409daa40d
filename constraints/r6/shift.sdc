# Scan shift mode of the six-rule derivative: the reset ports keep the functional crossing bound of
# 833 ps.
set crossing_bound 833
source [file join [file dirname [info script]] .. shift_mode.sdc]

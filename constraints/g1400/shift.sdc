# Scan shift mode of the 1.4 GHz grade: the reset ports keep the functional crossing bound of 714 ps.
set crossing_bound 714
source [file join [file dirname [info script]] .. shift_mode.sdc]

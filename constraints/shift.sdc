# Scan shift mode of the 1.2 GHz revisions: the reset ports keep the functional crossing bound of
# 833 ps. The mode's constraints are in shift_mode.sdc, which every grade shares.
set crossing_bound 833
source [file join [file dirname [info script]] shift_mode.sdc]

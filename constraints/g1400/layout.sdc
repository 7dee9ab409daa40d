# The layout's constraints of the 1.4 GHz grade: the flow's (flow.sdc, which synthesis reads), with
# the hold margin at the macros' pins that only the layout's repairs carry.
#
# The 1.2 GHz base keeps 100 ps of setup on the rule match registers for ECO 1. The grade has
# ECO 1 in its RTL and no late change is planned on it, so it carries no such reserve.
source [file join [file dirname [info script]] flow.sdc]
source [file join [file dirname [info script]] .. layout_hold.sdc]

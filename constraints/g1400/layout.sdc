# The layout's constraints of the 1.4 GHz grade: the flow's (flow.sdc, which synthesis reads).
#
# The 1.2 GHz revisions give the macros' clock pins 2.5 ps of extra hold uncertainty, and the base
# keeps 100 ps of setup on the rule match registers for ECO 1. The grade needs neither. Its routed
# hold margin covers the macros' pins as well as the registers (flow/settings/g1400.mk), and it
# has ECO 1 in its RTL with no late change planned on it.
source [file join [file dirname [info script]] flow.sdc]

# The layout's constraints of the 1.4 GHz grade: the flow's (flow.sdc, which synthesis reads).
source [file join [file dirname [info script]] flow.sdc]

# The 1.2 GHz base keeps 100 ps of setup on the rule match registers for ECO 1, and 2.5 ps of hold
# at the macros' clock pins through every repair. The grade has ECO 1 in its RTL and no late
# change is planned on it, so it carries no such reserve, and its hold margin at the macros' pins
# is given to the routed repair alone (routed.sdc).

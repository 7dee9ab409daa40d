# The layout's constraints of the six-rule derivative: the flow's (flow.sdc, which synthesis reads).
source [file join [file dirname [info script]] flow.sdc]

# The derivative has ECO 1 in its RTL, so it carries no setup reserve for it, and its hold margin
# at the macros' pins is given to the routed repair alone (routed.sdc).

# Hold margin at the macros' pins for the routed repair of the six-rule derivative
# (flow/post_route.tcl). The macros' clock pins carry 1.5 ps of hold uncertainty over the clock's
# own 8 ps there, so that the routed hold margin of 7 ps becomes 8.5 ps at those pins, over the
# 6.8 ps by which the flow's extraction read them better than sign-off (runs correlation-r6-1 and
# correlation-r6-2).
set_clock_uncertainty -hold [expr {8 + 1.5}] [get_pins {*u_ram/clk}]

# Hold margin at the macros' pins for the routed repair of the six-rule derivative
# (flow/post_route.tcl). The macros' clock pins carry 1.5 ps of hold uncertainty over the clock's
# own 8 ps there, as in the 1.4 GHz grade, until the derivative's own layouts are measured.
set_clock_uncertainty -hold [expr {8 + 1.5}] [get_pins {*u_ram/clk}]

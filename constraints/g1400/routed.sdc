# Hold margin at the macros' pins for the routed repair of the 1.4 GHz grade (flow/post_route.tcl).
# The flow's extracted wires read hold at the macros' pins up to 7.9 ps better than sign-off, and at
# registers up to 6.0 ps (Nacrite-PCE specification, 1.4 GHz grade, Margins of the grade). The
# macros' clock pins therefore carry 1.5 ps of hold uncertainty over the clock's own 8 ps there, so
# that the routed hold margin of 6.5 ps becomes 8 ps at those pins. The repairs on estimated wires
# before routing do not see it: given to them, it cost 639 hold cells more (run g1400-a).
set_clock_uncertainty -hold [expr {8 + 1.5}] [get_pins {*u_ram/clk}]

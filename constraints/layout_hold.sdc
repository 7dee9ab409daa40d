# Hold margin at the macros' clock pins that only the layout's repairs carry, for every grade.
# The flow's extracted wires read hold at the macros' pins up to 6.4 ps better than sign-off does,
# and at registers up to 4.0 ps (Nacrite-PCE specification, Timing margins). The macros' clock pins therefore
# carry 2.5 ps of hold uncertainty over the clock's own 8 ps in the layout, so that the routed
# hold repair's margin of 4 ps becomes 6.5 ps there; the repairs before routing see it too.
set_clock_uncertainty -hold [expr {8 + 2.5}] [get_pins {*u_ram/clk}]

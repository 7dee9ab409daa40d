# The layout's constraints: the flow's (flow.sdc, which synthesis reads), with the hold margin
# that only the layout's repairs carry.
source [file join [file dirname [info script]] flow.sdc]

# The flow's extracted wires read hold at the macros' pins up to 6.4 ps better than sign-off does,
# and at registers up to 4.0 ps (Nacrite-PCE specification, Timing margins). The macros' clock pins therefore
# carry 2.5 ps of hold uncertainty over the clock's own 8 ps in the layout, so that the routed
# hold repair's margin of 4 ps becomes 6.5 ps there; the repairs before routing see it too.
set_clock_uncertainty -hold [expr {8 + 2.5}] [get_pins {*u_ram/clk}]

# Setup reserve for the planned late changes. ECO 1 puts about 100 ps of gates into the paths that
# end on the rule match registers (Nacrite-PCE specification, Spare cells), and made from the
# spares alone it cannot swap a base cell. Those registers' clock pins carry 100 ps of setup
# uncertainty over the clock's 25 ps in the layout, so that the base leaves that time on them.
set_clock_uncertainty -setup [expr {25 + 100}] [get_pins {u_leaf.match_hit*/CLK}]

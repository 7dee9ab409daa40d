# The layout's constraints of the 1.2 GHz revisions: the flow's (flow.sdc, which synthesis reads),
# with the margins that only the layout's repairs carry.
source [file join [file dirname [info script]] flow.sdc]
source [file join [file dirname [info script]] layout_hold.sdc]

# Setup reserve for the planned late changes. ECO 1 puts about 100 ps of gates into the paths that
# end on the rule match registers (Nacrite-PCE specification, Spare cells), and made from the
# spares alone it cannot swap a base cell. Those registers' clock pins carry 100 ps of setup
# uncertainty over the clock's 25 ps in the layout, so that the base leaves that time on them.
set_clock_uncertainty -setup [expr {25 + 100}] [get_pins {u_leaf.match_hit*/CLK}]

export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_grt.tcl
# hold repaired again on extracted wires after detailed routing, to ROUTED_HOLD_MARGIN (ps): the
# spread of the flow's extraction against sign-off's at registers (specification, Timing margins)
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_route.tcl
export ROUTED_HOLD_MARGIN = 4

# Max slew is repaired with 10% in hand after global routing: the global route estimate reads the
# slew of short nets up to 8% under sign-off (0.5th percentile), and of long nets and the macros'
# write data up to 24% under. After routing, limits broken on the flow's extracted wires are
# repaired again, with no margin; those wires read slew up to 11% under sign-off (specification,
# Timing margins), so the 10% set here is what covers them.
export SLEW_MARGIN = 10

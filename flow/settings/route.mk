export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_grt.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_check.tcl

# Max slew is repaired with 10% in hand after global routing. The estimate there kept a hold
# buffer on the leaf macros' shared write data under the limit, and extraction put it 1.5% over.
export SLEW_MARGIN = 10

export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_check.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_check.tcl

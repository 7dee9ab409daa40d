# clock wires estimated on M5; the SRAM clock pins are checked to be on register leaves after the tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export CTS_ARGS = -max_skew 20

# the port budgets follow the built tree, so the constraints are read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# Hold is repaired to 20 ps, after the tree and again after global routing. The long write data
# nets to the leaf macros lost 12 ps between the global route's estimate and extraction.
export HOLD_SLACK_MARGIN = 20

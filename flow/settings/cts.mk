# clock wires estimated on M5; the SRAM clock pins are checked to be on register leaves after the tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export CTS_ARGS = -max_skew 20

# the port budgets follow the built tree, so the constraints are read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# Hold is repaired to 7 ps after global routing (the tree stage repairs setup alone): the spread
# of the placement and global route estimates against sign-off at registers (specification,
# Timing margins). The macros' pins, which no estimate sees well, carry their own margin in the
# layout's constraints and are closed on extracted wires after routing.
export HOLD_SLACK_MARGIN = 7

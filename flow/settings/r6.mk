# Settings of the six-rule derivative, over the released flow's (read by config.mk when FLOW_GRADE=r6).
# Constraints: constraints/r6/layout.sdc (core_clk at 833 ps). Its floorplan is its own (flow/floorplan.py --plan r6).

# Routed repair margins: the 1.4 GHz grade's, the largest spreads of the flow's extraction against
# sign-off measured on that grade's two layouts, until the derivative's own layouts are measured
# (runs correlation-r6).
export ROUTED_HOLD_MARGIN = 6.5
export ROUTED_SETUP_MARGIN = 3
export ROUTED_SDC = $(PROJECT_ROOT)/constraints/r6/routed.sdc

# each table's clock leaf on the branch of the registers that capture its read data (run trace-1.3)
export POST_CTS_TCL = $(FLOW_SCRIPTS)/table_clock_plan.tcl

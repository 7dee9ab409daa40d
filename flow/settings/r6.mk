# Settings of the six-rule derivative, over the released flow's (read by config.mk when FLOW_GRADE=r6).
# Constraints: constraints/r6/layout.sdc (core_clk at 833 ps). Its floorplan is its own (flow/floorplan.py --plan r6).

# Routed repair margins: the largest spreads of the flow's extraction against sign-off measured on
# the derivative's first two layouts (runs correlation-r6-1 and correlation-r6-2). Hold read up to
# 6.3 ps better at register D pins, 6.7 ps at scan inputs and 6.8 ps at the macros' pins, so
# registers get 7 ps here and the macros' pins 8.5 ps through routed.sdc. Setup read up to 4.4 ps
# better, at a macro enable pin.
export ROUTED_HOLD_MARGIN = 7
export ROUTED_SETUP_MARGIN = 4.5
export ROUTED_SDC = $(PROJECT_ROOT)/constraints/r6/routed.sdc

# each table's clock leaf on the branch of the registers that capture its read data (run trace-1.3)
export POST_CTS_TCL = $(FLOW_SCRIPTS)/table_clock_plan.tcl

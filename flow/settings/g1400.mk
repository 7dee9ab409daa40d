# Settings of the 1.4 GHz grade, over the released flow's (read by config.mk when FLOW_GRADE=g1400).
# Constraints: constraints/g1400/layout.sdc (core_clk at 714 ps).

# The routed repair's margins are the largest spreads of the flow's extraction against sign-off
# measured on the grade's first two layouts (runs correlation-g1400-1 and correlation-g1400-2).
# Hold read up to 6.0 ps better at register D pins, 4.1 ps at scan inputs and 7.9 ps at the macros'
# pins, so registers get 6.5 ps here and the macros' pins 8 ps through routed.sdc. Setup read up
# to 3.0 ps better, at a macro address pin.
export ROUTED_HOLD_MARGIN = 6.5
export ROUTED_SETUP_MARGIN = 3
export ROUTED_SDC = $(PROJECT_ROOT)/constraints/g1400/routed.sdc

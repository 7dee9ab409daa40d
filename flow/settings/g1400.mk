# Settings of the 1.4 GHz grade, over the released flow's (read by config.mk when FLOW_GRADE=g1400).
# Constraints: constraints/g1400/layout.sdc (core_clk at 714 ps).

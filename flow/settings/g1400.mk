# Settings of the 1.4 GHz grade, over the released flow's (read by config.mk when FLOW_GRADE=g1400).
# Constraints: constraints/g1400/layout.sdc (core_clk at 714 ps).

# The routed hold repair's margin is the largest spread measured on the grade's first layout
# (run correlation-g1400): the flow's extraction read hold up to 6.0 ps better than sign-off at
# register D pins, 4.1 ps at scan inputs and 6.0 ps at the macros' pins. The 6.5 ps set here serves
# every class, so the macros' clock pins carry no hold uncertainty of their own in the grade.
export ROUTED_HOLD_MARGIN = 6.5

include = ["signoff/nacrite_pce.limits.toml", "signoff/nacrite_pce.common.toml", "signoff/nacrite_pce.modes.toml"]
name = "nacrite_pce-eco2"
design = "build/eco2/source/design.json"

[files]
synth = "build/eco2/synth/nacrite_pce.v"
def = "build/eco2/final/nacrite_pce.def"
gds = "build/eco2/final/nacrite_pce.gds"

# macros, pins, outline, the grid's own layers and the clock tree stay as they were; cells are only added
[frozen]
start = "build/eco1/final/nacrite_pce.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = ["u_level10.u_logic.left_child_q[8]*", "u_level10.u_logic.right_child_q[8]*", "u_leaf.*_fail*", "u_resolve.*_fail*", "u_control.failure_flag*"]
reason = "the ten flops of ECO 2 join the clock leaves of the level 10 node register, the partition bits, the waiting bucket and the overrun flag"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 600

# the copy's runs carry the folder of its own cases
[power]
workload = "test=workload,cases=cases"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

include = ["signoff/nacrite_pce.limits.toml", "signoff/nacrite_pce.common.toml", "signoff/nacrite_pce.modes.toml"]
name = "nacrite_pce-eco1"
design = "build/eco1/source/design.json"

[files]
synth = "build/eco1/synth/nacrite_pce.v"
def = "build/eco1/final/nacrite_pce.def"
gds = "build/eco1/final/nacrite_pce.gds"

# macros, pins, outline, the grid's own layers and the clock tree stay as they were; cells are only added
[frozen]
start = "build/flow/final/nacrite_pce.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = ["u_leaf.destination_invert_q*"]
reason = "the eight reserved-bit flops of ECO 1 join the clock-gate leaf of the rule's other info flops"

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

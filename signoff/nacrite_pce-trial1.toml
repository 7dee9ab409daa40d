include = ["signoff/nacrite_pce.limits.toml", "signoff/nacrite_pce.common.toml", "signoff/nacrite_pce.modes.toml"]
name = "nacrite_pce-trial1"
design = "build/trial1/source/design.json"

[files]
synth = "build/trial1/synth/nacrite_pce.v"
def = "build/trial1/final/nacrite_pce.def"
gds = "build/trial1/final/nacrite_pce.gds"

# the trial of the spare plan: ECO 1 in metal and vias only, so no cell is added or moved
[frozen]
start = "build/flow/final/nacrite_pce.def"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
except = ["spare_l08_0_sdfhx1", "spare_l08_1_sdfhx1", "spare_g29_0_sdfhx1", "spare_l06_0_sdfhx1", "spare_l06_1_sdfhx1", "spare_g25_0_sdfhx1", "spare_l07_0_sdfhx1"]
reason = "the seven spare flops that the trial takes for reserved bits 1 to 7 move to the clock-gate leaf of the rule's other info flops; bit 0's spare is on that leaf already"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[power]
workload = "test=workload,cases=cases"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

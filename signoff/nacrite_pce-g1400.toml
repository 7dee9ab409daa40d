include = ["signoff/nacrite_pce-g1400.limits.toml", "signoff/nacrite_pce.common.toml"]
name = "nacrite_pce-g1400"
design = "build/g1400/source/design.json"

[files]
synth = "build/g1400/synth/nacrite_pce.v"
def = "build/g1400/final/nacrite_pce.def"
gds = "build/g1400/final/nacrite_pce.gds"

# core_clk at 714 ps, and the crossing bounds of one core period
[[mode]]
name = "func"
sdc = ["constraints/g1400/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g1400/shift.sdc"]

# laid out afresh on the released floorplan: ports, pins, their order, the outline and the grid's
# own layers stay those of the 1.2 GHz base
[frozen]
start = "build/flow/final/nacrite_pce.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "the grade keeps the released outline, pin plan and power grid; its cells are placed afresh"

# the copy's runs carry the folder of its own cases
[power]
workload = "test=workload,cases=cases"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

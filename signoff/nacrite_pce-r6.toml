include = ["signoff/nacrite_pce-r6.limits.toml", "signoff/nacrite_pce.common.toml"]
name = "nacrite_pce-r6"
design = "build/r6/source/design.json"

[files]
synth = "build/r6/synth/nacrite_pce.v"
def = "build/r6/final/nacrite_pce.def"
gds = "build/r6/final/nacrite_pce.gds"

# core_clk at 833 ps, as in the 1.2 GHz revisions
[[mode]]
name = "func"
sdc = ["constraints/r6/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/r6/shift.sdc"]

# the copy's runs carry the folder of its own cases
[power]
workload = "test=workload,cases=cases"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

include = ["signoff/nacrite_pce.limits.toml", "signoff/nacrite_pce.common.toml", "signoff/nacrite_pce.modes.toml"]
name = "nacrite_pce"
design = "design.json"

[files]
synth = "build/flow/synth/nacrite_pce.v"
def = "build/flow/final/nacrite_pce.def"
gds = "build/flow/final/nacrite_pce.gds"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

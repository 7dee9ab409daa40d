include = "signoff/nacrite_pce.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/nacrite_pce.v"
def = "build/flow/final/nacrite_pce.def"
gds = "build/flow/final/nacrite_pce.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the specification gives the scan ports a budget in shift alone; in func they get the same share of the core period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# macros

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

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

# crossings

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters a two-flop synchronizer; every register then resets synchronously"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_ctl_reset_sync.stage1"]
modes = ["func"]
reason = "the control reset pin is asynchronous and enters a two-flop synchronizer; every register then resets synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_port.request", "u_control.state"]
reason = "the forwarded request level into core_clk, and the core's two-bit state back into ctl_clk, in which every change flips one bit"

[[crossing]]
scheme = "qualified"
from = ["u_ctl_port.request_write", "u_ctl_port.request_address", "u_ctl_port.request_data"]
to = ["u_control.access_write", "u_control.access_address", "u_control.access_data"]
reason = "held from the forward of a request until the next forward, and captured in the core on the synchronized request's first cycle"

[[crossing]]
scheme = "qualified"
from = ["u_control.read_data"]
to = ["u_ctl_port.ctl_rdata"]
reason = "held by the core while its state reads done, and loaded into ctl_rdata when the synchronized state shows done"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from ctl_clk registers to core_clk registers"

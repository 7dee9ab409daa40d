kind = "block"
kit = "asap7"
cells = 23400

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["key_*"]
modes = ["func"]
input_ns = [0.0, 0.34]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_ns = [0.0, 0.42]
load_ff = 10.0

[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0

[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram_256x64 = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_mlookups_per_s"
min = 595.0

[[goal]]
figure = "bench_latency_cycles"
max = 30.0

[[goal]]
figure = "die_area_um2"
max = 39400.0

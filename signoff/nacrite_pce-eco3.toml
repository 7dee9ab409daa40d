include = ["signoff/nacrite_pce.limits.toml", "signoff/nacrite_pce.common.toml", "signoff/nacrite_pce.modes.toml"]
name = "nacrite_pce-eco3"
design = "build/eco3/source/design.json"

[files]
synth = "build/eco3/synth/nacrite_pce.v"
def = "build/eco3/final/nacrite_pce.def"
gds = "build/eco3/final/nacrite_pce.gds"

# a metal-only change: every cell, fill and tap stays as it was, and only spare cells are wired in
[frozen]
start = "build/eco2/final/nacrite_pce.def"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the bench of this revision, expecting the base revision's ID, must fail
[[fault]]
name = "base_id_expected"
build = "sed -i s/4E50_4303/4E50_4301/ build/eco3/source/tb/nacrite_pce_tb_pkg.sv"
fails = "bench"

# the copy's runs carry the folder of its own cases
[power]
workload = "test=workload,cases=cases"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

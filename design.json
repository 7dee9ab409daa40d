{
  "top": "nacrite_pce",
  "files": [
    "rtl/pce_clock_gate.sv",
    "rtl/pce_control.sv",
    "rtl/pce_ctl_port.sv",
    "rtl/pce_flop_level.sv",
    "rtl/pce_key_input.sv",
    "rtl/pce_leaf.sv",
    "rtl/pce_level_128.sv",
    "rtl/pce_level_256.sv",
    "rtl/pce_level_logic.sv",
    "rtl/pce_node_compare.sv",
    "rtl/pce_reset_sync.sv",
    "rtl/pce_resolve.sv",
    "rtl/pce_rule_match.sv",
    "rtl/pce_sram_128x64.sv",
    "rtl/pce_sram_256x256.sv",
    "rtl/pce_sram_256x64.sv",
    "rtl/pce_sync.sv",
    "rtl/nacrite_pce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ctl_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nacrite_pce_tb",
    "files": [
      "tb/nacrite_pce_tb_pkg.sv",
      "tb/nacrite_pce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=writes",
      "+test=update",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=late_inputs",
      "+test=spacing",
      "+test=registers",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pce_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc",
      "constraints/layout.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mlookups_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Pipelined Decision Trees for Online Traffic Classification on FPGAs",
      "Processing Tree-like Data Structures for Sorting and Managing Priorities"
    ]
  }
}

{
  "top": "emlu_top",
  "files": [
    "rtl/emlu_clock_gate.v",
    "rtl/emlu_clock_mux.v",
    "rtl/emlu_reset_sync.v",
    "rtl/emlu_sram_256x128.v",
    "rtl/emlu_sram_256x64.v",
    "rtl/emlu_stage_hash.v",
    "rtl/emlu_stage_select.v",
    "rtl/emlu_stage_config.v",
    "rtl/emlu_stage_probe.v",
    "rtl/emlu_stage_result.v",
    "rtl/emlu_stage.v",
    "rtl/emlu_top_input.v",
    "rtl/emlu_top_decoder.v",
    "rtl/emlu_top_scoreboard.v",
    "rtl/emlu_top_arbiter.v",
    "rtl/emlu_top_return.v",
    "rtl/emlu_top_output.v",
    "rtl/emlu_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "emlu_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/emlu_model.sv",
      "tb/emlu_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=writes +seed=2",
      "+test=misses +seed=3",
      "+test=reset +seed=4",
      "+test=r1 +seed=5",
      "+test=r2 +seed=6",
      "+test=r3 +seed=7",
      "+test=protocol +seed=8",
      "+test=passes +seed=9",
      "+test=order_register +seed=10",
      "+test=order_link +seed=11",
      "+test=reset_edge +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/emlu_model.sv",
  "macros": [
    "emlu_stage",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/emlu_top/setup.tcl",
    "sdc": [
      "constraints/emlu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_passes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

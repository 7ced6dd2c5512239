{
  "top": "brambling",
  "files": [
    "rtl/brambling_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64_2p.sv",
    "rtl/ingress_stage.sv",
    "rtl/beat_pipeline.sv",
    "rtl/chain_decoder.sv",
    "rtl/chain_carry.sv",
    "rtl/option_network.sv",
    "rtl/option_carry.sv",
    "rtl/option_walk.sv",
    "rtl/option_selector.sv",
    "rtl/config_decoder.sv",
    "rtl/policy_lookup.sv",
    "rtl/verdict_merge.sv",
    "rtl/head_buffer.sv",
    "rtl/egress_stage.sv",
    "rtl/brambling.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "scan_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "brambling_tb",
    "files": [
      "model/brambling_model.sv",
      "tb/brambling_heads.sv",
      "tb/brambling_runs.sv",
      "tb/brambling_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=chain",
      "+test=options",
      "+test=ends",
      "+test=config",
      "+test=reset",
      "+test=sequence",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=walks",
      "+test=slots",
      "+test=scan_clock"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/brambling_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/brambling_1250.mk",
    "sdc": [
      "constraints/brambling_1250_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_head_rate_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "trg_tile",
  "files": [
    "rtl/trg_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/tile_sample.sv",
    "rtl/tile_matcher.sv",
    "rtl/tile_range.sv",
    "rtl/tile_event.sv",
    "rtl/tile_cfg.sv",
    "rtl/trg_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "trg_top_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/lut_sram.sv",
      "rtl/lut_bank.sv",
      "rtl/cond_tree.sv",
      "rtl/trg_seq.sv",
      "rtl/trg_cfg.sv",
      "rtl/mbist_ctrl.sv",
      "rtl/tap_ctrl.sv",
      "rtl/trg_top.sv",
      "tb/bench_pkg.sv",
      "tb/sram_fault_pkg.sv",
      "tb/fakeram7_256x32.sv",
      "tb/trg_bench_if.sv",
      "tb/cfg_agent_pkg.sv",
      "tb/tap_agent_pkg.sv",
      "tb/trg_tests_pkg.sv",
      "tb/trg_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload"
    ],
    "instance": "dut.u_tile0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=sequencer",
      "+test=reset",
      "+test=tap_reset",
      "+test=mbist",
      "+test=tiles",
      "+test=arm_order",
      "+test=ownership",
      "+test=drain",
      "+test=matcher_words"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/trg_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/trg_tile/config.mk",
    "sdc": [
      "sdc/trg_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

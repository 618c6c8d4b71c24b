{
  "top": "trg_top",
  "files": [
    "rtl/trg_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/tile_sample.sv",
    "rtl/tile_matcher.sv",
    "rtl/tile_range.sv",
    "rtl/tile_event.sv",
    "rtl/tile_cfg.sv",
    "rtl/trg_tile.sv",
    "rtl/lut_sram.sv",
    "rtl/lut_bank.sv",
    "rtl/cond_tree.sv",
    "rtl/trg_seq.sv",
    "rtl/trg_cfg.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/tap_ctrl.sv",
    "rtl/trg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trg_top_tb",
    "files": [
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
  "macros": [
    "fakeram7_256x32",
    "trg_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trg_top/config.mk",
    "sdc": [
      "sdc/trg_top/func.sdc"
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
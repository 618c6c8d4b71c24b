{
  "top": "trg_top",
  "files": [
    "build/trg_top_eco/src/rtl/trg_pkg.sv",
    "build/trg_top_eco/src/rtl/clock_gate.sv",
    "build/trg_top_eco/src/rtl/sync_2ff.sv",
    "build/trg_top_eco/src/rtl/reset_sync.sv",
    "build/trg_top_eco/src/rtl/tile_sample.sv",
    "build/trg_top_eco/src/rtl/tile_matcher.sv",
    "build/trg_top_eco/src/rtl/tile_range.sv",
    "build/trg_top_eco/src/rtl/tile_event.sv",
    "build/trg_top_eco/src/rtl/tile_cfg.sv",
    "build/trg_top_eco/src/rtl/trg_tile.sv",
    "build/trg_top_eco/src/rtl/lut_sram.sv",
    "build/trg_top_eco/src/rtl/lut_bank.sv",
    "build/trg_top_eco/src/rtl/cond_tree.sv",
    "build/trg_top_eco/src/rtl/trg_seq.sv",
    "build/trg_top_eco/src/rtl/trg_cfg.sv",
    "build/trg_top_eco/src/rtl/mbist_ctrl.sv",
    "build/trg_top_eco/src/rtl/tap_ctrl.sv",
    "build/trg_top_eco/src/rtl/trg_top.sv"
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
      "build/trg_top_eco/src/tb/bench_pkg.sv",
      "build/trg_top_eco/src/tb/sram_fault_pkg.sv",
      "build/trg_top_eco/src/tb/fakeram7_256x32.sv",
      "build/trg_top_eco/src/tb/trg_bench_if.sv",
      "build/trg_top_eco/src/tb/cfg_agent_pkg.sv",
      "build/trg_top_eco/src/tb/tap_agent_pkg.sv",
      "build/trg_top_eco/src/tb/trg_tests_pkg.sv",
      "build/trg_top_eco/src/tb/trg_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/trg_top_eco/src/tests/cases/workload"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +workload_dir=build/trg_top_eco/src/tests/cases/workload",
      "+test=config",
      "+test=sequencer",
      "+test=reset",
      "+test=tap_reset",
      "+test=mbist",
      "+test=tiles",
      "+test=arm_order",
      "+test=ownership",
      "+test=drain",
      "+test=matcher_words",
      "+test=trigger_position"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/trg_top_eco/src/model/trg_model.py",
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

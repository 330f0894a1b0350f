{
  "top": "aqe",
  "files": [
    "build/lp2/rtl/aqe_pkg.sv",
    "build/lp2/rtl/clock_gate.sv",
    "build/lp2/rtl/sync_2ff.sv",
    "build/lp2/rtl/reset_sync.sv",
    "build/lp2/rtl/sram_256x128.sv",
    "build/lp2/rtl/sram_64x28.sv",
    "build/lp2/rtl/sram_2048x39.sv",
    "build/lp2/rtl/ring_node.sv",
    "build/lp2/rtl/reg_file.sv",
    "build/lp2/rtl/cfg_sync.sv",
    "build/lp2/rtl/pixel_in.sv",
    "build/lp2/rtl/stat_array.sv",
    "build/lp2/rtl/line_buffer.sv",
    "build/lp2/rtl/window_unit.sv",
    "build/lp2/rtl/block_stage.sv",
    "build/lp2/rtl/readout.sv",
    "build/lp2/rtl/aqe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aqe_tb",
    "files": [
      "build/lp2/tb/aqe_ref_pkg.sv",
      "build/lp2/tb/aqe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=random",
      "+test=linebuf",
      "+test=sizes",
      "+test=commits",
      "+test=errors",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=stall",
      "+test=arith"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aqe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rev4/config.mk",
    "sdc": [
      "constraints/aqe_rev3_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

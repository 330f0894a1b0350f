{
  "top": "aqe",
  "files": [
    "rtl/aqe_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x28.sv",
    "rtl/sram_2048x39.sv",
    "rtl/ring_node.sv",
    "rtl/reg_file.sv",
    "rtl/cfg_sync.sv",
    "rtl/pixel_in.sv",
    "rtl/stat_array.sv",
    "rtl/line_buffer.sv",
    "rtl/window_unit.sv",
    "rtl/block_stage.sv",
    "rtl/readout.sv",
    "rtl/aqe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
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
      "tb/aqe_ref_pkg.sv",
      "tb/aqe_tb.sv"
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
    "config": "flow/config.mk",
    "sdc": [
      "constraints/aqe_func.sdc"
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

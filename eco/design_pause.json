{
  "top": "acacia_mpr",
  "files": [
    "build/pause/rtl/acacia_mpr.sv",
    "build/pause/rtl/mpr_apb_regs.sv",
    "build/pause/rtl/mpr_clock_gate.sv",
    "build/pause/rtl/mpr_input_queue.sv",
    "build/pause/rtl/mpr_lane.sv",
    "build/pause/rtl/mpr_lane_array.sv",
    "build/pause/rtl/mpr_peak_search.sv",
    "build/pause/rtl/mpr_reset_sync.sv",
    "build/pause/rtl/mpr_residual_rf.sv",
    "build/pause/rtl/mpr_scale_subtract.sv",
    "build/pause/rtl/mpr_sequencer.sv",
    "build/pause/rtl/mpr_sram_128x64.sv",
    "build/pause/rtl/mpr_sram_256x128.sv",
    "build/pause/rtl/mpr_sram_256x64.sv",
    "build/pause/rtl/mpr_sync.sv",
    "build/pause/rtl/mpr_template_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9775,
      "target_ns": 0.9775
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acacia_mpr_tb",
    "files": [
      "build/pause/tb/acacia_mpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=malformed,pause_intake",
      "+test=stops",
      "+test=stops_random",
      "+test=phases",
      "+test=edges",
      "+test=template_write,pause_meet",
      "+test=core_reset",
      "+test=apb_reset,pause_reset",
      "+test=buffer_fill",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mpr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shapes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low Energy Sketching Engines on Many-Core Platform for Big Data Acceleration"
    ]
  }
}

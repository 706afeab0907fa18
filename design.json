{
  "top": "bolgatanga",
  "files": [
    "rtl/bolgatanga_pkg.sv",
    "rtl/bolgatanga.sv",
    "rtl/clock_gate.sv",
    "rtl/config_regs.sv",
    "rtl/curve_estimator.sv",
    "rtl/curve_pipeline.sv",
    "rtl/curve_stage.sv",
    "rtl/estimator_control.sv",
    "rtl/frame_sequencer.sv",
    "rtl/line_buffer.sv",
    "rtl/mac_array.sv",
    "rtl/output_mux.sv",
    "rtl/param_maps.sv",
    "rtl/requantizer.sv",
    "rtl/reset_distribution.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x64.sv",
    "rtl/stream_parser.sv",
    "rtl/tanh_table.sv",
    "rtl/thumbnail_capture.sv",
    "rtl/upsampler.sv",
    "rtl/upsampler_color.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.98,
      "target_ns": 0.98
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bolgatanga_tb",
    "files": [
      "tb/bolgatanga_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=estimator",
      "+case=reset",
      "+case=pairing",
      "+case=upsampler",
      "+case=status",
      "+case=waits",
      "+case=registers",
      "+case=extremes",
      "+case=lines",
      "+case=random",
      "+case=size"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bolgatanga_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/bolgatanga.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

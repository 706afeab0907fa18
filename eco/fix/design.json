{
  "top": "bolgatanga",
  "files": [
    "build/fix/src/rtl/bolgatanga_pkg.sv",
    "build/fix/src/rtl/bolgatanga.sv",
    "build/fix/src/rtl/clock_gate.sv",
    "build/fix/src/rtl/config_regs.sv",
    "build/fix/src/rtl/curve_estimator.sv",
    "build/fix/src/rtl/curve_pipeline.sv",
    "build/fix/src/rtl/curve_stage.sv",
    "build/fix/src/rtl/estimator_control.sv",
    "build/fix/src/rtl/frame_sequencer.sv",
    "build/fix/src/rtl/line_buffer.sv",
    "build/fix/src/rtl/mac_array.sv",
    "build/fix/src/rtl/output_mux.sv",
    "build/fix/src/rtl/param_maps.sv",
    "build/fix/src/rtl/requantizer.sv",
    "build/fix/src/rtl/reset_distribution.sv",
    "build/fix/src/rtl/sram_2048x39.sv",
    "build/fix/src/rtl/sram_256x64.sv",
    "build/fix/src/rtl/stream_parser.sv",
    "build/fix/src/rtl/tanh_table.sv",
    "build/fix/src/rtl/thumbnail_capture.sv",
    "build/fix/src/rtl/upsampler.sv",
    "build/fix/src/rtl/upsampler_color.sv"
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
      "build/fix/src/tb/bolgatanga_tb.sv"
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
  "model": "build/fix/src/model/bolgatanga_model.py",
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

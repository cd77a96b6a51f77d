{
  "top": "pregel_demod",
  "files": [
    "rtl/common/clock_buffer.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_2048x39.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/qr_engine/qr_complex.sv",
    "rtl/qr_engine/qr_delay.sv",
    "rtl/qr_engine/qr_engine.sv",
    "rtl/qr_engine/qr_multiply.sv",
    "rtl/qr_engine/qr_pivot.sv",
    "rtl/qr_engine/qr_project.sv",
    "rtl/qr_engine/qr_rsqrt_table.sv",
    "rtl/qr_engine/qr_square.sv",
    "rtl/qr_engine/qr_term.sv",
    "rtl/detector_lane/detector_lane.sv",
    "rtl/detector_lane/lane_column.sv",
    "rtl/detector_lane/lane_delay.sv",
    "rtl/detector_lane/lane_selector.sv",
    "rtl/detector_lane/lane_setup.sv",
    "rtl/detector_lane/lane_soft.sv",
    "rtl/top/activity_control.sv",
    "rtl/top/apb_registers.sv",
    "rtl/top/beat_fifo.sv",
    "rtl/top/channel_bus.sv",
    "rtl/top/core_control.sv",
    "rtl/top/core_reset.sv",
    "rtl/top/dispatch_spine.sv",
    "rtl/top/dispatcher.sv",
    "rtl/top/estimate_input.sv",
    "rtl/top/lane_channel.sv",
    "rtl/top/llr_output.sv",
    "rtl/top/merger.sv",
    "rtl/top/order_queue.sv",
    "rtl/top/pregel_demod.sv",
    "rtl/top/symbol_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
    "top": "pregel_demod_tb",
    "files": [
      "tb/pregel_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=workload",
      "+test=n234",
      "+test=idle",
      "+test=backpressure +seed=1",
      "+test=backtoback",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb",
      "+test=backpressure +seed=2 +case=extremes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/demod.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "detector_lane",
    "qr_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/pregel_demod.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tone",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

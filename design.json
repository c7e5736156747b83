{
  "top": "telde_rtx",
  "files": [
    "rtl/bank_hazard.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/context_pipeline.v",
    "rtl/control_registers.v",
    "rtl/event_intake.v",
    "rtl/event_resources.v",
    "rtl/first_one_index.v",
    "rtl/position_decode.v",
    "rtl/prefix_scan.v",
    "rtl/regfile_64x64.v",
    "rtl/regfile_fifo.v",
    "rtl/register_fifo.v",
    "rtl/retransmit_regen.v",
    "rtl/ring_node.v",
    "rtl/ring_port.v",
    "rtl/sack_window.v",
    "rtl/serial_compare.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x256.v",
    "rtl/sram_64x256.v",
    "rtl/status_counter.v",
    "rtl/sync_2ff.v",
    "rtl/telde_rtx.v",
    "rtl/timer_scan.v",
    "rtl/trailing_ones_scan.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2048,
      "target_ns": 1.2048
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "telde_rtx_tb",
    "files": [
      "tb/telde_rtx_model.sv",
      "tb/telde_rtx_scoreboard.sv",
      "tb/telde_rtx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=7",
      "+test=random +seed=11",
      "+test=protocol,reject,wrap",
      "+test=hazard",
      "+test=queue",
      "+test=timer,timer_hold,timer_rearm",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/telde_rtx_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "design/config.mk",
    "sdc": [
      "constraints/telde_rtx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

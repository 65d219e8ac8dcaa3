{
  "top": "cap_lane",
  "files": [
    "build/eco1/rtl/common/cap_clock_gate.v",
    "build/eco1/rtl/common/cap_clock_mux.v",
    "build/eco1/rtl/common/cap_flow_bank.v",
    "build/eco1/rtl/common/cap_reset_sync.v",
    "build/eco1/rtl/common/cap_ring_bank.v",
    "build/eco1/rtl/common/cap_sync.v",
    "build/eco1/rtl/lane/cap_lane.v",
    "build/eco1/rtl/lane/cap_lane_capture.v",
    "build/eco1/rtl/lane/cap_lane_config.v",
    "build/eco1/rtl/lane/cap_lane_fifo.v",
    "build/eco1/rtl/lane/cap_lane_front.v",
    "build/eco1/rtl/lane/cap_lane_gearbox.v",
    "build/eco1/rtl/lane/cap_lane_hash.v",
    "build/eco1/rtl/lane/cap_lane_parser.v",
    "build/eco1/rtl/lane/cap_lane_regs.v",
    "build/eco1/rtl/lane/cap_lane_writer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_fclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "count_reset_tb",
    "files": [
      "tests/lane/count_reset_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=lane_reset",
      "+test=core_reset_alone",
      "+test=scan_clock"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dojran_cap.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cap_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_export_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
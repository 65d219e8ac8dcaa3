{
  "top": "cap_lane",
  "files": [
    "rtl/common/cap_clock_gate.v",
    "rtl/common/cap_clock_mux.v",
    "rtl/common/cap_flow_bank.v",
    "rtl/common/cap_reset_sync.v",
    "rtl/common/cap_ring_bank.v",
    "rtl/common/cap_sync.v",
    "rtl/lane/cap_lane.v",
    "rtl/lane/cap_lane_capture.v",
    "rtl/lane/cap_lane_config.v",
    "rtl/lane/cap_lane_fifo.v",
    "rtl/lane/cap_lane_front.v",
    "rtl/lane/cap_lane_gearbox.v",
    "rtl/lane/cap_lane_hash.v",
    "rtl/lane/cap_lane_parser.v",
    "rtl/lane/cap_lane_regs.v",
    "rtl/lane/cap_lane_writer.v"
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
    "top": "traffic_restart_tb",
    "files": [
      "tests/lane/traffic_restart_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=traffic_resets",
      "+test=clock_stops",
      "+test=short_packets",
      "+test=writer_contexts"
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
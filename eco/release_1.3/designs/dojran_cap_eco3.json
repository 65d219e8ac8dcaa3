{
  "top": "dojran_cap",
  "files": [
    "build/eco3/rtl/common/cap_clock_gate.v",
    "build/eco3/rtl/common/cap_clock_mux.v",
    "build/eco3/rtl/common/cap_flow_bank.v",
    "build/eco3/rtl/common/cap_reset_sync.v",
    "build/eco3/rtl/common/cap_ring_bank.v",
    "build/eco3/rtl/common/cap_sync.v",
    "build/eco3/rtl/lane/cap_lane.v",
    "build/eco3/rtl/lane/cap_lane_capture.v",
    "build/eco3/rtl/lane/cap_lane_config.v",
    "build/eco3/rtl/lane/cap_lane_fifo.v",
    "build/eco3/rtl/lane/cap_lane_front.v",
    "build/eco3/rtl/lane/cap_lane_gearbox.v",
    "build/eco3/rtl/lane/cap_lane_hash.v",
    "build/eco3/rtl/lane/cap_lane_parser.v",
    "build/eco3/rtl/lane/cap_lane_regs.v",
    "build/eco3/rtl/lane/cap_lane_writer.v",
    "build/eco3/rtl/top/cap_config.v",
    "build/eco3/rtl/top/cap_export.v",
    "build/eco3/rtl/top/cap_flow_arbiter.v",
    "build/eco3/rtl/top/cap_flow_table.v",
    "build/eco3/rtl/top/cap_open_packets.v",
    "build/eco3/rtl/top/cap_read_tree.v",
    "build/eco3/rtl/top/cap_ring_column.v",
    "build/eco3/rtl/top/cap_trigger_port.v",
    "build/eco3/rtl/top/cap_walker.v",
    "build/eco3/rtl/top/dojran_cap.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_fclk[0]",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "lane_fclk[1]",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "lane_fclk[2]",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "lane_fclk[3]",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "lane_fclk[4]",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "lane_fclk[5]",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "lane_fclk[6]",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "lane_fclk[7]",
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dojran_cap_tb",
    "files": [
      "tb/dojran_cap_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +seed=2",
      "+test=mixed",
      "+test=mixed +seed=2",
      "+test=config",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=lap",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=order",
      "+test=order +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dojran_cap.py",
  "macros": [
    "cap_lane",
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dojran_cap_func.sdc"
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
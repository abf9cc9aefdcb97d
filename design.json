{
  "top": "rdp_top",
  "files": [
    "rtl/rdp_pkg.sv",
    "rtl/rdp_sync.sv",
    "rtl/rdp_reset_sync.sv",
    "rtl/rdp_clock_gate.sv",
    "rtl/rdp_clock_mux.sv",
    "rtl/rdp_lane_capture.sv",
    "rtl/rdp_lane_buffer.sv",
    "rtl/rdp_lane_read.sv",
    "rtl/rdp_dmi_decode.sv",
    "rtl/rdp_lane.sv",
    "rtl/rdp_half_order.sv",
    "rtl/rdp_arrival_check.sv",
    "rtl/rdp_deskew.sv",
    "rtl/rdp_issue_queue.sv",
    "rtl/rdp_sram_64x256.sv",
    "rtl/sim/fakeram7_64x256.sv",
    "rtl/rdp_read_buffer.sv",
    "rtl/rdp_late_select.sv",
    "rtl/rdp_return_port.sv",
    "rtl/rdp_channel.sv",
    "rtl/rdp_event_counter.sv",
    "rtl/rdp_status.sv",
    "rtl/rdp_regs.sv",
    "rtl/rdp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.876,
      "target_ns": 1.876
    },
    {
      "port": "lane_rclk0",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "lane_rclk1",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "lane_rclk2",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "lane_rclk3",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "lane_rclk4",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "lane_rclk5",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "lane_rclk6",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "lane_rclk7",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdp_top_tb",
    "files": [
      "tb/rdp_axi_master.sv",
      "tb/rdp_lane_driver.sv",
      "tb/rdp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=skew +seed=1",
      "+test=skew +seed=2",
      "+test=dbi",
      "+test=sec",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=lane_reset",
      "+test=arrival",
      "+test=order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdp_model.py",
  "macros": [
    "fakeram7_64x256",
    "rdp_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rdp_top/config.mk",
    "sdc": [
      "constraints/rdp_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

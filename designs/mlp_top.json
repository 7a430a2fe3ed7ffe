{
  "top": "mlp_top",
  "files": [
    "rtl/mlp_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_or.sv",
    "rtl/lib/clock_test_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/lib/sync_bus.sv",
    "rtl/lib/sram_64x256.sv",
    "rtl/lib/sram_64x28.sv",
    "rtl/lane/lane_pkg.sv",
    "rtl/lane/lane_clock_mux.sv",
    "rtl/lane/lane_crc8.sv",
    "rtl/lane/lane_crossing_fifo.sv",
    "rtl/lane/lane_event_counter.sv",
    "rtl/lane/lane_link.sv",
    "rtl/lane/lane_quiet_window.sv",
    "rtl/lane/lane_rate_select.sv",
    "rtl/lane/lane_read_path.sv",
    "rtl/lane/lane_read_return.sv",
    "rtl/lane/lane_registers.sv",
    "rtl/lane/lane_secded_encode.sv",
    "rtl/lane/lane_tag_queue.sv",
    "rtl/lane/lane_write_credit.sv",
    "rtl/lane/lane_write_entry.sv",
    "rtl/lane/lane_write_path.sv",
    "rtl/lane/mlp_lane.sv",
    "rtl/top/mlp_bank.sv",
    "rtl/top/mlp_channel.sv",
    "rtl/top/mlp_ctl_bridge.sv",
    "rtl/top/mlp_line_buffer.sv",
    "rtl/top/mlp_north_port.sv",
    "rtl/top/mlp_order_queue.sv",
    "rtl/top/mlp_rate_switch.sv",
    "rtl/top/mlp_regs.sv",
    "rtl/top/mlp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "lane0_hi_clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "lane1_hi_clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "lane2_hi_clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "lane3_hi_clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "lane4_hi_clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "lane5_hi_clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "lane6_hi_clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "lane7_hi_clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "lane0_lo_clk",
      "period_ns": 1.125,
      "target_ns": 1.125
    },
    {
      "port": "lane1_lo_clk",
      "period_ns": 1.125,
      "target_ns": 1.125
    },
    {
      "port": "lane2_lo_clk",
      "period_ns": 1.125,
      "target_ns": 1.125
    },
    {
      "port": "lane3_lo_clk",
      "period_ns": 1.125,
      "target_ns": 1.125
    },
    {
      "port": "lane4_lo_clk",
      "period_ns": 1.125,
      "target_ns": 1.125
    },
    {
      "port": "lane5_lo_clk",
      "period_ns": 1.125,
      "target_ns": 1.125
    },
    {
      "port": "lane6_lo_clk",
      "period_ns": 1.125,
      "target_ns": 1.125
    },
    {
      "port": "lane7_lo_clk",
      "period_ns": 1.125,
      "target_ns": 1.125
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlp_tb",
    "files": [
      "tb/mlp_ref_pkg.sv",
      "tb/cells/AO22x2_ASAP7_75t_R.sv",
      "tb/cells/ICGx1_ASAP7_75t_R.sv",
      "tb/cells/INVx1_ASAP7_75t_R.sv",
      "tb/cells/OR2x2_ASAP7_75t_R.sv",
      "tb/mlp_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lane_lo +seed=2",
      "+test=rate_switch +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_cfg +seed=5",
      "+test=reset_lane +seed=6",
      "+test=errors +seed=7",
      "+test=backpressure +seed=8",
      "+test=ordering +seed=9",
      "+test=registers +seed=10",
      "+test=protocol +seed=11",
      "+test=limits +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mlp_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "mlp_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/top/func_hi.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

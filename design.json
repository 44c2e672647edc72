{
  "top": "xbar_row",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_clock_mux.sv",
    "rtl/xbar_sync.sv",
    "rtl/xbar_reset_stage.sv",
    "rtl/xbar_scan_enable.sv",
    "rtl/xbar_shared_buffer.sv",
    "rtl/xbar_wrr_arbiter.sv",
    "rtl/xbar_input_port.sv",
    "rtl/xbar_row_buffer.sv",
    "rtl/xbar_subswitch.sv",
    "rtl/xbar_output_port.sv",
    "rtl/xbar_tile.sv",
    "rtl/xbar_row_bus.sv",
    "rtl/xbar_credit_stage.sv",
    "rtl/xbar_channel_stage.sv",
    "rtl/xbar_apb_slave.sv",
    "rtl/xbar_regfile.sv",
    "rtl/xbar_tile_feed.sv",
    "rtl/xbar_row.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk0",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "xbar_row_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_R.sv",
      "tb/cells/AO22x2_ASAP7_75t_R.sv",
      "tb/cells/INVx2_ASAP7_75t_R.sv",
      "tb/xbar_ref_model.sv",
      "tb/xbar_scoreboard.sv",
      "tb/xbar_spine_model.sv",
      "tb/xbar_bench_if.sv",
      "tb/xbar_apb_driver.sv",
      "tb/xbar_row_test.sv",
      "tb/xbar_row_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=long_packets",
      "+test=latency",
      "+test=stream +then=rules",
      "+test=both_vcs",
      "+test=resets",
      "+test=registers +then=freeze",
      "+test=limits",
      "+test=arbiters",
      "+test=random +seed=1",
      "+test=scan_capture",
      "+test=row_buffer_pointer +then=column_buffer_pointer,vc_order,slot_age,apb_error_reset +stride=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/xbar_ref_model.sv",
  "macros": [
    "xbar_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xbar_row_func.sdc"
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

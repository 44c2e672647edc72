{
  "top": "xbar_tile",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_shared_buffer.sv",
    "rtl/xbar_wrr_arbiter.sv",
    "rtl/xbar_input_port.sv",
    "rtl/xbar_row_buffer.sv",
    "rtl/xbar_subswitch.sv",
    "rtl/xbar_output_port.sv",
    "rtl/xbar_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xbar_row_tb",
    "files": [
      "rtl/xbar_clock_mux.sv",
      "rtl/xbar_sync.sv",
      "rtl/xbar_reset_stage.sv",
      "rtl/xbar_scan_enable.sv",
      "rtl/xbar_row_bus.sv",
      "rtl/xbar_credit_stage.sv",
      "rtl/xbar_channel_stage.sv",
      "rtl/xbar_apb_slave.sv",
      "rtl/xbar_regfile.sv",
      "rtl/xbar_tile_feed.sv",
      "rtl/xbar_row.sv",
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
      "+test=registers",
      "+test=limits",
      "+test=arbiters",
      "+test=random +seed=1",
      "+test=scan_capture",
      "+test=row_buffer_pointer +then=column_buffer_pointer,vc_order"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/xbar_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xbar_tile_func.sdc"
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

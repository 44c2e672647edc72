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
      "rtl/xbar_sync.sv",
      "rtl/xbar_clock_mux.sv",
      "rtl/xbar_reset_stage.sv",
      "rtl/xbar_scan_enable.sv",
      "rtl/xbar_row_bus.sv",
      "rtl/xbar_credit_stage.sv",
      "rtl/xbar_channel_stage.sv",
      "rtl/xbar_apb_slave.sv",
      "rtl/xbar_regfile.sv",
      "rtl/xbar_row.sv",
      "tb/xbar_ref_model.sv",
      "tb/xbar_scoreboard.sv",
      "tb/xbar_spine_model.sv",
      "tb/xbar_apb_driver.sv",
      "tb/xbar_row_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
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

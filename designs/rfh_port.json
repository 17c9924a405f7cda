{
  "top": "rfh_port",
  "files": [
    "rtl/rfh_pkg.sv",
    "rtl/rfh_clock_gate.sv",
    "rtl/rfh_clock_mux.sv",
    "rtl/rfh_port.sv",
    "rtl/rfh_port_pixel_fifo.sv",
    "rtl/rfh_port_pointer.sv",
    "rtl/rfh_port_rebuilder.sv",
    "rtl/rfh_port_request_fifo.sv",
    "rtl/rfh_port_reset.sv",
    "rtl/rfh_port_staging.sv",
    "rtl/rfh_port_tracker.sv",
    "rtl/rfh_port_unpacker.sv",
    "rtl/rfh_reset_sync.sv",
    "rtl/rfh_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fab",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "clk_dec",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_fab_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dec_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rfh_tb",
    "files": [
      "rtl/rfh_apb_bridge.sv",
      "rtl/rfh_axi_request.sv",
      "rtl/rfh_axi_response.sv",
      "rtl/rfh_frame_table.sv",
      "rtl/rfh_grant.sv",
      "rtl/rfh_hdr_arbiter.sv",
      "rtl/rfh_hdr_bank.sv",
      "rtl/rfh_hdr_checker.sv",
      "rtl/rfh_hdr_fill.sv",
      "rtl/rfh_hdr_pipeline.sv",
      "rtl/rfh_hdr_stub.sv",
      "rtl/rfh_header_side.sv",
      "rtl/rfh_pay_buffer.sv",
      "rtl/rfh_pay_prepare.sv",
      "rtl/rfh_pay_round_robin.sv",
      "rtl/rfh_pay_stub.sv",
      "rtl/rfh_payload_side.sv",
      "rtl/rfh_registers.sv",
      "rtl/rfh_spine.sv",
      "rtl/rfh_sram_256x128.sv",
      "rtl/rfh_sram_256x64.sv",
      "rtl/rfh_sram_64x28.sv",
      "rtl/rfh_root_clock_mux.sv",
      "sim/root_clock_mux_cells.sv",
      "rtl/rfh_top.sv",
      "rtl/rfh_watermarks.sv",
      "sim/fakeram7_64x28.sv",
      "model/rfh_model_pkg.sv",
      "model/rfh_axi_memory.sv",
      "tb/rfh_tb_pkg.sv",
      "tb/rfh_tests_pkg.sv",
      "tb/rfh_core_agent.sv",
      "tb/rfh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=tile_rate",
      "+test=formats",
      "+test=watermark",
      "+test=cache",
      "+test=registers",
      "+test=reset_fabric",
      "+test=reset_port",
      "+test=reset_apb",
      "+test=stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfh_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

module rfh_port
  import rfh_pkg::*;
#(
  parameter int PIXEL_FIFO_DEPTH = 8
) (
  // clocks and resets
  input  logic                   clk_fab,
  input  logic                   rst_fab_n,
  input  logic                   clk_dec,
  input  logic                   rst_dec_n,

  // scan
  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  // block requests
  input  logic                   core_req_valid,
  output logic                   core_req_ready,
  input  logic [63:0]            core_req_data,

  // pixel rows
  output logic                   core_pix_valid,
  input  logic                   core_pix_ready,
  output logic [ROW_BITS-1:0]    core_pix_data,
  output logic [3:0]             core_pix_row,
  output logic [TAG_BITS-1:0]    core_pix_tag,
  output logic                   core_pix_last,
  output logic                   core_pix_error,

  // port state
  output logic                   hub_ready,
  input  logic                   hub_grant,

  // header lookup
  output logic                   hub_hdr_req_valid,
  input  logic                   hub_hdr_req_ready,
  output logic [SLOT_BITS-1:0]   hub_hdr_req_slot,
  output logic [TILE_X_BITS-1:0] hub_hdr_req_tx,
  output logic [TILE_Y_BITS-1:0] hub_hdr_req_ty,
  input  logic                   hub_hdr_rsp_valid,
  input  logic [31:0]            hub_hdr_rsp_header,
  input  logic [GEN_BITS-1:0]    hub_hdr_rsp_gen,
  input  logic                   hub_hdr_rsp_error,

  // payload request
  output logic                   hub_pay_req_valid,
  input  logic                   hub_pay_req_ready,
  output logic [SLOT_BITS-1:0]   hub_pay_req_slot,
  output logic [GEN_BITS-1:0]    hub_pay_req_gen,
  output logic [OFFSET_BITS-1:0] hub_pay_req_offset,
  output logic [SIZE_BITS-1:0]   hub_pay_req_beats,

  // payload beats
  input  logic                   hub_pay_valid,
  input  logic [BEAT_BITS-1:0]   hub_pay_data,
  input  logic                   hub_pay_error,
  output logic                   hub_pay_credit
);

endmodule

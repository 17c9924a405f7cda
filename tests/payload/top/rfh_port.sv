module rfh_port
  import rfh_pkg::*;
#(
  parameter int PIXEL_FIFO_DEPTH = 8
) (
  input  logic                   clk_fab,
  input  logic                   rst_fab_n,
  input  logic                   clk_dec,
  input  logic                   rst_dec_n,
  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,
  input  logic                   core_req_valid,
  output logic                   core_req_ready,
  input  logic [63:0]            core_req_data,
  output logic                   core_pix_valid,
  input  logic                   core_pix_ready,
  output logic [ROW_BITS-1:0]    core_pix_data,
  output logic [3:0]             core_pix_row,
  output logic [TAG_BITS-1:0]    core_pix_tag,
  output logic                   core_pix_last,
  output logic                   core_pix_error,
  output logic                   hub_ready,
  input  logic                   hub_grant,
  output logic                   hub_hdr_req_valid,
  input  logic                   hub_hdr_req_ready,
  output logic [SLOT_BITS-1:0]   hub_hdr_req_slot,
  output logic [TILE_X_BITS-1:0] hub_hdr_req_tx,
  output logic [TILE_Y_BITS-1:0] hub_hdr_req_ty,
  input  logic                   hub_hdr_rsp_valid,
  input  logic [31:0]            hub_hdr_rsp_header,
  input  logic [GEN_BITS-1:0]    hub_hdr_rsp_gen,
  input  logic                   hub_hdr_rsp_error,
  output logic                   hub_pay_req_valid,
  input  logic                   hub_pay_req_ready,
  output logic [SLOT_BITS-1:0]   hub_pay_req_slot,
  output logic [GEN_BITS-1:0]    hub_pay_req_gen,
  output logic [OFFSET_BITS-1:0] hub_pay_req_offset,
  output logic [SIZE_BITS-1:0]   hub_pay_req_beats,
  input  logic                   hub_pay_valid,
  input  logic [BEAT_BITS-1:0]   hub_pay_data,
  input  logic                   hub_pay_error,
  output logic                   hub_pay_credit
);

  int index;
  int requests_sent = 0;
  int beats_received = 0;
  int beats_bad = 0;
  int pending_credit = 0;
  logic reset_ready;
  logic [ADDR_BITS-1:0] next_address;

  assign scan_out = '0;
  assign core_req_ready = 1'b0;
  assign core_pix_valid = 1'b0;
  assign core_pix_data = '0;
  assign core_pix_row = '0;
  assign core_pix_tag = '0;
  assign core_pix_last = 1'b0;
  assign core_pix_error = 1'b0;
  assign hub_hdr_req_valid = 1'b0;
  assign hub_hdr_req_slot = '0;
  assign hub_hdr_req_tx = '0;
  assign hub_hdr_req_ty = '0;

  // the same memory content as the testbench
  function automatic logic [BEAT_BITS-1:0] beat_value(input logic [ADDR_BITS-1:0] address);
    logic [BEAT_BITS-1:0] value;
    for (int w = 0; w < 8; w++) value[32*w +: 32] = address[36:5] * 32'h9E37_79B1 + 32'(w) * 32'h0101_0101 + address[39:37];
    return value;
  endfunction

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) reset_ready <= 1'b0;
    else reset_ready <= rst_dec_n;
  end

  // slot = index, 20 requests of 7 beats at offset 100 + 7n, credits returned at once
  always_ff @(posedge clk_fab) begin
    if (!reset_ready) begin
      hub_ready <= 1'b0;
      hub_pay_req_valid <= 1'b0;
      hub_pay_credit <= 1'b0;
      next_address <= {8'(index), 27'h0123456, 5'd0} + 40'(32 * 100);
    end else begin
      hub_ready <= 1'b1;
      hub_pay_credit <= hub_pay_valid & hub_grant;
      if (hub_pay_req_valid && hub_pay_req_ready) begin
        hub_pay_req_valid <= 1'b0;
        requests_sent <= requests_sent + 1;
      end else if (!hub_pay_req_valid && hub_grant && requests_sent < 20) begin
        hub_pay_req_valid <= 1'b1;
        hub_pay_req_slot <= 5'(index);
        hub_pay_req_gen <= 17'(index + 5);
        hub_pay_req_offset <= 22'(100 + 7 * requests_sent);
        hub_pay_req_beats <= 4'd7;
      end
      if (hub_pay_valid && hub_grant) begin
        beats_received <= beats_received + 1;
        next_address <= next_address + 40'd32;
        if (hub_pay_error || hub_pay_data !== beat_value(next_address)) beats_bad <= beats_bad + 1;
      end
    end
  end

endmodule

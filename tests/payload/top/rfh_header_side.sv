module rfh_header_side
  import rfh_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_mode,
  input  logic                                pclk,
  input  logic                                presetn,
  input  logic [PORTS-1:0]                    port_ready,
  input  logic [PORTS-1:0]                    port_grant,
  output logic [PORTS-1:0]                    port_idle,
  input  logic [PORTS-1:0]                    hdr_req_valid,
  output logic [PORTS-1:0]                    hdr_req_ready,
  input  logic [PORTS-1:0][SLOT_BITS-1:0]     hdr_req_slot,
  input  logic [PORTS-1:0][TILE_X_BITS-1:0]   hdr_req_tx,
  input  logic [PORTS-1:0][TILE_Y_BITS-1:0]   hdr_req_ty,
  output logic [PORTS-1:0]                    hdr_rsp_valid,
  output logic [PORTS-1:0][31:0]              hdr_rsp_header,
  output logic [PORTS-1:0][GEN_BITS-1:0]      hdr_rsp_gen,
  output logic [PORTS-1:0]                    hdr_rsp_error,
  output logic                                fill_req_valid,
  input  logic                                fill_req_ready,
  output logic [ADDR_BITS-1:0]                fill_req_addr,
  input  logic                                fill_rsp_valid,
  input  logic [BEAT_BITS-1:0]                fill_rsp_data,
  input  logic                                fill_rsp_error,
  output logic [SLOTS-1:0][ADDR_BITS-1:0]     slot_payload_base,
  output logic [SLOTS-1:0][GEN_BITS-1:0]      slot_gen,
  input  logic                                cmp_valid,
  output logic                                cmp_ready,
  input  logic [SLOT_BITS-1:0]                cmp_slot,
  input  logic [COUNT_BITS-1:0]               cmp_row,
  input  logic [GEN_BITS-1:0]                 cmp_gen,
  input  logic                                apb_psel,
  input  logic                                apb_penable,
  input  logic                                apb_pwrite,
  input  logic [11:0]                         apb_paddr,
  input  logic [31:0]                         apb_pwdata,
  output logic [31:0]                         apb_prdata,
  output logic                                apb_pready,
  output logic                                apb_pslverr,
  output logic                                apb_irq
);

  int fills_answered = 0;
  logic fill_sent;
  logic [BEAT_BITS-1:0] fill_data;

  assign port_idle = '1;
  assign hdr_req_ready = '0;
  assign hdr_rsp_valid = '0;
  assign hdr_rsp_header = '0;
  assign hdr_rsp_gen = '0;
  assign hdr_rsp_error = '0;
  assign cmp_ready = rst_n;
  assign apb_prdata = '0;
  assign apb_pready = 1'b1;
  assign apb_pslverr = 1'b0;
  assign apb_irq = 1'b0;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_payload_base[s] = {8'(s), 27'h0123456, 5'd0};
    assign slot_gen[s] = 17'(s + 5);
  end

  // one fill after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_req_valid <= 1'b0;
      fill_sent <= 1'b0;
      fill_req_addr <= {8'hF1, 27'h7654321, 5'd0};
    end else begin
      if (fill_req_valid && fill_req_ready) begin
        fill_req_valid <= 1'b0;
        fill_sent <= 1'b1;
      end else if (!fill_sent && !fill_req_valid && port_grant[0]) begin
        fill_req_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_rsp_valid) begin
      fills_answered <= fills_answered + 1;
      fill_data <= fill_rsp_data;
    end
  end

endmodule

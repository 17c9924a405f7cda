module rfh_header_side
  import rfh_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_mode,
  input  logic                                pclk,
  input  logic                                presetn,

  // port state
  input  logic [PORTS-1:0]                    port_ready,
  input  logic [PORTS-1:0]                    port_grant,
  output logic [PORTS-1:0]                    port_idle,

  // header lookups of the partitions
  input  logic [PORTS-1:0]                    hdr_req_valid,
  output logic [PORTS-1:0]                    hdr_req_ready,
  input  logic [PORTS-1:0][SLOT_BITS-1:0]     hdr_req_slot,
  input  logic [PORTS-1:0][TILE_X_BITS-1:0]   hdr_req_tx,
  input  logic [PORTS-1:0][TILE_Y_BITS-1:0]   hdr_req_ty,
  output logic [PORTS-1:0]                    hdr_rsp_valid,
  output logic [PORTS-1:0][31:0]              hdr_rsp_header,
  output logic [PORTS-1:0][GEN_BITS-1:0]      hdr_rsp_gen,
  output logic [PORTS-1:0]                    hdr_rsp_error,

  // header fills through the AXI manager
  output logic                                fill_req_valid,
  input  logic                                fill_req_ready,
  output logic [ADDR_BITS-1:0]                fill_req_addr,
  input  logic                                fill_rsp_valid,
  input  logic [BEAT_BITS-1:0]                fill_rsp_data,
  input  logic                                fill_rsp_error,

  // slot view of the payload side
  output logic [SLOTS-1:0][ADDR_BITS-1:0]     slot_payload_base,
  output logic [SLOTS-1:0][GEN_BITS-1:0]      slot_gen,

  // completions
  input  logic                                cmp_valid,
  output logic                                cmp_ready,
  input  logic [SLOT_BITS-1:0]                cmp_slot,
  input  logic [COUNT_BITS-1:0]               cmp_row,
  input  logic [GEN_BITS-1:0]                 cmp_gen,

  // APB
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

  localparam int BANKS = 8;
  localparam int LOOKUP_BITS = 2 + SLOT_BITS + 6 + TILE_Y_BITS + GEN_BITS;
  localparam int PIPE_BITS = 2 + 1 + 32 + GEN_BITS;
  localparam int OFFER_BITS = 2 + 1 + 1 + 32 + GEN_BITS;

  // register access
  logic                                access_valid;
  logic                                access_write;
  logic [9:0]                          access_word;
  logic [31:0]                         access_data;
  logic [31:0]                         read_data;
  logic                                irq_level;

  // frame table
  logic [6:0]                          stage_write;
  logic [31:0]                         stage_data;
  logic                                commit_request;
  logic [SLOT_BITS-1:0]                commit_request_slot;
  logic                                commit_valid;
  logic [SLOT_BITS-1:0]                commit_slot;
  logic [ADDR_BITS-6:0]                stage_header_base;
  logic [ADDR_BITS-6:0]                stage_payload_base;
  logic [PITCH_BITS-1:0]               stage_pitch;
  logic [COUNT_BITS-1:0]               stage_height;
  logic [COUNT_BITS-1:0]               stage_count;
  logic [SLOTS-1:0][ADDR_BITS-6:0]     slot_header_base;
  logic [SLOTS-1:0][ADDR_BITS-6:0]     slot_payload_line;
  logic [SLOTS-1:0][PITCH_BITS-1:0]    slot_pitch;
  logic [SLOTS-1:0][COUNT_BITS-1:0]    slot_height;
  logic                                flush;

  // watermarks
  logic [SLOTS-1:0]                    error_clear;
  logic [SLOTS-1:0][COUNT_BITS-1:0]    slot_count;
  logic [SLOTS-1:0][WINDOW_ROWS-1:0]   slot_window;
  logic [SLOTS-1:0]                    slot_error;

  // stubs to the request crossbar
  logic [PORTS-1:0]                    issue_valid;
  logic [PORTS-1:0][2:0]               issue_bank;
  logic [PORTS-1:0][LOOKUP_BITS-1:0]   issue_lookup;
  logic [PORTS-1:0]                    issue_grant;

  // banks
  logic [BANKS-1:0]                    s1_valid;
  logic [BANKS-1:0][2:0]               s1_port;
  logic [BANKS-1:0][LOOKUP_BITS-1:0]   s1_lookup;
  logic [BANKS-1:0]                    pipe_valid;
  logic [BANKS-1:0][2:0]               pipe_port;
  logic [BANKS-1:0][PIPE_BITS-1:0]     pipe_payload;
  logic [BANKS-1:0]                    offer_valid;
  logic [BANKS-1:0][2:0]               offer_port;
  logic [BANKS-1:0][OFFER_BITS-1:0]    offer_payload;
  logic [BANKS-1:0]                    offer_pop;
  logic [BANKS-1:0]                    bank_idle;
  logic [BANKS-1:0]                    fill_need;
  logic [BANKS-1:0]                    fill_take;
  logic [BANKS-1:0][SLOT_BITS-1:0]     line_slot;
  logic [BANKS-1:0][GEN_BITS-1:0]      line_gen;
  logic [BANKS-1:0][TILE_Y_BITS-1:0]   line_ty;
  logic [BANKS-1:0][2:0]               line_tx_high;
  logic [BANKS-1:0]                    line_load;
  logic [BANKS-1:0]                    resolve_valid;
  logic [1:0]                          resolve_kind;

  // response crossbar to the stubs
  logic [PORTS-1:0]                    port_pipe_valid;
  logic [PORTS-1:0][PIPE_BITS-1:0]     port_pipe_payload;
  logic [PORTS-1:0]                    port_wait_valid;
  logic [PORTS-1:0][OFFER_BITS-1:0]    port_wait_payload;

  // APB bridge and registers
  rfh_apb_bridge u_apb_bridge (
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .irq          (apb_irq),
    .clk          (clk),
    .rst_n        (rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_word  (access_word),
    .access_data  (access_data),
    .read_data    (read_data),
    .irq_level    (irq_level)
  );

  rfh_registers u_registers (
    .clk                (clk),
    .rst_n              (rst_n),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_word        (access_word),
    .access_data        (access_data),
    .read_data          (read_data),
    .stage_write        (stage_write),
    .stage_data         (stage_data),
    .commit_valid       (commit_request),
    .commit_slot        (commit_request_slot),
    .stage_header_base  (stage_header_base),
    .stage_payload_base (stage_payload_base),
    .stage_pitch        (stage_pitch),
    .stage_height       (stage_height),
    .stage_count        (stage_count),
    .slot_gen           (slot_gen),
    .slot_count         (slot_count),
    .slot_window        (slot_window),
    .slot_error         (slot_error),
    .error_clear        (error_clear),
    .irq_level          (irq_level)
  );

  // frame table and watermarks
  rfh_frame_table u_frame_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .stage_write        (stage_write),
    .stage_data         (stage_data),
    .commit_request     (commit_request),
    .commit_request_slot (commit_request_slot),
    .commit_valid       (commit_valid),
    .commit_slot        (commit_slot),
    .stage_header_base  (stage_header_base),
    .stage_payload_base (stage_payload_base),
    .stage_pitch        (stage_pitch),
    .stage_height       (stage_height),
    .stage_count        (stage_count),
    .slot_header_base   (slot_header_base),
    .slot_payload_base  (slot_payload_line),
    .slot_pitch         (slot_pitch),
    .slot_height        (slot_height),
    .slot_gen           (slot_gen),
    .flush              (flush)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_payload_base
    assign slot_payload_base[s] = {slot_payload_line[s], 5'b0};
  end

  rfh_watermarks u_watermarks (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .cmp_valid    (cmp_valid),
    .cmp_ready    (cmp_ready),
    .cmp_slot     (cmp_slot),
    .cmp_row      (cmp_row),
    .cmp_gen      (cmp_gen),
    .slot_gen     (slot_gen),
    .slot_height  (slot_height),
    .commit_valid (commit_valid),
    .commit_slot  (commit_slot),
    .commit_count (stage_count),
    .error_clear  (error_clear),
    .slot_count   (slot_count),
    .slot_window  (slot_window),
    .slot_error   (slot_error)
  );

  // port stubs
  for (genvar k = 0; k < PORTS; k++) begin : g_stub
    logic [1:0]             issue_seq;
    logic [SLOT_BITS-1:0]   issue_slot;
    logic [TILE_X_BITS-1:0] issue_tx;
    logic [TILE_Y_BITS-1:0] issue_ty;
    logic [GEN_BITS-1:0]    issue_gen;

    rfh_hdr_stub u_stub (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_mode    (scan_mode),
      .port_ready   (port_ready[k]),
      .port_grant   (port_grant[k]),
      .port_idle    (port_idle[k]),
      .req_valid    (hdr_req_valid[k]),
      .req_ready    (hdr_req_ready[k]),
      .req_slot     (hdr_req_slot[k]),
      .req_tx       (hdr_req_tx[k]),
      .req_ty       (hdr_req_ty[k]),
      .rsp_valid    (hdr_rsp_valid[k]),
      .rsp_header   (hdr_rsp_header[k]),
      .rsp_gen      (hdr_rsp_gen[k]),
      .rsp_error    (hdr_rsp_error[k]),
      .slot_count   (slot_count),
      .slot_height  (slot_height),
      .slot_gen     (slot_gen),
      .bank_idle    (bank_idle),
      .issue_valid  (issue_valid[k]),
      .issue_bank   (issue_bank[k]),
      .issue_seq    (issue_seq),
      .issue_slot   (issue_slot),
      .issue_tx     (issue_tx),
      .issue_ty     (issue_ty),
      .issue_gen    (issue_gen),
      .issue_grant  (issue_grant[k]),
      .pipe_valid   (port_pipe_valid[k]),
      .pipe_seq     (port_pipe_payload[k][PIPE_BITS-1 -: 2]),
      .pipe_replay  (port_pipe_payload[k][PIPE_BITS-3]),
      .pipe_header  (port_pipe_payload[k][GEN_BITS +: 32]),
      .pipe_gen     (port_pipe_payload[k][GEN_BITS-1:0]),
      .wait_valid   (port_wait_valid[k]),
      .wait_seq     (port_wait_payload[k][OFFER_BITS-1 -: 2]),
      .wait_replay  (port_wait_payload[k][OFFER_BITS-3]),
      .wait_error   (port_wait_payload[k][OFFER_BITS-4]),
      .wait_header  (port_wait_payload[k][GEN_BITS +: 32]),
      .wait_gen     (port_wait_payload[k][GEN_BITS-1:0])
    );

    assign issue_lookup[k] = {issue_seq, issue_slot, issue_tx[8:6], issue_tx[2:0], issue_ty, issue_gen};
  end

  // crossbars and banks
  rfh_hdr_request_crossbar #(
    .BANKS       (BANKS),
    .LOOKUP_BITS (LOOKUP_BITS)
  ) u_request_crossbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue_valid  (issue_valid),
    .issue_bank   (issue_bank),
    .issue_lookup (issue_lookup),
    .issue_grant  (issue_grant),
    .bank_valid   (s1_valid),
    .bank_port    (s1_port),
    .bank_lookup  (s1_lookup)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rfh_hdr_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_mode     (scan_mode),
      .flush         (flush),
      .s1_valid      (s1_valid[b]),
      .s1_port       (s1_port[b]),
      .s1_lookup     (s1_lookup[b]),
      .pipe_valid    (pipe_valid[b]),
      .pipe_port     (pipe_port[b]),
      .pipe_payload  (pipe_payload[b]),
      .offer_valid   (offer_valid[b]),
      .offer_port    (offer_port[b]),
      .offer_payload (offer_payload[b]),
      .offer_pop     (offer_pop[b]),
      .bank_idle     (bank_idle[b]),
      .fill_need     (fill_need[b]),
      .fill_take     (fill_take[b]),
      .line_slot     (line_slot[b]),
      .line_gen      (line_gen[b]),
      .line_ty       (line_ty[b]),
      .line_tx_high  (line_tx_high[b]),
      .line_load     (line_load[b]),
      .line_data_in  (fill_rsp_data),
      .resolve_valid (resolve_valid[b]),
      .resolve_kind  (resolve_kind)
    );
  end

  rfh_hdr_response_crossbar #(
    .BANKS      (BANKS),
    .PIPE_BITS  (PIPE_BITS),
    .OFFER_BITS (OFFER_BITS)
  ) u_response_crossbar (
    .clk               (clk),
    .rst_n             (rst_n),
    .pipe_valid        (pipe_valid),
    .pipe_port         (pipe_port),
    .pipe_payload      (pipe_payload),
    .offer_valid       (offer_valid),
    .offer_port        (offer_port),
    .offer_payload     (offer_payload),
    .offer_pop         (offer_pop),
    .port_pipe_valid   (port_pipe_valid),
    .port_pipe_payload (port_pipe_payload),
    .port_wait_valid   (port_wait_valid),
    .port_wait_payload (port_wait_payload)
  );

  // fills
  rfh_hdr_fill #(
    .BANKS (BANKS)
  ) u_fill (
    .clk              (clk),
    .rst_n            (rst_n),
    .fill_need        (fill_need),
    .fill_take        (fill_take),
    .line_slot        (line_slot),
    .line_gen         (line_gen),
    .line_ty          (line_ty),
    .line_tx_high     (line_tx_high),
    .slot_header_base (slot_header_base),
    .slot_pitch       (slot_pitch),
    .slot_gen         (slot_gen),
    .fill_req_valid   (fill_req_valid),
    .fill_req_ready   (fill_req_ready),
    .fill_req_addr    (fill_req_addr),
    .fill_rsp_valid   (fill_rsp_valid),
    .fill_rsp_error   (fill_rsp_error),
    .line_load        (line_load),
    .resolve_valid    (resolve_valid),
    .resolve_kind     (resolve_kind)
  );

endmodule

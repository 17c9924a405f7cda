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
  localparam int LOOKUP_BITS = SLOT_BITS + TILE_X_BITS + TILE_Y_BITS;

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
  logic [GEN_BITS-1:0]                 commit_request_gen;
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
  logic [SLOTS-1:0]                    slot_window_clear;
  logic [SLOTS-1:0]                    slot_error;

  // stubs and the shared checker
  logic [PORTS-1:0]                    offer_valid;
  logic [PORTS-1:0][1:0]               offer_seq;
  logic [PORTS-1:0][LOOKUP_BITS-1:0]   offer_lookup;
  logic [PORTS-1:0]                    check_valid;
  logic [1:0]                          check_seq;
  logic                                check_pass;
  logic                                check_error;
  logic [GEN_BITS-1:0]                 check_gen;
  logic                                s1_valid;
  logic [2:0]                          s1_port;
  logic [1:0]                          s1_seq;
  logic [SLOT_BITS-1:0]                s1_slot;
  logic [TILE_X_BITS-1:0]              s1_tx;
  logic [TILE_Y_BITS-1:0]              s1_ty;
  logic [GEN_BITS-1:0]                 s1_gen;

  // shared bank pipeline
  logic [BANKS-1:0]                    s1_here;
  logic [5:0]                          s1_index;
  logic [1:0]                          s1_word;
  logic [BANKS-1:0][27:0]              tag_read;
  logic [BANKS-1:0][63:0]              data_read;
  logic [5:0]                          s2_index;
  logic [BANKS-1:0]                    s2_line_valid;
  logic [BANKS-1:0]                    allocate;
  logic [BANKS-1:0]                    waiter_push;
  logic [BANKS-1:0]                    waiter_pop;
  logic [SLOT_BITS-1:0]                s3_slot;
  logic [GEN_BITS-1:0]                 s3_gen;
  logic [TILE_Y_BITS-1:0]              s3_ty;
  logic [2:0]                          s3_tx_high;
  logic [7:0]                          s3_waiter;
  logic [PORTS-1:0]                    answer_valid;
  logic [1:0]                          answer_seq;
  logic                                answer_replay;
  logic                                answer_park;
  logic                                answer_error;
  logic [31:0]                         answer_header;

  // banks
  logic [BANKS-1:0]                    bank_idle;
  logic [BANKS-1:0]                    line_live;
  logic [BANKS-1:0]                    fill_busy;
  logic [BANKS-1:0]                    waiter_room;
  logic [BANKS-1:0]                    bank_offer;
  logic [BANKS-1:0][7:0]               waiter_first;
  logic [BANKS-1:0][1:0]               drain_kind;
  logic [BANKS-1:0][BEAT_BITS-1:0]     line_data;
  logic [BANKS-1:0]                    fill_need;
  logic [BANKS-1:0]                    fill_take;
  logic [BANKS-1:0][SLOT_BITS-1:0]     line_slot;
  logic [BANKS-1:0][GEN_BITS-1:0]      line_gen;
  logic [BANKS-1:0][TILE_Y_BITS-1:0]   line_ty;
  logic [BANKS-1:0][2:0]               line_tx_high;
  logic [BANKS-1:0]                    line_load;
  logic [BANKS-1:0]                    resolve_valid;
  logic [1:0]                          resolve_kind;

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
    .commit_gen         (commit_request_gen),
    .stage_header_base  (stage_header_base),
    .stage_payload_base (stage_payload_base),
    .stage_pitch        (stage_pitch),
    .stage_height       (stage_height),
    .stage_count        (stage_count),
    .slot_gen           (slot_gen),
    .slot_count         (slot_count),
    .slot_window        (slot_window),
    .slot_window_clear  (slot_window_clear),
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
    .commit_request_gen (commit_request_gen),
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
    .slot_window_clear (slot_window_clear),
    .slot_error   (slot_error)
  );

  // port stubs
  for (genvar k = 0; k < PORTS; k++) begin : g_stub
    rfh_hdr_stub u_stub (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_mode     (scan_mode),
      .port_ready    (port_ready[k]),
      .port_grant    (port_grant[k]),
      .port_idle     (port_idle[k]),
      .req_valid     (hdr_req_valid[k]),
      .req_ready     (hdr_req_ready[k]),
      .req_slot      (hdr_req_slot[k]),
      .req_tx        (hdr_req_tx[k]),
      .req_ty        (hdr_req_ty[k]),
      .rsp_valid     (hdr_rsp_valid[k]),
      .rsp_header    (hdr_rsp_header[k]),
      .rsp_gen       (hdr_rsp_gen[k]),
      .rsp_error     (hdr_rsp_error[k]),
      .offer_valid   (offer_valid[k]),
      .offer_seq     (offer_seq[k]),
      .offer_lookup  (offer_lookup[k]),
      .check_valid   (check_valid[k]),
      .check_seq     (check_seq),
      .check_pass    (check_pass),
      .check_error   (check_error),
      .check_gen     (check_gen),
      .bank_idle     (bank_idle),
      .answer_valid  (answer_valid[k]),
      .answer_seq    (answer_seq),
      .answer_replay (answer_replay),
      .answer_park   (answer_park),
      .answer_error  (answer_error),
      .answer_header (answer_header)
    );
  end

  // watermark checker
  rfh_hdr_checker u_checker (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_ready    (port_ready),
    .offer_valid   (offer_valid),
    .offer_seq     (offer_seq),
    .offer_lookup  (offer_lookup),
    .drain_request (|bank_offer),
    .slot_count    (slot_count),
    .slot_height   (slot_height),
    .slot_gen      (slot_gen),
    .check_valid   (check_valid),
    .check_seq     (check_seq),
    .check_pass    (check_pass),
    .check_error   (check_error),
    .check_gen     (check_gen),
    .s1_valid      (s1_valid),
    .s1_port       (s1_port),
    .s1_seq        (s1_seq),
    .s1_slot       (s1_slot),
    .s1_tx         (s1_tx),
    .s1_ty         (s1_ty),
    .s1_gen        (s1_gen)
  );

  // bank pipeline and banks
  rfh_hdr_pipeline #(
    .BANKS (BANKS)
  ) u_pipeline (
    .clk           (clk),
    .rst_n         (rst_n),
    .s1_valid      (s1_valid),
    .s1_port       (s1_port),
    .s1_seq        (s1_seq),
    .s1_slot       (s1_slot),
    .s1_tx         (s1_tx),
    .s1_ty         (s1_ty),
    .s1_gen        (s1_gen),
    .s1_here       (s1_here),
    .s1_index      (s1_index),
    .s1_word       (s1_word),
    .tag_read      (tag_read),
    .data_read     (data_read),
    .s2_index      (s2_index),
    .s2_line_valid (s2_line_valid),
    .bank_idle     (bank_idle),
    .line_live     (line_live),
    .fill_busy     (fill_busy),
    .waiter_room   (waiter_room),
    .line_slot     (line_slot),
    .line_gen      (line_gen),
    .line_ty       (line_ty),
    .line_tx_high  (line_tx_high),
    .line_data     (line_data),
    .offer_valid   (bank_offer),
    .waiter_first  (waiter_first),
    .drain_kind    (drain_kind),
    .allocate      (allocate),
    .waiter_push   (waiter_push),
    .waiter_pop    (waiter_pop),
    .s3_slot       (s3_slot),
    .s3_gen        (s3_gen),
    .s3_ty         (s3_ty),
    .s3_tx_high    (s3_tx_high),
    .s3_waiter     (s3_waiter),
    .answer_valid  (answer_valid),
    .answer_seq    (answer_seq),
    .answer_replay (answer_replay),
    .answer_park   (answer_park),
    .answer_error  (answer_error),
    .answer_header (answer_header)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rfh_hdr_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_mode     (scan_mode),
      .flush         (flush),
      .s1_here       (s1_here[b]),
      .s1_index      (s1_index),
      .s1_word       (s1_word),
      .tag_read      (tag_read[b]),
      .data_read     (data_read[b]),
      .s2_index      (s2_index),
      .s2_line_valid (s2_line_valid[b]),
      .allocate      (allocate[b]),
      .waiter_push   (waiter_push[b]),
      .s3_slot       (s3_slot),
      .s3_gen        (s3_gen),
      .s3_ty         (s3_ty),
      .s3_tx_high    (s3_tx_high),
      .s3_waiter     (s3_waiter),
      .waiter_pop    (waiter_pop[b]),
      .offer_valid   (bank_offer[b]),
      .waiter_first  (waiter_first[b]),
      .drain_kind    (drain_kind[b]),
      .bank_idle     (bank_idle[b]),
      .line_live     (line_live[b]),
      .fill_busy     (fill_busy[b]),
      .waiter_room   (waiter_room[b]),
      .line_slot     (line_slot[b]),
      .line_gen      (line_gen[b]),
      .line_ty       (line_ty[b]),
      .line_tx_high  (line_tx_high[b]),
      .line_data     (line_data[b]),
      .fill_need     (fill_need[b]),
      .fill_take     (fill_take[b]),
      .line_load     (line_load[b]),
      .line_data_in  (fill_rsp_data),
      .resolve_valid (resolve_valid[b]),
      .resolve_kind  (resolve_kind)
    );
  end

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

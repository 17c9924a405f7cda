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
  logic [PORTS-1:0][HDR_SEQ_BITS-1:0]  offer_seq;
  logic [PORTS-1:0][LOOKUP_BITS-1:0]   offer_lookup;
  logic [PORTS-1:0]                    check_valid;
  logic                                check_pass;
  logic                                check_error;
  logic                                check_stayed;
  logic [GEN_BITS-1:0]                 check_gen;
  logic [PORTS-1:0]                    parked_any;
  logic [PORTS-1:0]                    port_release;
  logic                                s1_valid;
  logic [2:0]                          s1_port;
  logic [HDR_SEQ_BITS-1:0]             s1_seq;
  logic [SLOT_BITS-1:0]                s1_slot;
  logic [TILE_X_BITS-1:0]              s1_tx;
  logic [TILE_Y_BITS-1:0]              s1_ty;
  logic [GEN_BITS-1:0]                 s1_gen;
  logic                                s1_stale;

  // shared bank pipeline
  logic [BANKS-1:0]                    s1_here;
  logic [5:0]                          s1_index;
  logic [1:0]                          s1_word;
  logic [BANKS-1:0][27:0]              tag_read;
  logic [BANKS-1:0][63:0]              data_read;
  logic [5:0]                          s2_index;
  logic [BANKS-1:0]                    s2_line_valid;
  logic                                allocate;
  logic [HDR_FILLS-1:0]                waiter_push;
  logic [HDR_LINE_BITS-1:0]            s3_line;
  logic [HDR_WAITER_BITS-1:0]          s3_waiter;
  logic                                s3_commit;
  logic [PORTS-1:0]                    answer_valid;
  logic [HDR_SEQ_BITS-1:0]             answer_seq;
  logic                                answer_replay;
  logic                                answer_park;
  logic                                answer_error;
  logic [31:0]                         answer_header;

  // fill entries and write-back
  logic [HDR_FILLS-1:0]                free_first;
  logic                                free_any;
  logic                                free_two;
  logic [HDR_FILLS-1:0]                joinable;
  logic [HDR_FILLS-1:0]                line_live;
  logic [HDR_FILLS-1:0]                waiter_room;
  logic [HDR_FILLS-1:0][HDR_LINE_BITS-1:0] entry_line;
  logic [HDR_BUFFERS-1:0][BEAT_BITS-1:0] line_data;
  logic [HDR_FILLS-1:0][HDR_BUFFER_BITS-1:0] entry_buffer;
  logic                                drain_valid;
  logic                                drain_urgent;
  logic                                drain_go;
  logic [2:0]                          drain_port;
  logic [HDR_SEQ_BITS-1:0]             drain_seq;
  logic [2:0]                          drain_tx_low;
  logic [HDR_FILL_BITS-1:0]            drain_entry;
  logic [HDR_BUFFER_BITS-1:0]          drain_buffer;
  logic                                drain_done;
  logic [HDR_FILL_BITS-1:0]            drain_done_entry;
  logic [HDR_FILLS-1:0][1:0]           drain_kind;
  logic [BANKS-1:0]                    write_now;
  logic [BANKS-1:0][5:0]               write_index;
  logic [BANKS-1:0][1:0]               write_word;
  logic [BANKS-1:0][63:0]              write_data;
  logic [BANKS-1:0][27:0]              write_tag;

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
      .check_pass    (check_pass),
      .check_error   (check_error),
      .check_stayed  (check_stayed),
      .check_gen     (check_gen),
      .parked_any    (parked_any[k]),
      .turn_release  (port_release[k]),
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
    .drain_request (drain_valid),
    .drain_urgent  (drain_urgent),
    .slot_count    (slot_count),
    .slot_height   (slot_height),
    .slot_gen      (slot_gen),
    .commit_valid  (commit_valid),
    .commit_slot   (commit_slot),
    .check_valid   (check_valid),
    .check_pass    (check_pass),
    .check_error   (check_error),
    .check_stayed  (check_stayed),
    .check_gen     (check_gen),
    .s1_valid      (s1_valid),
    .s1_port       (s1_port),
    .s1_seq        (s1_seq),
    .s1_slot       (s1_slot),
    .s1_tx         (s1_tx),
    .s1_ty         (s1_ty),
    .s1_gen        (s1_gen),
    .s1_stale      (s1_stale)
  );

  // bank pipeline, banks and fill entries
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
    .s1_stale      (s1_stale),
    .s1_here       (s1_here),
    .s1_index      (s1_index),
    .s1_word       (s1_word),
    .tag_read      (tag_read),
    .data_read     (data_read),
    .s2_index      (s2_index),
    .s2_line_valid (s2_line_valid),
    .commit_valid  (commit_valid),
    .commit_slot   (commit_slot),
    .joinable      (joinable),
    .live          (line_live),
    .waiter_room   (waiter_room),
    .entry_line    (entry_line),
    .line_data     (line_data),
    .entry_buffer  (entry_buffer),
    .free_first    (free_first),
    .free_any      (free_any),
    .free_two      (free_two),
    .drain_valid   (drain_valid),
    .drain_go      (drain_go),
    .drain_port    (drain_port),
    .drain_seq     (drain_seq),
    .drain_tx_low  (drain_tx_low),
    .drain_entry   (drain_entry),
    .drain_buffer  (drain_buffer),
    .drain_done    (drain_done),
    .drain_done_entry (drain_done_entry),
    .drain_kind    (drain_kind),
    .allocate      (allocate),
    .waiter_push   (waiter_push),
    .s3_line       (s3_line),
    .s3_waiter     (s3_waiter),
    .s3_commit     (s3_commit),
    .parked_any    (parked_any),
    .port_release  (port_release),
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
      .write_now     (write_now[b]),
      .write_index   (write_index[b]),
      .write_word    (write_word[b]),
      .write_data    (write_data[b]),
      .write_tag     (write_tag[b])
    );
  end

  rfh_hdr_fill #(
    .BANKS (BANKS)
  ) u_fill (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .flush            (flush),
    .commit_valid     (commit_valid),
    .commit_slot      (commit_slot),
    .allocate         (allocate),
    .waiter_push      (waiter_push),
    .s3_line          (s3_line),
    .s3_waiter        (s3_waiter),
    .s3_commit        (s3_commit),
    .free_first       (free_first),
    .free_any         (free_any),
    .free_two         (free_two),
    .joinable         (joinable),
    .live             (line_live),
    .waiter_room      (waiter_room),
    .entry_line       (entry_line),
    .line_data        (line_data),
    .entry_buffer     (entry_buffer),
    .drain_valid      (drain_valid),
    .drain_urgent     (drain_urgent),
    .drain_go         (drain_go),
    .drain_port       (drain_port),
    .drain_seq        (drain_seq),
    .drain_tx_low     (drain_tx_low),
    .drain_entry      (drain_entry),
    .drain_buffer     (drain_buffer),
    .drain_done       (drain_done),
    .drain_done_entry (drain_done_entry),
    .drain_kind       (drain_kind),
    .s1_here          (s1_here),
    .write_now        (write_now),
    .write_index      (write_index),
    .write_word       (write_word),
    .write_data       (write_data),
    .write_tag        (write_tag),
    .slot_header_base (slot_header_base),
    .slot_gen         (slot_gen),
    .slot_pitch       (slot_pitch),
    .fill_req_valid   (fill_req_valid),
    .fill_req_ready   (fill_req_ready),
    .fill_req_addr    (fill_req_addr),
    .fill_rsp_valid   (fill_rsp_valid),
    .fill_rsp_data    (fill_rsp_data),
    .fill_rsp_error   (fill_rsp_error)
  );

endmodule

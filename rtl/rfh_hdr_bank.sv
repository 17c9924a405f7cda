module rfh_hdr_bank
  import rfh_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,
  input  logic                   flush,

  // S1 from the request crossbar
  input  logic                   s1_valid,
  input  logic [2:0]             s1_port,
  input  logic [38:0]            s1_lookup,

  // S3 outcome: hit or replay
  output logic                   pipe_valid,
  output logic [2:0]             pipe_port,
  output logic [51:0]            pipe_payload,

  // waiter answers
  output logic                   offer_valid,
  output logic [2:0]             offer_port,
  output logic [52:0]            offer_payload,
  input  logic                   offer_pop,

  // fill tracker
  output logic                   bank_idle,
  output logic                   fill_need,
  input  logic                   fill_take,
  output logic [SLOT_BITS-1:0]   line_slot,
  output logic [GEN_BITS-1:0]    line_gen,
  output logic [TILE_Y_BITS-1:0] line_ty,
  output logic [2:0]             line_tx_high,
  input  logic                   line_load,
  input  logic [BEAT_BITS-1:0]   line_data_in,
  input  logic                   resolve_valid,
  input  logic [1:0]             resolve_kind
);

  localparam logic [1:0] KIND_GOOD = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_STALE = 2'd2;
  localparam int WAITERS = 8;

  // S2 and S3 registers
  logic                   s2_valid;
  logic [2:0]             s2_port;
  logic [1:0]             s2_seq;
  logic [SLOT_BITS-1:0]   s2_slot;
  logic [2:0]             s2_tx_high;
  logic [2:0]             s2_tx_low;
  logic [TILE_Y_BITS-1:0] s2_ty;
  logic [GEN_BITS-1:0]    s2_gen;
  logic                   s3_valid;
  logic [2:0]             s3_port;
  logic [1:0]             s3_seq;
  logic [SLOT_BITS-1:0]   s3_slot;
  logic [2:0]             s3_tx_high;
  logic [2:0]             s3_tx_low;
  logic [TILE_Y_BITS-1:0] s3_ty;
  logic [GEN_BITS-1:0]    s3_gen;
  logic [31:0]            s3_header;
  logic [27:0]            s3_tag;
  logic                   s3_line_valid;
  logic                   s3_register_hit;

  // S1 fields
  logic [1:0]             s1_seq;
  logic [SLOT_BITS-1:0]   s1_slot;
  logic [2:0]             s1_tx_high;
  logic [2:0]             s1_tx_low;
  logic [TILE_Y_BITS-1:0] s1_ty;
  logic [GEN_BITS-1:0]    s1_gen;

  // SRAM ports
  logic                   sram_block;
  logic                   tag_enable;
  logic [5:0]             tag_address;
  logic [27:0]            tag_read;
  logic                   data_enable;
  logic [7:0]             data_address;
  logic [63:0]            data_write_word;
  logic [63:0]            data_read;

  // line state
  logic [63:0]            line_valid;
  logic                   fill_busy;
  logic                   fill_sent;
  logic                   line_hold;
  logic                   line_live;
  logic [2:0]             write_count;
  logic                   write_now;
  logic [1:0]             drain_kind;
  logic [BEAT_BITS-1:0]   line_data;
  logic [5:0]             line_index;
  logic                   line_gated_clk;
  logic                   tracker_gated_clk;

  // waiter list
  logic [7:0]             waiter [WAITERS];
  logic [2:0]             waiter_head;
  logic [2:0]             waiter_tail;
  logic [3:0]             waiter_count;
  logic [3:0]             waiter_count_next;
  logic                   waiter_push;
  logic                   waiter_pop;
  logic [7:0]             waiter_first;

  // S3 decision
  logic                   tag_match;
  logic                   hit;
  logic                   line_match;
  logic                   follow;
  logic                   idle;
  logic                   allocate;
  logic                   replay;
  logic                   release_line;

  // S2 helpers
  logic [5:0]             s2_index;
  logic                   s2_register_hit;
  logic [31:0]            s2_register_word;
  logic [31:0]            s2_sram_word;

  assign {s1_seq, s1_slot, s1_tx_high, s1_tx_low, s1_ty, s1_gen} = s1_lookup;

  // S1: read, or write a word of the line register when no lookup comes
  assign line_index = {line_ty[2:0], line_tx_high};
  assign write_now = line_live & (write_count < 3'd4) & !s1_valid;
  assign sram_block = !rst_n | scan_mode;
  assign tag_enable = s1_valid | (write_now & (write_count == 3'd0));
  assign tag_address = s1_valid ? {s1_ty[2:0], s1_tx_high} : line_index;
  assign data_enable = s1_valid | write_now;
  assign data_address = s1_valid ? {s1_ty[2:0], s1_tx_high, s1_tx_low[2:1]} : {line_index, write_count[1:0]};
  assign data_write_word = line_data[64 * write_count[1:0] +: 64];

  rfh_sram_64x28 u_tag (
    .clk        (clk),
    .block      (sram_block),
    .enable     (tag_enable),
    .write      (!s1_valid),
    .address    (tag_address),
    .write_data ({line_gen, line_slot, line_ty[8:3]}),
    .read_data  (tag_read)
  );

  rfh_sram_256x64 u_data (
    .clk        (clk),
    .block      (sram_block),
    .enable     (data_enable),
    .write      (!s1_valid),
    .address    (data_address),
    .write_data (data_write_word),
    .read_data  (data_read)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_port <= s1_port;
    s2_seq <= s1_seq;
    s2_slot <= s1_slot;
    s2_tx_high <= s1_tx_high;
    s2_tx_low <= s1_tx_low;
    s2_ty <= s1_ty;
    s2_gen <= s1_gen;
  end

  // S2: read data arrives; line register compare; valid bit of the same snapshot
  assign s2_index = {s2_ty[2:0], s2_tx_high};
  assign s2_register_hit = line_live & (line_slot == s2_slot) & (line_gen == s2_gen) & (line_ty == s2_ty) & (line_tx_high == s2_tx_high);
  assign s2_register_word = line_data[32 * s2_tx_low +: 32];
  assign s2_sram_word = s2_tx_low[0] ? data_read[63:32] : data_read[31:0];

  always_ff @(posedge clk) begin
    s3_port <= s2_port;
    s3_seq <= s2_seq;
    s3_slot <= s2_slot;
    s3_tx_high <= s2_tx_high;
    s3_tx_low <= s2_tx_low;
    s3_ty <= s2_ty;
    s3_gen <= s2_gen;
    s3_tag <= tag_read;
    s3_header <= s2_register_hit ? s2_register_word : s2_sram_word;
    s3_line_valid <= line_valid[s2_index];
    s3_register_hit <= s2_register_hit;
  end

  // S3: tag compare, hit, wait on the fill, start a fill, or replay
  assign tag_match = s3_tag == {s3_gen, s3_slot, s3_ty[8:3]};
  assign hit = s3_register_hit | (s3_line_valid & tag_match);
  assign line_match = (line_slot == s3_slot) & (line_gen == s3_gen) & (line_ty == s3_ty) & (line_tx_high == s3_tx_high);
  assign follow = (fill_busy | line_live) & line_match & (waiter_count < 4'(WAITERS));
  assign idle = !fill_busy & !line_hold & (waiter_count == '0);
  assign allocate = s3_valid & !hit & !follow & idle;
  assign bank_idle = idle;
  assign waiter_push = s3_valid & !hit & (follow | idle);
  assign replay = s3_valid & !hit & !waiter_push;

  assign pipe_valid = s3_valid & (hit | replay);
  assign pipe_port = s3_port;
  assign pipe_payload = {s3_seq, replay, s3_header, s3_gen};

  // tracker line
  rfh_clock_gate u_tracker_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_mode),
    .gclk        (tracker_gated_clk)
  );

  always_ff @(posedge tracker_gated_clk) begin
    line_slot <= s3_slot;
    line_gen <= s3_gen;
    line_ty <= s3_ty;
    line_tx_high <= s3_tx_high;
  end

  // line register
  rfh_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_mode),
    .gclk        (line_gated_clk)
  );

  always_ff @(posedge line_gated_clk) begin
    line_data <= line_data_in;
  end

  // fill and line state
  assign fill_need = fill_busy & !fill_sent;
  assign release_line = line_hold & ((write_count == 3'd4) | !line_live) & (waiter_count_next == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
      fill_sent <= 1'b0;
      line_hold <= 1'b0;
      line_live <= 1'b0;
      write_count <= '0;
      drain_kind <= KIND_GOOD;
    end else begin
      if (allocate) begin
        fill_busy <= 1'b1;
        fill_sent <= 1'b0;
      end else if (resolve_valid) begin
        fill_busy <= 1'b0;
      end
      if (fill_take) begin
        fill_sent <= 1'b1;
      end
      if (resolve_valid) begin
        drain_kind <= resolve_kind;
      end
      if (resolve_valid && resolve_kind == KIND_GOOD) begin
        line_hold <= 1'b1;
        line_live <= 1'b1;
        write_count <= '0;
      end else begin
        if (release_line) begin
          line_hold <= 1'b0;
        end
        if (release_line || flush) begin
          line_live <= 1'b0;
        end
        if (write_now) begin
          write_count <= write_count + 1'b1;
        end
      end
    end
  end

  // valid bits: cleared when a line starts to be written, set with its last word
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      line_valid <= '0;
    end else if (write_now && write_count == 3'd0) begin
      line_valid[line_index] <= 1'b0;
    end else if (write_now && write_count == 3'd3) begin
      line_valid[line_index] <= 1'b1;
    end
  end

  // waiter list: port, sequence number and header index
  assign waiter_pop = offer_pop;
  assign waiter_count_next = waiter_count + 4'(waiter_push) - 4'(waiter_pop);

  for (genvar i = 0; i < WAITERS; i++) begin : g_waiter
    logic       gated_clk;
    logic [7:0] entry;

    rfh_clock_gate u_gate (
      .clk         (clk),
      .enable      (waiter_push && waiter_tail == 3'(i)),
      .test_enable (scan_mode),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= {s3_port, s3_seq, s3_tx_low};
    end

    assign waiter[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiter_head <= '0;
      waiter_tail <= '0;
      waiter_count <= '0;
    end else begin
      waiter_head <= waiter_head + 3'(waiter_pop);
      waiter_tail <= waiter_tail + 3'(waiter_push);
      waiter_count <= waiter_count_next;
    end
  end

  assign waiter_first = waiter[waiter_head];
  assign offer_valid = (waiter_count != '0) & !fill_busy;
  assign offer_port = waiter_first[7:5];
  assign offer_payload = {waiter_first[4:3], drain_kind == KIND_STALE, drain_kind == KIND_ERROR,
                          drain_kind == KIND_GOOD ? line_data[32 * waiter_first[2:0] +: 32] : 32'b0, line_gen};

endmodule

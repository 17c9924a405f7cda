module rfh_hdr_bank
  import rfh_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,
  input  logic                   flush,
  input  logic                   commit_valid,
  input  logic [SLOT_BITS-1:0]   commit_slot,

  // S1 and S2 of the shared pipeline
  input  logic                   s1_here,
  input  logic [5:0]             s1_index,
  input  logic [1:0]             s1_word,
  output logic [27:0]            tag_read,
  output logic [63:0]            data_read,
  input  logic [5:0]             s2_index,
  output logic                   s2_line_valid,

  // S3 of the shared pipeline
  input  logic                   allocate,
  input  logic                   waiter_push,
  input  logic [SLOT_BITS-1:0]   s3_slot,
  input  logic [GEN_BITS-1:0]    s3_gen,
  input  logic [TILE_Y_BITS-1:0] s3_ty,
  input  logic [2:0]             s3_tx_high,
  input  logic [7:0]             s3_waiter,
  input  logic                   s3_commit,

  // waiter answers
  input  logic                   waiter_pop,
  output logic                   offer_valid,
  output logic [7:0]             waiter_first,
  output logic [1:0]             drain_kind,

  // line state
  output logic                   bank_idle,
  output logic                   line_live,
  output logic                   fill_busy,
  output logic                   waiter_room,
  output logic                   write_hold,
  output logic [SLOT_BITS-1:0]   line_slot,
  output logic [GEN_BITS-1:0]    line_gen,
  output logic [TILE_Y_BITS-1:0] line_ty,
  output logic [2:0]             line_tx_high,
  output logic [BEAT_BITS-1:0]   line_data,

  // fill tracker
  output logic                   fill_need,
  input  logic                   fill_take,
  output logic                   fill_stale,
  input  logic                   fill_drop,
  input  logic                   line_load,
  input  logic [BEAT_BITS-1:0]   line_data_in,
  input  logic                   resolve_valid,
  input  logic [1:0]             resolve_kind
);

  localparam logic [1:0] KIND_GOOD = 2'd0;
  localparam logic [1:0] KIND_STALE = 2'd2;
  localparam int WAITERS = 8;
  localparam logic [3:0] WRITE_WAIT_LIMIT = 4'd15;

  // SRAM ports
  logic                   sram_block;
  logic                   tag_enable;
  logic [5:0]             tag_address;
  logic                   data_enable;
  logic [7:0]             data_address;
  logic [63:0]            data_write_word;

  // line state
  logic [63:0]            line_valid;
  logic                   fill_sent;
  logic                   line_hold;
  logic [2:0]             write_count;
  logic                   write_now;
  logic [5:0]             line_index;
  logic                   line_gated_clk;
  logic                   tracker_gated_clk;
  logic                   release_line;
  logic                   line_stale;
  logic [3:0]             write_wait;

  // waiter list: port, sequence number and header index
  logic [7:0]             waiter [WAITERS];
  logic [2:0]             waiter_head;
  logic [2:0]             waiter_tail;
  logic [3:0]             waiter_count;
  logic [3:0]             waiter_count_next;

  // S1: read, or write a word of the line register when no lookup comes
  assign line_index = {line_ty[2:0], line_tx_high};
  assign write_now = line_live & (write_count < 3'd4) & !s1_here;
  assign sram_block = !rst_n | scan_mode;
  assign tag_enable = s1_here | (write_now & (write_count == 3'd0));
  assign tag_address = s1_here ? s1_index : line_index;
  assign data_enable = s1_here | write_now;
  assign data_address = s1_here ? {s1_index, s1_word} : {line_index, write_count[1:0]};
  assign data_write_word = line_data[64 * write_count[1:0] +: 64];

  rfh_sram_64x28 u_tag (
    .clk        (clk),
    .block      (sram_block),
    .enable     (tag_enable),
    .write      (!s1_here),
    .address    (tag_address),
    .write_data ({line_gen, line_slot, line_ty[8:3]}),
    .read_data  (tag_read)
  );

  rfh_sram_256x64 u_data (
    .clk        (clk),
    .block      (sram_block),
    .enable     (data_enable),
    .write      (!s1_here),
    .address    (data_address),
    .write_data (data_write_word),
    .read_data  (data_read)
  );

  // S2: valid bit of the same snapshot as the SRAM read
  assign s2_line_valid = line_valid[s2_index];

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

  // fill and line state; the fill is stale once its slot has been committed since the miss
  assign fill_need = fill_busy & !fill_sent;
  assign fill_stale = line_stale | (commit_valid & (commit_slot == line_slot));
  assign release_line = line_hold & ((write_count == 3'd4) | !line_live) & (waiter_count_next == '0);
  assign bank_idle = !fill_busy & !line_hold & (waiter_count == '0);
  assign waiter_room = waiter_count < 4'(WAITERS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
      fill_sent <= 1'b0;
      line_stale <= 1'b0;
      line_hold <= 1'b0;
      line_live <= 1'b0;
      write_count <= '0;
      drain_kind <= KIND_GOOD;
    end else begin
      if (allocate) begin
        fill_busy <= 1'b1;
        fill_sent <= 1'b0;
        line_stale <= s3_commit;
      end else begin
        if (resolve_valid || fill_drop) begin
          fill_busy <= 1'b0;
        end
        line_stale <= fill_stale;
      end
      if (fill_take) begin
        fill_sent <= 1'b1;
      end
      if (resolve_valid) begin
        drain_kind <= resolve_kind;
      end else if (fill_drop) begin
        drain_kind <= KIND_STALE;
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

  // write-back wait: a bank loaded in every cycle leaves no cycle for the write-back, so after
  // WRITE_WAIT_LIMIT cycles the checker passes no lookup to the bank until the 4 words are written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_wait <= '0;
    end else if (resolve_valid && resolve_kind == KIND_GOOD) begin
      write_wait <= '0;
    end else if (write_wait != WRITE_WAIT_LIMIT && line_live && write_count < 3'd4) begin
      write_wait <= write_wait + 1'b1;
    end
  end

  assign write_hold = line_live & (write_count < 3'd4) & (write_wait == WRITE_WAIT_LIMIT);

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

  // waiter list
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
      entry <= s3_waiter;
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

endmodule

module rfh_hdr_pipeline
  import rfh_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // S1 from the checker
  input  logic                                 s1_valid,
  input  logic [2:0]                           s1_port,
  input  logic [HDR_SEQ_BITS-1:0]              s1_seq,
  input  logic [SLOT_BITS-1:0]                 s1_slot,
  input  logic [TILE_X_BITS-1:0]               s1_tx,
  input  logic [TILE_Y_BITS-1:0]               s1_ty,
  input  logic [GEN_BITS-1:0]                  s1_gen,
  input  logic                                 s1_stale,
  output logic [BANKS-1:0]                     s1_here,
  output logic [5:0]                           s1_index,
  output logic [1:0]                           s1_word,

  // S2: SRAM read data and valid bits of the banks
  input  logic [BANKS-1:0][27:0]               tag_read,
  input  logic [BANKS-1:0][63:0]               data_read,
  output logic [5:0]                           s2_index,
  input  logic [BANKS-1:0]                     s2_line_valid,

  // commits of the frame table
  input  logic                                 commit_valid,
  input  logic [SLOT_BITS-1:0]                 commit_slot,

  // fill entries
  input  logic [HDR_FILLS-1:0]                 joinable,
  input  logic [HDR_FILLS-1:0]                 live,
  input  logic [HDR_FILLS-1:0]                 waiter_room,
  input  logic [HDR_FILLS-1:0][HDR_LINE_BITS-1:0] entry_line,
  input  logic [HDR_BUFFERS-1:0][BEAT_BITS-1:0] line_data,
  input  logic [HDR_FILLS-1:0][HDR_BUFFER_BITS-1:0] entry_buffer,
  input  logic [HDR_FILLS-1:0]                 free_first,
  input  logic                                 free_any,
  input  logic                                 free_two,

  // waiter answers
  input  logic                                 drain_valid,
  output logic                                 drain_go,
  input  logic [2:0]                           drain_port,
  input  logic [HDR_SEQ_BITS-1:0]              drain_seq,
  input  logic [2:0]                           drain_tx_low,
  input  logic [HDR_FILL_BITS-1:0]             drain_entry,
  input  logic [HDR_BUFFER_BITS-1:0]           drain_buffer,
  output logic                                 drain_done,
  output logic [HDR_FILL_BITS-1:0]             drain_done_entry,
  input  logic [HDR_FILLS-1:0][1:0]            drain_kind,

  // S3 outcome in the fill entries
  output logic                                 allocate,
  output logic [HDR_FILLS-1:0]                 waiter_push,
  output logic [HDR_LINE_BITS-1:0]             s3_line,
  output logic [HDR_WAITER_BITS-1:0]           s3_waiter,
  output logic                                 s3_commit,

  // turns of the ports with parked lookups
  input  logic [PORTS-1:0]                     parked_any,
  output logic [PORTS-1:0]                     port_release,

  // S4: answers to the stubs
  output logic [PORTS-1:0]                     answer_valid,
  output logic [HDR_SEQ_BITS-1:0]              answer_seq,
  output logic                                 answer_replay,
  output logic                                 answer_park,
  output logic                                 answer_error,
  output logic [31:0]                          answer_header
);

  localparam int FILLS = HDR_FILLS;
  localparam int INDEX_BITS = HDR_FILL_BITS;
  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_STALE = 2'd2;
  localparam logic [4:0] TURN_LIMIT = 5'd31;

  // S2 registers
  logic                   s2_valid;
  logic [2:0]             s2_port;
  logic [HDR_SEQ_BITS-1:0] s2_seq;
  logic [SLOT_BITS-1:0]   s2_slot;
  logic [TILE_X_BITS-1:0] s2_tx;
  logic [TILE_Y_BITS-1:0] s2_ty;
  logic [GEN_BITS-1:0]    s2_gen;
  logic                   s2_stale;

  // S2 helpers
  logic [2:0]             s2_bank;
  logic [HDR_LINE_BITS-1:0] s2_line;
  logic                   s2_same_as_s3;
  logic [HDR_LINE_BITS-1:0] s1_line;
  logic [FILLS-1:0]       s1_line_match;
  logic [FILLS-1:0]       s2_line_match;
  logic [FILLS-1:0]       s2_early_match;
  logic [FILLS-1:0]       s2_allocated;
  logic                   s2_same_as_allocated;
  logic [FILLS-1:0]       s2_match;
  logic [FILLS-1:0]       s2_live_match;
  logic [HDR_BUFFER_BITS-1:0] s2_live_buffer;
  logic [63:0]            s2_data;

  // S3 registers
  logic                   s3_valid;
  logic                   s3_drain;
  logic [2:0]             s3_port;
  logic [HDR_SEQ_BITS-1:0] s3_seq;
  logic [SLOT_BITS-1:0]   s3_slot;
  logic [GEN_BITS-1:0]    s3_gen;
  logic [TILE_Y_BITS-1:0] s3_ty;
  logic [5:0]             s3_tx_high;
  logic [2:0]             s3_tx_low;
  logic [7:0]             s3_word_select;
  logic [HDR_BUFFERS-1:0][31:0] s3_buffer_words;
  logic [INDEX_BITS-1:0]  s3_entry;
  logic [HDR_BUFFER_BITS-1:0] s3_buffer;
  logic [31:0]            s3_sram_word;
  logic                   s3_tag_match;
  logic                   s3_line_valid;
  logic                   s3_register_hit;
  logic [FILLS-1:0]       s3_match;
  logic [1:0]             s3_kind;
  logic                   s3_stale;
  logic [31:0]            s3_line_word;
  logic [31:0]            s3_header;

  // S3 decision
  logic                   hit;
  logic [FILLS-1:0]       follow_entry;
  logic                   tracked;
  logic                   follow;
  logic                   turn_mine;
  logic                   room_for_new;
  logic                   push;
  logic                   replay;

  // turns
  logic                   turn_valid;
  logic [PORTS-1:0]       turn_port;
  logic [PORTS-1:0]       turn_pick;
  logic [4:0]             turn_time;

  // S1
  for (genvar b = 0; b < BANKS; b++) begin : g_s1
    assign s1_here[b] = s1_valid & (s1_tx[5:3] == 3'(b));
  end

  assign s1_index = {s1_ty[2:0], s1_tx[8:6]};
  assign s1_word = s1_tx[2:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_port <= s1_port;
    s2_seq <= s1_seq;
    s2_slot <= s1_slot;
    s2_tx <= s1_tx;
    s2_ty <= s1_ty;
    s2_gen <= s1_gen;
    s2_stale <= s1_stale | (commit_valid & (commit_slot == s1_slot));
  end

  // S2: tag compare, and the line against every fill entry; the entry that S3 allocates now is the line in S3
  assign s2_bank = s2_tx[5:3];
  assign s2_index = {s2_ty[2:0], s2_tx[8:6]};
  assign s2_line = {s2_slot, s2_ty, s2_tx[8:3]};
  assign s3_line = {s3_slot, s3_ty, s3_tx_high};
  assign s2_same_as_s3 = s2_line == s3_line;

  // The lookup's line is compared with the entries' lines in S1 already. An entry allocated in that cycle took
  // its line at the cycle's end, so for it the compare with the line that S3 allocated stands in.
  assign s1_line = {s1_slot, s1_ty, s1_tx[8:3]};

  for (genvar p = 0; p < FILLS; p++) begin : g_early
    assign s1_line_match[p] = entry_line[p] == s1_line;
  end

  always_ff @(posedge clk) begin
    s2_early_match <= s1_line_match;
    s2_allocated <= allocate ? free_first : '0;
    s2_same_as_allocated <= s1_line == s3_line;
  end

  assign s2_line_match = (s2_early_match & ~s2_allocated) | (s2_allocated & {FILLS{s2_same_as_allocated}});

  for (genvar p = 0; p < FILLS; p++) begin : g_match
    assign s2_match[p] = (joinable[p] & s2_line_match[p]) | (allocate & free_first[p] & s2_same_as_s3);
  end

  assign s2_live_match = s2_match & live;

  always_comb begin
    s2_live_buffer = '0;
    for (int p = 0; p < FILLS; p++) begin
      s2_live_buffer = s2_live_buffer | ({HDR_BUFFER_BITS{s2_live_match[p]}} & entry_buffer[p]);
    end
  end

  assign s2_data = data_read[s2_bank];

  // waiter answers take the slot of a missing lookup
  assign drain_go = !s2_valid & drain_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_drain <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_drain <= drain_go;
    end
  end

  always_ff @(posedge clk) begin
    s3_port <= s2_valid ? s2_port : drain_port;
    s3_seq <= s2_valid ? s2_seq : drain_seq;
    s3_tx_low <= s2_valid ? s2_tx[2:0] : drain_tx_low;
    s3_word_select <= 8'b1 << (s2_valid ? s2_tx[2:0] : drain_tx_low);
    s3_entry <= drain_entry;
    s3_buffer <= s2_valid ? s2_live_buffer : drain_buffer;
    s3_slot <= s2_slot;
    s3_gen <= s2_gen;
    s3_ty <= s2_ty;
    s3_tx_high <= s2_tx[8:3];
    s3_sram_word <= s2_tx[0] ? s2_data[63:32] : s2_data[31:0];
    s3_tag_match <= tag_read[s2_bank] == {s2_gen, s2_slot, s2_ty[8:3]};
    s3_line_valid <= s2_line_valid[s2_bank];
    // the fill entries hold no generation, so a lookup whose slot was committed since its check hits no entry
    s3_register_hit <= |s2_live_match & !s2_stale & !(commit_valid & (commit_slot == s2_slot));
    s3_match <= s2_match;
    s3_stale <= s2_stale | (commit_valid & (commit_slot == s2_slot));
    turn_mine <= turn_valid ? turn_port[s2_port] : turn_pick[s2_port];
  end

  // S3: the header word of a live line, from the buffer that S2 matched or the waiter's line is in. A buffer is
  // taken by another line at the earliest in the cycle after its entry is freed or gives it up, and a waiter
  // answered after that is replayed, so the buffer read in S3 still holds that line.
  assign s3_kind = drain_kind[s3_entry];
  // the word is chosen in every buffer by a one-hot select from a register, and the buffer after it
  always_comb begin
    for (int k = 0; k < HDR_BUFFERS; k++) begin
      s3_buffer_words[k] = '0;
      for (int w = 0; w < 8; w++) begin
        s3_buffer_words[k] = s3_buffer_words[k] | ({32{s3_word_select[w]}} & line_data[k][32 * w +: 32]);
      end
    end
  end

  assign s3_line_word = s3_buffer_words[s3_buffer];
  assign drain_done = s3_drain;
  assign drain_done_entry = s3_entry;
  assign s3_header = (s3_register_hit | s3_drain) ? s3_line_word : s3_sram_word;

  // S3: hit, join a fill, start a fill, or replay. A miss whose slot was committed after its watermark check
  // is replayed, so that no fill reads the new frame's table for a row that has not passed its watermark. While
  // a port has the turn, the last free entry is kept for it. The turn's port is compared in S2 with the turn of
  // the next cycle.
  assign hit = s3_register_hit | (s3_line_valid & s3_tag_match);
  assign follow_entry = s3_match & joinable;
  assign tracked = |follow_entry;
  assign follow = |(follow_entry & waiter_room);
  assign room_for_new = free_any & (!turn_valid | turn_mine | free_two);
  assign push = s3_valid & !hit & !s3_stale & (follow | (!tracked & room_for_new));
  assign allocate = push & !tracked;
  assign waiter_push = !push ? '0 : (tracked ? follow_entry : free_first);
  assign replay = s3_valid & !hit & !push;
  assign s3_waiter = {s3_port, s3_seq, s3_tx_low};
  assign s3_commit = commit_valid & (commit_slot == s3_slot);

  // Turns over the ports with parked lookups, in round-robin order. A turn releases its port's parked lookups
  // while an entry is free, and ends when the port starts a fill or after TURN_LIMIT cycles with a free entry.
  rfh_hdr_arbiter #(
    .WIDTH (PORTS)
  ) u_turn_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .advance (!turn_valid),
    .request (parked_any),
    .grant   (turn_pick),
    .wrap    ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_valid <= 1'b0;
      turn_port <= '0;
      turn_time <= '0;
    end else if (!turn_valid) begin
      turn_valid <= |parked_any;
      turn_port <= turn_pick;
      turn_time <= '0;
    end else if ((allocate && turn_mine) || turn_time == TURN_LIMIT) begin
      turn_valid <= 1'b0;
    end else if (free_any) begin
      turn_time <= turn_time + 1'b1;
    end
  end

  assign port_release = (turn_valid & free_any) ? turn_port : '0;

  // S4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= '0;
    end else begin
      for (int k = 0; k < PORTS; k++) begin
        answer_valid[k] <= ((s3_valid & (hit | replay)) | s3_drain) & (s3_port == 3'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    answer_seq <= s3_seq;
    answer_replay <= replay | (s3_drain & (s3_kind == KIND_STALE));
    answer_park <= replay & !s3_stale;
    answer_error <= s3_drain & (s3_kind == KIND_ERROR);
    answer_header <= s3_header;
  end

endmodule

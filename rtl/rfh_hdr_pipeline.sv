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
  input  logic [1:0]                           s1_seq,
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

  // bank state
  input  logic [BANKS-1:0]                     bank_idle,
  input  logic [BANKS-1:0]                     line_live,
  input  logic [BANKS-1:0]                     fill_busy,
  input  logic [BANKS-1:0]                     waiter_room,
  input  logic [BANKS-1:0][SLOT_BITS-1:0]      line_slot,
  input  logic [BANKS-1:0][GEN_BITS-1:0]       line_gen,
  input  logic [BANKS-1:0][TILE_Y_BITS-1:0]    line_ty,
  input  logic [BANKS-1:0][2:0]                line_tx_high,
  input  logic [BANKS-1:0][BEAT_BITS-1:0]      line_data,
  input  logic [BANKS-1:0]                     offer_valid,
  input  logic [BANKS-1:0][7:0]                waiter_first,
  input  logic [BANKS-1:0][1:0]                drain_kind,

  // S3 outcome in the banks
  output logic [BANKS-1:0]                     allocate,
  output logic [BANKS-1:0]                     waiter_push,
  output logic [BANKS-1:0]                     waiter_pop,
  output logic [SLOT_BITS-1:0]                 s3_slot,
  output logic [GEN_BITS-1:0]                  s3_gen,
  output logic [TILE_Y_BITS-1:0]               s3_ty,
  output logic [2:0]                           s3_tx_high,
  output logic [7:0]                           s3_waiter,
  output logic                                 s3_commit,

  // S4: answers to the stubs
  output logic [PORTS-1:0]                     answer_valid,
  output logic [1:0]                           answer_seq,
  output logic                                 answer_replay,
  output logic                                 answer_park,
  output logic                                 answer_error,
  output logic [31:0]                          answer_header
);

  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_STALE = 2'd2;
  localparam int LINE_BITS = SLOT_BITS + GEN_BITS + TILE_Y_BITS + 3;

  // S2 registers
  logic                   s2_valid;
  logic [2:0]             s2_port;
  logic [1:0]             s2_seq;
  logic [SLOT_BITS-1:0]   s2_slot;
  logic [TILE_X_BITS-1:0] s2_tx;
  logic [TILE_Y_BITS-1:0] s2_ty;
  logic [GEN_BITS-1:0]    s2_gen;
  logic                   s2_stale;

  // S2 helpers
  logic [2:0]             s2_bank;
  logic [LINE_BITS-1:0]   s2_line;
  logic [LINE_BITS-1:0]   s3_line;
  logic                   s2_line_match;
  logic                   s2_register_hit;
  logic [63:0]            s2_data;
  logic [31:0]            s2_sram_word;

  // waiter answer in a cycle without a lookup in S2
  logic                   drain_go;
  logic [BANKS-1:0]       drain_grant;
  logic [2:0]             drain_bank;
  logic [7:0]             drain_waiter;
  logic [2:0]             read_bank;
  logic [2:0]             read_word;
  logic [31:0]            line_word;

  // S3 registers
  logic                   s3_valid;
  logic                   s3_drain;
  logic [2:0]             s3_port;
  logic [1:0]             s3_seq;
  logic [2:0]             s3_bank;
  logic [2:0]             s3_tx_low;
  logic [31:0]            s3_header;
  logic                   s3_tag_match;
  logic                   s3_line_valid;
  logic                   s3_register_hit;
  logic                   s3_line_match;
  logic [1:0]             s3_kind;
  logic                   s3_stale;

  // S3 decision
  logic                   hit;
  logic                   follow;
  logic                   push;
  logic                   replay;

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

  // S2: tag compare and line register compare; the tracker of a bank that allocates now is the line in S3
  assign s2_bank = s2_tx[5:3];
  assign s2_index = {s2_ty[2:0], s2_tx[8:6]};
  assign s2_line = {s2_slot, s2_gen, s2_ty, s2_tx[8:6]};
  assign s3_line = {s3_slot, s3_gen, s3_ty, s3_tx_high};
  assign s2_line_match = allocate[s2_bank] ? (s2_line == s3_line) :
                         (s2_line == {line_slot[s2_bank], line_gen[s2_bank], line_ty[s2_bank], line_tx_high[s2_bank]});
  assign s2_register_hit = line_live[s2_bank] & s2_line_match;
  assign s2_data = data_read[s2_bank];
  assign s2_sram_word = s2_tx[0] ? s2_data[63:32] : s2_data[31:0];

  // waiter answers take the slot of a missing lookup
  assign drain_go = !s2_valid & (|offer_valid);

  rfh_hdr_arbiter #(
    .WIDTH (BANKS)
  ) u_drain_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .advance (drain_go),
    .request (offer_valid),
    .grant   (drain_grant)
  );

  always_comb begin
    drain_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (drain_grant[b]) begin
        drain_bank = 3'(b);
      end
    end
  end

  assign waiter_pop = drain_go ? drain_grant : '0;
  assign drain_waiter = waiter_first[drain_bank];

  // one read port on the line registers
  assign read_bank = s2_valid ? s2_bank : drain_bank;
  assign read_word = s2_valid ? s2_tx[2:0] : drain_waiter[2:0];
  assign line_word = line_data[read_bank][32 * read_word +: 32];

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
    s3_port <= s2_valid ? s2_port : drain_waiter[7:5];
    s3_seq <= s2_valid ? s2_seq : drain_waiter[4:3];
    s3_kind <= drain_kind[drain_bank];
    s3_bank <= s2_bank;
    s3_slot <= s2_slot;
    s3_gen <= s2_gen;
    s3_ty <= s2_ty;
    s3_tx_high <= s2_tx[8:6];
    s3_tx_low <= s2_tx[2:0];
    s3_header <= (s2_register_hit | !s2_valid) ? line_word : s2_sram_word;
    s3_tag_match <= tag_read[s2_bank] == {s2_gen, s2_slot, s2_ty[8:3]};
    s3_line_valid <= s2_line_valid[s2_bank];
    s3_register_hit <= s2_register_hit;
    s3_line_match <= s2_line_match;
    s3_stale <= s2_stale | (commit_valid & (commit_slot == s2_slot));
  end

  // S3: hit, wait on the fill, start a fill, or replay; a miss whose slot was committed after its watermark
  // check is replayed, so that no fill reads the new frame's table for a row that has not passed its watermark
  assign hit = s3_register_hit | (s3_line_valid & s3_tag_match);
  assign follow = (fill_busy[s3_bank] | line_live[s3_bank]) & s3_line_match & waiter_room[s3_bank];
  assign push = s3_valid & !hit & !s3_stale & (follow | bank_idle[s3_bank]);
  assign replay = s3_valid & !hit & !push;
  assign s3_waiter = {s3_port, s3_seq, s3_tx_low};
  assign s3_commit = commit_valid & (commit_slot == s3_slot);

  for (genvar b = 0; b < BANKS; b++) begin : g_s3
    assign waiter_push[b] = push & (s3_bank == 3'(b));
    assign allocate[b] = waiter_push[b] & !follow;
  end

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
    answer_park <= replay;
    answer_error <= s3_drain & (s3_kind == KIND_ERROR);
    answer_header <= s3_header;
  end

endmodule

module rfh_hdr_checker
  import rfh_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [PORTS-1:0]                    port_ready,

  // offers of the stubs, and a turn for the waiter answers
  input  logic [PORTS-1:0]                    offer_valid,
  input  logic [PORTS-1:0][HDR_SEQ_BITS-1:0]  offer_seq,
  input  logic [PORTS-1:0][SLOT_BITS+TILE_X_BITS+TILE_Y_BITS-1:0] offer_lookup,
  input  logic                                drain_request,
  input  logic                                drain_urgent,

  // slot state
  input  logic [SLOTS-1:0][COUNT_BITS-1:0]    slot_count,
  input  logic [SLOTS-1:0][COUNT_BITS-1:0]    slot_height,
  input  logic [SLOTS-1:0][GEN_BITS-1:0]      slot_gen,
  input  logic                                commit_valid,
  input  logic [SLOT_BITS-1:0]                commit_slot,

  // result to the stub in the check
  output logic [PORTS-1:0]                    check_valid,
  output logic                                check_pass,
  output logic                                check_error,
  output logic                                check_stayed,
  output logic [GEN_BITS-1:0]                 check_gen,

  // S1: the lookup that passed, to its bank
  output logic                                s1_valid,
  output logic [2:0]                          s1_port,
  output logic [HDR_SEQ_BITS-1:0]             s1_seq,
  output logic [SLOT_BITS-1:0]                s1_slot,
  output logic [TILE_X_BITS-1:0]              s1_tx,
  output logic [TILE_Y_BITS-1:0]              s1_ty,
  output logic [GEN_BITS-1:0]                 s1_gen,
  output logic                                s1_stale
);

  localparam int LOOKUP_BITS = SLOT_BITS + TILE_X_BITS + TILE_Y_BITS;

  logic [PORTS-1:0]       grant;
  logic                   wrap;
  logic                   drain_turn;
  logic                   drain_last;
  logic [HDR_SEQ_BITS-1:0] seq_next;
  logic [LOOKUP_BITS-1:0] lookup_next;
  logic [2:0]             port_next;
  logic [2:0]             check_port;
  logic [HDR_SEQ_BITS-1:0] check_seq;
  logic [SLOT_BITS-1:0]   check_slot;
  logic [TILE_X_BITS-1:0] check_tx;
  logic [TILE_Y_BITS-1:0] check_ty;
  logic [COUNT_BITS-1:0]  count;
  logic [COUNT_BITS-1:0]  height;

  // Round-robin over the stubs, with a turn for the waiter answers at the end of a round, which leaves the answer
  // bus a free cycle. The drain turn leaves the stub pointer where it was, so that drains never hand the next
  // grant to the lowest-numbered port.
  rfh_hdr_arbiter #(
    .WIDTH (PORTS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .advance (!drain_turn),
    .request (offer_valid),
    .grant   (grant),
    .wrap    (wrap)
  );

  // While every spare line buffer is taken, waiter answers go ahead of new lookups, so that their buffers are freed
  assign drain_turn = drain_request & (!(|offer_valid) | (wrap & !drain_last) | drain_urgent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_last <= 1'b0;
    end else begin
      drain_last <= drain_turn;
    end
  end

  always_comb begin
    seq_next = '0;
    lookup_next = '0;
    port_next = '0;
    for (int k = 0; k < PORTS; k++) begin
      seq_next = seq_next | ({HDR_SEQ_BITS{grant[k]}} & offer_seq[k]);
      lookup_next = lookup_next | ({LOOKUP_BITS{grant[k]}} & offer_lookup[k]);
      port_next = port_next | ({3{grant[k]}} & 3'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= drain_turn ? '0 : grant;
    end
  end

  always_ff @(posedge clk) begin
    check_port <= port_next;
    check_seq <= seq_next;
    {check_slot, check_tx, check_ty} <= lookup_next;
  end

  // watermark check against the slot of this cycle; a bank that must write its line register back takes no
  // lookup, and the stub offers the lookup again
  assign count = slot_count[check_slot];
  assign height = slot_height[check_slot];
  assign check_gen = slot_gen[check_slot];
  assign check_error = check_ty >= height;
  assign check_pass = !check_error & (check_ty < count);

  // a lookup that neither passed nor failed stays in its stub; the stubs' offers of the next cycle choose by this
  // register, so that the compare ends here and not across the die
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_stayed <= 1'b0;
    end else begin
      check_stayed <= !check_pass & !check_error;
    end
  end

  // S1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= |(check_valid & port_ready) & check_pass;
    end
  end

  always_ff @(posedge clk) begin
    s1_port <= check_port;
    s1_seq <= check_seq;
    s1_slot <= check_slot;
    s1_tx <= check_tx;
    s1_ty <= check_ty;
    s1_gen <= check_gen;
    s1_stale <= commit_valid & (commit_slot == check_slot);
  end

endmodule

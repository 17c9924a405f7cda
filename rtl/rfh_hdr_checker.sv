module rfh_hdr_checker
  import rfh_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [PORTS-1:0]                    port_ready,

  // offers of the stubs, and a turn for the waiter answers
  input  logic [PORTS-1:0]                    offer_valid,
  input  logic [PORTS-1:0][1:0]               offer_seq,
  input  logic [PORTS-1:0][SLOT_BITS+TILE_X_BITS+TILE_Y_BITS-1:0] offer_lookup,
  input  logic                                drain_request,

  // slot state
  input  logic [SLOTS-1:0][COUNT_BITS-1:0]    slot_count,
  input  logic [SLOTS-1:0][COUNT_BITS-1:0]    slot_height,
  input  logic [SLOTS-1:0][GEN_BITS-1:0]      slot_gen,

  // result to the stub in the check
  output logic [PORTS-1:0]                    check_valid,
  output logic [1:0]                          check_seq,
  output logic                                check_pass,
  output logic                                check_error,
  output logic [GEN_BITS-1:0]                 check_gen,

  // S1: the lookup that passed, to its bank
  output logic                                s1_valid,
  output logic [2:0]                          s1_port,
  output logic [1:0]                          s1_seq,
  output logic [SLOT_BITS-1:0]                s1_slot,
  output logic [TILE_X_BITS-1:0]              s1_tx,
  output logic [TILE_Y_BITS-1:0]              s1_ty,
  output logic [GEN_BITS-1:0]                 s1_gen
);

  localparam int LOOKUP_BITS = SLOT_BITS + TILE_X_BITS + TILE_Y_BITS;

  logic [PORTS:0]         grant;
  logic [1:0]             seq_next;
  logic [LOOKUP_BITS-1:0] lookup_next;
  logic [2:0]             port_next;
  logic [2:0]             check_port;
  logic [SLOT_BITS-1:0]   check_slot;
  logic [TILE_X_BITS-1:0] check_tx;
  logic [TILE_Y_BITS-1:0] check_ty;
  logic [COUNT_BITS-1:0]  count;
  logic [COUNT_BITS-1:0]  height;

  // round-robin over the stubs; the last turn leaves a bubble in which a waiter can be answered
  rfh_hdr_arbiter #(
    .WIDTH (PORTS + 1)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .advance (1'b1),
    .request ({drain_request, offer_valid}),
    .grant   (grant)
  );

  always_comb begin
    seq_next = '0;
    lookup_next = '0;
    port_next = '0;
    for (int k = 0; k < PORTS; k++) begin
      seq_next = seq_next | ({2{grant[k]}} & offer_seq[k]);
      lookup_next = lookup_next | ({LOOKUP_BITS{grant[k]}} & offer_lookup[k]);
      port_next = port_next | ({3{grant[k]}} & 3'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= grant[PORTS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    check_port <= port_next;
    check_seq <= seq_next;
    {check_slot, check_tx, check_ty} <= lookup_next;
  end

  // watermark check against the slot of this cycle
  assign count = slot_count[check_slot];
  assign height = slot_height[check_slot];
  assign check_gen = slot_gen[check_slot];
  assign check_error = check_ty >= height;
  assign check_pass = !check_error & (check_ty < count);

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
  end

endmodule

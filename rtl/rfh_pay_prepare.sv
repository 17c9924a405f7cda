module rfh_pay_prepare
  import rfh_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // raw requests of the stubs
  input  logic [PORTS-1:0]                      raw_valid,
  input  logic [PORTS-1:0][SLOT_BITS-1:0]       raw_slot,
  input  logic [PORTS-1:0][GEN_BITS-1:0]        raw_gen,
  input  logic [PORTS-1:0][OFFSET_BITS-1:0]     raw_offset,
  input  logic [PORTS-1:0][SIZE_BITS-1:0]       raw_beats,
  output logic [PORTS-1:0]                      raw_take,

  // frame table
  input  logic [SLOTS-1:0][ADDR_BITS-1:0]       slot_payload_base,
  input  logic [SLOTS-1:0][GEN_BITS-1:0]        slot_gen,

  // prepared request, to the stub that owns it
  output logic [PORTS-1:0]                      prepared_valid,
  output logic                                  prepared_error,
  output logic [ADDR_BITS-6:0]                  prepared_address,
  output logic [SIZE_BITS-1:0]                  prepared_beats,
  output logic                                  prepared_split,
  output logic [SIZE_BITS-1:0]                  prepared_first_length,
  output logic [SIZE_BITS-1:0]                  prepared_second_length,
  output logic [ADDR_BITS-13:0]                 prepared_second_page
);

  localparam int BEAT_ADDRESS_BITS = ADDR_BITS - 5;

  logic [SLOT_BITS-1:0]         take_slot;
  logic [GEN_BITS-1:0]          take_gen;
  logic [OFFSET_BITS-1:0]       take_offset;
  logic [SIZE_BITS-1:0]         take_beats;
  logic [PORTS-1:0]             take_request;
  logic [PORTS-1:0]             take_port;

  logic [PORTS-1:0]             lookup_port;
  logic [SLOT_BITS-1:0]         lookup_slot;
  logic [GEN_BITS-1:0]          lookup_gen;
  logic [OFFSET_BITS-1:0]       lookup_offset;
  logic [SIZE_BITS-1:0]         lookup_beats;

  logic [PORTS-1:0]             add_port;
  logic [BEAT_ADDRESS_BITS-1:0] add_base;
  logic                         add_match;
  logic [OFFSET_BITS-1:0]       add_offset;
  logic [SIZE_BITS-1:0]         add_beats;

  logic [PORTS-1:0]             split_port;
  logic [BEAT_ADDRESS_BITS-1:0] split_address;
  logic                         split_match;
  logic [SIZE_BITS-1:0]         split_beats;
  logic [7:0]                   page_end;

  // One request a cycle from the stubs. The take goes back from lookup_port, a cycle after the grant, so
  // that no path runs from one stub through the arbiter into another. A port granted in the cycle before
  // still shows its request and is left out.
  assign take_request = raw_valid & ~lookup_port;

  rfh_pay_round_robin #(.WIDTH(PORTS)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (take_request),
    .served  (take_port),
    .grant   (take_port)
  );

  always_comb begin
    take_slot = '0;
    take_gen = '0;
    take_offset = '0;
    take_beats = '0;
    for (int k = 0; k < PORTS; k++) begin
      take_slot |= take_port[k] ? raw_slot[k] : '0;
      take_gen |= take_port[k] ? raw_gen[k] : '0;
      take_offset |= take_port[k] ? raw_offset[k] : '0;
      take_beats |= take_port[k] ? raw_beats[k] : '0;
    end
  end

  assign raw_take = lookup_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_port <= '0;
      add_port <= '0;
      split_port <= '0;
    end else begin
      lookup_port <= take_port;
      add_port <= lookup_port;
      split_port <= add_port;
    end
  end

  always_ff @(posedge clk) begin
    lookup_slot <= take_slot;
    lookup_gen <= take_gen;
    lookup_offset <= take_offset;
    lookup_beats <= take_beats;
  end

  // slot lookup and generation check
  always_ff @(posedge clk) begin
    add_base <= slot_payload_base[lookup_slot][ADDR_BITS-1:5];
    add_match <= slot_gen[lookup_slot] == lookup_gen;
    add_offset <= lookup_offset;
    add_beats <= lookup_beats;
  end

  // payload address in beats
  always_ff @(posedge clk) begin
    split_address <= add_base + BEAT_ADDRESS_BITS'(add_offset);
    split_match <= add_match;
    split_beats <= add_beats;
  end

  // 4 KB split: a page holds 128 beats
  assign page_end = {1'b0, split_address[6:0]} + 8'(split_beats);

  assign prepared_valid = split_port;
  assign prepared_error = ~split_match;
  assign prepared_address = split_address;
  assign prepared_beats = split_beats;
  assign prepared_split = page_end > 8'd128;
  assign prepared_first_length = prepared_split ? SIZE_BITS'(7'd127 - split_address[6:0]) : split_beats - SIZE_BITS'(1);
  assign prepared_second_length = SIZE_BITS'(page_end - 8'd129);
  assign prepared_second_page = split_address[BEAT_ADDRESS_BITS-1:7] + 1'b1;

endmodule

module rfh_hdr_stub
  import rfh_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_mode,
  input  logic                               port_ready,
  input  logic                               port_grant,
  output logic                               port_idle,

  // partition pins
  input  logic                               req_valid,
  output logic                               req_ready,
  input  logic [SLOT_BITS-1:0]               req_slot,
  input  logic [TILE_X_BITS-1:0]             req_tx,
  input  logic [TILE_Y_BITS-1:0]             req_ty,
  output logic                               rsp_valid,
  output logic [31:0]                        rsp_header,
  output logic [GEN_BITS-1:0]                rsp_gen,
  output logic                               rsp_error,

  // shared watermark checker
  output logic                               offer_valid,
  output logic [1:0]                         offer_seq,
  output logic [SLOT_BITS+TILE_X_BITS+TILE_Y_BITS-1:0] offer_lookup,
  input  logic                               check_valid,
  input  logic [1:0]                         check_seq,
  input  logic                               check_pass,
  input  logic                               check_error,
  input  logic [GEN_BITS-1:0]                check_gen,
  input  logic [7:0]                         bank_idle,

  // answers of the bank pipeline
  input  logic                               answer_valid,
  input  logic [1:0]                         answer_seq,
  input  logic                               answer_replay,
  input  logic                               answer_park,
  input  logic                               answer_error,
  input  logic [31:0]                        answer_header
);

  localparam int ENTRIES = 4;
  localparam int LOOKUP_BITS = SLOT_BITS + TILE_X_BITS + TILE_Y_BITS;

  typedef enum logic [1:0] {
    FREE,
    WAIT,
    SENT,
    DONE
  } entry_state_t;

  // entries: the lookup in the low word until it is answered, then the header
  entry_state_t           state [ENTRIES];
  entry_state_t           state_next [ENTRIES];
  logic                   drop [ENTRIES];
  logic                   drop_next [ENTRIES];
  logic                   parked [ENTRIES];
  logic                   parked_next [ENTRIES];
  logic                   error [ENTRIES];
  logic                   error_next [ENTRIES];
  logic [31:0]            low [ENTRIES];
  logic [GEN_BITS-1:0]    gen [ENTRIES];
  logic                   accept_here [ENTRIES];
  logic                   answer_here [ENTRIES];
  logic                   check_here [ENTRIES];
  logic [1:0]             head;
  logic [1:0]             tail;
  logic [2:0]             used;
  logic [2:0]             used_next;
  logic                   accept;
  logic                   take_head;

  // oldest waiting entry
  logic                   found;
  logic [1:0]             oldest;
  logic [1:0]             scan_index;

  assign accept = req_valid & req_ready & port_ready;

  always_comb begin
    found = 1'b0;
    oldest = head;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      scan_index = head + 2'(i);
      if (state[scan_index] == WAIT) begin
        found = 1'b1;
        oldest = scan_index;
      end
    end
  end

  // one check at a time; a parked lookup holds back the younger ones
  assign offer_valid = found & !parked[oldest] & port_ready & !check_valid;
  assign offer_seq = oldest;
  assign offer_lookup = low[oldest][LOOKUP_BITS-1:0];

  // entry updates; a lookup replayed by a busy bank is parked until that bank is idle, so replays cannot
  // keep the bank from writing its line register
  assign take_head = state[head] == DONE;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      accept_here[i] = accept & (tail == 2'(i));
      check_here[i] = check_valid & port_ready & (check_seq == 2'(i));
      answer_here[i] = answer_valid & (answer_seq == 2'(i));

      state_next[i] = state[i];
      drop_next[i] = drop[i];
      parked_next[i] = parked[i] & !bank_idle[low[i][TILE_Y_BITS+3 +: 3]];
      error_next[i] = error[i];

      if (accept_here[i]) begin
        state_next[i] = WAIT;
        drop_next[i] = 1'b0;
        parked_next[i] = 1'b0;
      end

      if (state[i] == WAIT && !port_ready) begin
        state_next[i] = DONE;
        drop_next[i] = 1'b1;
      end

      if (check_here[i]) begin
        if (check_error) begin
          state_next[i] = DONE;
          error_next[i] = 1'b1;
        end else if (check_pass) begin
          state_next[i] = SENT;
        end
      end

      if (answer_here[i]) begin
        if (answer_replay) begin
          state_next[i] = port_ready ? WAIT : DONE;
          drop_next[i] = !port_ready;
          parked_next[i] = answer_park;
        end else begin
          state_next[i] = DONE;
          error_next[i] = answer_error;
        end
      end

      if (take_head && head == 2'(i)) begin
        state_next[i] = FREE;
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        low_clk;
    logic        gen_clk;
    logic [31:0] low_value;
    logic [GEN_BITS-1:0] gen_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[i] <= FREE;
        drop[i] <= 1'b0;
        parked[i] <= 1'b0;
      end else begin
        state[i] <= state_next[i];
        drop[i] <= drop_next[i];
        parked[i] <= parked_next[i];
      end
    end

    always_ff @(posedge clk) begin
      error[i] <= error_next[i];
    end

    // lookup fields from the pins, or the answered header
    rfh_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (accept_here[i] | (answer_here[i] & !answer_replay)),
      .test_enable (scan_mode),
      .gclk        (low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_value[31:LOOKUP_BITS] <= answer_header[31:LOOKUP_BITS];
      low_value[LOOKUP_BITS-1:0] <= accept_here[i] ? {req_slot, req_tx, req_ty} : answer_header[LOOKUP_BITS-1:0];
    end

    // generation under which the lookup passed or failed
    rfh_clock_gate u_gen_gate (
      .clk         (clk),
      .enable      (check_here[i]),
      .test_enable (scan_mode),
      .gclk        (gen_clk)
    );

    always_ff @(posedge gen_clk) begin
      gen_value <= check_gen;
    end

    assign low[i] = low_value;
    assign gen[i] = gen_value;
  end

  // pointers and occupancy
  assign used_next = used + 3'(accept) - 3'(take_head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      used <= '0;
      req_ready <= 1'b0;
      port_idle <= 1'b1;
    end else begin
      head <= head + 2'(take_head);
      tail <= tail + 2'(accept);
      used <= used_next;
      req_ready <= port_grant & port_ready & (used_next < 3'(ENTRIES));
      port_idle <= used_next == '0;
    end
  end

  // response pins, in lookup order; an error answer carries a zero header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= take_head & !drop[head] & port_grant;
    end
  end

  always_ff @(posedge clk) begin
    rsp_header <= error[head] ? 32'b0 : low[head];
    rsp_gen <= gen[head];
    rsp_error <= error[head];
  end

endmodule

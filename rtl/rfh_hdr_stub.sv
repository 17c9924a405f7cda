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
  output logic [HDR_SEQ_BITS-1:0]            offer_seq,
  output logic [SLOT_BITS+TILE_X_BITS+TILE_Y_BITS-1:0] offer_lookup,
  input  logic                               check_valid,
  input  logic                               check_pass,
  input  logic                               check_error,
  input  logic                               check_stayed,
  input  logic [GEN_BITS-1:0]                check_gen,
  output logic                               parked_any,
  input  logic                               turn_release,

  // answers of the bank pipeline
  input  logic                               answer_valid,
  input  logic [HDR_SEQ_BITS-1:0]            answer_seq,
  input  logic                               answer_replay,
  input  logic                               answer_park,
  input  logic                               answer_error,
  input  logic [31:0]                        answer_header
);

  localparam int ENTRIES = HDR_ENTRIES;
  localparam int SEQ_BITS = HDR_SEQ_BITS;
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
  logic                   arrive_here [ENTRIES];
  logic [SEQ_BITS-1:0]    check_seq;
  logic                   answer_here [ENTRIES];
  logic                   check_here [ENTRIES];
  logic [SEQ_BITS-1:0]    head;
  logic [SEQ_BITS-1:0]    tail;
  logic [SEQ_BITS:0]      used;
  logic [SEQ_BITS:0]      used_next;
  logic                   accept;
  logic                   arrive;
  logic                   take_head;

  // oldest waiting entry, found from the next state and registered, so that the offer starts at flip-flops
  logic                   found;
  logic [SEQ_BITS-1:0]    oldest;
  logic [SEQ_BITS-1:0]    head_next;
  logic [SEQ_BITS-1:0]    scan_index;
  logic [ENTRIES-1:0]     wait_other;
  logic [ENTRIES-1:0]     wait_any;
  logic                   found_if_left;
  logic                   found_if_stayed;
  logic [SEQ_BITS-1:0]    oldest_if_left;
  logic [SEQ_BITS-1:0]    oldest_if_stayed;
  logic                   parked_if_left;
  logic                   parked_if_stayed;
  logic [LOOKUP_BITS-1:0] lookup_if_left;
  logic [LOOKUP_BITS-1:0] lookup_if_stayed;
  logic                   found_other;
  logic                   held_other;
  logic                   held_checked;
  logic [SEQ_BITS-1:0]    held_oldest_other;
  logic [SEQ_BITS-1:0]    held_oldest_checked;
  logic                   arrive_waits;
  logic                   arrive_other;
  logic [SEQ_BITS-1:0]    tail_age;
  logic                   found_checked;
  logic [SEQ_BITS-1:0]    oldest_other;
  logic [SEQ_BITS-1:0]    oldest_checked;
  entry_state_t           state_quiet [ENTRIES];
  logic                   answer_waits;
  logic                   answer_checked;
  logic [SEQ_BITS-1:0]    answer_age;
  logic [SEQ_BITS-1:0]    other_age;
  logic [SEQ_BITS-1:0]    checked_age;
  logic                   answer_first_other;
  logic                   answer_first_checked;
  logic [LOOKUP_BITS-1:0] lookup_answered;
  logic                   oldest_parked;
  logic [LOOKUP_BITS-1:0] lookup_other;
  logic [LOOKUP_BITS-1:0] lookup_checked;

  assign accept = req_valid & req_ready & port_ready;
  assign arrive = req_valid & req_ready;
  assign head_next = head + SEQ_BITS'(take_head);

  // The search for the oldest waiting entry runs on the entries' next states without this cycle's check and
  // answer, so that neither the checker's result nor the bank pipeline's answer passes through it. The checked
  // entry waits on only if its check neither passed nor failed: the search runs with and without it, and the
  // checker's registered result chooses. The answered entry is a sent one, which waits again only if the answer
  // replays it: it is compared by age with the entries found and taken in place of the older one. The search
  // also runs as if the port were ready, and a port that is not ready registers no entry found, since all of
  // its waiting entries are done in the next cycle. The search without the checked entry leaves out the entry
  // of check_seq as if a check were under way, and check_valid, which comes from the checker across the die,
  // only chooses at the registers: with no check, the entry left out waits like any other, so that both
  // searches are the search over every waiting entry.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      state_quiet[i] = state[i];
      if (take_head && head == SEQ_BITS'(i)) begin
        state_quiet[i] = FREE;
      end
      wait_any[i] = state_quiet[i] == WAIT;
      wait_other[i] = (check_seq != SEQ_BITS'(i)) & wait_any[i];
    end
  end

  // The lookup that arrives in this cycle is written at the tail, which the FIFO keeps behind every other entry in
  // the order of the search, so it is found only when no older entry waits. The search runs over the entries
  // already held, and the arrival, which comes from the partition's pins, is taken in last.
  assign arrive_waits = arrive & !(take_head && head == tail);
  assign arrive_other = arrive_waits & (check_seq != tail);
  assign tail_age = tail - head_next;

  always_comb begin
    held_other = 1'b0;
    held_oldest_other = head_next;
    held_checked = 1'b0;
    held_oldest_checked = head_next;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      scan_index = head_next + SEQ_BITS'(i);
      if (wait_other[scan_index]) begin
        held_other = 1'b1;
        held_oldest_other = scan_index;
      end
      if (wait_any[scan_index]) begin
        held_checked = 1'b1;
        held_oldest_checked = scan_index;
      end
    end
  end

  assign found_other = held_other | arrive_other;
  assign found_checked = held_checked | arrive_waits;
  assign oldest_other = held_other ? held_oldest_other : arrive_other ? tail : head_next;
  assign oldest_checked = held_checked ? held_oldest_checked : arrive_waits ? tail : head_next;

  // The next offer is registered for both outcomes of a check in this cycle, and the checker's registered
  // result chooses between them, so that the offer to the checker starts at flip-flops and the compare ends in
  // the checker. A lookup accepted in this cycle comes from the pins.
  always_comb begin
    lookup_other = held_other ? low[held_oldest_other][LOOKUP_BITS-1:0]
                 : arrive_other ? {req_slot, req_tx, req_ty} : low[head_next][LOOKUP_BITS-1:0];
    lookup_checked = held_checked ? low[held_oldest_checked][LOOKUP_BITS-1:0]
                   : arrive_waits ? {req_slot, req_tx, req_ty} : low[head_next][LOOKUP_BITS-1:0];
    lookup_answered = low[answer_seq][LOOKUP_BITS-1:0];
  end

  // an answer that replays its entry makes it wait again, unless the head leaves
  assign answer_waits = answer_valid & answer_replay & !(take_head && head == answer_seq);
  assign answer_checked = check_seq == answer_seq;
  assign answer_age = answer_seq - head_next;
  assign other_age = held_oldest_other - head_next;
  assign checked_age = held_oldest_checked - head_next;
  assign answer_first_other = answer_waits & !answer_checked &
                              (held_other ? answer_age < other_age : !arrive_other | (answer_age < tail_age));
  assign answer_first_checked = answer_waits &
                                (held_checked ? answer_age < checked_age : !arrive_waits | (answer_age < tail_age));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_if_left <= 1'b0;
      found_if_stayed <= 1'b0;
      oldest_if_left <= '0;
      oldest_if_stayed <= '0;
      parked_if_left <= 1'b0;
      parked_if_stayed <= 1'b0;
    end else begin
      found_if_left <= port_ready & (check_valid ? found_other | answer_first_other
                                                 : found_checked | answer_first_checked);
      found_if_stayed <= port_ready & (found_checked | answer_first_checked);
      oldest_if_left <= check_valid ? (answer_first_other ? answer_seq : oldest_other)
                                    : (answer_first_checked ? answer_seq : oldest_checked);
      oldest_if_stayed <= answer_first_checked ? answer_seq : oldest_checked;
      parked_if_left <= check_valid ? (answer_first_other ? answer_park : parked_next[oldest_other])
                                    : (answer_first_checked ? answer_park : parked_next[oldest_checked]);
      parked_if_stayed <= answer_first_checked ? answer_park : parked_next[oldest_checked];
    end
  end

  always_ff @(posedge clk) begin
    lookup_if_left <= check_valid ? (answer_first_other ? lookup_answered : lookup_other)
                                  : (answer_first_checked ? lookup_answered : lookup_checked);
    lookup_if_stayed <= answer_first_checked ? lookup_answered : lookup_checked;
  end

  // one check at a time; a parked lookup holds back the younger ones
  assign found = check_stayed ? found_if_stayed : found_if_left;
  assign oldest = check_stayed ? oldest_if_stayed : oldest_if_left;
  assign oldest_parked = check_stayed ? parked_if_stayed : parked_if_left;
  assign offer_lookup = check_stayed ? lookup_if_stayed : lookup_if_left;
  assign offer_valid = found & !oldest_parked & port_ready & !check_valid;
  assign offer_seq = oldest;

  // The checker grants an offer for a check in the next cycle, so the checked entry is the one offered in the
  // cycle before. It is kept here rather than taken from the checker, whose register lies across the die.
  always_ff @(posedge clk) begin
    check_seq <= offer_seq;
  end

  // entry updates; a lookup replayed for want of a fill entry is parked until its port has the turn and an
  // entry is free, so that the turns and not the order of the ports decide who takes a freed entry
  assign take_head = state[head] == DONE;

  always_comb begin
    parked_any = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      parked_any = parked_any | (parked[i] & (state[i] == WAIT));
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      accept_here[i] = accept & (tail == SEQ_BITS'(i));
      arrive_here[i] = arrive & (tail == SEQ_BITS'(i));
      check_here[i] = check_valid & port_ready & (check_seq == SEQ_BITS'(i));
      answer_here[i] = answer_valid & (answer_seq == SEQ_BITS'(i));

      state_next[i] = state[i];
      drop_next[i] = drop[i];
      parked_next[i] = parked[i] & !turn_release;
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

      if (take_head && head == SEQ_BITS'(i)) begin
        state_next[i] = FREE;
      end

      // a checked entry is waiting, so no other event of this cycle touches it
      if (check_here[i]) begin
        if (check_error) begin
          state_next[i] = DONE;
          error_next[i] = 1'b1;
        end else if (check_pass) begin
          state_next[i] = SENT;
        end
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
  assign used_next = used + (SEQ_BITS + 1)'(accept) - (SEQ_BITS + 1)'(take_head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      used <= '0;
      req_ready <= 1'b0;
      port_idle <= 1'b1;
    end else begin
      head <= head_next;
      tail <= tail + SEQ_BITS'(accept);
      used <= used_next;
      req_ready <= port_grant & port_ready & (used_next < (SEQ_BITS + 1)'(ENTRIES));
      port_idle <= used_next == '0;
    end
  end

  // response pins, in lookup order; an error answer carries a zero header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= take_head & !drop[head] & port_grant;
      rsp_error <= take_head & error[head];
    end
  end

  always_ff @(posedge clk) begin
    rsp_header <= error[head] ? 32'b0 : low[head];
    rsp_gen <= gen[head];
  end

endmodule

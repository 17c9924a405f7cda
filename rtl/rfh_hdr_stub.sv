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

  // slot state
  input  logic [SLOTS-1:0][COUNT_BITS-1:0]   slot_count,
  input  logic [SLOTS-1:0][COUNT_BITS-1:0]   slot_height,
  input  logic [SLOTS-1:0][GEN_BITS-1:0]     slot_gen,
  input  logic [7:0]                         bank_idle,

  // request crossbar
  output logic                               issue_valid,
  output logic [2:0]                         issue_bank,
  output logic [1:0]                         issue_seq,
  output logic [SLOT_BITS-1:0]               issue_slot,
  output logic [TILE_X_BITS-1:0]             issue_tx,
  output logic [TILE_Y_BITS-1:0]             issue_ty,
  output logic [GEN_BITS-1:0]                issue_gen,
  input  logic                               issue_grant,

  // response crossbar
  input  logic                               pipe_valid,
  input  logic [1:0]                         pipe_seq,
  input  logic                               pipe_replay,
  input  logic [31:0]                        pipe_header,
  input  logic [GEN_BITS-1:0]                pipe_gen,
  input  logic                               wait_valid,
  input  logic [1:0]                         wait_seq,
  input  logic                               wait_replay,
  input  logic                               wait_error,
  input  logic [31:0]                        wait_header,
  input  logic [GEN_BITS-1:0]                wait_gen
);

  localparam int ENTRIES = 4;
  localparam int DATA_BITS = 32 + GEN_BITS + 1;

  typedef enum logic [2:0] {
    FREE,
    WAIT,
    ISSUE,
    SENT,
    DONE
  } entry_state_t;

  // input register
  logic                   in_valid;
  logic [SLOT_BITS-1:0]   in_slot;
  logic [TILE_X_BITS-1:0] in_tx;
  logic [TILE_Y_BITS-1:0] in_ty;
  logic                   accept;

  // entries: the lookup fields until answered, then the response
  entry_state_t           state [ENTRIES];
  entry_state_t           state_next [ENTRIES];
  logic                   drop [ENTRIES];
  logic                   drop_next [ENTRIES];
  logic                   parked [ENTRIES];
  logic                   parked_next [ENTRIES];
  logic [DATA_BITS-1:0]   data [ENTRIES];
  logic [DATA_BITS-1:0]   data_next [ENTRIES];
  logic                   data_write [ENTRIES];
  logic [1:0]             head;
  logic [1:0]             tail;
  logic [2:0]             used;
  logic [2:0]             used_next;
  logic [2:0]             occupancy_next;
  logic                   take_head;

  // watermark candidate, chosen a cycle ahead
  localparam int CANDIDATE_BITS = 2 + SLOT_BITS + TILE_X_BITS + TILE_Y_BITS;
  logic                   next_found;
  logic                   stay_found;
  logic [1:0]             stay_candidate;
  logic                   leave_found;
  logic [1:0]             leave_candidate;
  logic [CANDIDATE_BITS-1:0] stay_choice;
  logic [CANDIDATE_BITS-1:0] leave_choice;
  logic [1:0]             scan_index;
  logic                   waiting [ENTRIES];
  logic                   waiting_after [ENTRIES];
  logic                   candidate_valid;
  logic                   candidate_found;
  logic [1:0]             candidate;
  logic [SLOT_BITS-1:0]   candidate_slot;
  logic [TILE_X_BITS-1:0] candidate_tx;
  logic [TILE_Y_BITS-1:0] candidate_ty;
  logic                   candidate_done;
  logic [COUNT_BITS-1:0]  candidate_count;
  logic [COUNT_BITS-1:0]  candidate_height;
  logic [GEN_BITS-1:0]    candidate_gen;
  logic                   height_error;
  logic                   passes;
  logic                   can_load;
  logic                   load_issue;

  // input register
  assign accept = req_valid & req_ready & port_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_slot <= req_slot;
    in_tx <= req_tx;
    in_ty <= req_ty;
  end

  // oldest waiting entry for the next cycle, else the lookup now in the input register; both choices, with and
  // without the candidate of this cycle, are made ahead so that its check only selects between them
  assign candidate_done = candidate_found & port_ready & (height_error | load_issue);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      waiting[i] = (state[i] == WAIT) & port_ready;
      waiting_after[i] = waiting[i] & (candidate != 2'(i));
    end
    stay_found = 1'b0;
    stay_candidate = tail;
    leave_found = 1'b0;
    leave_candidate = tail;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      scan_index = head + 2'(i);
      if (waiting[scan_index]) begin
        stay_found = 1'b1;
        stay_candidate = scan_index;
      end
      if (waiting_after[scan_index]) begin
        leave_found = 1'b1;
        leave_candidate = scan_index;
      end
    end
  end

  assign stay_choice = stay_found ? {stay_candidate, data[stay_candidate][CANDIDATE_BITS-3:0]} : {tail, in_slot, in_tx, in_ty};
  assign leave_choice = leave_found ? {leave_candidate, data[leave_candidate][CANDIDATE_BITS-3:0]} : {tail, in_slot, in_tx, in_ty};
  assign next_found = candidate_done ? leave_found : stay_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= next_found | in_valid;
    end
  end

  always_ff @(posedge clk) begin
    {candidate, candidate_slot, candidate_tx, candidate_ty} <= candidate_done ? leave_choice : stay_choice;
  end

  // a parked or replaced candidate waits for the next choice
  assign candidate_found = candidate_valid & (state[candidate] == WAIT) & !parked[candidate];
  assign candidate_count = slot_count[candidate_slot];
  assign candidate_height = slot_height[candidate_slot];
  assign candidate_gen = slot_gen[candidate_slot];

  // watermark check
  assign height_error = candidate_ty >= candidate_height;
  assign passes = candidate_ty < candidate_count;
  assign can_load = !issue_valid || issue_grant;
  assign load_issue = candidate_found & port_ready & !height_error & passes & can_load;

  // entry updates; a lookup replayed by a busy bank is parked until that bank is idle, so replays cannot
  // keep the bank from writing its line register
  assign take_head = state[head] == DONE;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      state_next[i] = state[i];
      drop_next[i] = drop[i];
      parked_next[i] = parked[i] & !bank_idle[data[i][TILE_Y_BITS+3 +: 3]];
      data_write[i] = 1'b0;
      data_next[i] = {{(DATA_BITS - SLOT_BITS - TILE_X_BITS - TILE_Y_BITS){1'b0}}, in_slot, in_tx, in_ty};

      if (in_valid && tail == 2'(i)) begin
        state_next[i] = WAIT;
        drop_next[i] = 1'b0;
        parked_next[i] = 1'b0;
        data_write[i] = 1'b1;
      end

      if (state[i] == WAIT && !port_ready) begin
        state_next[i] = DONE;
        drop_next[i] = 1'b1;
      end

      if (candidate_found && port_ready && candidate == 2'(i)) begin
        if (height_error) begin
          state_next[i] = DONE;
          data_write[i] = 1'b1;
          data_next[i] = {1'b1, candidate_gen, 32'b0};
        end else if (load_issue) begin
          state_next[i] = ISSUE;
        end
      end

      if (issue_valid && issue_grant && issue_seq == 2'(i)) begin
        state_next[i] = SENT;
      end

      if (pipe_valid && pipe_seq == 2'(i)) begin
        if (pipe_replay) begin
          state_next[i] = port_ready ? WAIT : DONE;
          drop_next[i] = !port_ready;
          parked_next[i] = 1'b1;
        end else begin
          state_next[i] = DONE;
          data_write[i] = 1'b1;
          data_next[i] = {1'b0, pipe_gen, pipe_header};
        end
      end

      if (wait_valid && wait_seq == 2'(i)) begin
        if (wait_replay) begin
          state_next[i] = port_ready ? WAIT : DONE;
          drop_next[i] = !port_ready;
        end else begin
          state_next[i] = DONE;
          data_write[i] = 1'b1;
          data_next[i] = {wait_error, wait_gen, wait_header};
        end
      end

      if (take_head && head == 2'(i)) begin
        state_next[i] = FREE;
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                 gated_clk;
    logic [DATA_BITS-1:0] entry_data;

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

    rfh_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_write[i]),
      .test_enable (scan_mode),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_data <= data_next[i];
    end

    assign data[i] = entry_data;
  end

  // pointers and occupancy
  assign used_next = used + 3'(in_valid) - 3'(take_head);
  assign occupancy_next = used_next + 3'(accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      used <= '0;
      req_ready <= 1'b0;
      port_idle <= 1'b1;
    end else begin
      head <= head + 2'(take_head);
      tail <= tail + 2'(in_valid);
      used <= used_next;
      req_ready <= port_grant & port_ready & (occupancy_next < 3'(ENTRIES));
      port_idle <= occupancy_next == '0;
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (load_issue) begin
      issue_valid <= 1'b1;
    end else if (issue_grant) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_issue) begin
      issue_seq <= candidate;
      issue_slot <= candidate_slot;
      issue_tx <= candidate_tx;
      issue_ty <= candidate_ty;
      issue_gen <= candidate_gen;
    end
  end

  assign issue_bank = issue_tx[5:3];

  // response pins, in lookup order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= take_head & !drop[head] & port_grant;
    end
  end

  always_ff @(posedge clk) begin
    rsp_header <= data[head][31:0];
    rsp_gen <= data[head][32 +: GEN_BITS];
    rsp_error <= data[head][DATA_BITS-1];
  end

endmodule

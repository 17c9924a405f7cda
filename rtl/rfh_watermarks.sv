module rfh_watermarks
  import rfh_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_mode,

  // completions
  input  logic                                 cmp_valid,
  output logic                                 cmp_ready,
  input  logic [SLOT_BITS-1:0]                 cmp_slot,
  input  logic [COUNT_BITS-1:0]                cmp_row,
  input  logic [GEN_BITS-1:0]                  cmp_gen,

  // frame table
  input  logic [SLOTS-1:0][GEN_BITS-1:0]       slot_gen,
  input  logic [SLOTS-1:0][COUNT_BITS-1:0]     slot_height,
  input  logic                                 commit_valid,
  input  logic [SLOT_BITS-1:0]                 commit_slot,
  input  logic [COUNT_BITS-1:0]                commit_count,

  // registers
  input  logic [SLOTS-1:0]                     error_clear,
  output logic [SLOTS-1:0][COUNT_BITS-1:0]     slot_count,
  output logic [SLOTS-1:0][WINDOW_ROWS-1:0]    slot_window,
  output logic [SLOTS-1:0]                     slot_window_clear,
  output logic [SLOTS-1:0]                     slot_error
);

  // message in the input register
  logic                    message_valid;
  logic [SLOT_BITS-1:0]    message_slot;
  logic [COUNT_BITS-1:0]   message_row;
  logic [GEN_BITS-1:0]     message_gen;

  // read stage
  logic                    read_valid;
  logic [SLOT_BITS-1:0]    read_slot;
  logic [COUNT_BITS-1:0]   read_row;
  logic                    read_below;
  logic [COUNT_BITS-1:0]   read_count;
  logic [WINDOW_ROWS-1:0]  read_window;
  logic                    read_forward;

  // update stage
  logic                    update_forward;
  logic [COUNT_BITS-1:0]   count;
  logic [WINDOW_ROWS-1:0]  window;
  logic [COUNT_BITS:0]     distance;
  logic                    at_count;
  logic                    ahead;
  logic [4:0]              ahead_bit;
  logic [WINDOW_ROWS:0]    completed;
  logic [5:0]              advance;
  logic [WINDOW_ROWS:0]    shifted;
  logic                    update_write;
  logic                    update_error;
  logic [COUNT_BITS-1:0]   update_count;
  logic [WINDOW_ROWS-1:0]  update_window;

  // result register, written into the slot a cycle later
  logic                    result_write;
  logic                    result_error;
  logic [SLOT_BITS-1:0]    result_slot;
  logic [COUNT_BITS-1:0]   result_count;
  logic [WINDOW_ROWS-1:0]  result_window;
  logic [COUNT_BITS-1:0]   load_count;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_ready <= 1'b0;
      message_valid <= 1'b0;
    end else begin
      cmp_ready <= 1'b1;
      message_valid <= cmp_valid & cmp_ready;
    end
  end

  always_ff @(posedge clk) begin
    message_slot <= cmp_slot;
    message_row <= cmp_row;
    message_gen <= cmp_gen;
  end

  // read the slot; the result register is newer than the slot
  assign read_forward = result_write & (result_slot == message_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= message_valid & (slot_gen[message_slot] == message_gen) &
                    !(commit_valid && commit_slot == message_slot);
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= message_slot;
    read_row <= message_row;
    read_below <= message_row < slot_height[message_slot];
    read_count <= read_forward ? result_count : slot_count[message_slot];
    read_window <= read_forward ? result_window : (slot_window[message_slot] & ~{WINDOW_ROWS{slot_window_clear[message_slot]}});
  end

  // update; the previous message of the same slot is forwarded
  assign update_forward = result_write & (result_slot == read_slot);
  assign count = update_forward ? result_count : read_count;
  assign window = update_forward ? result_window : read_window;

  assign distance = {1'b0, read_row} - {1'b0, count};
  assign at_count = read_row == count;
  assign ahead = (read_row > count) & (distance <= (COUNT_BITS + 1)'(WINDOW_ROWS));
  assign ahead_bit = 5'(distance - 1'b1);

  // count advances over the row and every recorded row after it; the first row not complete drops out
  assign completed = {window, 1'b1};

  always_comb begin
    advance = 6'(WINDOW_ROWS + 1);
    for (int i = WINDOW_ROWS; i >= 0; i--) begin
      if (!completed[i]) begin
        advance = 6'(i);
      end
    end
  end

  assign shifted = completed >> advance;

  always_comb begin
    update_write = 1'b0;
    update_error = 1'b0;
    update_count = count;
    update_window = window;
    if (!read_below) begin
      update_error = 1'b1;
    end else if (at_count) begin
      update_write = 1'b1;
      update_count = count + COUNT_BITS'(advance);
      update_window = shifted[WINDOW_ROWS:1];
    end else if (ahead && !window[ahead_bit]) begin
      update_write = 1'b1;
      update_window = window | (WINDOW_ROWS'(1) << ahead_bit);
    end else begin
      update_error = 1'b1;
    end
  end

  // a commit of the slot drops the messages in flight for it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_write <= 1'b0;
      result_error <= 1'b0;
    end else begin
      result_write <= read_valid & !(commit_valid && commit_slot == read_slot) & update_write;
      result_error <= read_valid & !(commit_valid && commit_slot == read_slot) & update_error;
    end
  end

  always_ff @(posedge clk) begin
    result_slot <= read_slot;
    result_count <= update_count;
    result_window <= update_window;
  end

  // per-slot count and window; a commit or reset loads the count and marks the window clear, so the
  // window registers take only results
  assign load_count = rst_n ? commit_count : '0;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                   commit_here;
    logic                   write_here;
    logic                   count_clk;
    logic                   window_clk;
    logic [COUNT_BITS-1:0]  count_value;
    logic [WINDOW_ROWS-1:0] window_value;

    assign commit_here = !rst_n | (commit_valid & (commit_slot == SLOT_BITS'(s)));
    assign write_here = result_write & (result_slot == SLOT_BITS'(s));

    rfh_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (commit_here | write_here),
      .test_enable (scan_mode),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk) begin
      count_value <= commit_here ? load_count : result_count;
    end

    rfh_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_mode),
      .gclk        (window_clk)
    );

    always_ff @(posedge window_clk) begin
      window_value <= result_window;
    end

    always_ff @(posedge clk) begin
      if (commit_here) begin
        slot_window_clear[s] <= 1'b1;
      end else if (write_here) begin
        slot_window_clear[s] <= 1'b0;
      end
    end

    assign slot_count[s] = count_value;
    assign slot_window[s] = window_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_error[s] <= 1'b0;
      end else begin
        slot_error[s] <= (slot_error[s] & !error_clear[s]) | (result_error & (result_slot == SLOT_BITS'(s)));
      end
    end
  end

endmodule

module rfh_port_pixel_fifo
  import rfh_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int WIDTH = ROW_BITS + 4 + TAG_BITS + 2
) (
  input  logic             scan_en,

  // fabric side
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  // core side
  input  logic             read_clk,
  input  logic             read_reset_n,
  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [WIDTH-1:0] pop_data
);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH-1:0] write_code;
  logic [DEPTH-1:0] write_code_next;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_code;
  logic [DEPTH-1:0] read_code_next;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] read_code_in_write;
  logic [DEPTH-1:0] write_code_in_read;

  // write pointer
  rfh_port_pointer #(.DEPTH(DEPTH)) u_write_pointer (
    .clk       (write_clk),
    .reset     (!write_reset_n),
    .step      (push),
    .code      (write_code),
    .code_next (write_code_next),
    .select    (write_select)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_gclk;

    rfh_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (push && write_select[i]),
      .test_enable (scan_en),
      .gclk        (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entries[i] <= push_data;
    end
  end

  rfh_sync #(.WIDTH(DEPTH)) u_read_code_sync (
    .clk   (write_clk),
    .rst_n (write_reset_n),
    .d     (read_code),
    .q     (read_code_in_write)
  );

  // full one cycle late against the read side, never against the write side
  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      full <= 1'b0;
    end else if (push) begin
      full <= write_code_next == ~read_code_in_write;
    end else begin
      full <= write_code == ~read_code_in_write;
    end
  end

  // read pointer
  rfh_sync #(.WIDTH(DEPTH)) u_write_code_sync (
    .clk   (read_clk),
    .rst_n (read_reset_n),
    .d     (write_code),
    .q     (write_code_in_read)
  );

  // output register, so that the row port is driven from flip-flops
  logic             stored_valid;
  logic             take;
  logic             output_valid;
  logic             output_gclk;
  logic [WIDTH-1:0] stored_data;

  assign stored_valid = read_code != write_code_in_read;
  assign take = stored_valid && (!output_valid || pop_ready);

  rfh_port_pointer #(.DEPTH(DEPTH)) u_read_pointer (
    .clk       (read_clk),
    .reset     (!read_reset_n),
    .step      (take),
    .code      (read_code),
    .code_next (read_code_next),
    .select    (read_select)
  );

  always_comb begin
    stored_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_data |= entries[i] & {WIDTH{read_select[i]}};
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      output_valid <= 1'b0;
    end else if (take) begin
      output_valid <= 1'b1;
    end else if (pop_ready) begin
      output_valid <= 1'b0;
    end
  end

  rfh_clock_gate u_output_gate (
    .clk         (read_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (output_gclk)
  );

  always_ff @(posedge output_gclk) begin
    pop_data <= stored_data;
  end

  // the register clears at the next edge, the reset masks it at once
  assign pop_valid = read_reset_n && output_valid;

endmodule

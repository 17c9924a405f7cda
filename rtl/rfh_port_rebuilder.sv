module rfh_port_rebuilder
  import rfh_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  // residual rows
  input  logic                 row_valid,
  input  logic                 row_write,
  input  logic [3:0]           row_index,
  input  logic                 row_last,
  input  logic                 row_above,
  input  logic                 row_constant,
  input  logic [9:0]           row_value,
  input  logic                 row_error,
  input  logic [15:0]          row_mask,
  input  logic [TAG_BITS-1:0]  row_tag,
  input  logic [ROW_BITS-1:0]  row_residual,

  // pixel fifo write side
  input  logic                 fifo_full,
  output logic                 stall,
  output logic                 push,
  output logic [ROW_BITS-1:0]  push_data,
  output logic [3:0]           push_row,
  output logic [TAG_BITS-1:0]  push_tag,
  output logic                 push_last,
  output logic                 push_error
);

  logic [ROW_BITS-1:0] above;
  logic [ROW_BITS-1:0] base;
  logic [ROW_BITS-1:0] sum;
  logic                above_gclk;

  assign stall = row_valid && row_write && fifo_full;

  // row above, the constant of a constant tile, or zero at row 0 and in raw tiles
  always_comb begin
    if (row_above) begin
      base = above;
    end else if (row_constant) begin
      base = {16{row_value}};
    end else begin
      base = '0;
    end
    for (int c = 0; c < 16; c++) begin
      sum[10*c +: 10] = base[10*c +: 10] + row_residual[10*c +: 10];
    end
  end

  rfh_clock_gate u_above_gate (
    .clk         (clk),
    .enable      (row_valid && !stall),
    .test_enable (scan_en),
    .gclk        (above_gclk)
  );

  always_ff @(posedge above_gclk) begin
    above <= sum;
  end

  // window and error
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      push_data[10*c +: 10] = (row_mask[c] && !row_error) ? sum[10*c +: 10] : 10'd0;
    end
  end

  assign push = row_valid && row_write && !fifo_full;
  assign push_row = row_index;
  assign push_tag = row_tag;
  assign push_last = row_last;
  assign push_error = row_error;

endmodule

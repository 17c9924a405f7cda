module rfh_port_request_fifo #(
  parameter int WIDTH = 55
) (
  input  logic             scan_en,

  // core side
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,

  // fabric side
  input  logic             read_clk,
  input  logic             read_reset_n,
  output logic             pop_valid,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0][WIDTH-1:0] entries;
  logic [2:0]       write_binary;
  logic [2:0]       write_binary_next;
  logic [2:0]       write_gray;
  logic [2:0]       read_binary;
  logic [2:0]       read_binary_next;
  logic [2:0]       read_gray;
  logic [2:0]       read_gray_in_write;
  logic [2:0]       write_gray_in_read;
  logic             push;

  // write side
  assign push_ready = write_reset_n && write_gray != {~read_gray_in_write[2:1], read_gray_in_write[0]};
  assign push = push_valid && push_ready;
  assign write_binary_next = write_binary + 3'(push);

  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_gclk;

    rfh_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (push && write_binary[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gclk        (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entries[i] <= push_data;
    end
  end

  rfh_sync #(.WIDTH(3)) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_reset_n),
    .d     (read_gray),
    .q     (read_gray_in_write)
  );

  // read side
  rfh_sync #(.WIDTH(3)) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_reset_n),
    .d     (write_gray),
    .q     (write_gray_in_read)
  );

  assign pop_valid = read_reset_n && read_gray != write_gray_in_read;
  assign read_binary_next = read_binary + 3'(pop && pop_valid);
  assign pop_data = entries[read_binary[1:0]];

  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule

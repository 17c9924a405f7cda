`timescale 1ps/1ps

module tb_pixel_fifo;

  localparam int DEPTH = 11;
  localparam int WIDTH = 182;

  logic clk_dec = 1'b0;
  logic clk_fab = 1'b0;
  logic dec_reset_n = 1'b0;
  logic fab_reset_n = 1'b0;
  logic push;
  logic [WIDTH-1:0] push_data = '0;
  logic full;
  logic pop_valid;
  logic pop_ready = 1'b0;
  logic [WIDTH-1:0] pop_data;
  int   errors = 0;
  int   popped = 0;
  int   push_percent = 90;
  logic [WIDTH-1:0] expected [$];

  always #500 clk_dec = ~clk_dec;
  always begin
    #468 clk_fab = 1'b1;
    #469 clk_fab = 1'b0;
  end

  rfh_port_pixel_fifo #(.DEPTH(DEPTH), .WIDTH(WIDTH)) dut (
    .scan_en       (1'b0),
    .write_clk     (clk_fab),
    .write_reset_n (fab_reset_n),
    .push          (push),
    .push_data     (push_data),
    .full          (full),
    .read_clk      (clk_dec),
    .read_reset_n  (dec_reset_n),
    .pop_valid     (pop_valid),
    .pop_ready     (pop_ready),
    .pop_data      (pop_data)
  );

  // pushes only when not full, as the rebuilder does
  logic want = 1'b0;

  assign push = want && !full && fab_reset_n;

  always @(posedge clk_fab) begin
    if (push) begin
      expected.push_back(push_data);
      if (expected.size() > DEPTH + 1) begin
        $display("ERROR %0d rows held, more than the fifo and its output register", expected.size());
        errors++;
      end
    end
    if (!want || push) begin
      want <= int'($urandom_range(0, 99)) < push_percent;
      push_data <= {6{$urandom}};
    end
  end

  always @(posedge clk_dec) begin
    if (pop_valid && pop_ready) begin
      if (expected.size() == 0 || expected[0] !== pop_data) begin
        $display("ERROR popped %h", pop_data);
        errors++;
      end else begin
        void'(expected.pop_front());
      end
      popped++;
    end
    pop_ready <= $urandom_range(0, 3) != 0;
  end

  task automatic reset_one(input bit fabric);
    #(int'($urandom_range(1, 999)));
    if (fabric) fab_reset_n = 1'b0;
    else dec_reset_n = 1'b0;
    #300;
    fab_reset_n = 1'b0;
    dec_reset_n = 1'b0;
    expected.delete();
    repeat (4) @(posedge clk_dec);
    if (pop_valid) begin
      $display("ERROR row valid in reset");
      errors++;
    end
    #(int'($urandom_range(1, 999)));
    fab_reset_n = 1'b1;
    dec_reset_n = 1'b1;
  endtask

  initial begin
    repeat (4) @(posedge clk_dec);
    dec_reset_n = 1'b1;
    fab_reset_n = 1'b1;
    repeat (400) @(posedge clk_dec);
    reset_one(1'b0);
    repeat (400) @(posedge clk_dec);
    reset_one(1'b1);
    push_percent = 100;
    repeat (400) @(posedge clk_dec);
    push_percent = 0;
    repeat (40) @(posedge clk_dec);
    if (expected.size() != 0) begin
      $display("ERROR %0d rows never came out", expected.size());
      errors++;
    end
    if (errors == 0 && popped > 600) $display("PASS tb_pixel_fifo: depth %0d, %0d rows", DEPTH, popped);
    else $display("FAIL tb_pixel_fifo: %0d errors, %0d rows", errors, popped);
    $finish;
  end

endmodule

`timescale 1ps/1ps

module tb_request_fifo;

  logic clk_dec = 1'b0;
  logic clk_fab = 1'b0;
  logic dec_reset_n = 1'b0;
  logic fab_reset_n = 1'b0;
  logic push_valid = 1'b0;
  logic push_ready;
  logic [54:0] push_data = '0;
  logic pop_valid;
  logic pop = 1'b0;
  logic [54:0] pop_data;
  int   errors = 0;
  int   popped = 0;
  bit   stop = 1'b0;
  logic [54:0] expected [$];

  always #500 clk_dec = ~clk_dec;
  always begin
    #468 clk_fab = 1'b1;
    #469 clk_fab = 1'b0;
  end

  rfh_port_request_fifo #(.WIDTH(55)) dut (
    .scan_en       (1'b0),
    .write_clk     (clk_dec),
    .write_reset_n (dec_reset_n),
    .push_valid    (push_valid),
    .push_ready    (push_ready),
    .push_data     (push_data),
    .read_clk      (clk_fab),
    .read_reset_n  (fab_reset_n),
    .pop_valid     (pop_valid),
    .pop           (pop),
    .pop_data      (pop_data)
  );

  always @(posedge clk_dec) begin
    if (push_valid && push_ready) begin
      expected.push_back(push_data);
    end
    if (!push_valid || push_ready) begin
      push_valid <= !stop && $urandom_range(0, 3) != 0;
      push_data <= {$urandom, $urandom};
    end
  end

  always @(posedge clk_fab) begin
    if (pop && pop_valid) begin
      if (expected.size() == 0 || expected[0] !== pop_data) begin
        $display("ERROR at %0t popped %h, want %h (%0d held)", $time, pop_data, expected.size() ? expected[0] : 'x, expected.size());
        errors++;
      end else begin
        void'(expected.pop_front());
      end
      popped++;
    end
    pop <= $urandom_range(0, 2) != 0;
  end

  // the fifo is one reset unit: both sides clear while either reset is asserted
  task automatic reset_both(input bit fabric);
    #(int'($urandom_range(1, 999)));
    dec_reset_n = fabric;
    fab_reset_n = !fabric;
    #10;
    dec_reset_n = 1'b0;
    fab_reset_n = 1'b0;
    expected.delete();
    $display("reset at %0t", $time);
    repeat (4) @(posedge clk_fab);
    if (push_ready || pop_valid) begin
      $display("ERROR ready or valid in reset");
      errors++;
    end
    #(int'($urandom_range(1, 999)));
    dec_reset_n = 1'b1;
    fab_reset_n = 1'b1;
  endtask

  initial begin
    repeat (4) @(posedge clk_dec);
    dec_reset_n = 1'b1;
    fab_reset_n = 1'b1;
    repeat (300) @(posedge clk_dec);
    reset_both(1'b0);
    repeat (300) @(posedge clk_dec);
    reset_both(1'b1);
    repeat (300) @(posedge clk_dec);
    stop = 1'b1;
    repeat (40) @(posedge clk_fab);
    if (expected.size() != 0) begin
      $display("ERROR %0d words never came out", expected.size());
      errors++;
    end
    if (errors == 0 && popped > 400) $display("PASS tb_request_fifo: %0d words", popped);
    else $display("FAIL tb_request_fifo: %0d errors, %0d words", errors, popped);
    $finish;
  end

endmodule

`timescale 1ps/1ps

module tb_reset;

  logic clk_fab = 1'b0;
  logic clk_dec = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_dec_n = 1'b0;
  logic fab_reset_n;
  logic dec_reset_n;
  logic hub_ready;
  int   errors = 0;

  always #500 clk_dec = ~clk_dec;
  always begin
    #468 clk_fab = 1'b1;
    #469 clk_fab = 1'b0;
  end

  rfh_port_reset dut (
    .clk_fab     (clk_fab),
    .clk_dec     (clk_dec),
    .rst_fab_n   (rst_fab_n),
    .rst_dec_n   (rst_dec_n),
    .fab_reset_n (fab_reset_n),
    .dec_reset_n (dec_reset_n),
    .hub_ready   (hub_ready)
  );

  task automatic check(input string what, input bit fab, input bit dec, input bit ready);
    if (fab_reset_n !== fab || dec_reset_n !== dec || hub_ready !== ready) begin
      $display("ERROR %s: fabric %b core %b hub_ready %b, want %b %b %b", what, fab_reset_n, dec_reset_n, hub_ready, fab, dec, ready);
      errors++;
    end
  endtask

  // each reset alone: both sides enter reset at once, hub_ready a cycle later, all leave after their synchronizers
  task automatic one_reset(input bit fabric);
    #123;
    if (fabric) rst_fab_n = 1'b0;
    else rst_dec_n = 1'b0;
    #1;
    check(fabric ? "rst_fab_n asserted" : "rst_dec_n asserted", 1'b0, 1'b0, 1'b1);
    @(posedge clk_fab);
    #1;
    check("one cycle into reset", 1'b0, 1'b0, 1'b0);
    repeat (5) @(posedge clk_dec);
    #77;
    rst_fab_n = 1'b1;
    rst_dec_n = 1'b1;
    @(posedge clk_fab);
    #1;
    check("one edge after release", 1'b0, 1'b0, 1'b0);
    repeat (3) @(posedge clk_fab);
    repeat (3) @(posedge clk_dec);
    #1;
    check("released", 1'b1, 1'b1, 1'b1);
  endtask

  initial begin
    repeat (3) @(posedge clk_fab);
    #1;
    check("power-up reset", 1'b0, 1'b0, 1'b0);
    rst_fab_n = 1'b1;
    rst_dec_n = 1'b1;
    repeat (5) @(posedge clk_fab);
    repeat (5) @(posedge clk_dec);
    #1;
    check("out of reset", 1'b1, 1'b1, 1'b1);
    one_reset(1'b1);
    one_reset(1'b0);
    if (errors == 0) $display("PASS tb_reset");
    else $display("FAIL tb_reset: %0d errors", errors);
    $finish;
  end

endmodule

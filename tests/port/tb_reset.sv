`timescale 1ps/1ps

module tb_reset;

  logic clk_fab = 1'b0;
  logic clk_dec = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_dec_n = 1'b0;
  logic fab_reset_n;
  logic dec_reset_n;
  logic hub_ready;
  bit   fab_running = 1'b1;
  bit   dec_running = 1'b1;
  int   errors = 0;

  // either clock can be stopped, low
  always begin
    #500;
    if (dec_running || clk_dec) clk_dec = ~clk_dec;
  end

  always begin
    #468;
    if (fab_running) clk_fab = 1'b1;
    #469;
    clk_fab = 1'b0;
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

  // Each side is cleared once its registers have seen a clock edge in reset since the latest assertion of
  // either reset. A side may leave reset only when the other side is cleared.
  bit fab_cleared = 1'b0;
  bit dec_cleared = 1'b0;
  int order_errors = 0;

  always @(negedge rst_fab_n or negedge rst_dec_n) begin
    fab_cleared = 1'b0;
    dec_cleared = 1'b0;
  end

  always @(posedge clk_fab) begin
    if (fab_reset_n === 1'b0) fab_cleared = 1'b1;
  end

  always @(posedge clk_dec) begin
    if (dec_reset_n === 1'b0) dec_cleared = 1'b1;
  end

  always @(posedge fab_reset_n) begin
    if (!dec_cleared) begin
      $display("ERROR %0t ps: fabric side leaves reset before the core side has cleared", $time);
      order_errors++;
    end
  end

  always @(posedge dec_reset_n) begin
    if (!fab_cleared || fab_reset_n !== 1'b1) begin
      $display("ERROR %0t ps: core side leaves reset before the fabric side (cleared %b, fab_reset_n %b)",
               $time, fab_cleared, fab_reset_n);
      order_errors++;
    end
  end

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
    repeat (8) @(posedge clk_dec);
    #1;
    check("released", 1'b1, 1'b1, 1'b1);
  endtask

  // a reset pulsed and released while one clock is stopped: the other side must wait for it
  task automatic stopped_clock(input bit fabric_reset, input bit stop_fabric);
    string what;
    what = $sformatf("%s pulsed with %s stopped", fabric_reset ? "rst_fab_n" : "rst_dec_n",
                     stop_fabric ? "clk_fab" : "clk_dec");
    #311;
    if (stop_fabric) fab_running = 1'b0;
    else dec_running = 1'b0;
    #5000;
    if (fabric_reset) rst_fab_n = 1'b0;
    else rst_dec_n = 1'b0;
    #1;
    check({what, ", asserted"}, 1'b0, 1'b0, 1'b1);
    #20000;
    rst_fab_n = 1'b1;
    rst_dec_n = 1'b1;
    #100000;
    // hub_ready is a clk_fab register, so it keeps its value while clk_fab is stopped
    check({what, ", clock still stopped"}, 1'b0, 1'b0, stop_fabric);

    // a single edge of the stopped clock completes nothing
    if (stop_fabric) begin
      fab_running = 1'b1;
      @(posedge clk_fab);
      fab_running = 1'b0;
    end else begin
      dec_running = 1'b1;
      @(posedge clk_dec);
      dec_running = 1'b0;
    end
    #50000;
    check({what, ", one edge of the stopped clock"}, 1'b0, 1'b0, 1'b0);

    if (stop_fabric) fab_running = 1'b1;
    else dec_running = 1'b1;
    #12000;
    check({what, ", clock running again"}, 1'b1, 1'b1, 1'b1);
  endtask

  // release latency with both clocks running, in edges of each clock after the release, over release phases
  int fab_min [2] = '{100, 100};
  int fab_max [2] = '{0, 0};
  int dec_min [2] = '{100, 100};
  int dec_max [2] = '{0, 0};

  task automatic latency(input bit fabric, input int phase);
    int fab_edges = 0;
    int dec_edges = 0;
    int fab_at = -1;
    int dec_at = -1;
    int ready_at = -1;
    #(1000 + phase);
    if (fabric) rst_fab_n = 1'b0;
    else rst_dec_n = 1'b0;
    #30000;
    if (fabric) rst_fab_n = 1'b1;
    else rst_dec_n = 1'b1;
    fork
      begin
        while (dec_at < 0 || ready_at < 0) begin
          @(posedge clk_fab);
          fab_edges++;
          #1;
          if (fab_reset_n === 1'b1 && fab_at < 0) fab_at = fab_edges;
          if (hub_ready === 1'b1 && ready_at < 0) ready_at = fab_edges;
          if (fab_edges > 40) break;
        end
      end
      begin
        while (dec_at < 0) begin
          @(posedge clk_dec);
          dec_edges++;
          #1;
          if (dec_reset_n === 1'b1) dec_at = dec_edges;
          if (dec_edges > 40) break;
        end
      end
    join
    if (fab_at < 0 || ready_at != fab_at + 1 || dec_at < 0) begin
      $display("ERROR %s release: fab_reset_n at clk_fab edge %0d, hub_ready at %0d, dec_reset_n at clk_dec edge %0d",
               fabric ? "rst_fab_n" : "rst_dec_n", fab_at, ready_at, dec_at);
      errors++;
    end
    if (fab_at < fab_min[fabric]) fab_min[fabric] = fab_at;
    if (fab_at > fab_max[fabric]) fab_max[fabric] = fab_at;
    if (dec_at < dec_min[fabric]) dec_min[fabric] = dec_at;
    if (dec_at > dec_max[fabric]) dec_max[fabric] = dec_at;
  endtask

  initial begin
    repeat (3) @(posedge clk_fab);
    #1;
    check("power-up reset", 1'b0, 1'b0, 1'b0);
    rst_fab_n = 1'b1;
    rst_dec_n = 1'b1;
    repeat (10) @(posedge clk_fab);
    repeat (10) @(posedge clk_dec);
    #1;
    check("out of reset", 1'b1, 1'b1, 1'b1);
    one_reset(1'b1);
    one_reset(1'b0);
    for (int phase = 0; phase < 1000; phase += 37) begin
      latency(1'b1, phase);
      latency(1'b0, phase);
    end
    for (int fabric = 1; fabric >= 0; fabric--) begin
      $display("FIGURE %s release: fab_reset_n after clk_fab edge %0d to %0d, dec_reset_n after clk_dec edge %0d to %0d",
               fabric ? "rst_fab_n" : "rst_dec_n", fab_min[fabric], fab_max[fabric], dec_min[fabric], dec_max[fabric]);
    end
    stopped_clock(1'b1, 1'b0);
    stopped_clock(1'b0, 1'b0);
    stopped_clock(1'b0, 1'b1);
    stopped_clock(1'b1, 1'b1);
    errors += order_errors;
    if (errors == 0) $display("PASS tb_reset");
    else $display("FAIL tb_reset: %0d errors", errors);
    $finish;
  end

endmodule

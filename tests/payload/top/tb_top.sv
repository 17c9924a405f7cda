`timescale 1ps / 1ps

module tb_top;
  import rfh_pkg::*;

  localparam int LATENCY = 64;

  logic clk_fab = 1'b0;
  logic pclk = 1'b0;
  logic rst_fab_n = 1'b0;
  logic [7:0] rst_dec_n = '0;
  always #468 clk_fab = ~clk_fab;
  always #5000 pclk = ~pclk;

  logic        axi_arvalid;
  logic        axi_arready;
  logic [3:0]  axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_rvalid = 1'b0;
  logic        axi_rready;
  logic [3:0]  axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic [39:0] scan_out;
  int          passed = 0;
  int          failed = 0;

  rfh_top dut (
    .clk_fab (clk_fab), .rst_fab_n (rst_fab_n),
    .clk_dec0 (clk_fab), .clk_dec1 (clk_fab), .clk_dec2 (clk_fab), .clk_dec3 (clk_fab),
    .clk_dec4 (clk_fab), .clk_dec5 (clk_fab), .clk_dec6 (clk_fab), .clk_dec7 (clk_fab),
    .rst_dec0_n (rst_dec_n[0]), .rst_dec1_n (rst_dec_n[1]), .rst_dec2_n (rst_dec_n[2]), .rst_dec3_n (rst_dec_n[3]),
    .rst_dec4_n (rst_dec_n[4]), .rst_dec5_n (rst_dec_n[5]), .rst_dec6_n (rst_dec_n[6]), .rst_dec7_n (rst_dec_n[7]),
    .pclk (pclk), .presetn (1'b1),
    .scan_clk (1'b0), .scan_mode (1'b0), .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out),
    .core0_req_valid (1'b0), .core0_req_ready (), .core0_req_data ('0), .core0_pix_valid (), .core0_pix_ready (1'b1),
    .core0_pix_data (), .core0_pix_row (), .core0_pix_tag (), .core0_pix_last (), .core0_pix_error (),
    .core1_req_valid (1'b0), .core1_req_ready (), .core1_req_data ('0), .core1_pix_valid (), .core1_pix_ready (1'b1),
    .core1_pix_data (), .core1_pix_row (), .core1_pix_tag (), .core1_pix_last (), .core1_pix_error (),
    .core2_req_valid (1'b0), .core2_req_ready (), .core2_req_data ('0), .core2_pix_valid (), .core2_pix_ready (1'b1),
    .core2_pix_data (), .core2_pix_row (), .core2_pix_tag (), .core2_pix_last (), .core2_pix_error (),
    .core3_req_valid (1'b0), .core3_req_ready (), .core3_req_data ('0), .core3_pix_valid (), .core3_pix_ready (1'b1),
    .core3_pix_data (), .core3_pix_row (), .core3_pix_tag (), .core3_pix_last (), .core3_pix_error (),
    .core4_req_valid (1'b0), .core4_req_ready (), .core4_req_data ('0), .core4_pix_valid (), .core4_pix_ready (1'b1),
    .core4_pix_data (), .core4_pix_row (), .core4_pix_tag (), .core4_pix_last (), .core4_pix_error (),
    .core5_req_valid (1'b0), .core5_req_ready (), .core5_req_data ('0), .core5_pix_valid (), .core5_pix_ready (1'b1),
    .core5_pix_data (), .core5_pix_row (), .core5_pix_tag (), .core5_pix_last (), .core5_pix_error (),
    .core6_req_valid (1'b0), .core6_req_ready (), .core6_req_data ('0), .core6_pix_valid (), .core6_pix_ready (1'b1),
    .core6_pix_data (), .core6_pix_row (), .core6_pix_tag (), .core6_pix_last (), .core6_pix_error (),
    .core7_req_valid (1'b0), .core7_req_ready (), .core7_req_data ('0), .core7_pix_valid (), .core7_pix_ready (1'b1),
    .core7_pix_data (), .core7_pix_row (), .core7_pix_tag (), .core7_pix_last (), .core7_pix_error (),
    .axi_arvalid (axi_arvalid), .axi_arready (axi_arready), .axi_arid (axi_arid), .axi_araddr (axi_araddr),
    .axi_arlen (axi_arlen), .axi_arsize (axi_arsize), .axi_arburst (axi_arburst),
    .axi_rvalid (axi_rvalid), .axi_rready (axi_rready), .axi_rid (axi_rid), .axi_rdata (axi_rdata),
    .axi_rresp (axi_rresp), .axi_rlast (axi_rlast),
    .cmp_valid (1'b0), .cmp_ready (), .cmp_slot ('0), .cmp_row ('0), .cmp_gen ('0),
    .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0), .apb_paddr ('0), .apb_pwdata ('0),
    .apb_prdata (), .apb_pready (), .apb_pslverr (), .apb_irq ()
  );

  for (genvar k = 0; k < 8; k++) begin : g_index
    if (k == 0) assign dut.u_port0.index = 0;
    if (k == 1) assign dut.u_port1.index = 1;
    if (k == 2) assign dut.u_port2.index = 2;
    if (k == 3) assign dut.u_port3.index = 3;
    if (k == 4) assign dut.u_port4.index = 4;
    if (k == 5) assign dut.u_port5.index = 5;
    if (k == 6) assign dut.u_port6.index = 6;
    if (k == 7) assign dut.u_port7.index = 7;
  end

  // the kit's SRAM view ORs write data into the old word; clear it before each write
  always @(negedge clk_fab) begin
    if (dut.u_payload.u_buffer.write[0]) begin
      dut.u_payload.u_buffer.g_pair[0].g_bank[0].u_sram.u_ram.mem[dut.u_payload.u_buffer.address[0]] = '0;
      dut.u_payload.u_buffer.g_pair[0].g_bank[1].u_sram.u_ram.mem[dut.u_payload.u_buffer.address[0]] = '0;
    end
    if (dut.u_payload.u_buffer.write[1]) begin
      dut.u_payload.u_buffer.g_pair[1].g_bank[0].u_sram.u_ram.mem[dut.u_payload.u_buffer.address[1]] = '0;
      dut.u_payload.u_buffer.g_pair[1].g_bank[1].u_sram.u_ram.mem[dut.u_payload.u_buffer.address[1]] = '0;
    end
  end

  function automatic logic [255:0] beat_value(input logic [39:0] address);
    logic [255:0] value;
    for (int w = 0; w < 8; w++) value[32*w +: 32] = address[36:5] * 32'h9E37_79B1 + 32'(w) * 32'h0101_0101 + address[39:37];
    return value;
  endfunction

  // memory with a fixed latency, bursts returned in order
  typedef struct { int unsigned due; logic [3:0] id; logic [39:0] address; int left; } burst_t;
  burst_t queue [$];
  int cycle = 0;

  always @(posedge clk_fab) begin
    cycle++;
    axi_arready <= rst_fab_n;
    if (axi_arvalid && axi_arready) queue.push_back('{cycle + LATENCY, axi_arid, axi_araddr, int'(axi_arlen) + 1});
    if (axi_rvalid && axi_rready) begin
      queue[0].address += 32;
      queue[0].left--;
      if (queue[0].left == 0) void'(queue.pop_front());
    end
    if (!(axi_rvalid && !axi_rready)) begin
      if (queue.size() > 0 && queue[0].due <= cycle) begin
        axi_rvalid <= 1'b1;
        axi_rid <= queue[0].id;
        axi_rdata <= beat_value(queue[0].address);
        axi_rresp <= 2'b00;
        axi_rlast <= queue[0].left == 1;
      end else begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  initial begin
    repeat (5) @(posedge clk_fab);
    rst_fab_n <= 1'b1;
    rst_dec_n <= '1;
    repeat (3000) @(posedge clk_fab);
    check(dut.u_port0.beats_received == 140 && dut.u_port0.beats_bad == 0, "port 0 beats through the top");
    check(dut.u_port1.beats_received == 140 && dut.u_port1.beats_bad == 0, "port 1 beats through the top");
    check(dut.u_port2.beats_received == 140 && dut.u_port2.beats_bad == 0, "port 2 beats through the top");
    check(dut.u_port3.beats_received == 140 && dut.u_port3.beats_bad == 0, "port 3 beats through the top");
    check(dut.u_port4.beats_received == 140 && dut.u_port4.beats_bad == 0, "port 4 beats through the top");
    check(dut.u_port5.beats_received == 140 && dut.u_port5.beats_bad == 0, "port 5 beats through the top");
    check(dut.u_port6.beats_received == 140 && dut.u_port6.beats_bad == 0, "port 6 beats through the top");
    check(dut.u_port7.beats_received == 140 && dut.u_port7.beats_bad == 0, "port 7 beats through the top");
    $display("INFO fills %0d", dut.u_header.fills_answered);
    check(dut.u_header.fills_answered == 1 && dut.u_header.fill_data == beat_value({8'hF1, 27'h7654321, 5'd0}), "fill answered through the top");
    check(scan_out == '0, "scan outputs low in RTL");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

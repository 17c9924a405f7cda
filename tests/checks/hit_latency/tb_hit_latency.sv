module tb_hit_latency;
  import rfh_pkg::*;

  localparam int LIMIT = 10;
  localparam int HITS = 6;
  localparam logic [ADDR_BITS-1:0] HEADER_BASE = 40'h00_0010_0000;
  localparam int PITCH = 16;

  // clocks
  logic clk_fab = 1'b0;
  logic clk_dec = 1'b0;
  logic pclk = 1'b0;
  always #0.4685 clk_fab = ~clk_fab;
  always #0.5 clk_dec = ~clk_dec;
  always #5 pclk = ~pclk;

  logic rst_fab_n = 1'b0;
  logic rst_dec_n = 1'b0;
  logic presetn = 1'b0;

  // core 0 and the APB requester
  logic        core_req_valid = 1'b0;
  logic        core_req_ready;
  logic [63:0] core_req_data = '0;
  logic        core_pix_valid;
  logic        core_pix_last;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        apb_pready;

  // AXI read port
  logic                   axi_arvalid;
  logic                   axi_arready = 1'b1;
  logic [AXI_ID_BITS-1:0] axi_arid;
  logic [ADDR_BITS-1:0]   axi_araddr;
  logic [7:0]             axi_arlen;
  logic                   axi_rvalid = 1'b0;
  logic                   axi_rready;
  logic [AXI_ID_BITS-1:0] axi_rid = '0;
  logic [BEAT_BITS-1:0]   axi_rdata = '0;
  logic                   axi_rlast = 1'b0;

  rfh_top dut (
    .clk_fab         (clk_fab),
    .rst_fab_n       (rst_fab_n),
    .clk_dec0        (clk_dec),
    .clk_dec1        (clk_dec),
    .clk_dec2        (clk_dec),
    .clk_dec3        (clk_dec),
    .clk_dec4        (clk_dec),
    .clk_dec5        (clk_dec),
    .clk_dec6        (clk_dec),
    .clk_dec7        (clk_dec),
    .rst_dec0_n      (rst_dec_n),
    .rst_dec1_n      (rst_dec_n),
    .rst_dec2_n      (rst_dec_n),
    .rst_dec3_n      (rst_dec_n),
    .rst_dec4_n      (rst_dec_n),
    .rst_dec5_n      (rst_dec_n),
    .rst_dec6_n      (rst_dec_n),
    .rst_dec7_n      (rst_dec_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (),
    .core0_req_valid (core_req_valid),
    .core0_req_ready (core_req_ready),
    .core0_req_data  (core_req_data),
    .core0_pix_valid (core_pix_valid),
    .core0_pix_ready (1'b1),
    .core0_pix_data  (),
    .core0_pix_row   (),
    .core0_pix_tag   (),
    .core0_pix_last  (core_pix_last),
    .core0_pix_error (),
    .core1_req_valid (1'b0), .core1_req_ready (), .core1_req_data ('0), .core1_pix_valid (), .core1_pix_ready (1'b1),
    .core1_pix_data  (), .core1_pix_row (), .core1_pix_tag (), .core1_pix_last (), .core1_pix_error (),
    .core2_req_valid (1'b0), .core2_req_ready (), .core2_req_data ('0), .core2_pix_valid (), .core2_pix_ready (1'b1),
    .core2_pix_data  (), .core2_pix_row (), .core2_pix_tag (), .core2_pix_last (), .core2_pix_error (),
    .core3_req_valid (1'b0), .core3_req_ready (), .core3_req_data ('0), .core3_pix_valid (), .core3_pix_ready (1'b1),
    .core3_pix_data  (), .core3_pix_row (), .core3_pix_tag (), .core3_pix_last (), .core3_pix_error (),
    .core4_req_valid (1'b0), .core4_req_ready (), .core4_req_data ('0), .core4_pix_valid (), .core4_pix_ready (1'b1),
    .core4_pix_data  (), .core4_pix_row (), .core4_pix_tag (), .core4_pix_last (), .core4_pix_error (),
    .core5_req_valid (1'b0), .core5_req_ready (), .core5_req_data ('0), .core5_pix_valid (), .core5_pix_ready (1'b1),
    .core5_pix_data  (), .core5_pix_row (), .core5_pix_tag (), .core5_pix_last (), .core5_pix_error (),
    .core6_req_valid (1'b0), .core6_req_ready (), .core6_req_data ('0), .core6_pix_valid (), .core6_pix_ready (1'b1),
    .core6_pix_data  (), .core6_pix_row (), .core6_pix_tag (), .core6_pix_last (), .core6_pix_error (),
    .core7_req_valid (1'b0), .core7_req_ready (), .core7_req_data ('0), .core7_pix_valid (), .core7_pix_ready (1'b1),
    .core7_pix_data  (), .core7_pix_row (), .core7_pix_tag (), .core7_pix_last (), .core7_pix_error (),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (),
    .axi_arburst     (),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (2'b00),
    .axi_rlast       (axi_rlast),
    .cmp_valid       (1'b0),
    .cmp_ready       (),
    .cmp_slot        ('0),
    .cmp_row         ('0),
    .cmp_gen         ('0),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (),
    .apb_pready      (apb_pready),
    .apb_pslverr     (),
    .apb_irq         ()
  );

  // probes at u_port0's hub pins
  wire hub_grant = dut.u_port0.hub_grant;
  wire lookup_taken = dut.u_port0.hub_hdr_req_valid & dut.u_port0.hub_hdr_req_ready;
  wire response = dut.u_port0.hub_hdr_rsp_valid;
  wire response_error = dut.u_port0.hub_hdr_rsp_error;

  longint cycle = 0;
  always @(posedge clk_fab) cycle <= cycle + 1;

  // every header of the table is a constant tile whose value follows its address
  function automatic logic [31:0] header_at(input logic [ADDR_BITS-1:0] address);
    return {10'd0, 12'd0, address[11:2]};
  endfunction

  // memory: header fills only, answered in order after a fixed delay
  typedef struct {
    logic [AXI_ID_BITS-1:0] id;
    logic [ADDR_BITS-1:0]   address;
    longint                 due;
  } read_t;
  read_t reads [$];
  int fills = 0;
  int other_reads = 0;

  // inputs change and outputs are sampled at the falling edge, clear of the flops' edge
  always @(negedge clk_fab) begin
    if (axi_arvalid && axi_arready) begin
      reads.push_back('{axi_arid, axi_araddr, cycle + 20});
      if ($test$plusargs("verbose")) $display("hit_latency: read id %0d at %h, cycle %0d", axi_arid, axi_araddr, cycle);
      if (axi_arid == AXI_ID_BITS'(FILL_ID) && axi_arlen == 0) fills++;
      else other_reads++;
    end
    axi_rvalid = 1'b0;
    axi_rlast = 1'b0;
    if (reads.size() != 0 && reads[0].due <= cycle) begin
      axi_rvalid = 1'b1;
      axi_rlast = 1'b1;
      axi_rid = reads[0].id;
      for (int i = 0; i < 8; i++) begin
        axi_rdata[32 * i +: 32] = header_at(reads[0].address + ADDR_BITS'(4 * i));
      end
      if (axi_rready) void'(reads.pop_front());
    end
  end

  // APB write, held until pready
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(negedge pclk); while (!apb_pready);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // one block request of one row on core 0, then its row
  task automatic request(input int tx, input int ty);
    @(negedge clk_dec);
    core_req_valid = 1'b1;
    core_req_data = 64'(tx) << REQ_TX_LSB | 64'(ty) << REQ_TY_LSB | 64'd15 << REQ_COL_LAST_LSB;
    while (!core_req_ready) @(negedge clk_dec);
    @(negedge clk_dec);
    core_req_valid = 1'b0;
    while (!(core_pix_valid && core_pix_last)) @(negedge clk_dec);
  endtask

  // latency of each lookup at the pins, in order
  longint taken [$];
  logic [31:0] expected [$];
  int latencies [$];
  int errors = 0;

  always @(negedge clk_fab) begin
    if (lookup_taken) begin
      taken.push_back(cycle);
      expected.push_back(header_at(HEADER_BASE + ADDR_BITS'(32 * PITCH * dut.u_port0.hub_hdr_req_ty + 4 * dut.u_port0.hub_hdr_req_tx)));
    end
    if (lookup_taken && $test$plusargs("verbose")) begin
      $display("hit_latency: lookup tx %0d ty %0d, cycle %0d", dut.u_port0.hub_hdr_req_tx, dut.u_port0.hub_hdr_req_ty, cycle);
    end
    if (response) begin
      if (taken.size() == 0) begin
        $display("hit_latency: FAIL response with no lookup at cycle %0d", cycle);
        errors++;
      end else begin
        latencies.push_back(int'(cycle - taken.pop_front()));
        if (dut.u_port0.hub_hdr_rsp_header != expected.pop_front()) begin
          $display("hit_latency: FAIL wrong header at cycle %0d", cycle);
          errors++;
        end
      end
      if (response_error) begin
        $display("hit_latency: FAIL lookup answered with an error at cycle %0d", cycle);
        errors++;
      end
    end
  end

  initial begin
    #20000;
    $display("hit_latency: FAIL time-out at cycle %0d", cycle);
    $fatal(1);
  end

  initial begin
    int worst = 0;
    int fills_primed;
    repeat (20) @(negedge pclk);
    rst_fab_n = 1'b1;
    rst_dec_n = 1'b1;
    presetn = 1'b1;

    // slot 0: header table, pitch, 64 rows, all complete
    apb_write(12'h000, HEADER_BASE[31:0]);
    apb_write(12'h004, 32'(HEADER_BASE[39:32]));
    apb_write(12'h010, PITCH);
    apb_write(12'h014, 64);
    apb_write(12'h018, 64);
    apb_write(12'h01C, 0);
    wait (hub_grant);

    // prime: one miss fills line {ty 2, tx 0 to 7} of bank 0, then idle cycles for the write-back
    request(3, 2);
    fills_primed = fills;
    repeat (40) @(posedge clk_fab);
    void'(latencies.pop_front());

    // hits, one at a time, so no bank conflict
    for (int i = 0; i < HITS; i++) begin
      request(i, 2);
      repeat (20) @(posedge clk_fab);
    end

    if (fills_primed != 1 || fills != 1) begin
      $display("hit_latency: FAIL %0d fills, expected 1 for the prime and none for the hits", fills);
      errors++;
    end
    if (other_reads != 0) begin
      $display("hit_latency: FAIL %0d payload reads for constant tiles", other_reads);
      errors++;
    end
    if (latencies.size() != HITS) begin
      $display("hit_latency: FAIL %0d responses for %0d lookups", latencies.size(), HITS);
      errors++;
    end
    foreach (latencies[i]) begin
      $display("hit_latency: hit %0d took %0d cycles", i, latencies[i]);
      if (latencies[i] > worst) worst = latencies[i];
    end
    $display("hit_latency: worst %0d cycles of clk_fab over %0d hits (limit %0d)", worst, latencies.size(), LIMIT);
    if (errors != 0 || worst > LIMIT || latencies.size() == 0) begin
      $display("hit_latency: FAIL");
      $fatal(1);
    end
    $display("hit_latency: PASS");
    $finish;
  end

endmodule

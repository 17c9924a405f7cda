module tb_reset_x;
  import rfh_pkg::*;

  localparam real RESET_ACTED_NS = 60.0;
  localparam real FAB_RELEASE_NS = 200.0;
  localparam real END_NS = 800.0;

  // clocks run from time 0, every input but the clocks and resets idle
  logic clk_fab = 1'b0;
  logic clk_dec = 1'b0;
  logic pclk = 1'b0;
  always #0.4685 clk_fab = ~clk_fab;
  always #0.5 clk_dec = ~clk_dec;
  always #5 pclk = ~pclk;

  logic rst_fab_n = 1'b0;
  logic rst_dec_n = 1'b0;
  logic presetn = 1'b0;

  logic [PORTS-1:0]       req_valid = '0;
  logic [63:0]            req_data = '0;
  logic [PORTS-1:0]       req_ready;
  logic [PORTS-1:0]       pix_valid;
  logic [PORTS-1:0]       pix_last;
  logic [PORTS-1:0]       pix_error;
  logic                   axi_arvalid;
  logic                   axi_rready;
  logic                   cmp_ready;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   apb_irq;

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
    .core0_req_valid (req_valid[0]), .core0_req_ready (req_ready[0]), .core0_req_data (req_data),
    .core0_pix_valid (pix_valid[0]), .core0_pix_ready (1'b1), .core0_pix_data (), .core0_pix_row (),
    .core0_pix_tag   (), .core0_pix_last (pix_last[0]), .core0_pix_error (pix_error[0]),
    .core1_req_valid (req_valid[1]), .core1_req_ready (req_ready[1]), .core1_req_data (req_data),
    .core1_pix_valid (pix_valid[1]), .core1_pix_ready (1'b1), .core1_pix_data (), .core1_pix_row (),
    .core1_pix_tag   (), .core1_pix_last (pix_last[1]), .core1_pix_error (pix_error[1]),
    .core2_req_valid (req_valid[2]), .core2_req_ready (req_ready[2]), .core2_req_data (req_data),
    .core2_pix_valid (pix_valid[2]), .core2_pix_ready (1'b1), .core2_pix_data (), .core2_pix_row (),
    .core2_pix_tag   (), .core2_pix_last (pix_last[2]), .core2_pix_error (pix_error[2]),
    .core3_req_valid (req_valid[3]), .core3_req_ready (req_ready[3]), .core3_req_data (req_data),
    .core3_pix_valid (pix_valid[3]), .core3_pix_ready (1'b1), .core3_pix_data (), .core3_pix_row (),
    .core3_pix_tag   (), .core3_pix_last (pix_last[3]), .core3_pix_error (pix_error[3]),
    .core4_req_valid (req_valid[4]), .core4_req_ready (req_ready[4]), .core4_req_data (req_data),
    .core4_pix_valid (pix_valid[4]), .core4_pix_ready (1'b1), .core4_pix_data (), .core4_pix_row (),
    .core4_pix_tag   (), .core4_pix_last (pix_last[4]), .core4_pix_error (pix_error[4]),
    .core5_req_valid (req_valid[5]), .core5_req_ready (req_ready[5]), .core5_req_data (req_data),
    .core5_pix_valid (pix_valid[5]), .core5_pix_ready (1'b1), .core5_pix_data (), .core5_pix_row (),
    .core5_pix_tag   (), .core5_pix_last (pix_last[5]), .core5_pix_error (pix_error[5]),
    .core6_req_valid (req_valid[6]), .core6_req_ready (req_ready[6]), .core6_req_data (req_data),
    .core6_pix_valid (pix_valid[6]), .core6_pix_ready (1'b1), .core6_pix_data (), .core6_pix_row (),
    .core6_pix_tag   (), .core6_pix_last (pix_last[6]), .core6_pix_error (pix_error[6]),
    .core7_req_valid (req_valid[7]), .core7_req_ready (req_ready[7]), .core7_req_data (req_data),
    .core7_pix_valid (pix_valid[7]), .core7_pix_ready (1'b1), .core7_pix_data (), .core7_pix_row (),
    .core7_pix_tag   (), .core7_pix_last (pix_last[7]), .core7_pix_error (pix_error[7]),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (1'b1),
    .axi_arid        (),
    .axi_araddr      (),
    .axi_arlen       (),
    .axi_arsize      (),
    .axi_arburst     (),
    .axi_rvalid      (1'b0),
    .axi_rready      (axi_rready),
    .axi_rid         ('0),
    .axi_rdata       ('0),
    .axi_rresp       ('0),
    .axi_rlast       (1'b0),
    .cmp_valid       (1'b0),
    .cmp_ready       (cmp_ready),
    .cmp_slot        ('0),
    .cmp_row         ('0),
    .cmp_gen         ('0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       ('0),
    .apb_pwdata      ('0),
    .apb_prdata      (),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq)
  );

  // control outputs of the top and control pins of every partition, by name
  typedef struct {
    string name;
    bit    sideband;
    int    unknown;
    int    unknown_valid;
    real   first_ns;
  } watch_t;

  watch_t watch [string];
  int samples = 0;
  bit lookup_seen = 1'b0;
  bit rows_seen = 1'b0;

  // a sideband bit is also counted where its valid is not low, which is where a receiver would take it
  function automatic void sample(input string name, input logic [PORTS-1:0] value, input logic [PORTS-1:0] valid = '1,
                                 input bit sideband = 1'b0);
    if (!watch.exists(name)) watch[name] = '{name, sideband, 0, 0, 0.0};
    if ($isunknown(value)) begin
      if (watch[name].unknown == 0) watch[name].first_ns = $realtime;
      watch[name].unknown++;
      for (int k = 0; k < PORTS; k++) begin
        if ($isunknown(value[k]) && valid[k] !== 1'b0) begin
          watch[name].unknown_valid++;
          break;
        end
      end
    end
  endfunction

  // outputs are read at the falling edges, after every flop of the rising edge has settled
  always @(negedge clk_fab) begin
    if ($realtime >= RESET_ACTED_NS) begin
      samples++;
      sample("coreK_req_ready", req_ready);
      sample("coreK_pix_valid", pix_valid);
      sample("coreK_pix_last", pix_last, pix_valid, 1'b1);
      sample("coreK_pix_error", pix_error, pix_valid, 1'b1);
      sample("axi_arvalid", axi_arvalid);
      sample("axi_rready", axi_rready);
      sample("cmp_ready", cmp_ready);
      sample("apb_pready", apb_pready);
      sample("apb_pslverr", apb_pslverr);
      sample("apb_irq", apb_irq);
      sample("hub_ready", dut.hub_ready);
      sample("hub_grant", dut.hub_grant);
      sample("hub_hdr_req_valid", dut.hub_hdr_req_valid);
      sample("hub_hdr_req_ready", dut.hub_hdr_req_ready);
      sample("hub_hdr_rsp_valid", dut.hub_hdr_rsp_valid);
      sample("hub_hdr_rsp_error", dut.hub_hdr_rsp_error, dut.hub_hdr_rsp_valid, 1'b1);
      sample("hub_pay_req_valid", dut.hub_pay_req_valid);
      sample("hub_pay_req_ready", dut.hub_pay_req_ready);
      sample("hub_pay_valid", dut.hub_pay_valid);
      sample("hub_pay_error", dut.hub_pay_error, dut.hub_pay_valid, 1'b1);
      sample("hub_pay_credit", dut.hub_pay_credit);
      if (dut.hub_hdr_req_valid[0] === 1'b1 && dut.hub_hdr_req_ready[0] === 1'b1) lookup_seen = 1'b1;
      if (pix_valid[0] === 1'b1) rows_seen = 1'b1;
    end
  end

  // a one-row request on every core, raised with the release of rst_fab_n and held until taken
  logic [PORTS-1:0] taking = '0;

  always @(negedge clk_dec) begin
    for (int k = 0; k < PORTS; k++) begin
      if (taking[k]) begin
        req_valid[k] = 1'b0;
        taking[k] = 1'b0;
      end else if (req_valid[k] && req_ready[k] === 1'b1) begin
        taking[k] = 1'b1;
      end
    end
  end

  initial begin
    req_data = 64'd15 << REQ_COL_LAST_LSB | 64'd7 << REQ_TAG_LSB;
    #(FAB_RELEASE_NS - 50.0);
    rst_dec_n = 1'b1;
    presetn = 1'b1;
    #50.0;
    rst_fab_n = 1'b1;
    req_valid = '1;
    #(END_NS - $realtime);
    report();
  end

  function automatic void report();
    int failed = 0;
    foreach (watch[name]) begin
      if (watch[name].unknown != 0) begin
        if (watch[name].sideband) begin
          $display("reset_x: %s unknown in %0d of %0d samples, %0d of them with its valid not low, first at %0.3f ns",
                   name, watch[name].unknown, samples, watch[name].unknown_valid, watch[name].first_ns);
        end else begin
          $display("reset_x: %s unknown in %0d of %0d samples, first at %0.3f ns", name, watch[name].unknown, samples,
                   watch[name].first_ns);
        end
        failed++;
      end
    end
    $display("reset_x: %0d control signals over %0d samples of clk_fab from %0.0f to %0.0f ns, %0d unknown (limit 0)",
             watch.size(), samples, RESET_ACTED_NS, END_NS, failed);
    if (!lookup_seen || !rows_seen) begin
      $display("reset_x: FAIL the request after reset made no lookup or no row on core 0");
      failed++;
    end
    if (failed != 0) begin
      $display("reset_x: FAIL");
      $error("unknown control outputs");
      $finish;
    end
    $display("reset_x: PASS");
    $finish;
  endfunction

endmodule

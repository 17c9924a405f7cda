module rfh_tb;

  import rfh_pkg::*;
  import rfh_model_pkg::*;
  import rfh_tb_pkg::*;
  import rfh_tests_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks and resets
  logic clk_fab = 1'b0;
  logic pclk = 1'b0;
  logic [PORTS-1:0] clk_dec = '0;
  logic rst_fab_n = 1'b0;
  logic presetn = 1'b0;
  logic [PORTS-1:0] rst_dec_n = '0;

  always @(reset_levels_changed) begin
    rst_fab_n = fab_reset_level;
    presetn = apb_reset_level;
    rst_dec_n = dec_reset_level;
  end

  // core ports
  logic [PORTS-1:0] req_valid;
  logic [PORTS-1:0] req_ready;
  logic [63:0] req_data[PORTS];
  logic [PORTS-1:0] pix_valid;
  logic [PORTS-1:0] pix_ready;
  logic [ROW_BITS-1:0] pix_data[PORTS];
  logic [3:0] pix_row[PORTS];
  logic [TAG_BITS-1:0] pix_tag[PORTS];
  logic [PORTS-1:0] pix_last;
  logic [PORTS-1:0] pix_error;

  // AXI
  logic axi_arvalid;
  logic axi_arready;
  logic [AXI_ID_BITS-1:0] axi_arid;
  logic [ADDR_BITS-1:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid;
  logic axi_rready;
  logic [AXI_ID_BITS-1:0] axi_rid;
  logic [BEAT_BITS-1:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  // completions
  logic cmp_valid = 1'b0;
  logic cmp_ready;
  logic [SLOT_BITS-1:0] cmp_slot = '0;
  logic [COUNT_BITS-1:0] cmp_row = '0;
  logic [GEN_BITS-1:0] cmp_gen = '0;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  // scan, held in functional mode
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  rfh_top dut (
    .clk_fab              (clk_fab),
    .rst_fab_n            (rst_fab_n),
    .clk_dec0          (clk_dec[0]),
    .clk_dec1          (clk_dec[1]),
    .clk_dec2          (clk_dec[2]),
    .clk_dec3          (clk_dec[3]),
    .clk_dec4          (clk_dec[4]),
    .clk_dec5          (clk_dec[5]),
    .clk_dec6          (clk_dec[6]),
    .clk_dec7          (clk_dec[7]),
    .rst_dec0_n        (rst_dec_n[0]),
    .rst_dec1_n        (rst_dec_n[1]),
    .rst_dec2_n        (rst_dec_n[2]),
    .rst_dec3_n        (rst_dec_n[3]),
    .rst_dec4_n        (rst_dec_n[4]),
    .rst_dec5_n        (rst_dec_n[5]),
    .rst_dec6_n        (rst_dec_n[6]),
    .rst_dec7_n        (rst_dec_n[7]),
    .pclk                 (pclk),
    .presetn              (presetn),
    .scan_clk             (scan_clk),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .core0_req_valid      (req_valid[0]),
    .core0_req_ready      (req_ready[0]),
    .core0_req_data       (req_data[0]),
    .core0_pix_valid      (pix_valid[0]),
    .core0_pix_ready      (pix_ready[0]),
    .core0_pix_data       (pix_data[0]),
    .core0_pix_row        (pix_row[0]),
    .core0_pix_tag        (pix_tag[0]),
    .core0_pix_last       (pix_last[0]),
    .core0_pix_error      (pix_error[0]),
    .core1_req_valid      (req_valid[1]),
    .core1_req_ready      (req_ready[1]),
    .core1_req_data       (req_data[1]),
    .core1_pix_valid      (pix_valid[1]),
    .core1_pix_ready      (pix_ready[1]),
    .core1_pix_data       (pix_data[1]),
    .core1_pix_row        (pix_row[1]),
    .core1_pix_tag        (pix_tag[1]),
    .core1_pix_last       (pix_last[1]),
    .core1_pix_error      (pix_error[1]),
    .core2_req_valid      (req_valid[2]),
    .core2_req_ready      (req_ready[2]),
    .core2_req_data       (req_data[2]),
    .core2_pix_valid      (pix_valid[2]),
    .core2_pix_ready      (pix_ready[2]),
    .core2_pix_data       (pix_data[2]),
    .core2_pix_row        (pix_row[2]),
    .core2_pix_tag        (pix_tag[2]),
    .core2_pix_last       (pix_last[2]),
    .core2_pix_error      (pix_error[2]),
    .core3_req_valid      (req_valid[3]),
    .core3_req_ready      (req_ready[3]),
    .core3_req_data       (req_data[3]),
    .core3_pix_valid      (pix_valid[3]),
    .core3_pix_ready      (pix_ready[3]),
    .core3_pix_data       (pix_data[3]),
    .core3_pix_row        (pix_row[3]),
    .core3_pix_tag        (pix_tag[3]),
    .core3_pix_last       (pix_last[3]),
    .core3_pix_error      (pix_error[3]),
    .core4_req_valid      (req_valid[4]),
    .core4_req_ready      (req_ready[4]),
    .core4_req_data       (req_data[4]),
    .core4_pix_valid      (pix_valid[4]),
    .core4_pix_ready      (pix_ready[4]),
    .core4_pix_data       (pix_data[4]),
    .core4_pix_row        (pix_row[4]),
    .core4_pix_tag        (pix_tag[4]),
    .core4_pix_last       (pix_last[4]),
    .core4_pix_error      (pix_error[4]),
    .core5_req_valid      (req_valid[5]),
    .core5_req_ready      (req_ready[5]),
    .core5_req_data       (req_data[5]),
    .core5_pix_valid      (pix_valid[5]),
    .core5_pix_ready      (pix_ready[5]),
    .core5_pix_data       (pix_data[5]),
    .core5_pix_row        (pix_row[5]),
    .core5_pix_tag        (pix_tag[5]),
    .core5_pix_last       (pix_last[5]),
    .core5_pix_error      (pix_error[5]),
    .core6_req_valid      (req_valid[6]),
    .core6_req_ready      (req_ready[6]),
    .core6_req_data       (req_data[6]),
    .core6_pix_valid      (pix_valid[6]),
    .core6_pix_ready      (pix_ready[6]),
    .core6_pix_data       (pix_data[6]),
    .core6_pix_row        (pix_row[6]),
    .core6_pix_tag        (pix_tag[6]),
    .core6_pix_last       (pix_last[6]),
    .core6_pix_error      (pix_error[6]),
    .core7_req_valid      (req_valid[7]),
    .core7_req_ready      (req_ready[7]),
    .core7_req_data       (req_data[7]),
    .core7_pix_valid      (pix_valid[7]),
    .core7_pix_ready      (pix_ready[7]),
    .core7_pix_data       (pix_data[7]),
    .core7_pix_row        (pix_row[7]),
    .core7_pix_tag        (pix_tag[7]),
    .core7_pix_last       (pix_last[7]),
    .core7_pix_error      (pix_error[7]),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_arid             (axi_arid),
    .axi_araddr           (axi_araddr),
    .axi_arlen            (axi_arlen),
    .axi_arsize           (axi_arsize),
    .axi_arburst          (axi_arburst),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rid              (axi_rid),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .axi_rlast            (axi_rlast),
    .cmp_valid            (cmp_valid),
    .cmp_ready            (cmp_ready),
    .cmp_slot             (cmp_slot),
    .cmp_row              (cmp_row),
    .cmp_gen              (cmp_gen),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .apb_irq              (apb_irq)
  );

  rfh_axi_memory u_memory (
    .clk     (clk_fab),
    .rst_n   (rst_fab_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  for (genvar k = 0; k < PORTS; k++) begin : g_core
    rfh_core_agent #(.PORT(k)) u_agent (
      .clk       (clk_dec[k]),
      .rst_dec_n (rst_dec_n[k]),
      .rst_fab_n (rst_fab_n),
      .req_valid (req_valid[k]),
      .req_ready (req_ready[k]),
      .req_data  (req_data[k]),
      .pix_valid (pix_valid[k]),
      .pix_ready (pix_ready[k]),
      .pix_data  (pix_data[k]),
      .pix_row   (pix_row[k]),
      .pix_tag   (pix_tag[k]),
      .pix_last  (pix_last[k]),
      .pix_error (pix_error[k])
    );
  end

  // clocks

  initial begin
    real fab_high;
    wait (clocks_started);
    fab_high = $floor(fab_period * 1000.0 / 2.0) / 1000.0;
    forever begin
      clk_fab = 1'b1;
      #(fab_high);
      clk_fab = 1'b0;
      #(fab_period - fab_high);
    end
  end

  for (genvar k = 0; k < PORTS; k++) begin : g_clock
    initial begin
      wait (clocks_started);

      // the cores' clocks share their edges, which keeps the simulation's event count down
      #0.05;
      forever begin
        clk_dec[k] = !dec_stopped[k];
        #(dec_period[k] / 2.0);
        clk_dec[k] = 1'b0;
        #(dec_period[k] / 2.0);
      end
    end
  end

  initial begin
    wait (clocks_started);
    #0.31;
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  // fabric side: reset, AXI and completions

  int fab_reset_edges = 0;
  int fab_out_of_reset = 0;
  bit fab_armed = 1'b0;

  bit ar_held = 1'b0;
  logic [AXI_ID_BITS+ADDR_BITS+8+3+2-1:0] ar_fields;

  function automatic bit owners_allow(owner_queue_t owners);
    foreach (owners[i]) begin
      if (volatile_slot[owners[i].slot] ||
          (owners[i].ty < hub.slots[owners[i].slot].count && owners[i].ty < hub.slots[owners[i].slot].height)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void payload_read(int port, burst_t seen);
    int found;
    burst_t expected;
    payload_reads++;
    payload_beats_read[port] += int'(seen.length) + 1;
    if (int'(seen.beat[6:0]) + int'(seen.length) + 1 == BEATS_PER_4KB) begin
      boundary_reads++;
    end

    // reads of requests lost in a port reset may still be issued, in order, before new ones
    if (stale_bursts[port].size() > 0) begin
      found = -1;
      foreach (stale_bursts[port][i]) begin
        if (found < 0 && stale_bursts[port][i] == seen) begin
          found = i;
        end
      end
      if (found >= 0) begin
        for (int i = 0; i <= found; i++) begin
          void'(stale_bursts[port].pop_front());
        end
        return;
      end
      stale_bursts[port].delete();
    end

    if (expected_bursts[port].size() == 0) begin
      fail($sformatf("AXI: unexpected payload read of port %0d at beat %h, %0d beats", port, seen.beat,
                     seen.length + 1));
      return;
    end
    expected = expected_bursts[port].pop_front();
    check(expected == seen, $sformatf("AXI: port %0d read beat %h, %0d beats; expected beat %h, %0d beats", port,
                                      seen.beat, seen.length + 1, expected.beat, expected.length + 1));

    if (record_reads) begin
      int least;
      least = expected_bursts[0].size();
      for (int k = 1; k < PORTS; k++) begin
        if (expected_bursts[k].size() < least) begin
          least = expected_bursts[k].size();
        end
      end
      read_order.push_back(port);
      read_least_left.push_back(least);
    end
  endfunction

  function automatic void address_accepted();
    beat_address_t first;
    burst_t seen;
    int beats;
    first = axi_araddr[ADDR_BITS-1:5];
    beats = int'(axi_arlen) + 1;
    check(axi_arburst == 2'b01, $sformatf("AXI: arburst %0d", axi_arburst));
    check(axi_arsize == 3'd5, $sformatf("AXI: arsize %0d", axi_arsize));
    check(axi_araddr[4:0] == 5'd0, $sformatf("AXI: unaligned address %h", axi_araddr));
    check(int'(first[6:0]) + beats <= BEATS_PER_4KB, $sformatf("AXI: burst at %h of %0d beats crosses 4 KB",
                                                               axi_araddr, beats));
    for (int i = 0; i < beats; i++) begin
      check(memory_written(first + beat_address_t'(i)), $sformatf("AXI: read of unwritten beat %h (ID %0d)",
                                                                  first + beat_address_t'(i), axi_arid));
    end

    if (axi_arid == AXI_ID_BITS'(FILL_ID)) begin
      header_reads++;
      if (line_reads.exists(first)) begin
        line_reads[first]++;
      end else begin
        line_reads[first] = 1;
      end
      check(axi_arlen == 8'd0, $sformatf("AXI: header fill of %0d beats", beats));
      if (header_owners.exists(first)) begin
        check(owners_allow(header_owners[first]), $sformatf("AXI: header line %h read at or above its count",
                                                            axi_araddr));
      end else begin
        fail($sformatf("AXI: header fill at %h is no line of a frame", axi_araddr));
      end
    end else if (int'(axi_arid) < PORTS) begin
      seen.beat = first;
      seen.length = axi_arlen;
      payload_read(int'(axi_arid), seen);
      if (payload_owners.exists(first)) begin
        check(owners_allow(payload_owners[first]), $sformatf("AXI: payload at %h read at or above its count",
                                                             axi_araddr));
      end
    end else begin
      fail($sformatf("AXI: read with ID %0d", axi_arid));
    end
  endfunction

  always @(posedge clk_fab) begin
    fab_cycle++;
    if (!rst_fab_n) begin
      fab_reset_edges++;
      fab_out_of_reset = 0;
      if (fab_reset_edges >= 3) begin
        fab_armed = 1'b1;
      end
    end else begin
      fab_reset_edges = 0;
      fab_out_of_reset++;
    end

    // nothing is issued or accepted in reset
    if (fab_armed && !rst_fab_n) begin
      check(!axi_arvalid, "AXI: axi_arvalid high in reset");
      check(!(axi_rvalid && axi_rready), "AXI: read beat accepted in reset");
      check(!(cmp_valid && cmp_ready), "completion accepted in reset");
    end
    if (fab_armed && rst_fab_n && fab_out_of_reset >= 16) begin
      check(cmp_ready, "cmp_ready low out of reset");
    end

    // address channel
    if (fab_armed && rst_fab_n && fab_out_of_reset > 1 && ar_held) begin
      check(axi_arvalid && {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} == ar_fields,
            "AXI: read address withdrawn or changed before acceptance");
    end
    if (rst_fab_n && axi_arvalid && axi_arready) begin
      address_accepted();
    end
    ar_held = rst_fab_n && axi_arvalid && !axi_arready;
    ar_fields = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};

    // data channel
    if (rst_fab_n && axi_rvalid && axi_rready) begin
      beats_accepted++;
      if (axi_rid == AXI_ID_BITS'(FILL_ID)) begin
        header_beats++;
      end
      if (axi_rresp != RESP_OKAY) begin
        failed_beats_seen++;
      end
      if (busy_window) begin
        busy_beats++;
      end
    end
    if (busy_window) begin
      busy_cycles++;
    end
  end

  // completion messages

  always @(posedge clk_fab) begin
    if (rst_fab_n && cmp_valid && cmp_ready) begin
      completion_errors += hub.completion(int'(cmp_slot), int'(cmp_row), cmp_gen);
      completions_sent++;
      completion_busy = 1'b0;
      cmp_valid <= 1'b0;
    end
    if (!rst_fab_n) begin
      completion_busy = 1'b0;
      cmp_valid <= 1'b0;
    end else if (!completion_busy && completion_queue.size() > 0) begin
      completion_t next;
      next = completion_queue.pop_front();
      cmp_valid <= 1'b1;
      cmp_slot <= next.slot;
      cmp_row <= next.row;
      cmp_gen <= next.generation;
      completion_busy = 1'b1;
    end
  end

  // APB requester

  apb_command_t apb_current;
  int apb_waited = 0;
  int pclk_reset_edges = 0;
  bit apb_armed = 1'b0;

  function automatic void apb_start();
    apb_current = apb_queue.pop_front();
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= apb_current.write;
    apb_paddr <= apb_current.address;
    apb_pwdata <= apb_current.data;
    apb_state = 1;
  endfunction

  always @(posedge pclk) begin
    pclk_cycle++;
    if (!presetn || !rst_fab_n) begin
      pclk_reset_edges++;
      if (pclk_reset_edges >= 3) begin
        apb_armed = 1'b1;
      end
    end else begin
      pclk_reset_edges = 0;
    end

    // no transfer ends while either side is in reset
    if (apb_armed && (!presetn || !rst_fab_n) && apb_psel && apb_penable) begin
      check(!apb_pready, $sformatf("APB: transfer ended in reset (presetn %0d, rst_fab_n %0d)", presetn, rst_fab_n));
    end

    if (!presetn) begin
      if (apb_state != 0) begin
        apb_abandoned++;
        apb_was_abandoned[apb_completed + 1] = 1'b1;
        apb_completed++;
      end
      apb_state = 0;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end else begin
      case (apb_state)
        0: begin
          if (apb_queue.size() > 0) begin
            apb_start();
          end
        end
        1: begin
          apb_penable <= 1'b1;
          apb_state = 2;
          apb_waited = 0;
        end
        default: begin
          if (apb_pready) begin
            check(!apb_pslverr, "APB: pslverr high");
            if (apb_current.write) begin
              hub.register_write(apb_current.address, apb_current.data);
              if ({apb_current.address[11:2], 2'b00} == REG_IRQ_ENABLE) begin
                irq_known = 1'b1;
              end
            end else begin
              apb_results[apb_completed + 1] = apb_prdata;
            end
            apb_was_abandoned[apb_completed + 1] = 1'b0;
            apb_completed++;
            if (apb_queue.size() > 0) begin
              apb_start();
            end else begin
              apb_psel <= 1'b0;
              apb_penable <= 1'b0;
              apb_state = 0;
            end
          end else begin
            apb_waited++;
            if (apb_waited == 5000) begin
              fail($sformatf("APB: transfer at %h never ends", apb_current.address));
            end
          end
        end
      endcase
    end
  end

  // apb_irq follows IRQ_ENABLE and IRQ_STATUS once both have settled
  int irq_stable = 0;
  bit irq_model_before = 1'b0;

  always @(posedge pclk) begin
    bit model;
    model = irq_known && hub.irq_enable && (hub.error != '0);

    // the register changes before the write's completion reaches the model
    if (apb_state != 0 && apb_current.write && ({apb_current.address[11:2], 2'b00} == REG_ERROR ||
                                                {apb_current.address[11:2], 2'b00} == REG_IRQ_ENABLE)) begin
      irq_stable = 0;
    end else if (!presetn || !rst_fab_n || !irq_known || model != irq_model_before) begin
      irq_stable = 0;
    end else begin
      irq_stable++;
    end
    irq_model_before = model;
    if (irq_stable >= 8) begin
      check(apb_irq === model, $sformatf("APB: apb_irq %b, expected %b", apb_irq, model));
    end
  end

  always @(apb_irq) begin
    irq_level = apb_irq;
    if ($test$plusargs("trace_irq")) begin
      note($sformatf("apb_irq %b, model enable %b error %h", apb_irq, hub.irq_enable, hub.error));
    end
  end

  // main

  initial begin
    real value;
    string test_name;
    rfh_tests tests;
    hub = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("period_ns=%f", value)) begin
      fab_period = value;
    end
    if (test_name == "stall") begin
      dec_period[1] = 1.37;
      dec_period[2] = 2.9;
      dec_period[6] = 1.13;
    end
    note($sformatf("run %s, clk_fab %0.3f ns", test_name, fab_period));
    clocks_started = 1'b1;
    tests = new();
    tests.run(test_name);
    finish_run();
  end

  // watchdog
  initial begin
    #400000;
    fail("watchdog");
    report_state();
    finish_run();
  end

endmodule

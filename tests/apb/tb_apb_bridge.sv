`timescale 1ps/1ps

module tb_apb_bridge;

  localparam logic [9:0] IRQ_WORD = 10'd1;
  localparam logic [9:0] PITCH_WORD = 10'd2;

  logic        pclk = 1'b0;
  logic        clk_fab = 1'b0;
  logic        presetn = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        fab_rst_n;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_data;
  logic [31:0] read_data;
  logic        irq_level;

  int errors = 0;
  int cases = 0;

  // the master samples 1 ps before each rising edge of pclk
  event sample;
  int   edge_count = 0;

  always begin
    #4999;
    edge_count++;
    -> sample;
    #1;
    pclk = 1'b1;
    #5000;
    pclk = 1'b0;
  end

  // clk_fab at its 937 ps unless +fab_period=PS asks for another period
  int fab_period = 937;

  initial void'($value$plusargs("fab_period=%d", fab_period));

  always begin
    #(fab_period / 2) clk_fab = 1'b1;
    #(fab_period - fab_period / 2) clk_fab = 1'b0;
  end

  // the top's synchronized fabric reset
  rfh_reset_sync u_fab_reset (
    .clk        (clk_fab),
    .rst_n      (rst_fab_n),
    .rst_sync_n (fab_rst_n)
  );

  rfh_apb_bridge dut (
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .clk          (clk_fab),
    .rst_n        (fab_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_word  (access_word),
    .access_data  (access_data),
    .read_data    (read_data),
    .irq_level    (irq_level)
  );

  // registers behind the bridge, cleared by the fabric reset
  logic [31:0] irq_enable;
  logic [31:0] pitch;
  int          pitch_writes = 0;
  time         last_pitch_write = 0;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      irq_enable <= '0;
      pitch <= '0;
    end else if (access_valid && access_write) begin
      if (access_word == IRQ_WORD) irq_enable <= access_data;
      if (access_word == PITCH_WORD) pitch <= access_data;
    end
  end

  always @(posedge clk_fab) begin
    if (fab_rst_n === 1'b1 && access_valid === 1'b1 && access_write === 1'b1 && access_word == PITCH_WORD) begin
      pitch_writes++;
      last_pitch_write = $time;
    end
  end

  assign read_data = access_word == IRQ_WORD ? irq_enable : access_word == PITCH_WORD ? pitch : '0;
  assign irq_level = irq_enable[0];

  // pready and irq at every sampling point
  int pready_in_reset = 0;
  int pready_idle = 0;
  int irq_in_reset = 0;
  bit pready_after_edge = 1'b0;

  always @(sample) begin
    if (pready === 1'b1 && (rst_fab_n !== 1'b1 || fab_rst_n !== 1'b1)) begin
      if (pready_in_reset < 10) $display("ERROR %0t ps: apb_pready high while the fabric side is in reset", $time);
      pready_in_reset++;
    end
    if (pready === 1'b1 && presetn !== 1'b1) begin
      $display("ERROR %0t ps: apb_pready high while presetn is low", $time);
      errors++;
    end
    if (pready === 1'b1 && psel !== 1'b1) begin
      if (pready_idle < 10) $display("ERROR %0t ps: apb_pready high without a transfer", $time);
      pready_idle++;
    end
    if (irq === 1'b1 && (rst_fab_n !== 1'b1 || fab_rst_n !== 1'b1)) begin
      if (irq_in_reset < 10) $display("ERROR %0t ps: apb_irq high while the fabric side is in reset", $time);
      irq_in_reset++;
    end
  end

  always @(posedge pclk) begin
    #1 pready_after_edge = pready;
  end

  task automatic to_edge();
    @(posedge pclk);
    #100;
  endtask

  task automatic settle();
    wait (rst_fab_n === 1'b1 && presetn === 1'b1);
    repeat (12) @(posedge pclk);
    #100;
  endtask

  // the master is reset with the pclk side and abandons its transfer
  bit master_reset = 1'b0;

  always @(negedge presetn) master_reset = 1'b1;

  // One transfer from the edge just passed, ended by apb_pready or cut by presetn. The setup phase lasts
  // one cycle, and the access phase waits for apb_pready.
  task automatic transfer(input bit write, input logic [9:0] word, input logic [31:0] data,
                          output logic [31:0] rdata, output bit done, output int end_edge,
                          input int max_cycles = 60);
    done = 1'b0;
    master_reset = 1'b0;
    rdata = 'x;
    end_edge = -1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = {word, 2'b00};
    pwdata = data;
    @(sample);
    @(posedge pclk);
    #100;
    penable = 1'b1;
    for (int cycle = 0; cycle < max_cycles; cycle++) begin
      @(sample);
      if (master_reset) break;
      if (pready === 1'b1) begin
        done = 1'b1;
        rdata = prdata;
        end_edge = edge_count;
        break;
      end
    end
    @(posedge pclk);
    #100;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_word(input logic [9:0] word, input logic [31:0] data);
    logic [31:0] rdata;
    bit done;
    int end_edge;
    transfer(1'b1, word, data, rdata, done, end_edge);
    if (!done) begin
      $display("ERROR %0t ps: write of word %0d did not end", $time, word);
      errors++;
    end
  endtask

  task automatic read_word(input logic [9:0] word, output logic [31:0] rdata);
    bit done;
    int end_edge;
    transfer(1'b0, word, '0, rdata, done, end_edge);
    if (!done) begin
      $display("ERROR %0t ps: read of word %0d did not end", $time, word);
      errors++;
    end
  endtask

  // rst_fab_n falls offset ps after the setup edge of a write or read of PITCH
  int pready_wait_min = 1000;
  int pready_wait_max = 0;
  int after_pready_cases = 0;
  int served_again = 0;

  task automatic fabric_reset_during(input bit write, input int offset, input int length);
    logic [31:0] old_value;
    logic [31:0] rdata;
    logic [31:0] readback;
    bit done;
    int end_edge;
    int fall_edge;
    int release_edge;
    bit fell_after_pready;
    bit served_after;
    old_value = write ? 32'h123 : 32'h214;
    cases++;
    settle();
    write_word(PITCH_WORD, old_value);
    to_edge();
    fall_edge = -1;
    release_edge = -1;
    fell_after_pready = 1'b0;
    fork
      transfer(write, PITCH_WORD, 32'habc, rdata, done, end_edge);
      begin
        #(offset - 100);
        rst_fab_n = 1'b0;
        fall_edge = edge_count;
        fell_after_pready = pready_after_edge;
        #(length);
        rst_fab_n = 1'b1;
        release_edge = edge_count;
      end
    join
    if (!done) begin
      $display("ERROR %s, reset at %0d ps for %0d ps: the transfer did not end", write ? "write" : "read", offset, length);
      errors++;
    end
    // sampling point n precedes edge n, so the reset fell before the ending edge when fall_edge < end_edge
    served_after = fall_edge < end_edge;
    if (fell_after_pready) after_pready_cases++;
    if (served_after) begin
      served_again++;
      if (end_edge - release_edge < pready_wait_min) pready_wait_min = end_edge - release_edge;
      if (end_edge - release_edge > pready_wait_max) pready_wait_max = end_edge - release_edge;
    end
    settle();
    read_word(PITCH_WORD, readback);
    if (write && readback !== (served_after ? 32'habc : 32'h0)) begin
      $display("ERROR write, reset at %0d ps for %0d ps%s: PITCH reads %h, want %h", offset, length,
               fell_after_pready ? " after pready was registered" : "", readback, served_after ? 32'habc : 32'h0);
      errors++;
    end
    if (!write && rdata !== (served_after ? 32'h0 : old_value)) begin
      $display("ERROR read, reset at %0d ps for %0d ps%s: the read returned %h, want %h", offset, length,
               fell_after_pready ? " after pready was registered" : "", rdata, served_after ? 32'h0 : old_value);
      errors++;
    end
  endtask

  // Presetn falls offset ps after the setup edge of a write, and the master abandons the transfer. The write
  // is done once if the bridge's request had risen before presetn fell, and not at all otherwise.
  bit request_rose = 1'b0;

  always @(posedge dut.request) request_rose = 1'b1;

  task automatic apb_reset_during(input int offset, input int length);
    logic [31:0] rdata;
    logic [31:0] readback;
    bit done;
    bit rose;
    int end_edge;
    int writes;
    cases++;
    settle();
    write_word(PITCH_WORD, 32'h123);
    to_edge();
    writes = pitch_writes;
    request_rose = 1'b0;
    fork
      transfer(1'b1, PITCH_WORD, 32'habc, rdata, done, end_edge);
      begin
        #(offset - 100);
        rose = request_rose;
        presetn = 1'b0;
        #(length);
        presetn = 1'b1;
      end
    join
    settle();
    writes = pitch_writes - writes;
    read_word(PITCH_WORD, readback);
    if (writes != int'(rose) || readback !== (rose ? 32'habc : 32'h123)) begin
      $display("ERROR presetn at %0d ps for %0d ps: request %s risen, ended %b, %0d writes, PITCH reads %h", offset,
               length, rose ? "had" : "had not", done, writes, readback);
      errors++;
    end
  endtask

  // presetn and rst_fab_n fall together, and the fabric side leaves reset first: the abandoned write must not be
  // carried out on the reset registers
  task automatic both_resets_during(input int offset);
    logic [31:0] rdata;
    logic [31:0] readback;
    bit done;
    int end_edge;
    time fall_time;
    cases++;
    settle();
    write_word(PITCH_WORD, 32'h123);
    to_edge();
    fall_time = 0;
    fork
      transfer(1'b1, PITCH_WORD, 32'habc, rdata, done, end_edge);
      begin
        #(offset - 100);
        presetn = 1'b0;
        rst_fab_n = 1'b0;
        fall_time = $time;
        #1500;
        rst_fab_n = 1'b1;
        #28500;
        presetn = 1'b1;
      end
    join
    settle();
    read_word(PITCH_WORD, readback);
    if (last_pitch_write > fall_time && last_pitch_write < fall_time + 60000 || readback !== 32'h0) begin
      $display("ERROR presetn and rst_fab_n at %0d ps: PITCH reads %h, last write at %0t ps, resets at %0t ps",
               offset, readback, last_pitch_write, fall_time);
      errors++;
    end
  endtask

  // apb_irq follows the level with the synchronizer's delay and is low while the fabric side is in reset
  int irq_delay_min = 1000;
  int irq_delay_max = 0;

  int irq_level_edge = 0;
  int irq_edge = 0;

  always @(posedge irq_level) irq_level_edge = edge_count;
  always @(posedge irq) irq_edge = edge_count;

  task automatic irq_across_reset(input int offset);
    cases++;
    settle();
    write_word(IRQ_WORD, 32'h1);
    repeat (4) @(posedge pclk);
    if (irq !== 1'b1) begin
      $display("ERROR irq: apb_irq %b after IRQ_ENABLE was written", irq);
      errors++;
    end
    if (irq_edge - irq_level_edge < irq_delay_min) irq_delay_min = irq_edge - irq_level_edge;
    if (irq_edge - irq_level_edge > irq_delay_max) irq_delay_max = irq_edge - irq_level_edge;
    to_edge();
    #(offset - 100);
    rst_fab_n = 1'b0;
    #23000;
    rst_fab_n = 1'b1;
    settle();
    if (irq !== 1'b0) begin
      $display("ERROR irq, reset at %0d ps: apb_irq %b after the fabric reset", offset, irq);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] rdata;
    bit done;
    int start_edge;
    int end_edge;
    int normal_edges;
    #20000;
    presetn = 1'b1;
    rst_fab_n = 1'b1;
    settle();

    // a plain write and read
    start_edge = edge_count;
    transfer(1'b1, PITCH_WORD, 32'h5a5, rdata, done, end_edge);
    normal_edges = end_edge - start_edge;
    read_word(PITCH_WORD, rdata);
    if (rdata !== 32'h5a5) begin
      $display("ERROR plain read returned %h", rdata);
      errors++;
    end

    // the fabric reset at offsets across the transfer, in steps of 0.7 ns
    for (int offset = 350; offset < 75000; offset += 700) begin
      fabric_reset_during(1'b1, offset, 2300);
      fabric_reset_during(1'b1, offset, 23000);
      fabric_reset_during(1'b1, offset, 40000);
      fabric_reset_during(1'b0, offset, 2300);
      fabric_reset_during(1'b0, offset, 23000);
      fabric_reset_during(1'b0, offset, 40000);
    end
    for (int offset = 350; offset < 75000; offset += 700) begin
      apb_reset_during(offset, 2300);
      apb_reset_during(offset, 23000);
      both_resets_during(offset);
    end
    for (int offset = 350; offset < 10000; offset += 700) begin
      irq_across_reset(offset);
    end

    errors += pready_in_reset + pready_idle + irq_in_reset;
    $display("%0d cases, %0d fabric resets after pready was registered, %0d transfers served after the reset",
             cases, after_pready_cases, served_again);
    $display("FIGURE apb_transfer_edges %0d", normal_edges);
    $display("FIGURE apb_pready_edges_after_fabric_release %0d to %0d", pready_wait_min, pready_wait_max);
    $display("FIGURE apb_irq_edges %0d to %0d", irq_delay_min, irq_delay_max);
    if (after_pready_cases == 0) begin
      $display("ERROR no reset fell just after pready was registered");
      errors++;
    end
    if (errors == 0) $display("PASS tb_apb_bridge");
    else $display("FAIL tb_apb_bridge: %0d errors (%0d pready in fabric reset, %0d pready without transfer, %0d irq in fabric reset)",
                  errors, pready_in_reset, pready_idle, irq_in_reset);
    $finish;
  end

endmodule

module tb_header_side;
  import rfh_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_mode = 1'b0;

  always #0.4685 clk = ~clk;
  always #5 pclk = ~pclk;

  // ports
  logic [PORTS-1:0]                  port_ready = '0;
  logic [PORTS-1:0]                  port_grant = '0;
  logic [PORTS-1:0]                  port_idle;
  logic [PORTS-1:0]                  hdr_req_valid = '0;
  logic [PORTS-1:0]                  hdr_req_ready;
  logic [PORTS-1:0][SLOT_BITS-1:0]   hdr_req_slot = '0;
  logic [PORTS-1:0][TILE_X_BITS-1:0] hdr_req_tx = '0;
  logic [PORTS-1:0][TILE_Y_BITS-1:0] hdr_req_ty = '0;
  logic [PORTS-1:0]                  hdr_rsp_valid;
  logic [PORTS-1:0][31:0]            hdr_rsp_header;
  logic [PORTS-1:0][GEN_BITS-1:0]    hdr_rsp_gen;
  logic [PORTS-1:0]                  hdr_rsp_error;
  logic                              fill_req_valid;
  logic                              fill_req_ready = 1'b1;
  logic [ADDR_BITS-1:0]              fill_req_addr;
  logic                              fill_rsp_valid = 1'b0;
  logic [BEAT_BITS-1:0]              fill_rsp_data = '0;
  logic                              fill_rsp_error = 1'b0;
  logic [SLOTS-1:0][ADDR_BITS-1:0]   slot_payload_base;
  logic [SLOTS-1:0][GEN_BITS-1:0]    slot_gen;
  logic                              cmp_valid = 1'b0;
  logic                              cmp_ready;
  logic [SLOT_BITS-1:0]              cmp_slot = '0;
  logic [COUNT_BITS-1:0]             cmp_row = '0;
  logic [GEN_BITS-1:0]               cmp_gen = '0;
  logic                              apb_psel = 1'b0;
  logic                              apb_penable = 1'b0;
  logic                              apb_pwrite = 1'b0;
  logic [11:0]                       apb_paddr = '0;
  logic [31:0]                       apb_pwdata = '0;
  logic [31:0]                       apb_prdata;
  logic                              apb_pready;
  logic                              apb_pslverr;
  logic                              apb_irq;

  rfh_header_side dut (.*);

  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0d: %s", cycle, what);
    end
  endtask

  // memory: each 32-bit word is a hash of its address and an epoch of its 4 KB page
  int unsigned page_epoch [int unsigned];

  function automatic logic [31:0] memory_word(input logic [ADDR_BITS-1:0] address);
    int unsigned page = int'(address >> 12);
    int unsigned epoch = page_epoch.exists(page) ? page_epoch[page] : 0;
    return (address[31:0] * 32'h9E37_79B1) ^ {address[39:32], 24'h0} ^ (epoch * 32'h0101_0101) ^ 32'h1234_5678;
  endfunction

  // slot parameters by slot and generation, as committed
  logic [ADDR_BITS-1:0] param_base [int];
  int                   param_pitch [int];
  int                   param_height [int];

  function automatic int param_key(input int slot, input int gen);
    return slot * (1 << 17) + gen;
  endfunction

  function automatic logic [31:0] expected_header(input int slot, input int gen, input int tx, input int ty);
    int key = param_key(slot, gen);
    logic [ADDR_BITS-1:0] address;
    if (!param_base.exists(key)) return 32'hDEAD_BEEF;
    address = param_base[key] + ADDR_BITS'(32 * param_pitch[key] * ty + 4 * tx);
    return memory_word(address);
  endfunction

  // fill responder, in order, fixed latency, optional AXI error by address; while fill_hold is set, beats
  // come only when a test sets fill_release, one beat in that cycle
  int fill_latency = 12;
  bit fill_hold = 0;
  bit fill_release = 0;
  int fills = 0;
  bit error_address [logic [ADDR_BITS-1:0]];
  typedef struct {
    logic [ADDR_BITS-1:0] address;
    longint               due;
  } fill_t;
  fill_t fill_queue [$];
  int    line_fills [logic [ADDR_BITS-1:0]];

  always @(posedge clk) begin
    if (fill_req_valid && fill_req_ready) begin
      fill_queue.push_back('{fill_req_addr, cycle + fill_latency});
      fills++;
      line_fills[fill_req_addr]++;
      check(fill_req_addr[4:0] == 0, "fill address aligned");
    end
  end

  always @(posedge clk) begin
    #0.1;
    fill_rsp_valid = 1'b0;
    fill_rsp_error = 1'b0;
    if (fill_queue.size() != 0 && (fill_release || (!fill_hold && fill_queue[0].due <= cycle))) begin
      fill_t f;
      f = fill_queue.pop_front();
      fill_release = 0;
      fill_rsp_valid = 1'b1;
      fill_rsp_error = error_address.exists(f.address);
      for (int i = 0; i < 8; i++) begin
        fill_rsp_data[32 * i +: 32] = memory_word(f.address + ADDR_BITS'(4 * i));
      end
    end
  end

  // integrator's grant: rises when ready and idle, falls the cycle after ready falls
  always @(posedge clk) begin
    if (!rst_n) begin
      port_grant <= '0;
    end else begin
      port_grant <= port_ready & (port_grant | port_idle);
    end
  end

  // lookup drivers and in-order response checkers
  typedef struct {
    int     slot;
    int     tx;
    int     ty;
    bit     expect_error;
    longint accepted;
    int     expect_gen;
  } lookup_t;
  lookup_t send_queue [PORTS][$];
  lookup_t wait_queue [PORTS][$];
  longint last_latency [PORTS];
  int answered [PORTS];
  int last_header [PORTS];
  int last_gen [PORTS];
  longint accepted_log [PORTS][$];
  longint answered_log [PORTS][$];

  for (genvar k = 0; k < PORTS; k++) begin : g_port
    always @(posedge clk) begin
      if (hdr_req_valid[k] && hdr_req_ready[k]) begin
        lookup_t l;
        l = send_queue[k].pop_front();
        l.accepted = cycle;
        wait_queue[k].push_back(l);
      end
      if (hdr_rsp_valid[k]) begin
        if (wait_queue[k].size() == 0) begin
          check(0, $sformatf("port %0d response with no lookup", k));
        end else begin
          lookup_t l;
          l = wait_queue[k].pop_front();
          last_latency[k] = cycle - l.accepted;
          accepted_log[k].push_back(l.accepted);
          answered_log[k].push_back(cycle);
          answered[k]++;
          if (l.expect_gen >= 0) begin
            check(int'(hdr_rsp_gen[k]) == l.expect_gen, $sformatf("port %0d generation %h expected %h", k,
                                                                  hdr_rsp_gen[k], l.expect_gen));
          end
          last_header[k] = hdr_rsp_header[k];
          last_gen[k] = int'(hdr_rsp_gen[k]);
          check(hdr_rsp_error[k] == l.expect_error,
                $sformatf("port %0d error flag %0d for slot %0d tx %0d ty %0d", k, hdr_rsp_error[k], l.slot, l.tx, l.ty));
          if (!l.expect_error && !hdr_rsp_error[k]) begin
            check(hdr_rsp_header[k] == expected_header(l.slot, int'(hdr_rsp_gen[k]), l.tx, l.ty),
                  $sformatf("port %0d header %h expected %h (slot %0d gen %0d tx %0d ty %0d)", k, hdr_rsp_header[k],
                            expected_header(l.slot, int'(hdr_rsp_gen[k]), l.tx, l.ty), l.slot, hdr_rsp_gen[k], l.tx, l.ty));
          end
        end
      end
    end

    always @(posedge clk) begin
      #0.1;
      if (!(hdr_req_valid[k] && !hdr_req_ready[k])) begin
        hdr_req_valid[k] = 1'b0;
        if (send_queue[k].size() != 0 && port_grant[k] && port_ready[k]) begin
          hdr_req_valid[k] = 1'b1;
          hdr_req_slot[k] = SLOT_BITS'(send_queue[k][0].slot);
          hdr_req_tx[k] = TILE_X_BITS'(send_queue[k][0].tx);
          hdr_req_ty[k] = TILE_Y_BITS'(send_queue[k][0].ty);
        end
      end
    end
  end

  for (genvar p = 0; p < HDR_FILLS; p++) begin : g_fill_dump
    always @(posedge clk) begin
      if (dump_banks) $display("fill %0d used %b sent %b resolved %b live %b holds %b waiters %0d kind %0d", p,
        dut.u_fill.used[p], dut.u_fill.sent[p], dut.u_fill.resolved[p], dut.line_live[p], dut.u_fill.holds[p],
        dut.u_fill.g_entry[p].waiter_count, dut.drain_kind[p]);
    end
  end
  bit dump_banks = 0;

  // events of the bank pipeline
  int register_hits = 0;
  int replays = 0;

  always @(posedge clk) begin
    register_hits += int'(dut.u_pipeline.s3_valid && dut.u_pipeline.s3_register_hit);
    replays += int'(dut.u_pipeline.replay);
  end

  // one stub in the checker at a time
  always @(posedge clk) begin
    if (!$onehot0(dut.check_valid)) check(0, $sformatf("several stubs in the checker (%b)", dut.check_valid));
  end

  // every fill taken by the AXI manager reads a header line of a slot's current frame, in a row below its count
  function automatic bit fill_current(input logic [ADDR_BITS-1:0] address);
    for (int s = 0; s < SLOTS; s++) begin
      int key;
      longint units;
      longint pitch;
      longint row_low;
      key = param_key(s, int'(dut.slot_gen[s]));
      if (param_base.exists(key) && param_pitch[key] > 0 && address >= param_base[key]) begin
        units = longint'((address - param_base[key]) >> 5);
        pitch = param_pitch[key];
        row_low = units < 64 ? 0 : (units - 63 + pitch - 1) / pitch;
        if (row_low <= units / pitch && row_low < longint'(dut.slot_count[s])) return 1;
      end
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    if (rst_n && fill_req_valid && fill_req_ready && !fill_current(fill_req_addr)) begin
      check(0, $sformatf("fill at %h is not below the count of a current frame", fill_req_addr));
    end
  end

  // scenarios of the fill protocol, counted at S3 and at the fill unit
  int stale_misses = 0;
  int late_line_misses = 0;
  int beat_joins = 0;
  int resolve_joins = 0;
  int early_drops = 0;
  int request_drops = 0;
  bit s3_gen_old;
  bit s3_miss;
  bit request_loaded = 0;

  assign s3_gen_old = dut.u_pipeline.s3_gen != dut.slot_gen[dut.u_pipeline.s3_slot];
  assign s3_miss = dut.u_pipeline.s3_valid && !dut.u_pipeline.hit;

  always @(posedge clk) begin
    if (rst_n) begin
      stale_misses += int'(s3_miss && s3_gen_old);
      late_line_misses += int'(s3_miss && (dut.u_pipeline.s3_match & dut.line_live) != 0);
      beat_joins += int'((dut.waiter_push & dut.u_fill.line_load) != 0);
      resolve_joins += int'((dut.waiter_push & dut.u_fill.resolve_valid) != 0);
      early_drops += int'(dut.u_fill.drop && request_loaded);
      request_drops += int'(dut.u_fill.drop && !request_loaded);
      if (s3_miss && s3_gen_old && dut.allocate != 0) check(0, "fill started for a lookup of an old generation");
    end
    request_loaded <= dut.u_fill.advance && dut.u_fill.sum_valid;
  end

  // longest wait of a live line in a fill entry for its write-back after its waiters are answered, since a line
  // with waiters is neither dropped nor always written
  int write_wait [HDR_FILLS];
  int write_wait_most = 0;

  always @(posedge clk) begin
    for (int p = 0; p < HDR_FILLS; p++) begin
      if (dut.line_live[p] && dut.u_fill.writing_entry[p]) begin
        write_wait[p]++;
        if (!dut.u_fill.entry_answered[p]) write_wait[p] = 0;
        if (write_wait[p] > write_wait_most) write_wait_most = write_wait[p];
      end else begin
        write_wait[p] = 0;
      end
    end
  end

  // at most one answer a cycle, to one port
  always @(posedge clk) begin
    if (!$onehot0(dut.answer_valid)) check(0, $sformatf("answers to several ports at once (%b)", dut.answer_valid));
  end

  // An answer goes to a sent entry, which no check of the same cycle touches: the stub's search for its next
  // offer takes the answered entry as one that was not waiting before the answer.
  for (genvar k = 0; k < 8; k++) begin : g_answered_entry
    always @(posedge clk) begin
      if (dut.g_stub[k].u_stub.answer_valid) begin
        if (dut.g_stub[k].u_stub.state[dut.g_stub[k].u_stub.answer_seq] != 2'd2)
          check(0, $sformatf("port %0d answered in entry %0d, which is in state %0d, not sent", k,
                             dut.g_stub[k].u_stub.answer_seq,
                             dut.g_stub[k].u_stub.state[dut.g_stub[k].u_stub.answer_seq]));
        if (dut.g_stub[k].u_stub.check_here[dut.g_stub[k].u_stub.answer_seq])
          check(0, $sformatf("port %0d answered and checked in entry %0d at once", k, dut.g_stub[k].u_stub.answer_seq));
      end
    end
  end

  // cache valid bits of each bank
  logic [63:0] bank_valid_bits [8];
  for (genvar b = 0; b < 8; b++) begin : g_valid
    assign bank_valid_bits[b] = dut.g_bank[b].u_bank.line_valid;
  end

  task automatic dump_state();
    for (int k = 0; k < PORTS; k++) begin
      $display("port %0d send %0d wait %0d ready %b grant %b", k, send_queue[k].size(), wait_queue[k].size(), port_ready[k], port_grant[k]);
    end
    $display("offers %b check %b s1 %b", dut.offer_valid, dut.check_valid, dut.s1_valid);
    $display("stub0 %0d %0d %0d %0d head %0d", dut.g_stub[0].u_stub.state[0], dut.g_stub[0].u_stub.state[1],
             dut.g_stub[0].u_stub.state[2], dut.g_stub[0].u_stub.state[3], dut.g_stub[0].u_stub.head);
    $display("fill request %b need %b valid %b queue %0d", dut.u_fill.request_valid, dut.u_fill.fill_need, fill_req_valid, fill_queue.size());
  endtask

  task automatic lookup(input int port, input int slot, input int tx, input int ty, input bit expect_error = 0,
                        input int expect_gen = -1);
    send_queue[port].push_back('{slot, tx, ty, expect_error, 0, expect_gen});
  endtask

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  task automatic drain(input int limit = 2000);
    int waited = 0;
    while (waited < limit) begin
      bit busy = 0;
      for (int k = 0; k < PORTS; k++) begin
        if (send_queue[k].size() != 0 || wait_queue[k].size() != 0) busy = 1;
      end
      if (!busy) break;
      cycles(1);
      waited++;
    end
    check(waited < limit, "every lookup answered");
    if (waited >= limit) begin
      dump_state();
      dump_banks = 1;
      cycles(1);
      dump_banks = 0;
    end
  endtask

  // checks seen by each port, and a drain of every port but one
  int checks_of_port [PORTS];

  always @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      if (dut.check_valid[k]) checks_of_port[k]++;
    end
  end

  task automatic drain_others(input int waiting_port, input int limit);
    int waited = 0;
    while (waited < limit) begin
      bit busy = 0;
      for (int k = 0; k < PORTS; k++) begin
        if (k != waiting_port && (send_queue[k].size() != 0 || wait_queue[k].size() != 0)) busy = 1;
      end
      if (!busy) break;
      cycles(1);
      waited++;
    end
    check(waited < limit, "lookups of the other ports answered");
  endtask

  // a point early in the cycle, ahead of the drivers and the fill responder
  task automatic cycle_start();
    @(posedge clk);
    #0.05;
  endtask

  task automatic release_beat();
    cycle_start();
    fill_release = 1;
  endtask

  // cycles until a port has every lookup answered, or the limit
  task automatic wait_port(input int port, input int limit, output int waited);
    waited = 0;
    while (waited < limit && (send_queue[port].size() != 0 || wait_queue[port].size() != 0)) begin
      cycles(1);
      waited++;
    end
  endtask

  function automatic int lookups_left();
    int left = 0;
    for (int k = 0; k < PORTS; k++) left += send_queue[k].size() + wait_queue[k].size();
    return left;
  endfunction

  // APB requester
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (!apb_pready);
    read = apb_prdata;
    check(!apb_pslverr, "pslverr low");
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, data, data);
  endtask

  int current_gen [SLOTS];

  task automatic program_slot(input int slot, input logic [ADDR_BITS-1:0] base, input int pitch, input int height,
                              input int count);
    stage_slot(base, pitch, height, count);
    commit_slot(slot, base, pitch, height);
  endtask

  task automatic stage_slot(input logic [ADDR_BITS-1:0] base, input int pitch, input int height, input int count);
    apb_write(12'h000, base[31:0]);
    apb_write(12'h004, 32'(base[39:32]));
    apb_write(12'h008, 32'h4000_0000);
    apb_write(12'h00C, 32'h0);
    apb_write(12'h010, 32'(pitch));
    apb_write(12'h014, 32'(height));
    apb_write(12'h018, 32'(count));
  endtask

  task automatic commit_slot(input int slot, input logic [ADDR_BITS-1:0] base, input int pitch, input int height);
    logic [31:0] value;
    int next_gen;
    next_gen = (current_gen[slot] + 1) % (1 << 17);
    param_base[param_key(slot, next_gen)] = base;
    param_pitch[param_key(slot, next_gen)] = pitch;
    param_height[param_key(slot, next_gen)] = height;
    apb_write(12'h01C, 32'(slot));
    current_gen[slot] = next_gen;
    apb_read(12'h100 + 12'(4 * slot), value);
    check(value == 32'(current_gen[slot]), $sformatf("slot %0d generation %0d read %0d", slot, current_gen[slot], value));
  endtask

  task automatic complete(input int slot, input int row, input int gen);
    @(posedge clk);
    #0.1;
    cmp_valid = 1'b1;
    cmp_slot = SLOT_BITS'(slot);
    cmp_row = COUNT_BITS'(row);
    cmp_gen = GEN_BITS'(gen);
    @(posedge clk);
    check(cmp_ready, "completion accepted");
    #0.1;
    cmp_valid = 1'b0;
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    presetn = 1'b0;
    port_ready = '0;
    cycles(10);
    rst_n = 1'b1;
    presetn = 1'b1;
    foreach (current_gen[s]) current_gen[s] = 0;
    cycles(40);
    port_ready = '1;
    cycles(5);
  endtask

  logic [31:0] value;
  int          start_fills;
  int          accesses;
  int          start_answers;

  always @(posedge clk) begin
    if (dut.access_valid && dut.access_write && dut.access_word == 10'h001) accesses++;
  end

  // generation wrap against the beat of a good fill of the slot (+case=generation_wrap_fill)
  localparam int WRAP_SLOT = 14;
  localparam int WRAP_BANK = 5;
  localparam int WRAP_LAST_GEN = (1 << 17) - 1;

  string  case_name;
  bit     wrap_watch = 0;
  longint wrap_beat_cycle;
  longint wrap_gen_cycle;

  always @(posedge clk) begin
    if (wrap_watch) begin
      if (fill_rsp_valid && wrap_beat_cycle < 0) wrap_beat_cycle = cycle;
      if (slot_gen[WRAP_SLOT] == 0 && wrap_gen_cycle < 0) wrap_gen_cycle = cycle;
    end
  end

  // the slot at generation 2^17 - 1 with a frame of its own, through a real commit from 2^17 - 2
  task automatic set_last_generation(input logic [ADDR_BITS-1:0] base);
    dut.u_frame_table.g_slot[WRAP_SLOT].gen = 17'h1_FFFE;
    current_gen[WRAP_SLOT] = WRAP_LAST_GEN - 1;
    program_slot(WRAP_SLOT, base, 64, 64, 64);
    check(current_gen[WRAP_SLOT] == WRAP_LAST_GEN, "slot at the last generation");
  endtask

  // One trial. The fill's beat is held and released a chosen number of cycles after the wrapping commit starts
  // on APB; the offset is measured afterwards because the APB crossing moves by a cycle with the clock phases.
  task automatic wrap_trial(input int trial, input int delay, output int offset, output longint lead,
                            output int answer_gen, output bit valid_after, output bit held);
    logic [ADDR_BITS-1:0] base;
    int tx;
    int ty;
    int line_index;
    longint start_cycle;

    base = 40'h00_F000_0000 + 40'(trial * 32'h4_0000);
    tx = 64 * (trial % 8) + 8 * WRAP_BANK;
    ty = trial / 8;
    line_index = 8 * (ty % 8) + trial % 8;

    // good fill of the last generation, beat held
    set_last_generation(base);
    stage_slot(base + 40'h1_0000, 64, 64, 64);
    fill_hold = 1;
    start_fills = fills;
    lookup(0, WRAP_SLOT, tx, ty);
    for (int i = 0; i < 100 && fill_queue.size() == 0; i++) cycles(1);
    check(fill_queue.size() == 1 && fills == start_fills + 1, $sformatf("fill of trial %0d held", trial));

    // wrapping commit, beat released on its way
    wrap_beat_cycle = -1;
    wrap_gen_cycle = -1;
    wrap_watch = 1;
    fork
      commit_slot(WRAP_SLOT, base + 40'h1_0000, 64, 64);
      begin
        wait (apb_psel && apb_paddr == 12'h01C);
        start_cycle = cycle;
        repeat (delay) cycle_start();
        fill_release = 1;
      end
    join
    fill_hold = 0;
    drain(300);
    cycles(30);
    wrap_watch = 0;
    check(current_gen[WRAP_SLOT] == 0, "generation wrapped");
    check(wrap_beat_cycle >= 0 && wrap_gen_cycle >= 0, $sformatf("beat and wrap seen in trial %0d", trial));
    offset = int'(wrap_gen_cycle - wrap_beat_cycle);
    answer_gen = last_gen[0];
    lead = wrap_gen_cycle - start_cycle;
    valid_after = bank_valid_bits[WRAP_BANK][line_index];

    // the generation comes round to 2^17 - 1 under another frame: the line must be read again from it
    set_last_generation(base + 40'h2_0000);
    start_fills = fills;
    lookup(0, WRAP_SLOT, tx, ty, 0, WRAP_LAST_GEN);
    drain(300);
    held = fills == start_fills + 1 && last_header[0] == expected_header(WRAP_SLOT, WRAP_LAST_GEN, tx, ty);
  endtask

  task automatic generation_wrap_fill();
    localparam int OFFSETS = 7;
    bit     seen [OFFSETS];
    int     answer_gen [OFFSETS];
    bit     valid_after [OFFSETS];
    bit     held [OFFSETS];
    longint lead;
    int     trial;

    // the offset is the first cycle in which the slot reads generation 0, counted from the cycle of the beat
    $display("test: generation wrap against the beat of a fill");
    lead = 14;
    trial = 0;
    for (int target = 0; target < OFFSETS; target++) begin
      // The crossing's phase moves the wrap by a cycle from one trial to the next, so a missed offset is
      // tried again with the release 1 and 2 cycles either side of the estimate.
      for (int attempt = 0; attempt < 16 && !seen[target]; attempt++) begin
        int offset;
        longint measured;
        int trial_gen;
        bit trial_valid;
        bit trial_held;
        int step;
        step = ((attempt + 1) / 2) % 3 * ((attempt % 2 == 1) ? 1 : -1);
        wrap_trial(trial, int'(lead) - target + step, offset, measured, trial_gen, trial_valid, trial_held);
        trial++;
        lead = measured;
        if (offset >= 0 && offset < OFFSETS && !seen[offset]) begin
          seen[offset] = 1;
          answer_gen[offset] = trial_gen;
          valid_after[offset] = trial_valid;
          held[offset] = trial_held;
        end
      end
    end

    for (int offset = 0; offset < OFFSETS; offset++) begin
      if (!seen[offset]) begin
        $display("wrap %0d cycles after the fill beat: not reached, FAIL", offset);
      end else begin
        string outcome;
        if (held[offset]) outcome = "line read again at 2^17 - 1, pass";
        else outcome = "old line hit at 2^17 - 1, FAIL";
        $display("wrap %0d cycles after the fill beat: lookup answered under generation %0d, valid bit %0d, %s",
                 offset, answer_gen[offset], valid_after[offset], outcome);
      end
      check(seen[offset] && held[offset], $sformatf("no hit of the old frame's line, wrap %0d cycles after the beat",
                                                    offset));
    end
    $display("%0d trials", trial);
  endtask

  // A port walks down a tile column, every lookup a new line of one bank, and port 5 sends one miss on
  // another line of that bank while port 6 hits on another bank in every cycle it can (+case=walking_port); then
  // ports 1 to 7 send four such misses each, and last four ports walk beside a miss of port 5.
  localparam int WALK_SLOT = 16;
  localparam int WALK_TX = 200;
  localparam longint WALK_LIMIT = 3000;
  localparam int WALK_FILL_BOUND = 2 * HDR_FILLS;
  localparam int WALK_ROUNDS = 4;
  localparam int WALK_TURN = 32;

  task automatic walking_port();
    int     start_answers;
    int     start_fills;
    int     waited;
    longint accepted_at;
    longint answered_at;
    int     lone;

    $display("test: walking port 0 and a miss of port 5 on the same bank");
    fill_latency = 68;
    program_slot(WALK_SLOT, 40'h02_0000_0000, 64, 511, 511);
    lookup(3, WALK_SLOT, WALK_TX ^ 256, 500);
    drain();
    lone = int'(last_latency[3]);
    for (int ty = 0; ty < 500; ty++) lookup(0, WALK_SLOT, WALK_TX, ty);
    lookup(6, WALK_SLOT, (WALK_TX + 8) % 512, 0);
    cycles(1500);
    for (int i = 0; i < 3000; i++) lookup(6, WALK_SLOT, (WALK_TX + 8) % 512, 0);
    start_answers = answered[0];
    start_fills = fills;
    lookup(5, WALK_SLOT, WALK_TX ^ 64, 3);
    wait_port(5, int'(WALK_LIMIT), waited);
    if (answered_log[5].size() != 0) begin
      accepted_at = accepted_log[5][accepted_log[5].size() - 1];
      answered_at = answered_log[5][answered_log[5].size() - 1];
      $display("port 5 answered %0d cycles after acceptance (a lone miss takes %0d), %0d fills and %0d answers of port 0 meanwhile",
               answered_at - accepted_at, lone, fills - start_fills, answered[0] - start_answers);
    end else begin
      $display("port 5 not answered in %0d cycles, %0d answers of port 0 meanwhile", WALK_LIMIT,
               answered[0] - start_answers);
    end
    check(waited < WALK_LIMIT && fills - start_fills <= WALK_FILL_BOUND,
          $sformatf("port 5 answered within %0d fills of the bank", WALK_FILL_BOUND));

    send_queue[6].delete();
    drain_others(0, 5000);

    // seven ports beside the walking one
    for (int k = 1; k < PORTS; k++) begin
      for (int i = 0; i < 4; i++) lookup(k, WALK_SLOT, WALK_TX ^ (64 * (1 + (k + i) % 7)), 8 * k + i);
    end
    start_fills = fills;
    begin
      int done;
      int most;
      most = 0;
      for (waited = 0; waited < 10 * WALK_LIMIT; waited++) begin
        done = 0;
        for (int k = 1; k < PORTS; k++) done += int'(send_queue[k].size() == 0 && wait_queue[k].size() == 0);
        if (done == PORTS - 1) break;
        cycles(1);
      end
      for (int k = 1; k < PORTS; k++) begin
        for (int i = 0; i < accepted_log[k].size(); i++) begin
          if (answered_log[k][i] - accepted_log[k][i] > most) most = int'(answered_log[k][i] - accepted_log[k][i]);
        end
      end
      $display("28 misses of ports 1 to 7: all answered after %0d cycles, longest wait %0d cycles, %0d fills meanwhile",
               waited, most, fills - start_fills);
      check(waited < 10 * WALK_LIMIT && most <= WALK_ROUNDS * PORTS * (lone + WALK_TURN),
            $sformatf("misses of ports 1 to 7 answered within %0d cycles", WALK_ROUNDS * PORTS * (lone + WALK_TURN)));
    end
    send_queue[0].delete();
    drain(5000);

    // four walking ports on four banks share the fill entries with port 5's miss
    for (int k = 0; k < 4; k++) begin
      for (int ty = 0; ty < 500; ty++) lookup(k, WALK_SLOT, (WALK_TX + 8 * k) % 512 ^ 128, ty);
    end
    cycles(1500);
    start_fills = fills;
    lookup(5, WALK_SLOT, WALK_TX ^ 64, 11);
    wait_port(5, int'(WALK_LIMIT), waited);
    $display("beside four walking ports: port 5 answered after %0d cycles, %0d fills meanwhile", waited,
             fills - start_fills);
    check(waited <= PORTS * (lone + WALK_TURN) + lone,
          $sformatf("port 5 answered within eight turns beside four walking ports (%0d cycles)",
                    PORTS * (lone + WALK_TURN) + lone));
    for (int k = 0; k < 4; k++) send_queue[k].delete();
    drain(5000);
  endtask

  // Every stub fills its 8 places with misses on new lines of one bank, whose beats are held until every fill entry
  // is taken and then come back to back (+case=parked_miss). The bank's writer cannot keep up, so lines whose
  // waiters are answered hold their entries for up to 15 cycles while ports 0 to 6 go on missing in that bank, and
  // their next misses find no free entry. One more miss of port 7, in a bank of its own, enters its stub once its
  // first lookup is answered. It must be answered within the wait of eight turns, about 1,500 cycles, and a lone
  // miss.
  localparam int PARK_SLOT = 19;
  localparam int PARK_PORT = 7;
  localparam int PARK_LOADERS = PARK_PORT;
  localparam int PARK_BANK = 2;
  localparam int PARK_OWN_BANK = 5;
  localparam int PARK_TRIALS = 6;
  localparam int PARK_WAIT = 1500;

  bit park_load = 0;
  int park_next [PORTS];
  int park_replays = 0;
  int park_full = 0;
  int full_misses = 0;
  int full_misses_unanswered = 0;

  task automatic park_lookup(input int port);
    lookup(port, PARK_SLOT, 64 * (park_next[port] % 8) + 8 * PARK_BANK + port, 60 * port + park_next[port] / 8 % 60);
    park_next[port]++;
  endtask

  always @(posedge clk) begin
    park_full += int'(park_load && !dut.u_fill.free_any);
    if (park_load) begin
      for (int k = 0; k < PARK_LOADERS; k++) begin
        while (send_queue[k].size() < 4) park_lookup(k);
      end
    end
    if (dut.answer_valid[PARK_PORT] && dut.answer_park) park_replays++;
  end

  // a miss that finds no free entry, and whether some entry then holds a line whose waiters are all answered
  logic [HDR_FILLS-1:0] entry_idle;

  for (genvar p = 0; p < HDR_FILLS; p++) begin : g_entry_idle
    assign entry_idle[p] = dut.u_fill.used[p] && dut.u_fill.g_entry[p].waiter_count == '0;
  end

  always @(posedge clk) begin
    if (park_load && dut.u_pipeline.replay && !dut.u_pipeline.s3_stale && !dut.u_pipeline.tracked &&
        !dut.u_fill.free_any) begin
      full_misses++;
      full_misses_unanswered += int'(entry_idle == '0);
    end
  end

  task automatic parked_miss();
    int lone;
    int limit;
    int waited;
    int most;
    int parked_trials;
    int start_fills;
    int start_replays;
    int start_full;
    int trial_wait;

    $display("test: misses of port %0d parked while lines of bank %0d wait for their write-back", PARK_PORT,
             PARK_BANK);
    fill_latency = 68;
    program_slot(PARK_SLOT, 40'h06_0000_0000, 64, 511, 511);
    lookup(PARK_PORT, PARK_SLOT, 511, 510);
    drain();
    lone = int'(last_latency[PARK_PORT]);
    limit = PARK_WAIT + lone;

    most = 0;
    parked_trials = 0;
    for (int trial = 0; trial < PARK_TRIALS; trial++) begin
      // every entry taken, beats held
      fill_hold = 1;
      start_fills = fills;
      for (int i = 0; i < HDR_ENTRIES; i++) park_lookup(PARK_PORT);
      park_load = 1;
      for (waited = 0; fills - start_fills < HDR_FILLS && waited < limit; waited++) cycles(1);
      check(fills - start_fills == HDR_FILLS, $sformatf("every fill entry taken before miss %0d of port %0d (%0d)",
                                                        trial, PARK_PORT, fills - start_fills));

      start_replays = park_replays;
      start_full = park_full;
      lookup(PARK_PORT, PARK_SLOT, 64 * (trial % 8) + 8 * PARK_OWN_BANK, 500 + trial);
      fill_hold = 0;
      wait_port(PARK_PORT, 2 * limit, waited);
      trial_wait = waited;
      if (waited < 2 * limit) begin
        trial_wait = int'(answered_log[PARK_PORT][answered[PARK_PORT] - 1] -
                          accepted_log[PARK_PORT][answered[PARK_PORT] - 1]);
      end
      $display("trial %0d: miss of port %0d answered %0d cycles after its acceptance, parked %0d times, %0d fills, %s",
               trial, PARK_PORT, trial_wait, park_replays - start_replays, fills - start_fills,
               $sformatf("no entry free %0d cycles", park_full - start_full));
      check(trial_wait <= limit, $sformatf("miss %0d of port %0d answered within %0d cycles (%0d)", trial, PARK_PORT,
                                           limit, trial_wait));
      parked_trials += int'(park_replays > start_replays);
      if (trial_wait > most) most = trial_wait;
      park_load = 0;
      for (int k = 0; k < PARK_LOADERS; k++) begin
        while (send_queue[k].size() > int'(hdr_req_valid[k])) void'(send_queue[k].pop_back());
      end
      drain(5000);
      if (waited >= 2 * limit) break;
    end
    $display("port %0d: %0d of %0d misses parked, longest wait %0d cycles, lone miss %0d cycles", PARK_PORT,
             parked_trials, PARK_TRIALS, most, lone);
    check(parked_trials > 0, $sformatf("a miss of port %0d parked for want of an entry", PARK_PORT));
    $display("%0d misses found no free entry, %0d of them while no entry held a line whose waiters were answered",
             full_misses, full_misses_unanswered);
    check(full_misses > 0 && full_misses_unanswered == 0,
          "every miss that found no free entry met a line whose waiters were answered");
  endtask

  // One port at full rate, a lookup every 17.07 cycles, with the fills of latency 64 at memory; every lookup
  // must be answered within a lone miss's latency and one tile interval of the cycle it was due (+case=rate_*)
  localparam int RATE_LOOKUPS = 96;
  localparam int RATE_SLOT_A = 17;
  localparam int RATE_SLOT_B = 18;

  task automatic miss_rate(input string pattern);
    int     slot_of [RATE_LOOKUPS];
    int     tx_of [RATE_LOOKUPS];
    int     ty_of [RATE_LOOKUPS];
    int     lone;
    int     first;
    int     worst;
    longint start_cycle;
    real    per_lookup;

    $display("test: miss rate, %s", pattern);
    fill_latency = 68;
    program_slot(RATE_SLOT_A, 40'h04_0000_0000, 64, 511, 511);
    program_slot(RATE_SLOT_B, 40'h05_0000_0000, 64, 511, 511);
    lookup(0, RATE_SLOT_A, 511, 510);
    drain();
    lone = int'(last_latency[0]);

    for (int i = 0; i < RATE_LOOKUPS; i++) begin
      slot_of[i] = RATE_SLOT_A;
      case (pattern)
        "new_lines": begin
          tx_of[i] = (8 * i) % 512;
          ty_of[i] = (7 * i) % 500;
        end
        "column": begin
          tx_of[i] = 200;
          ty_of[i] = i;
        end
        "blocks_2x2": begin
          tx_of[i] = 2 * (i / 4) + i % 2;
          ty_of[i] = 10 + (i % 4) / 2;
        end
        "blocks_4x4": begin
          tx_of[i] = 4 * (i / 16) + i % 4;
          ty_of[i] = 20 + (i % 16) / 4;
        end
        default: begin
          slot_of[i] = (i % 8) < 4 ? RATE_SLOT_A : RATE_SLOT_B;
          tx_of[i] = 2 * (i / 8) + i % 2;
          ty_of[i] = 30 + (i % 4) / 2;
        end
      endcase
    end

    first = answered[0];
    start_fills = fills;
    start_cycle = cycle;
    for (int i = 0; i < RATE_LOOKUPS; i++) begin
      while (cycle < start_cycle + (longint'(i) * 1707) / 100) cycles(1);
      lookup(0, slot_of[i], tx_of[i], ty_of[i]);
    end
    drain(20000);

    worst = 0;
    for (int i = 0; i < answered[0] - first; i++) begin
      longint due;
      due = start_cycle + (longint'(i) * 1707) / 100;
      if (answered_log[0][first + i] - due > worst) worst = int'(answered_log[0][first + i] - due);
    end
    per_lookup = real'(answered_log[0][answered[0] - 1] - answered_log[0][first]) / real'(RATE_LOOKUPS - 1);
    $display("rate %s: %0.2f cycles a lookup, longest wait from the due cycle to the answer %0d cycles, lone miss %0d cycles, %0d fills",
             pattern, per_lookup, worst, lone, fills - start_fills);
    check(answered[0] - first == RATE_LOOKUPS, "every lookup answered");
    check(worst <= lone + 17, $sformatf("%s: latency %0d within a lone miss and one tile interval (%0d)", pattern,
                                        worst, lone + 17));
  endtask

  // Several ports at full rate, each missing on every lookup (+case=rate_ports_N). Port k looks up tx = 8k + 64r in
  // its own bank and ty = n, with r drawn at random, one lookup every 17.07 cycles and the ports spread over that
  // interval. In rate_one_bank all eight ports miss in one bank, each in a frame of its own so that no two lookups
  // share a line. Every lookup must be answered within a lone miss's latency and one tile interval of its due cycle.
  localparam int PORTS_LOOKUPS = 128;
  localparam int PORTS_SLOT = 21;
  localparam int PORTS_BANK_SLOT = 24;
  localparam int PORTS_BANK = 3;
  localparam int PORTS_SEED = 11;

  // clk_fab period in clk_dec cycles
  localparam real FABRIC_PERIOD = 0.937;

  function automatic longint ports_due(input longint start, input int ports, input int port, input int index);
    return start + (longint'(index * ports + port) * 1707) / longint'(100 * ports);
  endfunction

  task automatic ports_rate(input string name, input int ports, input bit one_bank);
    int     slot_of [PORTS];
    int     first [PORTS];
    int     lone;
    int     seed;
    longint start_cycle;

    if (ports < 1 || ports > PORTS) begin
      check(0, $sformatf("%s: no run of %0d ports", name, ports));
      return;
    end
    if (one_bank) $display("test: %0d ports at full rate, every lookup a miss in bank %0d", ports, PORTS_BANK);
    else $display("test: %0d ports at full rate, every lookup a miss", ports);
    fill_latency = 68;
    for (int k = 0; k < ports; k++) begin
      slot_of[k] = one_bank ? PORTS_BANK_SLOT + k : PORTS_SLOT;
      if (one_bank || k == 0) program_slot(slot_of[k], 40'h08_0000_0000 + 40'(k * 32'h10_0000), 64, 511, 511);
    end
    lookup(0, slot_of[0], 511, 510);
    drain();
    lone = int'(last_latency[0]);

    // lookups at their due cycles
    seed = PORTS_SEED;
    start_fills = fills;
    for (int k = 0; k < ports; k++) first[k] = answered[k];
    start_cycle = cycle;
    for (int i = 0; i < PORTS_LOOKUPS; i++) begin
      for (int k = 0; k < ports; k++) begin
        int bank;
        int r;
        bank = one_bank ? PORTS_BANK : k;
        r = int'($unsigned($random(seed)) % 8);
        while (cycle < ports_due(start_cycle, ports, k, i)) cycles(1);
        lookup(k, slot_of[k], 8 * bank + 64 * r, i % 511);
      end
    end
    drain(60000);

    // figures and bound of each port
    for (int k = 0; k < ports; k++) begin
      int  count;
      int  worst;
      real per_lookup;
      count = answered[k] - first[k];
      worst = 0;
      per_lookup = 0.0;
      for (int i = 0; i < count; i++) begin
        longint wait_cycles;
        wait_cycles = answered_log[k][first[k] + i] - ports_due(start_cycle, ports, k, i);
        if (wait_cycles > worst) worst = int'(wait_cycles);
      end
      if (count > 1) begin
        per_lookup = real'(answered_log[k][first[k] + count - 1] - answered_log[k][first[k]]) / real'(count - 1);
      end
      $display("%s port %0d: %0.2f cycles a lookup (%0.2f clk_dec cycles a tile), %s %0d cycles", name, k, per_lookup,
               per_lookup * FABRIC_PERIOD, "longest wait from the due cycle to the answer", worst);
      check(count == PORTS_LOOKUPS, $sformatf("%s: port %0d answered %0d of %0d lookups", name, k, count,
                                              PORTS_LOOKUPS));
      check(worst <= lone + 17, $sformatf("%s: port %0d latency %0d within a lone miss and one tile interval (%0d)",
                                          name, k, worst, lone + 17));
    end
    $display("%s: %0d ports, %0d lookups each, %0d fills, lone miss %0d cycles", name, ports, PORTS_LOOKUPS,
             fills - start_fills, lone);
  endtask

  // Ports 1 to 4 each put eight misses on one line of their own bank, whose beats are held and then released in
  // consecutive cycles, so that 32 waiters are answered while ports 0, 5, 6 and 7 hit bank 0 with one lookup out
  // at a time (+case=drain_turn). A hit waits one cycle for each lookup granted ahead of it, at most one of every
  // other hitting port, and one cycle for the drain turn at the end of the round.
  localparam int DRAIN_SLOT = 20;
  localparam int DRAIN_LOADERS = 4;
  localparam int DRAIN_HITTERS = PORTS - DRAIN_LOADERS;

  bit drain_load = 0;

  function automatic bit drain_hitter(input int port);
    return port == 0 || port > DRAIN_LOADERS;
  endfunction

  always @(posedge clk) begin
    if (drain_load) begin
      for (int k = 0; k < PORTS; k++) begin
        if (drain_hitter(k) && send_queue[k].size() == 0 && wait_queue[k].size() == 0) lookup(k, DRAIN_SLOT, k, 0);
      end
    end
  end

  task automatic drain_turn();
    int     lone;
    int     bound;
    int     worst;
    int     overlap;
    int     first_hit [PORTS];
    int     first_miss [PORTS];
    longint window_start;
    longint window_end;

    $display("test: hits of four ports while 32 waiters are answered");
    program_slot(DRAIN_SLOT, 40'h07_0000_0000, 64, 64, 64);
    lookup(0, DRAIN_SLOT, 0, 0);
    drain();
    lookup(0, DRAIN_SLOT, 1, 0);
    drain();
    lone = int'(last_latency[0]);
    bound = lone + DRAIN_HITTERS;

    // misses held at their fills
    fill_hold = 1;
    start_fills = fills;
    for (int k = 1; k <= DRAIN_LOADERS; k++) begin
      first_miss[k] = answered[k];
      for (int i = 0; i < HDR_WAITERS; i++) lookup(k, DRAIN_SLOT, 8 * k + i, 1);
    end
    cycles(60);
    check(fill_queue.size() == DRAIN_LOADERS && fills == start_fills + DRAIN_LOADERS,
          $sformatf("%0d fills held (%0d)", DRAIN_LOADERS, fills - start_fills));
    check(lookups_left() == DRAIN_LOADERS * HDR_WAITERS, "every miss waits on its fill");

    // hitters running, then the beats
    for (int k = 0; k < PORTS; k++) first_hit[k] = answered[k];
    drain_load = 1;
    cycles(40);
    for (int i = 0; i < DRAIN_LOADERS; i++) release_beat();
    fill_hold = 0;
    for (int k = 1; k <= DRAIN_LOADERS; k++) begin
      int waited;
      wait_port(k, 400, waited);
      check(waited < 400, $sformatf("misses of port %0d answered", k));
    end
    cycles(40);
    drain_load = 0;
    drain(200);

    window_start = -1;
    window_end = -1;
    for (int k = 1; k <= DRAIN_LOADERS; k++) begin
      check(answered[k] == first_miss[k] + HDR_WAITERS, $sformatf("port %0d answered from its fill", k));
      for (int i = first_miss[k]; i < answered[k]; i++) begin
        if (window_start < 0 || answered_log[k][i] < window_start) window_start = answered_log[k][i];
        if (answered_log[k][i] > window_end) window_end = answered_log[k][i];
      end
    end

    worst = 0;
    overlap = 0;
    for (int k = 0; k < PORTS; k++) begin
      if (drain_hitter(k)) begin
        for (int i = first_hit[k]; i < answered[k]; i++) begin
          if (answered_log[k][i] - accepted_log[k][i] > worst) worst = int'(answered_log[k][i] - accepted_log[k][i]);
          overlap += int'(answered_log[k][i] >= window_start && answered_log[k][i] <= window_end);
        end
      end
    end
    $display("waiters answered in cycles %0d to %0d, %0d hits answered meanwhile, longest hit latency %0d (lone hit %0d)",
             window_start, window_end, overlap, worst, lone);
    check(overlap >= DRAIN_HITTERS, $sformatf("hits answered while the waiters are (%0d)", overlap));
    check(worst <= bound, $sformatf("hit latency %0d beside the waiter answers within %0d", worst, bound));
  endtask

  initial begin
    reset_all();
    check(&port_idle, "ports idle after reset");
    check(cmp_ready, "cmp_ready after reset");

    if ($value$plusargs("case=%s", case_name)) begin
      if (case_name == "generation_wrap_fill") generation_wrap_fill();
      else if (case_name == "walking_port") walking_port();
      else if (case_name == "parked_miss") parked_miss();
      else if (case_name == "drain_turn") drain_turn();
      else if (case_name == "rate_one_bank") ports_rate(case_name, PORTS, 1);
      else if (case_name.substr(0, 10) == "rate_ports_")
        ports_rate(case_name, case_name.substr(11, case_name.len() - 1).atoi(), 0);
      else if (case_name.substr(0, 4) == "rate_") miss_rate(case_name.substr(5, case_name.len() - 1));
      else check(0, $sformatf("no case %s", case_name));
      cycles(10);
      $display("%0d passed, %0d failed", checks - errors, errors);
      if (errors != 0) $fatal(1, "case %s failed", case_name);
      $finish;
    end

    // registers
    apb_write(12'h000, 32'hFFFF_FFFF);
    apb_read(12'h000, value);
    check(value == 32'hFFFF_FFE0, $sformatf("header base low reads %h", value));
    apb_write(12'h004, 32'hFFFF_FFFF);
    apb_read(12'h004, value);
    check(value == 32'h0000_00FF, $sformatf("header base high reads %h", value));
    apb_write(12'h010, 32'hFFFF_FFFF);
    apb_read(12'h010, value);
    check(value == 32'h0000_0FFF, $sformatf("pitch reads %h", value));
    apb_read(12'h01C, value);
    check(value == 0, "commit reads 0");
    apb_read(12'h040, value);
    check(value == 0, "unlisted address reads 0");
    apb_read(12'h200, value);
    check(value == 0, "address above the map reads 0");
    apb_read(12'h100, value);
    check(value == 0, "generation 0 after reset");

    // slot 0: finished frame, slot 1: finished frame elsewhere
    program_slot(0, 40'h00_1000_0000, 4, 64, 64);
    program_slot(1, 40'h01_2000_0000, 16, 200, 200);
    apb_read(12'h080, value);
    check(value == 64, "slot 0 count is the staged count");
    check(slot_payload_base[0] == 40'h00_4000_0000, "payload base visible to the payload side");
    check(slot_gen[0] == 1, "generation visible to the payload side");

    // miss then hit, and hit latency
    $display("test: miss then hit");
    start_fills = fills;
    lookup(0, 0, 3, 2);
    drain();
    check(fills == start_fills + 1, "one fill for a miss");
    $display("miss latency %0d cycles (fill latency %0d)", last_latency[0], fill_latency);
    cycles(10);
    lookup(0, 0, 3, 2);
    drain();
    $display("HIT LATENCY %0d cycles", last_latency[0]);
    check(last_latency[0] <= 10, "hit latency at most 10");
    check(last_latency[0] == 8, "hit latency as planned, 8");
    lookup(0, 0, 4, 2);
    lookup(0, 0, 7, 2);
    drain();
    check(fills == start_fills + 1, "other headers of the line hit");

    // two ports miss on one line in the same cycle
    $display("test: two ports miss on one line");
    start_fills = fills;
    lookup(1, 1, 9, 5);
    lookup(2, 1, 10, 5);
    lookup(3, 1, 15, 5);
    drain();
    check(fills == start_fills + 1, "one fill for three lookups of one line");

    // hit from the line register: keep bank 1 busy so the line is not written
    $display("test: hit during a fill");
    start_fills = fills;
    lookup(4, 0, 8, 1);
    drain();
    for (int i = 0; i < 40; i++) lookup(5, 0, 8, 1);
    for (int i = 0; i < 40; i++) lookup(6, 0, 9, 1);
    lookup(7, 0, 12, 9);
    cycles(fill_latency + 12);
    for (int i = 0; i < 4; i++) lookup(7, 0, 13, 9);
    drain();
    $display("fills %0d, of line (12, 9) %0d, of line (8, 1) %0d, register hits %0d", fills - start_fills,
             line_fills[40'h00_1000_04A0], line_fills[40'h00_1000_00A0], register_hits);
    // the lookups of the other line may be read again once the new line has been written over it
    check(line_fills[40'h00_1000_04A0] == 1, "line register answered without a second fill of its line");
    check(fills - start_fills inside {2, 3}, "no fill but the two lines'");
    check(register_hits >= 4, $sformatf("lookups answered from the line register (%0d)", register_hits));

    // commit with a fill in flight
    $display("test: commit with a fill in flight");
    fill_latency = 300;
    program_slot(2, 40'h00_3000_0000, 8, 32, 32);
    stage_slot(40'h00_3800_0000, 8, 32, 32);
    start_fills = fills;
    lookup(0, 2, 17, 3);
    lookup(1, 2, 18, 3);
    cycles(20);
    check(fills == start_fills + 1, "fill in flight");
    commit_slot(2, 40'h00_3800_0000, 8, 32);
    check(fill_queue.size() == 1, "commit while the fill is in flight");
    drain();
    check(fills == start_fills + 2, "stale fill dropped and the line read again");
    check(last_header[0] == expected_header(2, current_gen[2], 17, 3), "answer from the new frame");
    fill_latency = 12;

    // AXI error on a fill
    $display("test: fill with an AXI error");
    error_address[40'h00_1000_0000 + 40'(32 * 4 * 20 + 32 * 2)] = 1;
    lookup(2, 0, 16, 20, 1);
    lookup(3, 0, 17, 20, 1);
    drain();
    error_address.delete();
    start_fills = fills;
    lookup(2, 0, 16, 20);
    drain();
    check(fills == start_fills + 1, "error line not kept");

    // lookup waits at the watermark until a completion
    $display("test: watermark wait");
    program_slot(3, 40'h00_5000_0000, 4, 16, 0);
    lookup(5, 3, 0, 0);
    lookup(5, 0, 3, 2);
    cycles(40);
    check(answered[5] == 40, "lookup waits while the row is not complete");
    check(wait_queue[5].size() == 2, "later lookup of the port waits behind it");
    complete(3, 0, current_gen[3]);
    drain();
    check(answered[5] == 42, "completion releases the lookup");

    // a lookup held at the watermark does not hold the shared checker: the other ports pass it at full speed
    $display("test: watermark wait beside traffic of other ports");
    program_slot(8, 40'h00_5800_0000, 4, 16, 0);
    lookup(2, 8, 0, 0);
    lookup(2, 0, 3, 2);
    cycles(20);
    check(wait_queue[2].size() == 2, "lookups of port 2 wait at the watermark");
    checks_of_port = '{default: 0};
    for (int k = 0; k < PORTS; k++) begin
      if (k != 2) begin
        lookup(k, 0, 3 + k % 5, 2);
        drain_others(2, 100);
        $display("port %0d hit latency %0d beside the waiting lookup", k, last_latency[k]);
        check(last_latency[k] <= 9, $sformatf("port %0d hit latency %0d beside a waiting lookup", k, last_latency[k]));
      end
    end
    for (int i = 0; i < 6; i++) begin
      for (int k = 0; k < PORTS; k++) begin
        if (k != 2) lookup(k, 0, 3 + (i % 5), 2);
      end
    end
    drain_others(2, 400);
    check(wait_queue[2].size() == 2, "port 2 still waits while the others are answered");
    check(checks_of_port[2] > 10, $sformatf("waiting lookup checked again and again (%0d)", checks_of_port[2]));
    for (int k = 0; k < PORTS; k++) begin
      if (k != 2) check(checks_of_port[k] == 7, $sformatf("port %0d checked once a lookup (%0d)", k, checks_of_port[k]));
    end
    start_answers = answered[2];
    complete(8, 0, current_gen[8]);
    drain();
    check(answered[2] == start_answers + 2, "completion releases port 2 and the lookup behind it");

    // completions out of order inside the window
    $display("test: completions out of order");
    complete(3, 3, current_gen[3]);
    complete(3, 2, current_gen[3]);
    complete(3, 5, current_gen[3]);
    cycles(5);
    apb_read(12'h080 + 12'd12, value);
    check(value == 1, $sformatf("count stays at 1, read %0d", value));
    apb_read(12'h180 + 12'd12, value);
    check(value == 32'b1011, $sformatf("window 1011, read %b", value));
    complete(3, 1, current_gen[3]);
    cycles(5);
    apb_read(12'h080 + 12'd12, value);
    check(value == 4, $sformatf("count advances to 4, read %0d", value));
    apb_read(12'h180 + 12'd12, value);
    check(value == 32'b1, $sformatf("window 1, read %b", value));

    // back-to-back completions of one slot
    complete(3, 4, current_gen[3]);
    complete(3, 6, current_gen[3]);
    complete(3, 8, current_gen[3]);
    complete(3, 7, current_gen[3]);
    cycles(5);
    apb_read(12'h080 + 12'd12, value);
    check(value == 9, $sformatf("count 9 after back-to-back completions, read %0d", value));
    apb_read(12'h020, value);
    check(value == 0, "no error yet");

    // old generation dropped
    $display("test: old-generation completion");
    complete(3, 9, current_gen[3] - 1);
    cycles(5);
    apb_read(12'h080 + 12'd12, value);
    check(value == 9, "old-generation completion ignored");
    apb_read(12'h020, value);
    check(value == 0, "old-generation completion sets no error");

    // beyond the window: error and interrupt
    $display("test: completion beyond the window");
    apb_write(12'h024, 32'h1);
    complete(3, 9 + 33, current_gen[3]);
    cycles(5);
    apb_read(12'h020, value);
    check(value == 32'h8, $sformatf("error bit of slot 3, read %h", value));
    apb_read(12'h028, value);
    check(value == 1, "irq status");
    cycles(30);
    check(apb_irq, "interrupt raised");
    complete(3, 3, current_gen[3]);
    complete(3, 20, current_gen[3]);
    cycles(5);
    apb_read(12'h080 + 12'd12, value);
    check(value == 9, "count unchanged by bad completions");
    apb_write(12'h020, 32'h8);
    apb_read(12'h020, value);
    check(value == 0, "error cleared by writing 1");
    cycles(60);
    check(!apb_irq, "interrupt falls");

    // ty not below the height
    $display("test: row beyond the height");
    lookup(6, 3, 0, 16, 1);
    lookup(6, 3, 0, 300, 1);
    drain();

    // a commit clears the window of the slot; the bits of the old frame do not come back with the next completion
    $display("test: commit clears the window");
    complete(3, 11, current_gen[3]);
    cycles(5);
    apb_read(12'h180 + 12'd12, value);
    check(value == 32'b10, $sformatf("window 10 before the commit, read %b", value));
    program_slot(3, 40'h00_5000_0000, 4, 16, 5);
    apb_read(12'h080 + 12'd12, value);
    check(value == 5, $sformatf("count 5 after the commit, read %0d", value));
    apb_read(12'h180 + 12'd12, value);
    check(value == 0, $sformatf("window cleared by the commit, read %b", value));
    complete(3, 6, current_gen[3]);
    cycles(5);
    apb_read(12'h180 + 12'd12, value);
    check(value == 32'b1, $sformatf("window 1 after a completion in the new frame, read %b", value));

    // port reset with lookups outstanding
    $display("test: port reset");
    program_slot(4, 40'h00_6000_0000, 4, 64, 0);
    fill_latency = 50;
    lookup(6, 4, 1, 1);
    lookup(6, 4, 2, 2);
    lookup(6, 0, 40, 40);
    cycles(30);
    check(!port_idle[6], "port holds lookups");
    port_ready[6] = 1'b0;
    send_queue[6].delete();
    wait_queue[6].delete();
    cycles(120);
    check(port_idle[6], "port idle after its reset");
    check(!port_grant[6], "grant low while the port is in reset");
    port_ready[6] = 1'b1;
    cycles(5);
    check(port_grant[6], "grant back");
    fill_latency = 12;
    lookup(6, 0, 3, 2);
    drain();

    // generation wrap flushes the cache
    $display("test: generation wrap");
    program_slot(5, 40'h00_7000_0000, 4, 64, 64);
    lookup(0, 5, 0, 0);
    lookup(0, 0, 3, 2);
    drain();
    param_base[param_key(5, (1 << 17) - 1)] = param_base[param_key(5, current_gen[5])];
    param_pitch[param_key(5, (1 << 17) - 1)] = 4;
    dut.u_frame_table.g_slot[5].gen = '1;
    current_gen[5] = (1 << 17) - 1;
    start_fills = fills;
    lookup(0, 5, 1, 0);
    drain();
    check(fills == start_fills + 1, "line of the last generation read");
    program_slot(5, 40'h00_7000_0000, 4, 64, 64);
    check(current_gen[5] == 0, "generation wrapped");
    cycles(2);
    for (int b = 0; b < 8; b++) begin
      check(bank_valid_bits[b] == '0, $sformatf("bank %0d valid bits flushed", b));
    end
    start_fills = fills;
    lookup(0, 0, 3, 2);
    drain();
    check(fills == start_fills + 1, "lines of other slots read again after the flush");

    // every generation bit set, then every bit clear, through each entry of each stub
    $display("test: generation bits in every stub entry");
    program_slot(13, 40'h00_E000_0000, 4, 64, 64);
    param_base[param_key(13, (1 << 17) - 2)] = 40'h00_E000_0000;
    param_pitch[param_key(13, (1 << 17) - 2)] = 4;
    param_height[param_key(13, (1 << 17) - 2)] = 64;
    dut.u_frame_table.g_slot[13].gen = 17'h1_FFFE;
    current_gen[13] = (1 << 17) - 2;
    for (int pass = 0; pass < 2; pass++) begin
      program_slot(13, 40'h00_E000_0000, 4, 64, 64);
      check(current_gen[13] == (pass == 0 ? (1 << 17) - 1 : 0), "generation of the pass");
      for (int k = 0; k < PORTS; k++) begin
        for (int n = 0; n < 6; n++) lookup(k, 13, 8 * k + n, pass, 0, current_gen[13]);
      end
      drain();
    end

    // a page of memory changes under a new frame of the same slot: the refilled line must be the new one
    $display("test: refill of a used line");
    page_epoch[int'(40'h00_7000_0000 >> 12)] = 7;
    program_slot(5, 40'h00_7000_0000, 4, 64, 64);
    lookup(0, 5, 1, 0);
    drain();
    cycles(20);
    lookup(0, 5, 1, 0);
    drain();

    // presetn in mid-transfer
    $display("test: presetn in mid-transfer");
    accesses = 0;
    fork
      begin
        apb_write(12'h004, 32'h0000_0055);
      end
      begin
        wait (dut.u_apb_bridge.request);
        #3;
        presetn = 1'b0;
        #25;
        presetn = 1'b1;
      end
    join_any
    disable fork;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #200;
    check(accesses <= 1, "write not repeated");
    apb_read(12'h004, value);
    check(accesses == 1 ? value == 32'h55 : value != 32'h55, $sformatf("write kept if taken (%0d accesses, read %h)", accesses, value));
    apb_write(12'h004, 32'h0000_0033);
    apb_read(12'h004, value);
    check(value == 32'h33, "next transfer served");
    check(accesses == 2 || accesses == 1, "one access per transfer");

    // presetn while the fabric side has already answered
    accesses = 0;
    fork
      begin
        apb_write(12'h004, 32'h0000_0066);
      end
      begin
        wait (dut.u_apb_bridge.acknowledge);
        #1;
        presetn = 1'b0;
        #25;
        presetn = 1'b1;
      end
    join_any
    disable fork;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #200;
    check(accesses == 1, "taken write done once");
    apb_read(12'h004, value);
    check(value == 32'h66, "taken write kept");

    // random traffic over several slots
    $display("test: random traffic");
    program_slot(6, 40'h00_8000_0000, 40, 100, 100);
    program_slot(7, 40'h00_9000_0000, 12, 30, 30);
    fill_latency = 20;
    for (int k = 0; k < PORTS; k++) begin
      for (int i = 0; i < 150; i++) begin
        int slot;
        int height;
        int ty;
        slot = 6 + $urandom_range(0, 1);
        height = slot == 6 ? 100 : 30;
        ty = $urandom_range(0, height + 2);
        lookup(k, slot, $urandom_range(0, 96), ty, ty >= height);
      end
    end
    drain(40000);
    check(replays > 0, $sformatf("lookups replayed by a busy bank (%0d)", replays));

    // a lookup passes the watermark, its slot is committed with a count of 0 before S3, and it then misses:
    // it must start no fill and go back to its stub; the commit is moved across the pipeline one cycle a trial
    $display("test: commit between the watermark and the miss");
    fill_latency = 12;
    for (int d = 0; d < 24; d++) begin
      program_slot(9, 40'h00_A000_0000 + 40'(d * 32'h10_0000), 4, 16, 16);
      stage_slot(40'h00_A800_0000 + 40'(d * 32'h10_0000), 4, 16, 0);
      start_fills = fills;
      fork
        commit_slot(9, 40'h00_A800_0000 + 40'(d * 32'h10_0000), 4, 16);
        begin
          wait (apb_psel && apb_paddr == 12'h01C);
          repeat (d) @(posedge clk);
          #0.05;
          lookup(0, 9, 8 + d, 1);
        end
      join
      cycles(40);
      complete(9, 0, current_gen[9]);
      complete(9, 1, current_gen[9]);
      drain();
      check(fills - start_fills inside {1, 2}, $sformatf("one fill of each frame at most (%0d)", fills - start_fills));
    end
    $display("stale misses %0d, fills dropped before the request %0d", stale_misses, early_drops);
    check(stale_misses > 0, "a miss of an old generation was reached");
    check(early_drops > 0, "a fill dropped before its request was reached");

    // the slot is committed while the fill waits for the AXI manager: the fill is dropped, the lookup waits
    // at the new watermark and then reads the new frame
    $display("test: commit while a fill waits for its request");
    program_slot(10, 40'h00_B000_0000, 4, 16, 16);
    stage_slot(40'h00_B800_0000, 4, 16, 0);
    fill_req_ready = 1'b0;
    start_fills = fills;
    lookup(1, 10, 5, 3);
    repeat (100) begin
      if (!fill_req_valid) cycles(1);
    end
    check(fill_req_valid, "fill request waiting");
    commit_slot(10, 40'h00_B800_0000, 4, 16);
    cycles(5);
    fill_req_ready = 1'b1;
    cycles(40);
    check(fills == start_fills, "no fill of the old frame after the commit");
    check(request_drops > 0, "fill dropped at its request");
    check(wait_queue[1].size() == 1, "lookup waits at the new watermark");
    for (int row = 0; row < 4; row++) complete(10, row, current_gen[10]);
    drain();
    check(fills == start_fills + 1, "one fill, of the new frame");
    check(last_header[1] == expected_header(10, current_gen[10], 5, 3), "answer from the new frame");

    // two lookups of one line; the fill beat is moved across the second one's pipeline one cycle a trial, so
    // that it arrives before its check, between its S2 compare and S3 decision, and with its join
    $display("test: fill beat against a second lookup of the line");
    program_slot(11, 40'h00_C000_0000, 8, 64, 64);
    for (int d = -6; d <= 10; d++) begin
      int ty;
      ty = d + 6;
      start_fills = fills;
      fill_hold = 1;
      lookup(2, 11, 16, ty);
      cycles(20);
      check(fill_queue.size() == 1, "fill of the first lookup held");
      if (d < 0) begin
        release_beat();
        repeat (-d) cycle_start();
        lookup(2, 11, 17, ty);
      end else begin
        cycle_start();
        lookup(2, 11, 17, ty);
        repeat (d) cycle_start();
        fill_release = 1;
      end
      cycles(2);
      fill_hold = 0;
      drain(300);
      check(fills == start_fills + 1, $sformatf("one fill for the line (offset %0d)", d));
      begin
        longint first_answer;
        longint second_accept;
        longint second_answer;
        first_answer = answered_log[2][answered_log[2].size() - 2];
        second_accept = accepted_log[2][accepted_log[2].size() - 1];
        second_answer = answered_log[2][answered_log[2].size() - 1];
        // the hit latency and one cycle for the checker's turn that answers the first lookup
        check(second_answer <= first_answer + 2 || second_answer <= second_accept + 9,
              $sformatf("second lookup answered %0d cycles after the first and %0d after its acceptance (offset %0d)",
                        second_answer - first_answer, second_answer - second_accept, d));
      end
    end
    $display("late line misses %0d, joins with the beat %0d, joins with the resolve %0d", late_line_misses,
             beat_joins, resolve_joins);
    check(late_line_misses > 0, "a miss decided after the beat was reached");
    check(beat_joins > 0, "a join in the cycle of the beat was reached");
    check(resolve_joins > 0, "a join in the cycle of the resolve was reached");

    // eight ports load one bank: seven hit it in every cycle, port 7 misses on four other lines of it
    $display("test: write-back under full load of one bank");
    program_slot(12, 40'h00_D000_0000, 64, 64, 64);
    for (int j = 0; j < 7; j++) lookup(j, 12, 24 + 64 * j, 0);
    drain();
    write_wait_most = 0;
    for (int k = 0; k < 7; k++) begin
      for (int i = 0; i < 300; i++) lookup(k, 12, 24 + 64 * k + i % 8, 0);
    end
    for (int i = 1; i <= 4; i++) lookup(7, 12, 24 + 64 * 7, i);
    begin
      int waited;
      wait_port(7, 600, waited);
      $display("port 7 answered after %0d cycles, %0d lookups of the others left, longest write-back wait %0d",
               waited, lookups_left(), write_wait_most);
      check(waited < 600, "misses to other lines answered under load");
      check(lookups_left() > 0, "the other ports still loading the bank");
      check(write_wait_most <= 22, $sformatf("line register written or dropped within 22 cycles (%0d)", write_wait_most));
    end
    drain(5000);

    // generation wrap against the beat of a good fill of the slot
    generation_wrap_fill();

    cycles(10);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", checks - errors, errors + 1);
    $finish;
  end

endmodule

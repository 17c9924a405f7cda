`timescale 1ps / 1ps

module tb_payload_side;
  import rfh_pkg::*;

  localparam int LATENCY = 64;
  localparam int MAX_TILES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #468 clk = ~clk;

  // dut connections
  logic [PORTS-1:0]                      hub_ready;
  logic [PORTS-1:0]                      hub_grant;
  logic [PORTS-1:0]                      hub_pay_req_valid;
  logic [PORTS-1:0]                      hub_pay_req_ready;
  logic [PORTS-1:0][SLOT_BITS-1:0]       hub_pay_req_slot;
  logic [PORTS-1:0][GEN_BITS-1:0]        hub_pay_req_gen;
  logic [PORTS-1:0][OFFSET_BITS-1:0]     hub_pay_req_offset;
  logic [PORTS-1:0][SIZE_BITS-1:0]       hub_pay_req_beats;
  logic [PORTS-1:0]                      hub_pay_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0]       hub_pay_data;
  logic [PORTS-1:0]                      hub_pay_error;
  logic [PORTS-1:0]                      hub_pay_credit;
  logic [PORTS-1:0]                      port_ready;
  logic [PORTS-1:0]                      port_grant;
  logic [PORTS-1:0]                      port_idle;
  logic [SLOTS-1:0][ADDR_BITS-1:0]       slot_payload_base;
  logic [SLOTS-1:0][GEN_BITS-1:0]        slot_gen;
  logic                                  fill_req_valid;
  logic                                  fill_req_ready;
  logic [ADDR_BITS-1:0]                  fill_req_addr;
  logic                                  fill_rsp_valid;
  logic [BEAT_BITS-1:0]                  fill_rsp_data;
  logic                                  fill_rsp_error;
  logic                                  axi_arvalid;
  logic                                  axi_arready;
  logic [AXI_ID_BITS-1:0]                axi_arid;
  logic [ADDR_BITS-1:0]                  axi_araddr;
  logic [7:0]                            axi_arlen;
  logic [2:0]                            axi_arsize;
  logic [1:0]                            axi_arburst;
  logic                                  axi_rvalid;
  logic                                  axi_rready;
  logic [AXI_ID_BITS-1:0]                axi_rid;
  logic [BEAT_BITS-1:0]                  axi_rdata;
  logic [1:0]                            axi_rresp;

  rfh_payload_side dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .hub_ready          (hub_ready),
    .hub_grant          (hub_grant),
    .hub_pay_req_valid  (hub_pay_req_valid),
    .hub_pay_req_ready  (hub_pay_req_ready),
    .hub_pay_req_slot   (hub_pay_req_slot),
    .hub_pay_req_gen    (hub_pay_req_gen),
    .hub_pay_req_offset (hub_pay_req_offset),
    .hub_pay_req_beats  (hub_pay_req_beats),
    .hub_pay_valid      (hub_pay_valid),
    .hub_pay_data       (hub_pay_data),
    .hub_pay_error      (hub_pay_error),
    .hub_pay_credit     (hub_pay_credit),
    .port_ready         (port_ready),
    .port_grant         (port_grant),
    .port_idle          (port_idle),
    .slot_payload_base  (slot_payload_base),
    .slot_gen           (slot_gen),
    .fill_req_valid     (fill_req_valid),
    .fill_req_ready     (fill_req_ready),
    .fill_req_addr      (fill_req_addr),
    .fill_rsp_valid     (fill_rsp_valid),
    .fill_rsp_data      (fill_rsp_data),
    .fill_rsp_error     (fill_rsp_error),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp)
  );

  // The kit's SRAM view ORs write data into the old word, so the word is cleared just before each
  // write to make the view behave as an SRAM. +no_clear shows the failures without it.
  bit clear_before_write = 1'b1;
  always @(negedge clk) begin
    if (clear_before_write) begin
      if (dut.u_buffer.enable[0] && dut.u_buffer.write[0]) begin
        dut.u_buffer.g_pair[0].g_bank[0].u_sram.u_ram.mem[dut.u_buffer.address[0]] = '0;
        dut.u_buffer.g_pair[0].g_bank[1].u_sram.u_ram.mem[dut.u_buffer.address[0]] = '0;
      end
      if (dut.u_buffer.enable[1] && dut.u_buffer.write[1]) begin
        dut.u_buffer.g_pair[1].g_bank[0].u_sram.u_ram.mem[dut.u_buffer.address[1]] = '0;
        dut.u_buffer.g_pair[1].g_bank[1].u_sram.u_ram.mem[dut.u_buffer.address[1]] = '0;
      end
    end
  end

  // bookkeeping
  int cycle = 0;
  int errors = 0;
  int checks_passed = 0;
  int checks_failed = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic check(input bit condition, input string name);
    if (condition) begin
      checks_passed++;
      $display("PASS %s", name);
    end else begin
      checks_failed++;
      $display("FAIL %s", name);
    end
  endtask

  // memory content: a function of the beat address; some addresses answer SLVERR
  function automatic logic [BEAT_BITS-1:0] beat_value(input logic [ADDR_BITS-1:0] address);
    logic [BEAT_BITS-1:0] value;
    for (int w = 0; w < 8; w++) begin
      value[32*w +: 32] = address[36:5] * 32'h9E37_79B1 + 32'(w) * 32'h0101_0101 + address[39:37];
    end
    return value;
  endfunction

  bit error_beats_on = 1'b1;
  function automatic bit beat_fails(input logic [ADDR_BITS-1:0] address);
    return error_beats_on && ((address[36:5] % 97) == 3);
  endfunction

  // memory model
  typedef struct {
    int unsigned          ready_cycle;
    logic [ADDR_BITS-1:0] address;
    int                   left;
  } burst_t;

  burst_t  bursts [16][$];
  int      ar_beats [16];
  int      ar_count [16];
  int      r_beats_total = 0;
  int      arready_percent = 100;
  int      current_id;
  bit      interleave = 1'b1;
  bit      record_order = 1'b0;
  int      ar_order [$];

  bit      pair_chase = 1'b0;
  int      chased_port = 3;

  // pair of the next beat that the memory returns for an ID, counting the beats still on the way in
  function automatic bit next_write_pair(input int id);
    bit pair;
    pair = dut.u_axi_response.write_pointer[id][0];
    if (axi_rvalid && int'(axi_rid) == id) pair = ~pair;
    if (dut.u_axi_response.capture_valid && int'(dut.u_axi_response.capture_id) == id) pair = ~pair;
    return pair;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      for (int i = 0; i < 16; i++) bursts[i].delete();
    end else begin
      // read address channel
      if (axi_arvalid && axi_arready) begin
        burst_t b;
        if (axi_arsize != 3'd5 || axi_arburst != 2'b01 || axi_araddr[4:0] != 5'd0)
          fail("bad AR size, burst type or alignment");
        if (32'(axi_araddr[11:5]) + 32'(axi_arlen) > 127)
          fail($sformatf("burst crosses 4 KB: id %0d addr %h len %0d", axi_arid, axi_araddr, axi_arlen));
        if (axi_arid == 4'd8 && axi_arlen != 8'd0) fail("fill with more than one beat");
        if (axi_arid > 4'd8) fail("unknown arid");
        b.ready_cycle = cycle + LATENCY;
        b.address = axi_araddr;
        b.left = int'(axi_arlen) + 1;
        bursts[axi_arid].push_back(b);
        ar_beats[axi_arid] += int'(axi_arlen) + 1;
        ar_count[axi_arid]++;
        if (record_order && axi_arid < 4'(PORTS)) ar_order.push_back(int'(axi_arid));
      end
      axi_arready <= ($urandom_range(99) < arready_percent);

      // read data channel: one beat a cycle, IDs interleaved at random
      if (axi_rvalid && axi_rready) begin
        r_beats_total++;
        bursts[current_id][0].address += 32;
        bursts[current_id][0].left--;
        if (bursts[current_id][0].left == 0) void'(bursts[current_id].pop_front());
      end
      if (!(axi_rvalid && !axi_rready)) begin
        int candidates [$];
        candidates.delete();
        for (int i = 0; i < 16; i++) begin
          if (bursts[i].size() > 0 && bursts[i][0].ready_cycle <= cycle) candidates.push_back(i);
        end
        if (pair_chase) begin
          // return a beat for the pair of the chased port's next read whenever one is due, and mostly
          // nothing otherwise
          int matching [$];
          matching.delete();
          foreach (candidates[c]) begin
            if (candidates[c] < PORTS &&
                next_write_pair(candidates[c]) == dut.u_spine.read_pointer[chased_port][0])
              matching.push_back(candidates[c]);
          end
          if (matching.size() > 0) candidates = matching;
          else if ($urandom_range(3) != 0) candidates.delete();
        end
        if (candidates.size() > 0) begin
          int id;
          if (interleave) id = candidates[$urandom_range(candidates.size() - 1)];
          else if (axi_rvalid && bursts[current_id].size() > 0 && bursts[current_id][0].ready_cycle <= cycle) id = current_id;
          else id = candidates[0];
          current_id = id;
          axi_rvalid <= 1'b1;
          axi_rid <= 4'(id);
          axi_rdata <= beat_value(bursts[id][0].address);
          axi_rresp <= beat_fails(bursts[id][0].address) ? 2'b10 : 2'b00;
        end else begin
          axi_rvalid <= 1'b0;
          axi_rdata <= 'x;
        end
      end
    end
  end

  // header side model (fills)
  bit                   fills_on = 1'b0;
  logic [ADDR_BITS-1:0] fill_expect [$];
  int                   fills_done = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_req_valid <= 1'b0;
      fill_expect.delete();
    end else begin
      if (fill_req_valid && fill_req_ready) begin
        fill_expect.push_back(fill_req_addr);
        fill_req_valid <= 1'b0;
      end else if (!fill_req_valid && fills_on && $urandom_range(15) == 0) begin
        fill_req_valid <= 1'b1;
        fill_req_addr <= {8'hF1, 27'($urandom), 5'd0};
      end
      if (fill_rsp_valid) begin
        if (fill_expect.size() == 0) fail("fill response without request");
        else begin
          logic [ADDR_BITS-1:0] a;
          a = fill_expect.pop_front();
          if (fill_rsp_error != beat_fails(a)) fail("fill error flag");
          if (!fill_rsp_error && fill_rsp_data != beat_value(a)) fail("fill data");
          fills_done++;
        end
      end
    end
  end

  // frame table
  logic [ADDR_BITS-1:0] base_table [SLOTS];
  logic [GEN_BITS-1:0]  gen_table [SLOTS];
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_payload_base[s] = base_table[s];
      slot_gen[s] = gen_table[s];
    end
  end
  assign port_idle = '1;

  // partition models
  typedef struct {
    logic [BEAT_BITS-1:0] data;
    bit                   error;
    bit                   check_data;
  } beat_t;

  beat_t   expect_beats [PORTS][$];
  int      tile_beats [PORTS][$];
  int      staged [PORTS];
  int      received [PORTS];
  int      good_beats_requested [PORTS];
  int      ar_expected [PORTS];
  int      error_requests [PORTS];
  int      requests_done [PORTS];
  bit      port_active [PORTS];
  int      consume_period [PORTS];
  int      wrong_gen_percent = 0;
  int      near_page_percent = 30;
  int      fixed_beats = 0;
  int      port_beats [PORTS];
  int      most_used [PORTS];
  int      tile_limit [PORTS];
  bit      reset_seen [PORTS];
  bit      ready_before [PORTS];
  bit      grant_before [PORTS];

  task automatic make_request(input int k);
    int slot;
    int beats;
    logic [OFFSET_BITS-1:0] offset;
    logic [GEN_BITS-1:0] gen;
    logic [ADDR_BITS-6:0] first;
    bit good;
    slot = (4 * k + $urandom_range(7)) % SLOTS;
    beats = port_beats[k] != 0 ? port_beats[k] : fixed_beats != 0 ? fixed_beats : $urandom_range(1, 10);
    offset = 22'($urandom);
    if ($urandom_range(99) < near_page_percent) begin
      // land within the last beats of a 4 KB page
      logic [6:0] low;
      low = 7'(base_table[slot][11:5] + offset[6:0]);
      offset = offset + 22'(7'd127 - low) - 22'($urandom_range(8));
    end
    good = $urandom_range(99) >= wrong_gen_percent;
    gen = good ? gen_table[slot] : gen_table[slot] + 17'd1;
    hub_pay_req_slot[k] <= 5'(slot);
    hub_pay_req_gen[k] <= gen;
    hub_pay_req_offset[k] <= offset;
    hub_pay_req_beats[k] <= 4'(beats);
    first = base_table[slot][ADDR_BITS-1:5] + 35'(offset);
    for (int i = 0; i < beats; i++) begin
      beat_t b;
      logic [ADDR_BITS-1:0] a;
      a = {first + 35'(i), 5'd0};
      b.data = beat_value(a);
      b.error = !good || beat_fails(a);
      b.check_data = !b.error;
      expect_beats[k].push_back(b);
    end
    tile_beats[k].push_back(beats);
    if (good) begin
      good_beats_requested[k] += beats;
      ar_expected[k] += (32'(first[6:0]) + beats > 128) ? 2 : 1;
    end else begin
      error_requests[k]++;
    end
  endtask

  int stub_used [PORTS];
  int stub_outstanding [PORTS];

  for (genvar k = 0; k < PORTS; k++) begin : g_partition
    int consume_timer = 0;
    assign stub_used[k] = int'(dut.g_port[k].u_stub.used);
    assign stub_outstanding[k] = int'(dut.g_port[k].u_stub.outstanding);
    always @(posedge clk) begin
      if (!rst_n) begin
        hub_pay_req_valid[k] <= 1'b0;
        hub_pay_credit[k] <= 1'b0;
        staged[k] = 0;
        expect_beats[k].delete();
        tile_beats[k].delete();
      end else begin
        // grant falls in the cycle after hub_ready falls and rises only with nothing left
        if (hub_grant[k] && !ready_before[k]) fail($sformatf("port %0d granted while not ready", k));
        if (hub_grant[k] && !grant_before[k]) begin
          if (bursts[k].size() != 0 || stub_outstanding[k] != 0 || stub_used[k] != 0)
            fail($sformatf("port %0d granted with work left", k));
        end
        if (hub_pay_req_ready[k] && !hub_grant[k]) fail($sformatf("port %0d ready without grant", k));
        if (hub_pay_valid[k] && !hub_grant[k]) fail($sformatf("port %0d beat without grant", k));
        ready_before[k] = hub_ready[k];
        if (stub_used[k] > most_used[k]) most_used[k] = stub_used[k];
        if (stub_used[k] > 64) fail($sformatf("port %0d region over-allocated", k));
        grant_before[k] = hub_grant[k];

        if (!hub_ready[k]) begin
          // partition in reset: everything accepted before is lost
          hub_pay_req_valid[k] <= 1'b0;
          hub_pay_credit[k] <= 1'b0;
          staged[k] = 0;
          expect_beats[k].delete();
          tile_beats[k].delete();
        end else begin
          // beats
          if (hub_pay_valid[k] && hub_grant[k]) begin
            if (expect_beats[k].size() == 0) fail($sformatf("port %0d unexpected beat", k));
            else begin
              beat_t b;
              b = expect_beats[k].pop_front();
              if (hub_pay_error[k] != b.error) fail($sformatf("port %0d error flag %0b expected %0b", k, hub_pay_error[k], b.error));
              if (b.check_data && hub_pay_data[k] !== b.data) fail($sformatf("port %0d data", k));
              received[k]++;
              staged[k]++;
              if (staged[k] > STAGE_BEATS) fail($sformatf("port %0d staging overrun", k));
              tile_beats[k][0]--;
              if (tile_beats[k][0] == 0) begin
                void'(tile_beats[k].pop_front());
                requests_done[k]++;
              end
            end
          end

          // free staging entries at the port's rate
          hub_pay_credit[k] <= 1'b0;
          consume_timer++;
          if (staged[k] > 0 && consume_timer >= consume_period[k]) begin
            consume_timer = 0;
            staged[k]--;
            hub_pay_credit[k] <= 1'b1;
          end

          // requests, valid held until ready
          if (hub_pay_req_valid[k] && hub_pay_req_ready[k]) hub_pay_req_valid[k] <= 1'b0;
          if ((!hub_pay_req_valid[k] || hub_pay_req_ready[k]) && hub_grant[k] && port_active[k] &&
              tile_beats[k].size() < tile_limit[k]) begin
            make_request(k);
            hub_pay_req_valid[k] <= 1'b1;
          end
        end
      end
    end
  end

  // observation
  int busy_cycles = 0;
  int window_cycles = 0;
  bit measure = 1'b0;
  int collisions = 0;
  int skid_full_cycles = 0;
  int max_skid = 0;
  int dropped = 0;
  bit drop_before = 1'b0;

  // spine turn and read bound (Specification, Payload side)
  localparam int SPINE_WAIT_LIMIT = (2 * PORTS - 1) * PORTS + PORTS;
  logic [PORTS-1:0] spine_grant_before = '0;
  int spine_turn = 0;
  int spine_plain;
  int spine_expected;
  int spine_read;
  int spine_wait [PORTS];
  int spine_wait_most [PORTS];
  int spine_passed_over [PORTS];
  int spine_turns_lost = 0;

  function automatic int first_in_turn(input logic [PORTS-1:0] request, input int start);
    for (int i = 0; i < PORTS; i++) begin
      if (request[(start + i) % PORTS]) return (start + i) % PORTS;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (measure) begin
      window_cycles++;
      if (axi_rvalid && axi_rready) busy_cycles++;
    end
    if (rst_n) begin
      if ($isunknown({hub_grant, hub_pay_req_ready, hub_pay_valid, port_ready, port_grant, axi_arvalid, axi_rready,
                      fill_req_ready, fill_rsp_valid})) fail("control output unknown after reset");
      if (dut.u_axi_response.collide) collisions++;
      if (dut.u_axi_response.skid_full) skid_full_cycles++;
      if (int'(dut.u_axi_response.skid_count) > max_skid) max_skid = int'(dut.u_axi_response.skid_count);
      if (dut.u_axi_response.skid_count > 2) fail("skid overflow");
      // a beat of a port without grant is dropped, not written
      if (drop_before && dut.u_axi_response.write_valid) fail("beat of a port without grant written");
      drop_before = dut.u_axi_response.pop && !hub_grant[dut.u_axi_response.head_port];
      if (drop_before) dropped++;
      if (dut.u_buffer.write[0] && dut.u_buffer.enable[0] && dut.u_spine.buffer_read && dut.u_spine.buffer_pair == 1'b0)
        fail("read and write on pair 0");
      if (dut.u_buffer.write[1] && dut.u_spine.buffer_read && dut.u_spine.buffer_pair == 1'b1)
        fail("read and write on pair 1");
      // the turn moves on only when the port in turn is read
      spine_plain = first_in_turn(dut.u_spine.eligible, spine_turn);
      if (dut.u_spine.preferred != '0) spine_expected = first_in_turn(dut.u_spine.preferred, spine_turn);
      else spine_expected = dut.u_spine.skid_full ? -1 : spine_plain;
      spine_read = first_in_turn(dut.u_spine.pick, 0);
      if (spine_read != spine_expected || $countones(dut.u_spine.pick) > 1) begin
        spine_turns_lost++;
        fail($sformatf("spine read port %0d, expected port %0d with port %0d in turn", spine_read, spine_expected,
                       spine_plain));
      end
      if (spine_read >= 0 && spine_read == spine_plain) spine_turn = (spine_read + 1) % PORTS;

      // the bound holds while no grant falls
      if ((spine_grant_before & ~hub_grant) != '0) spine_wait = '{default: 0};
      spine_grant_before = hub_grant;
      for (int k = 0; k < PORTS; k++) begin
        if (dut.u_spine.eligible[k] && !dut.u_spine.pick[k]) begin
          spine_wait[k]++;
          if (spine_wait[k] + 1 > spine_wait_most[k]) spine_wait_most[k] = spine_wait[k] + 1;
          if (spine_wait[k] == SPINE_WAIT_LIMIT)
            fail($sformatf("port %0d eligible for %0d cycles without a read", k, spine_wait[k]));
          if (k == spine_plain) spine_passed_over[k]++;
        end else begin
          spine_wait[k] = 0;
        end
      end
    end
  end

  // A reset port's beats still to come share the channel with every other ID, returned in any order between
  // IDs, so its grant is timed from its last beat. That beat waits behind at most the two skid buffer beats
  // and is then dropped at once, and beat done, the outstanding count and the grant take a register each.
  localparam int GRANT_AFTER_LAST_BEAT = 2 + 3;
  localparam int GRANT_WATCHDOG = 4000;

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    for (int k = 0; k < PORTS; k++) port_active[k] = 1'b0;
    fills_on = 1'b0;
    while (waited < limit) begin
      bit empty = 1'b1;
      for (int k = 0; k < PORTS; k++) if (expect_beats[k].size() != 0 || hub_pay_req_valid[k]) empty = 1'b0;
      if (fill_expect.size() != 0 || fill_req_valid) empty = 1'b0;
      if (empty) break;
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
  endtask

  function automatic bit all_quiet();
    bit quiet = 1'b1;
    for (int k = 0; k < PORTS; k++) begin
      if (expect_beats[k].size() != 0) quiet = 1'b0;
      if (stub_used[k] != 0 || stub_outstanding[k] != 0) quiet = 1'b0;
      if (dut.u_spine.available[k] != 0) quiet = 1'b0;
    end
    if (dut.u_axi_response.skid_count != 0 || fill_expect.size() != 0) quiet = 1'b0;
    for (int i = 0; i < 16; i++) if (bursts[i].size() != 0) quiet = 1'b0;
    return quiet;
  endfunction

  // sequence
  initial begin
    int start_received;
    int start_cycle;
    real rate;
    real busy;
    int errors_before;
    string test;

    if (!$value$plusargs("test=%s", test)) test = "all";
    if ($test$plusargs("no_clear")) clear_before_write = 1'b0;

    for (int s = 0; s < SLOTS; s++) begin
      base_table[s] = {3'(s), 32'($urandom), 5'd0};
      gen_table[s] = 17'($urandom);
    end
    for (int k = 0; k < PORTS; k++) begin
      port_active[k] = 1'b0;
      consume_period[k] = 1;
      ar_beats[k] = 0;
      port_beats[k] = 0;
      most_used[k] = 0;
      tile_limit[k] = MAX_TILES;
    end
    hub_ready = '0;
    hub_pay_credit = '0;
    hub_pay_req_valid = '0;
    wait_cycles(10);
    rst_n <= 1'b1;
    wait_cycles(5);
    hub_ready <= '1;
    wait_cycles(10);
    check(hub_grant == '1, "grant after reset");

    // one port alone
    errors_before = errors;
    fixed_beats = 10;
    error_beats_on = 1'b0;
    near_page_percent = 0;
    port_active[0] = 1'b1;
    wait_cycles(400);
    start_received = received[0];
    start_cycle = cycle;
    wait_cycles(1600);
    rate = real'(received[0] - start_received) / real'(cycle - start_cycle);
    $display("FIGURE single_port_beats_per_16_cycles %0.2f", 16.0 * rate);
    check(rate >= 10.0 / 16.0, "one port gets 10 beats per 16 cycles");
    drain(2000);
    check(errors == errors_before && all_quiet(), "one port data and drain");

    // eight ports streaming, IDs interleaved, AXI errors, fills
    errors_before = errors;
    fixed_beats = 0;
    error_beats_on = 1'b1;
    near_page_percent = 30;
    fills_on = 1'b1;
    for (int k = 0; k < PORTS; k++) port_active[k] = 1'b1;
    wait_cycles(500);
    collisions = 0;
    measure = 1'b1;
    wait_cycles(5000);
    measure = 1'b0;
    busy = 100.0 * real'(busy_cycles) / real'(window_cycles);
    $display("FIGURE channel_busy_pct %0.1f", busy);
    $display("INFO collisions %0d skid_full_cycles %0d max_skid %0d over %0d cycles", collisions, skid_full_cycles, max_skid, window_cycles);
    check(busy >= 90.0, "channel busy with eight ports streaming");

    // the same with bursts returned whole, one after another
    interleave = 1'b0;
    busy_cycles = 0;
    window_cycles = 0;
    measure = 1'b1;
    wait_cycles(3000);
    measure = 1'b0;
    busy = 100.0 * real'(busy_cycles) / real'(window_cycles);
    $display("FIGURE channel_busy_pct_whole_bursts %0.1f", busy);
    check(busy >= 90.0, "channel busy with bursts returned whole");
    interleave = 1'b1;
    drain(4000);
    check(errors == errors_before && all_quiet(), "eight ports data, 4 KB split, AXI errors, fills, drain");
    begin
      automatic bit counts_ok = 1'b1;
      automatic int splits = 0;
      for (int k = 0; k < PORTS; k++) begin
        if (ar_beats[k] != good_beats_requested[k] || ar_count[k] != ar_expected[k]) counts_ok = 1'b0;
        splits += ar_expected[k];
      end
      $display("INFO bursts %0d fills %0d", splits, fills_done);
      check(counts_ok, "AXI bursts and beats per port match the requests (4 KB split)");
    end

    // old generation: error beats and no read
    errors_before = errors;
    wrong_gen_percent = 20;
    for (int k = 0; k < PORTS; k++) port_active[k] = 1'b1;
    wait_cycles(3000);
    drain(4000);
    begin
      automatic bit counts_ok = 1'b1;
      automatic int wrong = 0;
      for (int k = 0; k < PORTS; k++) begin
        if (ar_beats[k] != good_beats_requested[k] || ar_count[k] != ar_expected[k]) counts_ok = 1'b0;
        wrong += error_requests[k];
      end
      $display("INFO requests with an old generation %0d", wrong);
      check(errors == errors_before && all_quiet() && counts_ok && wrong > 0, "old generation answered with error beats, no read");
    end
    wrong_gen_percent = 0;

    // slow credits and a slow read address channel
    errors_before = errors;
    arready_percent = 40;
    for (int k = 0; k < PORTS; k++) begin
      consume_period[k] = 1 + $urandom_range(5);
      port_active[k] = 1'b1;
    end
    // one port far slower than its share, so that its region and its credits run out
    consume_period[5] = 24;
    port_beats[5] = 10;
    wait_cycles(3000);
    drain(8000);
    $display("INFO port 5 region use at most %0d beats", most_used[5]);
    check(errors == errors_before && all_quiet() && most_used[5] >= 60, "slow credits and arready, full region, no staging overrun");
    port_beats[5] = 0;
    arready_percent = 100;
    for (int k = 0; k < PORTS; k++) consume_period[k] = 1;

    // port reset with bursts outstanding
    errors_before = errors;
    for (int k = 0; k < PORTS; k++) port_active[k] = 1'b1;
    wait_cycles(300);
    begin
      int outstanding_at_reset;
      int dropped_before;
      int waited;
      int last_beat;
      outstanding_at_reset = int'(dut.g_port[3].u_stub.outstanding);
      hub_ready[3] <= 1'b0;
      wait_cycles(1);
      // grant must be low in the cycle after hub_ready fell
      @(negedge clk);
      check(hub_grant[3] == 1'b0, "grant falls in the cycle after hub_ready");
      wait_cycles(6);
      hub_ready[3] <= 1'b1;
      $display("INFO port 3 reset with %0d beats outstanding", outstanding_at_reset);
      check(outstanding_at_reset > 0, "port reset with bursts outstanding");
      wait_cycles(2);
      check(hub_grant[3] == 1'b0 && bursts[3].size() != 0, "grant held low while beats of the port are still to come");
      // last beat of the port, then its grant
      last_beat = -1;
      waited = 0;
      @(negedge clk);
      while (!hub_grant[3] && waited < GRANT_WATCHDOG) begin
        if (axi_rvalid && axi_rready && axi_rid == 4'd3) last_beat = waited + 1;
        @(negedge clk);
        waited++;
      end
      $display("INFO port 3 granted again %0d cycles after hub_ready rose, %0d after its last beat", waited + 2,
               waited - last_beat);
      check(hub_grant[3] == 1'b1 && last_beat >= 0 && waited - last_beat <= GRANT_AFTER_LAST_BEAT,
            $sformatf("grant again within %0d cycles of the last beat once nothing is left", GRANT_AFTER_LAST_BEAT));
    end
    wait_cycles(2000);
    drain(4000);
    $display("INFO beats dropped %0d", dropped);
    check(errors == errors_before && all_quiet() && dropped > 0, "port reset: beats dropped, space freed, other ports go on");

    // one-cycle port resets with beats of the port on the spine, the port streaming alone
    errors_before = errors;
    for (int k = 0; k < PORTS; k++) port_active[k] = (k == 2);
    wait_cycles(300);
    repeat (20) begin
      wait_cycles($urandom_range(20, 60));
      while (!dut.u_spine.issue_port[2]) @(posedge clk);
      @(posedge clk);
      hub_ready[2] <= 1'b0;
      @(posedge clk);
      hub_ready[2] <= 1'b1;
    end
    wait_cycles(500);
    drain(4000);
    check(errors == errors_before && all_quiet(), "one-cycle port resets: no beat of the old requests reaches the port");

    // one-cycle port resets in the cycle of a spine read, with nothing else of the port left
    errors_before = errors;
    tile_limit[2] = 1;
    port_beats[2] = 10;
    port_active[2] = 1'b1;
    repeat (20) begin
      wait_cycles($urandom_range(5, 30));
      @(negedge clk);
      while (!(dut.u_spine.available[2] >= 2 && dut.u_spine.credit[2] >= 2 && stub_outstanding[2] == 0 && hub_grant[2]))
        @(negedge clk);
      @(posedge clk);
      hub_ready[2] <= 1'b0;
      @(posedge clk);
      hub_ready[2] <= 1'b1;
    end
    wait_cycles(300);
    drain(4000);
    tile_limit[2] = MAX_TILES;
    port_beats[2] = 0;
    check(errors == errors_before && all_quiet(), "one-cycle port resets during a read: grant waits for the spine");

    // full contention: one-beat requests keep all eight ports at the preparation arbiter, and between two
    // reads of a port every other port is read once, in any order
    errors_before = errors;
    fixed_beats = 1;
    error_beats_on = 1'b0;
    near_page_percent = 0;
    for (int k = 0; k < PORTS; k++) begin
      tile_limit[k] = 16;
      port_active[k] = 1'b1;
    end
    wait_cycles(300);
    ar_order.delete();
    record_order = 1'b1;
    wait_cycles(800);
    record_order = 1'b0;
    drain(4000);
    begin
      automatic int turns_broken = 0;
      automatic int counted [PORTS];
      for (int i = 0; i < ar_order.size(); i++) begin
        int next;
        bit broken;
        next = -1;
        for (int j = i + 1; j < ar_order.size() && next < 0; j++) begin
          if (ar_order[j] == ar_order[i]) next = j;
        end
        if (next < 0) break;
        broken = (next - i) != PORTS;
        counted = '{default: 0};
        for (int j = i + 1; j < next; j++) counted[ar_order[j]]++;
        for (int k = 0; k < PORTS; k++) begin
          if (k != ar_order[i] && counted[k] != 1) broken = 1'b1;
        end
        if (broken) begin
          turns_broken++;
          if (turns_broken <= 3) begin
            fail($sformatf("port %0d read again after %0d reads of others, not one of each", ar_order[i],
                           next - i - 1));
          end
        end
      end
      $display("INFO full contention: %0d reads, %0d turns out of round-robin order", ar_order.size(), turns_broken);
      check(errors == errors_before && all_quiet() && ar_order.size() >= 600 && turns_broken == 0,
            "full contention: between two reads of a port every other port is read once");
    end
    for (int k = 0; k < PORTS; k++) tile_limit[k] = MAX_TILES;

    // port reset around the grant of a lone request, from its transfer cycle, the one before the grant, to
    // four cycles after the grant
    errors_before = errors;
    fixed_beats = 10;
    for (int offset = -1; offset <= 4; offset++) begin
      for (int length = 1; length <= 6; length += 5) begin
        int beats_before;
        int waited;
        port_active[4] = 1'b0;
        waited = 0;
        while ((expect_beats[4].size() != 0 || hub_pay_req_valid[4] || bursts[4].size() != 0) && waited < 1000) begin
          @(posedge clk);
          waited++;
        end
        wait_cycles(10);
        beats_before = ar_beats[4];
        // ready is a register, so a request raised now is taken in this cycle if ready is high
        @(negedge clk);
        while (!(hub_pay_req_ready[4] && hub_grant[4] && !hub_pay_req_valid[4])) @(negedge clk);
        make_request(4);
        hub_pay_req_valid[4] = 1'b1;
        if (offset < 0) hub_ready[4] = 1'b0;
        @(negedge clk);
        hub_pay_req_valid[4] = 1'b0;
        for (int c = 0; c < offset; c++) @(negedge clk);
        hub_ready[4] = 1'b0;
        repeat (length) @(negedge clk);
        hub_ready[4] = 1'b1;
        waited = 0;
        while (!hub_grant[4] && waited < 400) begin
          @(negedge clk);
          waited++;
        end
        check(hub_grant[4], $sformatf("grant back after a reset at offset %0d from the payload grant", offset));
        wait_cycles(200);
        if (offset < 0) begin
          check(ar_beats[4] == beats_before, $sformatf("request beside a low hub_ready read %0d beats",
                                                       ar_beats[4] - beats_before));
        end else begin
          check(ar_beats[4] - beats_before <= 10, $sformatf("request lost at offset %0d read %0d beats", offset,
                                                            ar_beats[4] - beats_before));
        end
        tile_limit[4] = 2;
        port_active[4] = 1'b1;
        wait_cycles(150);
      end
    end
    port_active[4] = 1'b0;
    tile_limit[4] = MAX_TILES;
    drain(2000);
    check(errors == errors_before && all_quiet(), "port reset around the payload grant: no stale beat, grant back");

    // with no credit returned a port reads its 64 region beats and 8 for staging, no more
    errors_before = errors;
    fixed_beats = 1;
    for (int k = 0; k < PORTS; k++) begin
      int start_beats;
      consume_period[k] = 1 << 30;
      tile_limit[k] = 100;
      start_beats = ar_beats[k];
      port_active[k] = 1'b1;
      wait_cycles(1000);
      port_active[k] = 1'b0;
      check(ar_beats[k] - start_beats == 64 + STAGE_BEATS, $sformatf("port %0d read %0d beats ahead of its credits",
                                                                     k, ar_beats[k] - start_beats));
      consume_period[k] = 1;
      tile_limit[k] = MAX_TILES;
    end
    drain(2000);
    check(errors == errors_before && all_quiet(), "every port holds exactly its region and staging, port 4 too");

    // port 4 alone at full rate after its resets
    fixed_beats = 10;
    port_active[4] = 1'b1;
    wait_cycles(400);
    start_received = received[4];
    start_cycle = cycle;
    wait_cycles(1600);
    rate = real'(received[4] - start_received) / real'(cycle - start_cycle);
    check(rate >= 10.0 / 16.0, $sformatf("port 4 gets 10 beats per 16 cycles after its resets (%0.2f)", 16.0 * rate));
    drain(2000);

    // the memory keeps a beat for the pair of port 3's next read waiting whenever it can, so port 3 is often
    // passed over for a port whose beat lies in the free pair
    errors_before = errors;
    fixed_beats = 10;
    spine_turns_lost = 0;
    for (int k = 0; k < PORTS; k++) begin
      spine_wait_most[k] = 0;
      spine_passed_over[k] = 0;
      port_active[k] = 1'b1;
    end
    wait_cycles(300);
    pair_chase = 1'b1;
    wait_cycles(4000);
    pair_chase = 1'b0;
    drain(4000);
    begin
      automatic int most = 0;
      for (int k = 0; k < PORTS; k++) if (spine_wait_most[k] > most) most = spine_wait_most[k];
      $display("FIGURE spine_read_within_cycles %0d", most);
      $display("INFO port %0d passed over %0d times, read within %0d cycles, %0d turns lost", chased_port,
               spine_passed_over[chased_port], spine_wait_most[chased_port], spine_turns_lost);
      check(errors == errors_before && all_quiet() && spine_passed_over[chased_port] > 0 && spine_turns_lost == 0 &&
            most <= SPINE_WAIT_LIMIT, $sformatf("a port passed over keeps its turn and is read within %0d cycles",
                                              SPINE_WAIT_LIMIT));
    end

    $display("INFO errors %0d, beats read %0d", errors, r_beats_total);
    check(errors == 0, "no error in the whole run");
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", checks_passed, checks_failed + 1);
    $finish;
  end

endmodule

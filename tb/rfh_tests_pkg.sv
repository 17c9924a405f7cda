package rfh_tests_pkg;

  import rfh_pkg::*;
  import rfh_model_pkg::*;
  import rfh_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    int tx;
    int ty;
  } tile_position_t;

  typedef struct {
    int slot;
    int tx;
    int ty;
  } tile_fetch_t;

  typedef tile_fetch_t tile_fetch_queue_t[$];

  // tiles left out at the start of a stream before its rate is taken
  localparam int STEADY_SKIP = 24;

  // At full rate a port returns a row in every clk_dec cycle, so a window of 64 tiles reads exactly 16.00 and one
  // cycle lost at either end of it reads 16.02. The bound admits three such cycles, as the tile_rate run does, and
  // fails a loss of one cycle in 20 tiles.
  localparam real TILE_RATE_LIMIT = 16.05;

  // the runs; a class, so that the simulator keeps each task as one routine
  class rfh_tests;

    int outstanding_at_reset;

    task apb_issue(bit write, logic [11:0] address, logic [31:0] data, output int ticket);
      apb_queue.push_back('{write: write, address: address, data: data});
      apb_tickets++;
      ticket = apb_tickets;
    endtask

    task apb_wait(int ticket);
      while (apb_completed < ticket) begin
        wait_pclk(1);
      end
    endtask

    task apb_write(logic [11:0] address, logic [31:0] data);
      int ticket;
      apb_issue(1'b1, address, data, ticket);
      apb_wait(ticket);
    endtask

    task apb_read(logic [11:0] address, output logic [31:0] data);
      int ticket;
      apb_issue(1'b0, address, '0, ticket);
      apb_wait(ticket);
      data = apb_results.exists(ticket) ? apb_results[ticket] : 'x;
    endtask

    task apb_expect(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      apb_read(address, data);
      check(data === expected, $sformatf("APB: %s at %h reads %h, expected %h", what, address, data, expected));
    endtask

    // compares a register with the model
    task apb_compare(logic [11:0] address);
      apb_expect(address, hub.register_read(address), "register");
    endtask

    task program_slot(int slot, frame_t frame, int count);
      apb_write(REG_STAGE_HEADER_BASE_LO, frame.header_base[31:0]);
      apb_write(REG_STAGE_HEADER_BASE_HI, {24'd0, frame.header_base[39:32]});
      apb_write(REG_STAGE_PAYLOAD_BASE_LO, frame.payload_base[31:0]);
      apb_write(REG_STAGE_PAYLOAD_BASE_HI, {24'd0, frame.payload_base[39:32]});
      apb_write(REG_STAGE_PITCH, {20'd0, frame.pitch});
      apb_write(REG_STAGE_HEIGHT, {23'd0, frame.height});
      apb_write(REG_STAGE_COUNT, count);
      apb_write(REG_COMMIT, slot);
    endtask

    // waiting

    task wait_fab(int cycles);
      longint target;
      target = fab_cycle + cycles;
      wait (fab_cycle >= target);
    endtask

    task wait_pclk(int cycles);
      longint target;
      target = pclk_cycle + cycles;
      wait (pclk_cycle >= target);
    endtask

    task wait_dec(int port, int cycles);
      longint target;
      target = dec_cycle[port] + cycles;
      wait (dec_cycle[port] >= target);
    endtask

    task wait_quiet(string what, int limit_ns = 60000);
      realtime start;
      start = $realtime;
      while (!all_quiet()) begin
        wait_fab(1);
        if ($realtime - start > limit_ns) begin
          fail($sformatf("%s: no progress after %0d ns", what, limit_ns));
          report_state();
          finish_run();
        end
      end
      wait_fab(20);
    endtask

    task wait_until_ports_idle(logic [PORTS-1:0] ports, string what, int limit_ns = 60000);
      realtime start;
      bit idle;
      start = $realtime;
      forever begin
        idle = 1'b1;
        for (int port = 0; port < PORTS; port++) begin
          if (ports[port] && !port_idle(port)) begin
            idle = 1'b0;
          end
        end
        if (idle) begin
          break;
        end
        wait_fab(1);
        if ($realtime - start > limit_ns) begin
          fail($sformatf("%s: no progress after %0d ns", what, limit_ns));
          report_state();
          finish_run();
        end
      end
    endtask

    // runs

    task power_on();
      #1;
      fab_reset_level = 1'b0;
      apb_reset_level = 1'b0;
      dec_reset_level = '0;
      -> reset_levels_changed;
      fabric_reset();
      irq_known = 1'b0;
      #40;
      fab_reset_level = 1'b1;
      -> reset_levels_changed;
      #3.3;
      dec_reset_level = '1;
      -> reset_levels_changed;
      #2.1;
      apb_reset_level = 1'b1;
      -> reset_levels_changed;
      wait_fab(30);
      apb_write(REG_IRQ_ENABLE, 32'd0);
    endtask

    // frames 0 to 7 in slots 0 to 7, finished
    task finished_frames(int columns, int height, mix_t mix, int first_frame);
      frame_t frame;
      for (int slot = 0; slot < 8; slot++) begin
        frame = frame_at(first_frame + slot, columns, height);
        build_frame(slot, frame, columns, mix, 10, 0);
        program_slot(slot, frame, height);
      end
    endtask

    task test_workload();
      longint start_cycle;
      real busy;
      finished_frames(32, 8, MIX_WORKLOAD, 0);
      for (int port = 0; port < PORTS; port++) begin
        stream_port(port, port, 32, 8, 200, int'($urandom_range(255)));
        send_gap[port] = 0;
      end

      // steady state: every port has work queued
      forever begin
        bit started;
        started = 1'b1;
        for (int port = 0; port < PORTS; port++) begin
          if (requests_accepted[port] < 24) begin
            started = 1'b0;
          end
        end
        if (started) begin
          break;
        end
        wait_fab(1);
        if (fab_cycle > 200000) begin
          fail("workload: ports never started");
          report_state();
          finish_run();
        end
      end
      busy_window = 1'b1;
      forever begin
        bit drained;
        drained = 1'b0;
        for (int port = 0; port < PORTS; port++) begin
          if (send_queue[port].size() == 0) begin
            drained = 1'b1;
          end
        end
        if (drained) begin
          break;
        end
        wait_fab(1);
      end
      busy_window = 1'b0;
      wait_quiet("workload");
      busy = 100.0 * real'(busy_beats) / real'(busy_cycles);
      note($sformatf("workload: %0d beats in %0d cycles of the window, %0d header fills", busy_beats, busy_cycles,
                     header_reads));
      $display("FIGURE channel_busy_pct %0.1f", busy);
    endtask

    // cycles from the previous tile's last row to this one's, by the kind of this tile
    function void rate_by_kind(int slot, int columns, int first, int last);
      header_t header;
      longint total[3];
      int count[3];
      int kind;
      total = '{default: 0};
      count = '{default: 0};
      for (int n = first + 1; n <= last; n++) begin
        header = hub.header_of(slot, n % columns, n / columns);
        kind = (header.size == SIZE_CONSTANT) ? 0 : (header.size == SIZE_RAW) ? 2 : 1;
        total[kind] += last_row_cycles[0][n] - last_row_cycles[0][n - 1];
        count[kind]++;
      end
      note($sformatf("tile rate: constant %0d tiles %0.2f cycles, coded %0d tiles %0.2f cycles, raw %0d tiles %0.2f cycles",
                     count[0], (count[0] > 0) ? real'(total[0]) / count[0] : 0.0,
                     count[1], (count[1] > 0) ? real'(total[1]) / count[1] : 0.0,
                     count[2], (count[2] > 0) ? real'(total[2]) / count[2] : 0.0));
    endfunction

    task test_tile_rate();
      frame_t frame;
      real per_tile;
      int first;
      int last;
      frame = frame_at(0, 32, 8);
      build_frame(0, frame, 32, MIX_STREAM, 10, 0);
      program_slot(0, frame, 8);
      stream_port(0, 0, 32, 8, 160, 0);
      wait_quiet("tile rate");
      first = 40;
      last = 150;
      check(last_row_cycles[0].size() == 160, "tile rate: tiles missing");
      if (last_row_cycles[0].size() > last) begin
        per_tile = real'(last_row_cycles[0][last] - last_row_cycles[0][first]) / real'(last - first);
        $display("FIGURE port_cycles_per_tile %0.2f", per_tile);
        rate_by_kind(0, 32, first, last);
      end

      // the same tiles again, all header hits
      stream_port(0, 0, 32, 8, 64, 0);
      wait_quiet("tile rate, hits");
      padded_rate();
    endtask

    // coded tiles of nine beats whose stream ends in the first: the padding beats are dropped as they arrive,
    // so the staging entries stay free and the port keeps its rate
    task padded_rate();
      localparam int SLOT = 1;
      frame_t frame;
      beat_address_t cursor;
      int first;
      real per_tile;
      frame = frame_at(SLOT, 16, 4);
      cursor = frame.payload_base[ADDR_BITS-1:5];
      for (int ty = 0; ty < 4; ty++) begin
        for (int tx = 0; tx < 16; tx++) begin
          build_padded_tile(SLOT, frame, tx, ty, cursor);
        end
      end
      program_slot(SLOT, frame, 4);
      first = last_row_cycles[0].size();
      stream_port(0, SLOT, 16, 4, 64, 0);
      wait_quiet("tile rate, padded tiles");
      per_tile = real'(last_row_cycles[0][first + 60] - last_row_cycles[0][first + 20]) / 40.0;
      note($sformatf("tile rate: %0.2f cycles per padded tile", per_tile));
      check(per_tile <= 16.05, $sformatf("tile rate: %0.2f cycles per padded tile", per_tile));
    endtask

    task test_formats();
      frame_t frame;
      frame_t corner_frame;
      frame = frame_at(1, 16, 16);
      corner_frame = frame_at(2, 8, 4);
      build_frame(1, frame, 16, MIX_FORMATS, 30, 15);
      build_frame(2, corner_frame, 8, MIX_FORMATS, 30, 15);
      program_slot(1, frame, 16);
      program_slot(2, corner_frame, 4);

      for (int w = 0; w <= 10; w++) begin
        check(widths_built[w] > 0, $sformatf("bench: no coded sub-block of width %0d built", w));
      end
      for (int kind = 0; kind < TILE_KINDS; kind++) begin
        check(kinds_built[kind] > 0, $sformatf("bench: no tile of kind %0d built", kind));
      end
      check(split_tiles > 0 && failed_beats > 0, "bench: no split payload or failed beat built");

      // every tile whole, then in random windows, with the read address channel stalling now and then
      memory_arready_stall_percent = 30;
      stream_port(0, 1, 16, 16, 256, 0);
      for (int n = 0; n < 256; n++) begin
        send(7, random_request(7, 1, n % 16, n / 16));
      end
      ready_mode[7] = READY_RANDOM;
      for (int port = 1; port < 7; port++) begin
        ready_mode[port] = READY_RANDOM;
        send_gap[port] = -3;
        for (int n = 0; n < 60; n++) begin
          if ($urandom_range(9) == 0) begin
            send(port, random_request(port, 2, int'($urandom_range(7)), int'($urandom_range(8, 4))));
          end else if ($urandom_range(9) == 0) begin
            send(port, random_request(port, 2, int'($urandom_range(7)), int'($urandom_range(3))));
          end else begin
            send(port, random_request(port, 1, int'($urandom_range(15)), int'($urandom_range(15))));
          end
        end
      end

      // windows at their limits
      send(1, window_request(1, 1, 3, 3, 5, 4, 0, 15));
      send(1, window_request(1, 1, 3, 3, 15, 0, 0, 15));
      send(1, window_request(1, 1, 3, 4, 0, 15, 9, 8));
      send(1, window_request(1, 1, 3, 5, 7, 7, 15, 0));
      send(1, window_request(1, 1, 4, 5, 15, 15, 15, 15));
      send(1, window_request(1, 1, 5, 5, 0, 0, 0, 0));
      send(1, window_request(1, 2, 5, 9, 0, 15, 0, 15));
      send(1, window_request(1, 2, 5, 9, 4, 3, 0, 15));
      wait_quiet("formats", 120000);

      check(boundary_reads > 0, "bench: no payload read ended at a 4 KB boundary");
      check(failed_beats_seen > 0, "bench: no failed beat returned");
      note($sformatf("formats: %0d tiles built, %0d split, %0d failed beats, %0d payload reads", tiles_built,
                     split_tiles, failed_beats, payload_reads));
    endtask

    task expect_registers(int slot, int count, logic [31:0] window, logic [31:0] error);
      apb_expect(REG_SLOT_COUNT + 12'(4 * slot), count, "SLOT_COUNT");
      apb_expect(REG_SLOT_WINDOW + 12'(4 * slot), window, "SLOT_WINDOW");
      apb_expect(REG_ERROR, error, "ERROR");
      apb_compare(REG_SLOT_COUNT + 12'(4 * slot));
      apb_compare(REG_SLOT_WINDOW + 12'(4 * slot));
      apb_compare(REG_SLOT_GENERATION + 12'(4 * slot));
      apb_compare(REG_ERROR);
      apb_compare(REG_IRQ_STATUS);
    endtask

    task settle_completions();
      while (completion_queue.size() > 0 || completion_busy) begin
        wait_fab(1);
      end
      wait_fab(12);
    endtask

    // one completion that must set ERROR, seen on apb_irq, and cleared
    task completion_error(int slot, int row, logic [GEN_BITS-1:0] generation, string what);
      int waited;
      int errors_before;
      errors_before = completion_errors;
      completion_queue.push_back('{slot: SLOT_BITS'(slot), row: COUNT_BITS'(row), generation: generation});
      settle_completions();
      check(completion_errors == errors_before + 1, $sformatf("model: %s did not count as an error", what));
      apb_expect(REG_ERROR, 32'd1 << slot, what);
      apb_expect(REG_IRQ_STATUS, 32'd1, what);
      waited = 0;
      while (irq_level !== 1'b1 && waited < 20) begin
        wait_pclk(1);
        waited++;
      end
      check(irq_level === 1'b1, $sformatf("APB: apb_irq not raised after %s", what));

      // writes elsewhere leave ERROR alone
      apb_write(12'h040, 32'hffff_ffff);
      apb_expect(REG_ERROR, 32'd1 << slot, "ERROR after a write of an unlisted address");
      apb_write(REG_IRQ_ENABLE, {31'h7fff_ffff, hub.irq_enable});
      apb_expect(REG_ERROR, 32'd1 << slot, "ERROR after a write of IRQ_ENABLE");
      apb_write(REG_ERROR, 32'd0);
      apb_expect(REG_ERROR, 32'd1 << slot, "ERROR after writing 0");
      apb_write(REG_ERROR, 32'd1 << slot);
      apb_expect(REG_ERROR, 32'd0, "ERROR after writing 1");
      apb_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after clearing");
      wait_pclk(8);
      check(irq_level === 1'b0, $sformatf("APB: apb_irq still high after clearing %s", what));
    endtask

    task test_watermark();
      frame_t frame_two;
      frame_t frame_three;
      frame_t frame_four;
      frame_t frame_five;
      frame_t table_a;
      frame_t table_b;
      request_t waiting;
      logic [GEN_BITS-1:0] generation;

      frame_two = frame_at(2, 16, 12);
      frame_three = frame_at(3, 8, 100);
      frame_four = frame_at(4, 8, 8);
      frame_five = frame_at(5, 16, 8);
      table_a = frame_at(6, 8, 8);
      table_b = frame_at(7, 8, 8);
      build_frame(2, frame_two, 16, MIX_WORKLOAD, 10, 0);
      build_frame(4, frame_four, 8, MIX_WORKLOAD, 10, 0);
      build_frame(5, frame_five, 16, MIX_WORKLOAD, 10, 0);
      build_frame(6, table_a, 8, MIX_WORKLOAD, 10, 0);
      build_frame(6, table_b, 8, MIX_WORKLOAD, 10, 0);
      apb_write(REG_IRQ_ENABLE, 32'd1);
      program_slot(2, frame_two, 0);
      program_slot(3, frame_three, 0);

      // lookups wait below the count
      for (int ty = 0; ty < 4; ty++) begin
        for (int tx = 0; tx < 4; tx++) begin
          send(0, full_request(0, 2, tx, ty));
        end
      end
      wait_fab(400);
      check(rows_received[0] == 0, "watermark: rows returned at count 0");

      // out of order inside the window
      complete_row(2, 2);
      complete_row(2, 1);
      complete_row(2, 3);
      settle_completions();
      expect_registers(2, 0, 32'h0000_0007, 32'd0);
      check(rows_received[0] == 0, "watermark: rows returned before row 0 completed");
      complete_row(2, 0);
      settle_completions();
      expect_registers(2, 4, 32'd0, 32'd0);
      wait_quiet("watermark, rows 0 to 3");

      complete_row(2, 7);
      complete_row(2, 5);
      complete_row(2, 4);
      settle_completions();
      expect_registers(2, 6, 32'h0000_0001, 32'd0);

      // an old generation is ignored
      generation = hub.slots[2].generation;
      completion_queue.push_back('{slot: 5'd2, row: 9'd6, generation: generation - 1'b1});
      completion_queue.push_back('{slot: 5'd2, row: 9'd40, generation: generation + 1'b1});
      settle_completions();
      expect_registers(2, 6, 32'h0000_0001, 32'd0);

      // errors: counted, recorded, beyond the height, beyond the window
      completion_error(2, 3, generation, "a completion of a counted row");
      completion_error(2, 7, generation, "a completion of a recorded row");
      completion_error(2, 12, generation, "a completion beyond the height");
      complete_row(3, 32);
      settle_completions();
      expect_registers(3, 0, 32'h8000_0000, 32'd0);
      completion_error(3, 33, hub.slots[3].generation, "a completion beyond the window");
      for (int row = 31; row >= 0; row--) begin
        complete_row(3, row);
      end
      settle_completions();
      expect_registers(3, 33, 32'd0, 32'd0);

      // a finished frame needs no completion
      program_slot(4, frame_four, 8);
      stream_port(1, 4, 8, 8, 64, 0);
      wait_quiet("watermark, finished frame");
      completion_error(4, 8, hub.slots[4].generation, "a completion of a finished frame");

      // a lookup waits on a row that another port's traffic completes
      program_slot(5, frame_five, 2);
      send(3, full_request(3, 5, 9, 2));
      for (int n = 0; n < 24; n++) begin
        send(5, full_request(5, 5, 8 + n % 8, n / 8 % 2));
      end
      while (requests_accepted[3] == 0 || tiles_received[5] < 2) begin
        wait_fab(1);
      end
      check(rows_received[3] == 0, "watermark: waiting lookup served early");
      complete_row(5, 2);
      wait_quiet("watermark, dependency across ports");
      check(tiles_received[3] == 1, "watermark: waiting lookup never served");

      // a commit while a lookup waits in its stub
      program_slot(6, table_a, 0);
      auto_expect[6] = 1'b0;
      waiting = full_request(6, 6, 2, 3);
      send(6, waiting);
      while (requests_accepted[6] == 0) begin
        wait_fab(1);
      end
      wait_fab(200);
      check(rows_received[6] == 0, "watermark: lookup served above the count");
      volatile_slot[6] = 1'b1;
      program_slot(6, table_b, 5);
      expect_request(6, waiting);
      wait_quiet("watermark, commit while waiting");
      auto_expect[6] = 1'b1;
      volatile_slot[6] = 1'b0;
      apb_compare(REG_SLOT_GENERATION + 12'(4 * 6));
    endtask

    task test_cache();
      frame_t frame;
      frame_t other;
      frame_t table_a;
      frame_t table_b;
      request_t request;
      int reads_before;
      tile_position_t sweep[PORTS][$];
      bit lines_touched[int];

      frame = frame_at(7, 64, 8);
      other = frame_at(9, 8, 2);
      table_a = frame_at(10, 8, 2);
      table_b = frame_at(11, 8, 2);
      build_frame(7, frame, 64, MIX_WORKLOAD, 10, 0);
      build_frame(9, other, 8, MIX_WORKLOAD, 10, 0);
      build_frame(8, table_a, 8, MIX_WORKLOAD, 10, 0);
      build_frame(8, table_b, 8, MIX_WORKLOAD, 10, 0);
      program_slot(7, frame, 8);
      program_slot(9, other, 2);

      // misses on one line from four ports: one fill
      for (int port = 0; port < 4; port++) begin
        send(port, full_request(port, 7, port, 0));
      end
      wait_quiet("cache, one line");
      check(reads_of(frame, 0, 0) == 1, $sformatf("cache: %0d fills for one line", reads_of(frame, 0, 0)));

      // misses on four lines of one bank
      for (int port = 0; port < 4; port++) begin
        send(port, full_request(port, 7, 8 + port, 1 + port));
      end
      wait_quiet("cache, one bank");
      for (int port = 0; port < 4; port++) begin
        check(reads_of(frame, 8 + port, 1 + port) == 1, "cache: one bank, fills per line");
      end

      // hits in a bank while a fill of it is held back
      send(0, full_request(0, 7, 24, 5));
      wait_quiet("cache, warm");
      memory_hold[FILL_ID] = 1'b1;
      reads_before = header_reads;
      send(0, full_request(0, 7, 25, 6));
      while (header_reads == reads_before) begin
        wait_fab(1);
      end
      send(3, full_request(3, 7, 26, 6));
      for (int n = 0; n < 12; n++) begin
        send(1, full_request(1, 7, 24 + n % 8, 5));
        send(2, full_request(2, 7, 31 - n % 8, 5));
      end
      wait_until_ports_idle(8'b0000_0110, "cache, hits during a fill", 20000);
      check(!port_idle(0) && !port_idle(3), "cache: lookups answered before their fill returned");
      memory_hold[FILL_ID] = 1'b0;
      wait_quiet("cache, hits during a fill");
      check(reads_of(frame, 24, 5) == 1 && reads_of(frame, 24, 6) == 1, "cache: fills during hits");

      // a commit while a fill of the slot is in flight
      program_slot(8, table_a, 2);
      memory_hold[FILL_ID] = 1'b1;
      reads_before = header_reads;
      auto_expect[5] = 1'b0;
      request = full_request(5, 8, 1, 1);
      send(5, request);
      while (header_reads == reads_before) begin
        wait_fab(1);
      end
      volatile_slot[8] = 1'b1;
      program_slot(8, table_b, 2);
      expect_request(5, request);
      memory_hold[FILL_ID] = 1'b0;
      wait_quiet("cache, commit during a fill");
      auto_expect[5] = 1'b1;
      volatile_slot[8] = 1'b0;
      check(reads_of(table_a, 1, 1) == 1 && reads_of(table_b, 1, 1) == 1,
            $sformatf("cache: commit during a fill read the old line %0d and the new line %0d times",
                      reads_of(table_a, 1, 1), reads_of(table_b, 1, 1)));

      // fills of distinct lines from all ports, once each, then only hits
      reads_before = header_reads;
      for (int port = 0; port < PORTS; port++) begin
        for (int n = 0; n < 12; n++) begin
          sweep[port].push_back('{tx: 32 + int'($urandom_range(31)), ty: int'($urandom_range(7))});
          lines_touched[16 * (sweep[port][n].tx / 8) + sweep[port][n].ty] = 1'b1;
          send(port, full_request(port, 7, sweep[port][n].tx, sweep[port][n].ty));
        end
      end
      wait_quiet("cache, sweep");
      check(header_reads - reads_before == lines_touched.num(),
            $sformatf("cache: %0d fills for %0d distinct lines", header_reads - reads_before, lines_touched.num()));
      reads_before = header_reads;
      for (int port = 0; port < PORTS; port++) begin
        foreach (sweep[(port + 3) % PORTS][n]) begin
          send(port, full_request(port, 7, sweep[(port + 3) % PORTS][n].tx, sweep[(port + 3) % PORTS][n].ty));
        end
      end
      wait_quiet("cache, sweep again");
      check(header_reads == reads_before, $sformatf("cache: %0d fills for lines already held",
                                                    header_reads - reads_before));

      // a line of another slot on the same index evicts, and is read again
      reads_before = header_reads;
      send(0, full_request(0, 9, 0, 0));
      wait_quiet("cache, eviction");
      send(0, full_request(0, 7, 1, 0));
      wait_quiet("cache, eviction");
      send(0, full_request(0, 7, 2, 0));
      wait_quiet("cache, eviction");
      check(header_reads - reads_before == 2, $sformatf("cache: eviction gave %0d fills, expected 2",
                                                        header_reads - reads_before));

      late_lookups();
      cache_tags();
      every_buffer_taken();
      every_entry_taken();
      live_line_hits();
    endtask

    // waits for the fills that a part issues while their beats are held
    task wait_fills(int reads_before, int fills, string what);
      for (int waited = 0; header_reads - reads_before < fills; waited++) begin
        if (waited == 1000) begin
          fail($sformatf("cache, %s: %0d fills issued, expected %0d", what, header_reads - reads_before, fills));
          return;
        end
        wait_fab(1);
      end
    endtask

    // releases the held fills and gives the cycles of the first and the last of the next beats
    task release_fills(int beats, output longint first, output longint last);
      int beats_before;
      beats_before = header_beats;
      first = -1;
      memory_hold[FILL_ID] = 1'b0;
      for (int waited = 0; header_beats - beats_before < beats; waited++) begin
        if (waited == 1000) begin
          fail($sformatf("cache: %0d beats returned, expected %0d", header_beats - beats_before, beats));
          break;
        end
        wait_fab(1);
        if (first < 0 && header_beats != beats_before) begin
          first = fab_cycle;
        end
      end
      last = fab_cycle;
    endtask

    // Lines of bank 1 take its own buffer and every spare buffer, a line of bank 0 takes that bank's buffer, and
    // three more lines of bank 0 follow. The beats are held until all are due, so that they return back to back,
    // and a beat that finds no buffer has its line read again. Bank 1's writer frees a buffer about every 4 cycles
    // while the beats arrive, so a quarter more lines of bank 1 are sent than it has buffers. Each of them has two
    // waiters, whose answers lag the beats, so that its line is not dropped at the 15-cycle limit before every spare
    // is taken. The kept line has a waiter from every port, and its idle writer finishes it before they are all
    // answered, so it must be in its bank afterwards, as must the first two lines of bank 1.
    task every_buffer_taken();
      localparam int SLOT = 18;
      localparam int BANK_LINES = 1 + HDR_SPARES + (1 + HDR_SPARES) / 4;
      localparam int COLUMNS = 64 * ((BANK_LINES - 1) / 8 + 1);
      localparam int FIRST_LINES = 2;
      localparam int LATE_LINES = 3;
      frame_t frame;
      int reads_before;
      int read_again;
      frame = frame_at(31, COLUMNS, 8);
      build_frame(SLOT, frame, COLUMNS, MIX_CONSTANT, 0, 0);
      program_slot(SLOT, frame, 8);

      // fills in the order of their beats
      memory_hold[FILL_ID] = 1'b1;
      reads_before = header_reads;
      for (int n = 0; n < BANK_LINES; n++) begin
        send(n % PORTS, full_request(n % PORTS, SLOT, 8 + 64 * (n / 8) + n % 8, n % 8));
        send((n + 4) % PORTS, full_request((n + 4) % PORTS, SLOT, 8 + 64 * (n / 8) + (n + 4) % 8, n % 8));
        if (n < FIRST_LINES) begin
          wait_fills(reads_before, n + 1, "first lines of bank 1");
        end
      end
      wait_fills(reads_before, BANK_LINES, "lines of bank 1");
      for (int port = 0; port < PORTS; port++) begin
        send(port, full_request(port, SLOT, port, 0));
      end
      wait_fills(reads_before, BANK_LINES + 1, "kept line of bank 0");
      for (int n = 1; n <= LATE_LINES; n++) begin
        send(1 + n, full_request(1 + n, SLOT, n, n));
      end
      wait_fills(reads_before, BANK_LINES + 1 + LATE_LINES, "lines of bank 0 without a buffer");
      wait_fab(memory_latency + 4);
      memory_hold[FILL_ID] = 1'b0;
      wait_quiet("cache, every buffer taken");
      read_again = header_reads - reads_before - (BANK_LINES + 1 + LATE_LINES);
      check(read_again > 0 && reads_of(frame, 0, 0) == 1,
            $sformatf("cache: with every buffer taken, lines read again %0d times, the kept line %0d times",
                      read_again, reads_of(frame, 0, 0)));

      // every header of the kept line and of the first two lines of bank 1
      reads_before = header_reads;
      for (int x = 0; x < 8; x++) begin
        send(x, full_request(x, SLOT, (x + 1) % 8, 0));
        for (int n = 0; n < FIRST_LINES; n++) begin
          send((n + x) % PORTS, full_request((n + x) % PORTS, SLOT, 8 + (n + x) % 8, n));
        end
      end
      wait_quiet("cache, every buffer taken, kept lines");
      check(header_reads == reads_before, $sformatf("cache: %0d fills for lines kept with every buffer taken",
                                                    header_reads - reads_before));

      // another header of each other line, which may have been dropped
      reads_before = header_reads;
      for (int n = FIRST_LINES; n < BANK_LINES; n++) begin
        send(n % PORTS, full_request(n % PORTS, SLOT, 8 + 64 * (n / 8) + (n + 3) % 8, n % 8));
      end
      for (int n = 1; n <= LATE_LINES; n++) begin
        send(n, full_request(n, SLOT, 7 - n, n));
      end
      wait_quiet("cache, every buffer taken, other lines");
      note($sformatf("cache: %0d of %0d other lines read again after every buffer was taken",
                     header_reads - reads_before, BANK_LINES - FIRST_LINES + LATE_LINES));
    endtask

    // Misses on 64 new lines with the beats held take every fill entry. They are sent in groups, each once the
    // fills of the one before are issued, so that the entries are taken in order and the line of the 39th miss
    // returns right after another line of bank 0, into a spare buffer. Lookups of it from every port are sent a few
    // beats ahead, so that they reach the pipeline about when the line is judged, well within the 15 cycles before
    // it can be dropped. They join its fill or hit its buffer or the bank, and start no second fill.
    task every_entry_taken();
      localparam int SLOT = 17;
      localparam int FIRST_BANK_0 = 37;
      localparam int LATE_TY = 1;
      localparam int LATE_BEAT = FIRST_BANK_0 + LATE_TY + 1;
      localparam int LEAD_BEATS = 8;
      frame_t frame;
      tile_position_t lines[$];
      int reads_before;
      int beats_before;
      frame = frame_at(30, 64, 8);
      build_frame(SLOT, frame, 64, MIX_WORKLOAD, 10, 0);
      program_slot(SLOT, frame, 8);

      // lines of banks 1 to 7, rows 0 and 1 of bank 0 in a row, and the other rows of bank 0 spread after them
      for (int ty = 0; ty < 8; ty++) begin
        for (int bank = 1; bank < 8; bank++) begin
          lines.push_back('{tx: 8 * bank, ty: ty});
        end
      end
      for (int ty = 0; ty <= LATE_TY; ty++) begin
        lines.insert(FIRST_BANK_0 + ty, '{tx: 0, ty: ty});
      end
      for (int ty = LATE_TY + 1; ty < 8; ty++) begin
        lines.insert(LATE_BEAT + 4 * (ty - LATE_TY) - 1, '{tx: 0, ty: ty});
      end

      memory_hold[FILL_ID] = 1'b1;
      reads_before = header_reads;
      for (int n = 0; n < HDR_FILLS; n++) begin
        send(n % PORTS, full_request(n % PORTS, SLOT, lines[n].tx + n % 8, lines[n].ty));
        if (n >= FIRST_BANK_0 - 1 && n < LATE_BEAT) begin
          wait_fills(reads_before, n + 1, "every fill entry");
        end
      end
      wait_fills(reads_before, HDR_FILLS, "every fill entry");

      beats_before = header_beats;
      wait_fab(memory_latency + 4);
      memory_hold[FILL_ID] = 1'b0;
      for (int waited = 0; header_beats - beats_before < LATE_BEAT - LEAD_BEATS; waited++) begin
        if (waited == 1000) begin
          fail($sformatf("cache, every fill entry: %0d beats returned, expected %0d", header_beats - beats_before,
                         LATE_BEAT - LEAD_BEATS));
          break;
        end
        wait_fab(1);
      end
      for (int port = 0; port < PORTS; port++) begin
        send(port, full_request(port, SLOT, port, LATE_TY));
      end
      wait_quiet("cache, every fill entry");
      check(reads_of(frame, 0, LATE_TY) == 1, $sformatf("cache: the late line of bank 0 read %0d times",
                                                        reads_of(frame, 0, LATE_TY)));
    endtask

    // Misses on 42 lines of banks other than 3 with the beats held take fill entries 0 to 41, and a miss on a line
    // of bank 3 then takes entry 42, whose beat comes last. A few beats ahead of it every port sends three more
    // lookups of that line. The first join its fill, and the rest reach S2 while the entry holds the line live,
    // because their own lookups of bank 3 keep its writer out and its waiters are answered only in drain turns.
    // Those are answered from the entry's line buffer, and every answer is checked against the table.
    task live_line_hits();
      localparam int SLOT = 25;
      localparam int BANK = 3;
      localparam int TY = 5;
      localparam int ENTRY = 42;
      localparam int LEAD_BEATS = 8;
      localparam int LOOKUPS = 3;
      frame_t frame;
      tile_position_t lines[$];
      int reads_before;
      int beats_before;
      frame = frame_at(40, 64, 8);
      build_frame(SLOT, frame, 64, MIX_CONSTANT, 0, 0);
      program_slot(SLOT, frame, 8);

      for (int ty = 0; ty < 8; ty++) begin
        for (int bank = 0; bank < 8; bank++) begin
          if (bank != BANK) begin
            lines.push_back('{tx: 8 * bank, ty: ty});
          end
        end
      end

      // entries 0 to 41, then the line of bank 3
      memory_hold[FILL_ID] = 1'b1;
      reads_before = header_reads;
      for (int n = 0; n < ENTRY; n++) begin
        send(n % PORTS, full_request(n % PORTS, SLOT, lines[n].tx + n % 8, lines[n].ty));
      end
      wait_fills(reads_before, ENTRY, "live line hits, lines ahead");
      send(ENTRY % PORTS, full_request(ENTRY % PORTS, SLOT, 8 * BANK, TY));
      wait_fills(reads_before, ENTRY + 1, "live line hits, line of bank 3");

      beats_before = header_beats;
      wait_fab(memory_latency + 4);
      memory_hold[FILL_ID] = 1'b0;
      for (int waited = 0; header_beats - beats_before < ENTRY + 1 - LEAD_BEATS; waited++) begin
        if (waited == 1000) begin
          fail($sformatf("cache, live line hits: %0d beats returned, expected %0d", header_beats - beats_before,
                         ENTRY + 1 - LEAD_BEATS));
          break;
        end
        wait_fab(1);
      end
      for (int n = 0; n < LOOKUPS; n++) begin
        for (int port = 0; port < PORTS; port++) begin
          send(port, full_request(port, SLOT, 8 * BANK + (port + n) % 8, TY));
        end
      end
      wait_quiet("cache, live line hits");
      note($sformatf("cache: the line of entry %0d read %0d times with %0d lookups around its beat", ENTRY,
                     reads_of(frame, 8 * BANK, TY), 1 + LOOKUPS * PORTS));
    endtask

    // Misses on 38 lines of banks 0, 2, 3, 4, 6 and 7 with the beats held, then one on a line of bank 1, whose
    // beat comes last and lands in bank 1's own buffer. Bank 5 gets no line, so an entry that waited on another
    // bank's write-back instead of its own would never be freed. Once every answer is in, no fill entry may still
    // be taken, and 64 misses on new lines with the beats held must each issue a fill.
    task test_entry_release();
      localparam int SLOT = 26;
      localparam int NEXT_SLOT = 27;
      localparam int LONE_BANK = 1;
      localparam int IDLE_BANK = 5;
      localparam int FIRST_MISSES = 38;
      frame_t frame;
      frame_t next;
      tile_position_t lines[$];
      int reads_before;
      frame = frame_at(SLOT, 64, 8);
      next = frame_at(NEXT_SLOT, 64, 8);
      build_frame(SLOT, frame, 64, MIX_CONSTANT, 0, 0);
      build_frame(NEXT_SLOT, next, 64, MIX_CONSTANT, 0, 0);
      program_slot(SLOT, frame, 8);
      program_slot(NEXT_SLOT, next, 8);

      for (int ty = 0; ty < 8; ty++) begin
        for (int bank = 0; bank < 8; bank++) begin
          if (bank != LONE_BANK && bank != IDLE_BANK) begin
            lines.push_back('{tx: 8 * bank, ty: ty});
          end
        end
      end
      memory_hold[FILL_ID] = 1'b1;
      reads_before = header_reads;
      for (int n = 0; n < FIRST_MISSES; n++) begin
        send(n % PORTS, full_request(n % PORTS, SLOT, lines[n].tx + n % 8, lines[n].ty));
      end
      wait_fills(reads_before, FIRST_MISSES, "entry release, first misses");

      // the lone line of bank 1
      send(FIRST_MISSES % PORTS, full_request(FIRST_MISSES % PORTS, SLOT, 8 * LONE_BANK + 3, 2));
      wait_fills(reads_before, FIRST_MISSES + 1, "entry release, lone line");
      wait_fab(memory_latency + 4);
      memory_hold[FILL_ID] = 1'b0;
      wait_quiet("cache, entry release, lines returned");

      // every entry free again
      memory_hold[FILL_ID] = 1'b1;
      reads_before = header_reads;
      for (int n = 0; n < HDR_FILLS; n++) begin
        send(n % PORTS, full_request(n % PORTS, NEXT_SLOT, 8 * (n % 8) + (n + 3) % 8, n / 8));
      end
      wait_fills(reads_before, HDR_FILLS, "entry release, every entry free again");
      wait_fab(memory_latency + 4);
      memory_hold[FILL_ID] = 1'b0;
      wait_quiet("cache, entry release, every entry free again");
    endtask

    // Lines of bank 0 with the beats held return back to back. The first two lines are sent ahead of the rest, so
    // that the first takes the bank's own buffer and the second a spare buffer, and the writer takes the two in turn
    // within 15 cycles of their judgment. Every header of both must then hit in the bank. The writer takes at least
    // 4 cycles a line and cannot write most of the others in time, which are dropped. Only the lines that it can
    // write from the first judgment to 15 cycles after the last, and those read again for want of a buffer, may hit
    // afterwards.
    task test_spare_write_back();
      localparam int SLOT = 28;
      localparam int BANK_LINES = 1 + HDR_SPARES + (1 + HDR_SPARES) / 4;
      localparam int COLUMNS = 64 * ((BANK_LINES - 1) / 8 + 1);
      localparam int FIRST_LINES = 2;
      localparam int WRITE_WAIT = 15;
      frame_t frame;
      int reads_before;
      int read_again;
      int most_kept;
      longint first_beat;
      longint last_beat;
      frame = frame_at(SLOT, COLUMNS, 8);
      build_frame(SLOT, frame, COLUMNS, MIX_CONSTANT, 0, 0);
      program_slot(SLOT, frame, 8);

      memory_hold[FILL_ID] = 1'b1;
      reads_before = header_reads;
      for (int n = 0; n < BANK_LINES; n++) begin
        send(n % PORTS, full_request(n % PORTS, SLOT, 64 * (n / 8) + n % 8, n % 8));
        if (n < FIRST_LINES) begin
          wait_fills(reads_before, n + 1, "spare write-back, first lines");
        end
      end
      wait_fills(reads_before, BANK_LINES, "spare write-back, lines of bank 0");
      wait_fab(memory_latency + 4);
      release_fills(BANK_LINES, first_beat, last_beat);
      wait_quiet("cache, spare write-back");
      read_again = header_reads - reads_before - BANK_LINES;

      // every header of the first two lines from the bank
      reads_before = header_reads;
      for (int n = 0; n < FIRST_LINES; n++) begin
        for (int x = 0; x < 8; x++) begin
          send((n + x) % PORTS, full_request((n + x) % PORTS, SLOT, 64 * (n / 8) + (n + x) % 8, n % 8));
        end
      end
      wait_quiet("cache, spare write-back, hits");
      check(header_reads == reads_before,
            $sformatf("cache: %0d fills for lines written back from the bank's own and a spare buffer",
                      header_reads - reads_before));

      // Another header of each other line. The count allows a cycle of slack at either end of the beats, which
      // are seen at the AXI pins.
      most_kept = int'(last_beat - first_beat + WRITE_WAIT + 3) / 4 + read_again;
      reads_before = header_reads;
      for (int n = FIRST_LINES; n < BANK_LINES; n++) begin
        send(n % PORTS, full_request(n % PORTS, SLOT, 64 * (n / 8) + (n + 3) % 8, n % 8));
      end
      wait_quiet("cache, spare write-back, other lines");
      note($sformatf("cache: %0d of %0d other lines of bank 0 read again, at least %0d expected at the writer's rate",
                     header_reads - reads_before, BANK_LINES - FIRST_LINES, BANK_LINES - most_kept));
      check(header_reads - reads_before >= BANK_LINES - most_kept,
            $sformatf("cache: %0d of %0d lines of bank 0 read again after %0d beats in %0d cycles, expected at least %0d",
                      header_reads - reads_before, BANK_LINES - FIRST_LINES, BANK_LINES, last_beat - first_beat + 1,
                      BANK_LINES - most_kept));
    endtask

    // one cycle of axi_arready, so that the AXI manager takes one read and the fill steps move on by one fill
    task take_one_read();
      memory_arready_stall_percent = 0;
      wait_fab(1);
      memory_arready_stall_percent = 100;
      wait_fab(24);
    endtask

    // With axi_arready low, four fills take the AXI manager's registers and the request step. Misses of slots 20,
    // 21 and 22 then wait, and each read taken moves them on by one step, so that the fill of slot 21 waits in the
    // request step, with the one of slot 22 behind it, when slot 22 is committed. The fill of slot 21 must not be
    // dropped: its line is read before that of a later miss, and once only.
    task test_stalled_fill_commit();
      localparam int SLOT = 20;
      localparam int KEPT_SLOT = 21;
      localparam int COMMITTED_SLOT = 22;
      frame_t frame;
      frame_t kept;
      frame_t committed;
      int waited;
      frame = frame_at(SLOT, 64, 2);
      kept = frame_at(KEPT_SLOT, 64, 2);
      committed = frame_at(COMMITTED_SLOT, 64, 2);
      build_frame(SLOT, frame, 64, MIX_CONSTANT, 0, 0);
      build_frame(KEPT_SLOT, kept, 64, MIX_CONSTANT, 0, 0);
      build_frame(COMMITTED_SLOT, committed, 64, MIX_CONSTANT, 0, 0);
      program_slot(SLOT, frame, 2);
      program_slot(KEPT_SLOT, kept, 2);
      program_slot(COMMITTED_SLOT, committed, 2);

      // fills that the manager and the request step hold
      memory_arready_stall_percent = 100;
      wait_fab(4);
      for (int port = 0; port < 4; port++) begin
        send(port, full_request(port, SLOT, 8 * port, 0));
      end
      wait_fab(80);

      // one miss a bank, in order
      send(4, full_request(4, SLOT, 32, 0));
      wait_fab(40);
      send(5, full_request(5, KEPT_SLOT, 40, 0));
      wait_fab(40);
      send(6, full_request(6, COMMITTED_SLOT, 48, 0));
      wait_fab(40);
      take_one_read();
      take_one_read();

      // a later miss, then the commit
      send(7, full_request(7, SLOT, 56, 0));
      wait_fab(40);
      program_slot(COMMITTED_SLOT, committed, 2);
      wait_fab(24);
      memory_arready_stall_percent = 0;

      for (waited = 0; reads_of(frame, 56, 0) == 0 && waited < 2000; waited++) begin
        wait_fab(1);
      end
      check(waited < 2000, "stalled fill commit: the later miss was never read");
      check(reads_of(kept, 40, 0) == 1,
            $sformatf("stalled fill commit: the line of slot %0d read %0d times before a later miss, expected once",
                      KEPT_SLOT, reads_of(kept, 40, 0)));
      wait_quiet("cache, stalled fill commit");
      check(reads_of(kept, 40, 0) == 1 && reads_of(committed, 48, 0) == 1,
            $sformatf("stalled fill commit: lines of slots %0d and %0d read %0d and %0d times, expected once each",
                      KEPT_SLOT, COMMITTED_SLOT, reads_of(kept, 40, 0), reads_of(committed, 48, 0)));

      stalled_slot_drops();
    endtask

    // With axi_arready low, fills of slot 23 take entries 0 to 2 and the AXI manager's registers, and misses on 61
    // lines of slot 24 take entries 3 to 63, one fill of them in the request step and the others behind it. Every
    // stub then holds 8 lookups. Slot 24 is committed to a new table, so every one of its fills must be dropped
    // unread and its waiter replayed, to be answered from the new table after one read of each line.
    task stalled_slot_drops();
      localparam int SLOT = 23;
      localparam int DROPPED_SLOT = 24;
      localparam int HELD = 3;
      frame_t frame;
      frame_t old_table;
      frame_t new_table;
      request_t dropped[$];
      int accepted_before[PORTS];
      int sent[PORTS];
      int reads_before;
      int old_reads;
      int new_reads;
      frame = frame_at(41, 64, 8);
      old_table = frame_at(42, 64, 8);
      new_table = frame_at(43, 64, 8);
      build_frame(SLOT, frame, 64, MIX_CONSTANT, 0, 0);
      build_frame(DROPPED_SLOT, old_table, 64, MIX_CONSTANT, 0, 0);
      build_frame(DROPPED_SLOT, new_table, 64, MIX_CONSTANT, 0, 0);
      program_slot(SLOT, frame, 8);
      program_slot(DROPPED_SLOT, old_table, 8);
      reads_before = header_reads;

      // fills that the manager holds
      memory_arready_stall_percent = 100;
      wait_fab(4);
      for (int n = 0; n < HELD; n++) begin
        send(n, full_request(n, SLOT, 8 * n, 0));
        wait_fab(20);
      end
      wait_fab(40);

      // one miss on each other line of slot 24; rows are expected only once the commit is made
      accepted_before = requests_accepted;
      sent = '{default: 0};
      for (int n = HELD; n < HDR_FILLS; n++) begin
        auto_expect[n % PORTS] = 1'b0;
        dropped.push_back(full_request(n % PORTS, DROPPED_SLOT, 8 * (n % 8) + (n / 8) % 8, n / 8));
        send(n % PORTS, dropped[$]);
        sent[n % PORTS]++;
      end
      for (int port = 0; port < PORTS; port++) begin
        for (int waited = 0; requests_accepted[port] - accepted_before[port] < sent[port]; waited++) begin
          if (waited == 2000) begin
            fail($sformatf("stalled slot drops: port %0d took %0d requests", port,
                           requests_accepted[port] - accepted_before[port]));
            break;
          end
          wait_fab(1);
        end
      end
      wait_fab(100);

      volatile_slot[DROPPED_SLOT] = 1'b1;
      program_slot(DROPPED_SLOT, new_table, 8);
      foreach (dropped[i]) begin
        expect_request((HELD + i) % PORTS, dropped[i]);
      end
      for (int port = 0; port < PORTS; port++) begin
        auto_expect[port] = 1'b1;
      end
      memory_arready_stall_percent = 0;
      wait_quiet("cache, stalled slot drops");
      volatile_slot[DROPPED_SLOT] = 1'b0;

      old_reads = 0;
      new_reads = 0;
      foreach (dropped[i]) begin
        old_reads += reads_of(old_table, int'(dropped[i].tx), int'(dropped[i].ty));
        new_reads += reads_of(new_table, int'(dropped[i].tx), int'(dropped[i].ty));
        check(reads_of(new_table, int'(dropped[i].tx), int'(dropped[i].ty)) == 1,
              $sformatf("stalled slot drops: line of tile (%0d, %0d) of the new table read %0d times", dropped[i].tx,
                        dropped[i].ty, reads_of(new_table, int'(dropped[i].tx), int'(dropped[i].ty))));
      end
      check(old_reads == 0 && header_reads - reads_before == HELD + new_reads,
            $sformatf("stalled slot drops: %0d lines of the old table and %0d of the new read, %0d fills in all",
                      old_reads, new_reads, header_reads - reads_before));
    endtask

    task wait_tiles(int port, int count, string what);
      for (int waited = 0; tiles_received[port] < count; waited++) begin
        if (waited == 3000) begin
          fail($sformatf("%s: port %0d returned %0d tiles, expected %0d", what, port, tiles_received[port], count));
          report_state();
          finish_run();
        end
        wait_fab(1);
      end
    endtask

    // time from a request's acceptance to its first row, for a constant tile whose header hits
    task hit_time(int port, int slot, int tx, int ty, output realtime taken);
      request_t request;
      request = full_request(port, slot, tx, ty);
      send(port, request);
      wait_tiles(port, tiles_received[port] + 1, "cache, hit time");
      taken = first_row_at[int'(request.tag)] - accepted_at[int'(request.tag)];
    endtask

    // a second lookup of a line whose held fill beat is let go one cycle later each trial; a miss decided
    // just after the beat joins the line register's waiters, so it comes no later than the first lookup or a hit
    task late_lookups();
      localparam int SLOT = 13;
      frame_t frame;
      request_t first;
      request_t second;
      realtime hit;
      realtime taken;
      realtime bound;
      realtime spare;
      int reads_before;
      int accepted_before;
      int bank;
      frame = frame_at(SLOT, 64, 8);
      build_frame(SLOT, frame, 64, MIX_CONSTANT, 0, 0);
      program_slot(SLOT, frame, 8);
      send(1, full_request(1, SLOT, 1, 7));
      wait_quiet("cache, warm line");
      hit = 0.0;
      for (int n = 0; n < 3; n++) begin
        hit_time(1, SLOT, 2 + n, 7, taken);
        hit = (taken > hit) ? taken : hit;
      end

      spare = 1000.0;
      for (int trial = 0; trial < 16; trial++) begin
        bank = trial % 8;
        first = full_request(0, SLOT, 8 * bank, trial / 8);
        second = full_request(1, SLOT, 8 * bank + 5, trial / 8);
        memory_hold[FILL_ID] = 1'b1;
        reads_before = header_reads;
        send(0, first);
        while (header_reads == reads_before) begin
          wait_fab(1);
        end
        wait_fab(MEMORY_LATENCY + 4);
        accepted_before = requests_accepted[1];
        send(1, second);
        while (requests_accepted[1] == accepted_before) begin
          wait_fab(1);
        end
        wait_fab(trial / 2);
        memory_hold[FILL_ID] = 1'b0;
        wait_quiet("cache, late lookups");
        check(reads_of(frame, 8 * bank, trial / 8) == 1,
              $sformatf("cache: late lookup trial %0d read the line %0d times", trial,
                        reads_of(frame, 8 * bank, trial / 8)));
        bound = first_row_at[int'(first.tag)] + 3.0 * fab_period + 1.5;
        if (accepted_at[int'(second.tag)] + hit + 1.5 > bound) begin
          bound = accepted_at[int'(second.tag)] + hit + 1.5;
        end
        spare = (bound - first_row_at[int'(second.tag)] < spare) ? bound - first_row_at[int'(second.tag)] : spare;
        check(first_row_at[int'(second.tag)] <= bound,
              $sformatf("cache: late lookup trial %0d answered %0.3f ns after the fill's first lookup, %0.3f ns %s",
                        trial, first_row_at[int'(second.tag)] - first_row_at[int'(first.tag)],
                        first_row_at[int'(second.tag)] - accepted_at[int'(second.tag)],
                        $sformatf("after its acceptance (hit %0.3f ns)", hit)));
      end
      note($sformatf("cache: late lookups answered at least %0.3f ns inside their bound (hit %0.3f ns)", spare, hit));
    endtask

    // one lookup in every bank, port b to bank b, and the fills that the step must cause
    task tag_step(string what, int slot[PORTS], int ty[PORTS], int fills);
      int reads_before;
      reads_before = header_reads;
      for (int bank = 0; bank < PORTS; bank++) begin
        send(bank, full_request(bank, slot[bank], 8 * bank + 2, ty[bank]));
      end
      wait_quiet(what);
      check(header_reads - reads_before == fills, $sformatf("cache: %s gave %0d fills, expected %0d", what,
                                                            header_reads - reads_before, fills));
    endtask

    // lines on one index that differ in one bit of the slot, of ty[8:3] or of the generation
    task cache_tags();
      localparam int BASE_SLOT = 20;
      localparam int HEIGHT = 260;
      frame_t frames[SLOTS];
      beat_address_t cursor[SLOTS];
      int pair[PORTS];
      int base[PORTS];
      int near[PORTS];
      int far[PORTS];
      int used[$];

      // bank b pairs slot 20 with slot 20 ^ (1 << ((b + 3) % 5)), which puts slot bit 4 in bank 1
      used.push_back(BASE_SLOT);
      for (int bank = 0; bank < PORTS; bank++) begin
        base[bank] = BASE_SLOT;
        pair[bank] = BASE_SLOT ^ (1 << ((bank + 3) % 5));
        near[bank] = 1;
        far[bank] = 1 ^ (8 << (bank % 6));
        if (!(pair[bank] inside {used})) begin
          used.push_back(pair[bank]);
        end
      end
      foreach (used[i]) begin
        frames[used[i]] = frame_at(20 + i, 64, HEIGHT);
        cursor[used[i]] = frames[used[i]].payload_base[ADDR_BITS-1:5];
      end
      for (int bank = 0; bank < PORTS; bank++) begin
        build_tile(BASE_SLOT, frames[BASE_SLOT], 8 * bank + 2, near[bank], TILE_RAW, cursor[BASE_SLOT]);
        build_tile(BASE_SLOT, frames[BASE_SLOT], 8 * bank + 2, far[bank], TILE_CODED, cursor[BASE_SLOT]);
        build_tile(pair[bank], frames[pair[bank]], 8 * bank + 2, near[bank], (bank % 2 == 0) ? TILE_CODED : TILE_RAW,
                   cursor[pair[bank]]);
      end
      foreach (used[i]) begin
        program_slot(used[i], frames[used[i]], HEIGHT);
      end

      tag_step("tags, first slot", base, near, 8);
      tag_step("tags, paired slot", pair, near, 8);
      tag_step("tags, paired slot again", pair, near, 0);
      tag_step("tags, first slot back", base, near, 8);
      tag_step("tags, first slot again", base, near, 0);
      tag_step("tags, tile row 8 to 256 apart", base, far, 8);
      tag_step("tags, tile row 8 to 256 apart again", base, far, 0);
      tag_step("tags, first tile row back", base, near, 8);
      program_slot(BASE_SLOT, frames[BASE_SLOT], HEIGHT);
      tag_step("tags, next generation", base, near, 8);
      tag_step("tags, next generation again", base, near, 0);
    endtask

    task test_registers();
      logic [11:0] unlisted[$];
      logic [31:0] pattern;
      frame_t frame;
      int count;
      int errors_before;

      // values after reset
      for (logic [12:0] address = 0; address < 13'h200; address += 13'd4) begin
        if (address < 13'h030 || address >= 13'h080) begin
          apb_expect(address[11:0], 32'd0, "register after reset");
        end
      end

      // staging registers and their masks
      for (int n = 0; n < 4; n++) begin
        pattern = (n == 0) ? 32'hffff_ffff : (n == 1) ? 32'd0 : $urandom;
        for (int r = 0; r < 7; r++) begin
          apb_write(12'(4 * r), pattern ^ 32'(r * 32'h1111_1111));
        end
        for (int r = 0; r < 7; r++) begin
          apb_compare(12'(4 * r));
        end
      end

      // byte lanes of the address are ignored
      apb_write(REG_STAGE_PITCH | 12'd3, 32'h0000_0abc);
      apb_expect(REG_STAGE_PITCH | 12'd1, 32'h0000_0abc, "STAGE_PITCH through an unaligned address");
      apb_compare(REG_STAGE_PITCH);

      // unlisted addresses read 0 and ignore writes
      for (logic [11:0] address = 12'h02c; address < 12'h080; address += 12'd4) begin
        unlisted.push_back(address);
      end
      unlisted.push_back(12'h200);
      unlisted.push_back(12'h204);
      unlisted.push_back(12'h3fc);
      unlisted.push_back(12'h800);
      unlisted.push_back(12'hffc);
      foreach (unlisted[i]) begin
        apb_write(unlisted[i], 32'hffff_ffff);
        apb_expect(unlisted[i], 32'd0, "unlisted address");
      end
      for (int r = 0; r < 7; r++) begin
        apb_compare(12'(4 * r));
      end
      apb_expect(REG_COMMIT, 32'd0, "COMMIT");

      // commits of every slot, twice, so that every generation has its low bits both ways
      for (int slot = 0; slot < SLOTS; slot++) begin
        apb_write(REG_COMMIT, slot);
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        apb_write(REG_STAGE_HEIGHT, 1 + slot);
        apb_write(REG_STAGE_COUNT, (slot * 7) % (slot + 2));
        apb_write(REG_COMMIT, slot);
      end
      program_slot(3, frame_at(3, 8, 40), 9);
      program_slot(3, frame_at(3, 8, 40), 11);
      for (int slot = 0; slot < SLOTS; slot++) begin
        apb_compare(REG_SLOT_COUNT + 12'(4 * slot));
        apb_compare(REG_SLOT_GENERATION + 12'(4 * slot));
      end
      for (int slot = 0; slot < SLOTS; slot += 5) begin
        if (slot / 5 + 1 + (slot * 7) % (slot + 2) < slot + 1) begin
          complete_row(slot, slot / 5 + 1 + (slot * 7) % (slot + 2));
        end
      end
      settle_completions();
      for (int slot = 0; slot < SLOTS; slot += 5) begin
        apb_compare(REG_SLOT_WINDOW + 12'(4 * slot));
      end

      // a counted row and a recorded row in every slot that has room for them; slot 3's window is used below
      errors_before = completion_errors;
      for (int slot = 0; slot < SLOTS; slot++) begin
        count = int'(hub.slots[slot].count);
        if (count < int'(hub.slots[slot].height)) begin
          complete_row(slot, count);
        end
        for (int row = count + 2; row < int'(hub.slots[slot].height) && row <= count + 32 && slot != 3; row++) begin
          if (!hub.slots[slot].window[row - count - 1]) begin
            complete_row(slot, row);
            break;
          end
        end
      end
      settle_completions();
      check(completion_errors == errors_before, "model: a completion of the sweep over slots counted as an error");
      for (int slot = 0; slot < SLOTS; slot++) begin
        apb_compare(REG_SLOT_COUNT + 12'(4 * slot));
        apb_compare(REG_SLOT_WINDOW + 12'(4 * slot));
      end
      apb_compare(REG_ERROR);
      for (int r = 0; r < 7; r++) begin
        apb_compare(12'(4 * r));
      end

      // interrupt enable and status
      apb_write(REG_IRQ_ENABLE, 32'hffff_fffe);
      apb_compare(REG_IRQ_ENABLE);
      apb_write(REG_IRQ_ENABLE, 32'd1);
      apb_compare(REG_IRQ_ENABLE);
      completion_error(3, 40, hub.slots[3].generation, "a completion beyond the height");
      apb_write(REG_IRQ_ENABLE, 32'd0);
      completion_queue.push_back('{slot: 5'd5, row: 9'd100, generation: hub.slots[5].generation});
      settle_completions();
      apb_compare(REG_ERROR);
      apb_compare(REG_IRQ_STATUS);
      wait_pclk(10);
      check(irq_level === 1'b0, "APB: apb_irq high while disabled");
      apb_write(REG_IRQ_ENABLE, 32'd1);
      wait_pclk(10);
      check(irq_level === 1'b1, "APB: apb_irq low while enabled with an error");
      completion_queue.push_back('{slot: 5'd0, row: 9'd100, generation: hub.slots[0].generation});
      settle_completions();
      apb_expect(REG_ERROR, 32'h0000_0021, "ERROR with two slots in error");
      apb_write(REG_ERROR, 32'h0000_0001);
      apb_expect(REG_ERROR, 32'h0000_0020, "ERROR after clearing one of two bits");
      apb_write(REG_STAGE_HEADER_BASE_LO, 32'hffff_ffe0);
      apb_write(REG_STAGE_PAYLOAD_BASE_LO, 32'h0000_0020);
      apb_expect(REG_ERROR, 32'h0000_0020, "ERROR after writes of staging registers");
      apb_compare(REG_STAGE_HEADER_BASE_LO);
      apb_write(REG_ERROR, 32'hffff_ffdf);
      apb_expect(REG_ERROR, 32'h0000_0020, "ERROR after a write of 1 to every other bit");
      apb_write(REG_ERROR, 32'hffff_ffff);
      apb_compare(REG_ERROR);
      apb_compare(REG_IRQ_STATUS);

      // a window that a commit clears
      complete_row(3, 20);
      complete_row(3, 13);
      settle_completions();
      apb_compare(REG_SLOT_WINDOW + 12'(4 * 3));
      program_slot(3, frame_at(3, 8, 40), 12);
      apb_compare(REG_SLOT_WINDOW + 12'(4 * 3));
      apb_compare(REG_SLOT_COUNT + 12'(4 * 3));
      complete_row(3, 12);
      settle_completions();
      apb_compare(REG_SLOT_COUNT + 12'(4 * 3));
    endtask

    // reset of the fabric in mid-traffic, with reads outstanding
    task test_reset_fabric();
      frame_t frame;
      int ticket;
      finished_frames(32, 4, MIX_WORKLOAD, 0);
      program_slot(10, frame_at(20, 8, 64), 0);
      for (int port = 0; port < PORTS; port++) begin
        stream_port(port, port, 32, 4, 60, 0);
      end
      for (int row = 0; row < 40; row++) begin
        complete_row(10, row ^ 1);
      end
      while (memory_outstanding() < 6 || rows_received[3] < 40) begin
        wait_fab(1);
      end
      completion_queue.push_back('{slot: 5'd10, row: 9'd63, generation: hub.slots[10].generation});
      wait (completion_busy);
      #0.3;
      check(memory_outstanding() > 0, "fabric reset: no read outstanding at the reset");
      fab_reset_level = 1'b0;
      -> reset_levels_changed;
      note($sformatf("rst_fab_n asserted, %0d bursts outstanding", memory_outstanding()));
      fabric_reset();
      irq_known = 1'b0;

      // a transfer started in reset waits for it
      apb_issue(1'b0, REG_STAGE_PITCH, '0, ticket);
      wait_fab(20);
      for (int port = 0; port < PORTS; port++) begin
        send_queue[port].delete();
        send(port, full_request(port, port, 1, 0));
        send(port, full_request(port, port, 9, 1));
      end
      completion_queue.delete();
      completion_queue.push_back('{slot: 5'd0, row: 9'd0, generation: '0});
      wait_fab(1);
      #0.3;
      fab_reset_level = 1'b1;
      -> reset_levels_changed;
      apb_wait(ticket);
      check(apb_results.exists(ticket) && apb_results[ticket] == 32'd0, "APB: STAGE_PITCH not 0 after reset");
      wait_quiet("fabric reset");
      for (int slot = 0; slot < SLOTS; slot += 5) begin
        apb_compare(REG_SLOT_COUNT + 12'(4 * slot));
        apb_compare(REG_SLOT_GENERATION + 12'(4 * slot));
      end
      apb_compare(REG_ERROR);

      // new tables under the same generation: a stale cache line would show
      apb_write(REG_IRQ_ENABLE, 32'd0);
      finished_frames(32, 4, MIX_WORKLOAD, 8);
      for (int port = 0; port < PORTS; port++) begin
        stream_port(port, port, 32, 4, 40, 0);
      end
      wait_quiet("after the fabric reset");
    endtask

    task port_reset_pulse(int port, int cycles);
      wait_dec(port, 1);
      #0.37;
      dec_reset_level[port] = 1'b0;
      -> reset_levels_changed;
      outstanding_at_reset = memory_outstanding_bursts[port];
      note($sformatf("rst_dec%0d_n asserted, %0d of its bursts outstanding", port, outstanding_at_reset));
      port_reset(port);
      wait_dec(port, cycles);
      #0.21;
      dec_reset_level[port] = 1'b1;
      -> reset_levels_changed;
    endtask

    task test_reset_port();
      frame_t frame;
      finished_frames(32, 4, MIX_WORKLOAD, 0);
      frame = frame_at(9, 8, 4);
      build_frame(9, frame, 8, MIX_WORKLOAD, 10, 0);
      program_slot(9, frame, 0);
      for (int port = 0; port < PORTS; port++) begin
        stream_port(port, port, 32, 4, 70, 0);
      end
      ready_mode[2] = READY_RANDOM;
      ready_mode[6] = READY_STALLED;

      // port 2 with rows and reads in flight
      while (memory_outstanding_bursts[2] < 2 || rows_received[2] < 20) begin
        wait_fab(1);
      end
      port_reset_pulse(2, 12);
      check(outstanding_at_reset > 0, "port reset: no read of port 2 outstanding at the reset");
      stream_port(2, 2, 32, 4, 30, 7);

      // port 6 with its pixel FIFO full
      wait_fab(300);
      port_reset_pulse(6, 3);
      ready_mode[6] = READY_ALWAYS;
      wait_until_ports_idle(8'b1111_1111, "port resets");

      // port 0 with a lookup waiting in its stub
      send(0, full_request(0, 9, 3, 2));
      while (requests_accepted[0] < 71) begin
        wait_fab(1);
      end
      wait_fab(200);
      check(expected_rows[0].size() == 16, "port reset: waiting lookup served early");
      port_reset_pulse(0, 5);
      stream_port(0, 0, 32, 4, 20, 40);
      wait_quiet("port resets");

      old_generation();
      payload_resets();
    endtask

    // a commit while every port holds answered lookups behind held reads turns runs of payload requests into
    // error beats; port 3 is reset while the spine still holds its error beats
    task old_generation();
      localparam int SLOT = 16;
      frame_t frame;
      int accepted_before[PORTS];
      frame = frame_at(SLOT, 16, 4);
      build_frame(SLOT, frame, 16, MIX_RAW, 0, 0);
      program_slot(SLOT, frame, 4);
      accepted_before = requests_accepted;
      for (int port = 0; port < PORTS; port++) begin
        memory_hold[port] = 1'b1;
        expect_either[port] = 1'b1;
        either_error_tiles[port] = 0;
        for (int n = 0; n < 22; n++) begin
          send(port, full_request(port, SLOT, (n + 2 * port) % 16, (n / 16 + port) % 4));
        end
      end

      // the trackers and request FIFOs fill up behind the held reads
      for (int waited = 0; waited < 4000; waited++) begin
        bit full;
        full = 1'b1;
        for (int port = 0; port < PORTS; port++) begin
          if (requests_accepted[port] - accepted_before[port] < 16) begin
            full = 1'b0;
          end
        end
        if (full) begin
          break;
        end
        wait_fab(1);
      end
      wait_fab(200);
      apb_write(REG_COMMIT, SLOT);
      for (int port = 0; port < PORTS; port++) begin
        memory_hold[port] = 1'b0;
      end

      while (either_error_tiles[3] == 0) begin
        wait_fab(1);
      end
      ready_mode[3] = READY_STALLED;
      wait_fab(150);
      port_reset_pulse(3, 4);
      send_queue[3].delete();
      expect_either[3] = 1'b0;
      ready_mode[3] = READY_ALWAYS;
      for (int n = 0; n < 6; n++) begin
        send(3, full_request(3, SLOT, n, 2));
      end
      wait_quiet("old generation");

      // reads that were not issued by now never will be
      for (int port = 0; port < PORTS; port++) begin
        check(either_error_tiles[port] >= ((port == 3) ? 1 : 2),
              $sformatf("bench: port %0d returned %0d error tiles after the commit", port, either_error_tiles[port]));
        expect_either[port] = 1'b0;
        stale_bursts[port].delete();
      end
    endtask

    // port reset asserted right after a fabric edge
    task fabric_port_reset(int port, int cycles);
      #0.1;
      dec_reset_level[port] = 1'b0;
      -> reset_levels_changed;
      port_reset(port);
      wait_dec(port, cycles);
      #0.21;
      dec_reset_level[port] = 1'b1;
      -> reset_levels_changed;
    endtask

    // a port reset moved across a lone payload request one cycle a trial; the tile is lost and the next one
    // must come back whole
    task payload_resets();
      localparam int SLOT = 16;
      localparam int PORT = 5;
      localparam int OTHER = 6;
      request_t lost;
      int accepted_before;
      int beats_before[PORTS];
      int first;
      int lost_read;
      int lost_unread;
      real per_tile;

      send(PORT, full_request(PORT, SLOT, 0, 0));
      wait_quiet("payload resets, warm line");
      lost_read = 0;
      lost_unread = 0;
      for (int trial = 0; trial < 24; trial++) begin
        lost = full_request(PORT, SLOT, 1 + trial % 7, 0);
        accepted_before = requests_accepted[PORT];
        beats_before = payload_beats_read;
        send(PORT, lost);
        while (requests_accepted[PORT] == accepted_before) begin
          wait_fab(1);
        end
        wait_fab(12 + trial / 3);
        fabric_port_reset(PORT, 1 + trial % 3);
        send(PORT, full_request(PORT, SLOT, (trial + 3) % 8, 0));
        wait_quiet("payload resets");
        stale_bursts[PORT].delete();
        if (payload_beats_read[PORT] - beats_before[PORT] > SIZE_RAW) begin
          lost_read++;
        end else begin
          lost_unread++;
        end
      end
      note($sformatf("payload resets: %0d lost tiles read, %0d not read", lost_read, lost_unread));
      check(lost_read > 0 && lost_unread > 0, "bench: the port resets did not straddle the payload request");

      // as many beats read ahead of a stalled core as on a port that saw no reset
      ready_mode[PORT] = READY_STALLED;
      ready_mode[OTHER] = READY_STALLED;
      beats_before = payload_beats_read;
      for (int n = 0; n < 14; n++) begin
        send(PORT, full_request(PORT, SLOT, n % 16, 1 + n / 16));
        send(OTHER, full_request(OTHER, SLOT, n % 16, 1 + n / 16));
      end
      wait_fab(1500);
      check(payload_beats_read[PORT] - beats_before[PORT] == payload_beats_read[OTHER] - beats_before[OTHER] &&
            payload_beats_read[OTHER] > beats_before[OTHER],
            $sformatf("payload resets: port %0d read %0d beats ahead of its stalled core, port %0d read %0d", PORT,
                      payload_beats_read[PORT] - beats_before[PORT], OTHER,
                      payload_beats_read[OTHER] - beats_before[OTHER]));
      ready_mode[PORT] = READY_ALWAYS;
      ready_mode[OTHER] = READY_ALWAYS;
      wait_quiet("payload resets, stalled cores");

      // full rate after the resets
      first = last_row_cycles[PORT].size();
      stream_port(PORT, SLOT, 16, 4, 40, 0);
      wait_quiet("payload resets, rate");
      per_tile = real'(last_row_cycles[PORT][first + 38] - last_row_cycles[PORT][first + 8]) / 30.0;
      note($sformatf("payload resets: port %0d at %0.2f cycles per tile after the resets", PORT, per_tile));
      check(per_tile <= 16.05, $sformatf("payload resets: port %0d at %0.2f cycles per tile", PORT, per_tile));
    endtask

    task test_reset_apb();
      logic [31:0] generation;
      logic [31:0] seen;
      int ticket;
      int probe;
      finished_frames(32, 4, MIX_WORKLOAD, 0);
      for (int port = 0; port < PORTS; port++) begin
        stream_port(port, port, 32, 4, 80, 0);
      end
      program_slot(12, frame_at(12, 8, 4), 4);

      // a commit cut short at points before and after the fabric side takes it
      for (int point = 0; point < 8; point++) begin
        generation = hub.slots[12].generation;
        apb_issue(1'b1, REG_COMMIT, 32'd12, ticket);
        while (apb_state != 2) begin
          wait_pclk(1);
        end
        #(1.3 + 3.7 * point);
        apb_reset_level = 1'b0;
        -> reset_levels_changed;
        note("presetn asserted");
        wait_pclk(2);
        apb_issue(1'b0, REG_SLOT_GENERATION + 12'(4 * 12), '0, probe);
        #2.0;
        apb_reset_level = 1'b1;
        -> reset_levels_changed;
        apb_wait(probe);
        seen = apb_results[probe];
        if (apb_was_abandoned[ticket]) begin
          check(seen == generation || seen == generation + 1, $sformatf("APB: commit cut by presetn moved the generation from %0d to %0d",
                                                                         generation, seen));
          if (seen == generation + 1) begin
            hub.commit(12);
          end
        end else begin
          check(seen == hub.slots[12].generation, $sformatf("APB: generation %0d after a finished commit, expected %0d",
                                                             seen, hub.slots[12].generation));
        end
        apb_compare(REG_SLOT_GENERATION + 12'(4 * 12));
        apb_compare(REG_STAGE_HEIGHT);
      end

      // presetn during a burst of writes
      apb_issue(1'b1, REG_STAGE_PITCH, 32'd77, ticket);
      apb_issue(1'b1, REG_STAGE_HEIGHT, 32'd5, ticket);
      wait (apb_state == 2);
      #1.0;
      apb_reset_level = 1'b0;
      -> reset_levels_changed;
      #25;
      apb_reset_level = 1'b1;
      -> reset_levels_changed;
      apb_wait(ticket);
      apb_read(REG_STAGE_PITCH, seen);
      if (seen == 32'd77) begin
        hub.register_write(REG_STAGE_PITCH, 32'd77);
      end
      apb_compare(REG_STAGE_PITCH);
      apb_compare(REG_STAGE_HEIGHT);
      program_slot(13, frame_at(13, 8, 4), 2);
      apb_compare(REG_SLOT_COUNT + 12'(4 * 13));
      apb_compare(REG_SLOT_GENERATION + 12'(4 * 13));
      wait_quiet("APB resets");
    endtask

    task test_stall();
      finished_frames(32, 4, MIX_WORKLOAD, 0);
      ready_mode[3] = READY_STALLED;
      ready_mode[4] = READY_RANDOM;
      for (int port = 0; port < PORTS; port++) begin
        stream_port(port, port, 32, 4, (port == 3) ? 40 : 70, 5 * port);
      end
      wait_until_ports_idle(8'b1111_0111, "stall, other ports");
      check(rows_received[3] == 0 && expected_rows[3].size() > 0, "stall: stalled port returned rows");
      ready_mode[3] = READY_ALWAYS;
      wait_quiet("stall");
      payload_order();
    endtask

    // The preparation serves the eight stubs in round-robin order. So while every port has payload requests
    // waiting, between two reads of one port each other port is read exactly once.
    task payload_order();
      localparam int SLOT = 20;
      localparam int TILES = 16;
      frame_t frame;
      beat_address_t cursor;
      int reads[PORTS];
      int first;
      int last;
      int next;
      int seen[PORTS];
      int turns;
      int broken;
      bit closed;

      // four small tiles in each tile row, none across a 4 KB boundary
      frame = frame_at(SLOT, 8, 8);
      cursor = frame.payload_base[ADDR_BITS-1:5];
      for (int ty = 0; ty < 8; ty++) begin
        for (int tx = 0; tx < 4; tx++) begin
          if (int'(cursor[6:0]) > BEATS_PER_4KB - 16) begin
            cursor = {cursor[ADDR_BITS-6:7] + 1'b1, 7'd0};
          end
          build_tile(SLOT, frame, tx, ty, TILE_CODED_FOCUS, cursor);
        end
      end
      program_slot(SLOT, frame, 8);

      // header lines in the cache first, so that no fill interleaves with the reads
      for (int port = 0; port < PORTS; port++) begin
        for (int tx = 0; tx < 4; tx++) begin
          send(port, full_request(port, SLOT, tx, port));
        end
      end
      wait_quiet("payload order, warm lines");

      read_order.delete();
      read_least_left.delete();
      record_reads = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        for (int n = 0; n < TILES; n++) begin
          send(port, full_request(port, SLOT, n % 4, port));
        end
      end
      wait_quiet("payload order");
      record_reads = 1'b0;

      // A port's first requests and its last few are still on their way through the header side, so turns
      // are judged once every port has been read three times and while each still expects five reads.
      reads = '{default: 0};
      first = -1;
      last = -1;
      closed = 1'b0;
      foreach (read_order[i]) begin
        int fewest;
        reads[read_order[i]]++;
        fewest = reads[0];
        for (int k = 1; k < PORTS; k++) begin
          fewest = (reads[k] < fewest) ? reads[k] : fewest;
        end
        if (first < 0 && fewest >= 3) begin
          first = i + 1;
        end
        if (first >= 0 && i >= first && !closed) begin
          closed = read_least_left[i] < 5;
          last = closed ? last : i;
        end
      end
      turns = 0;
      broken = 0;
      for (int i = first; i >= 0 && i <= last; i++) begin
        next = -1;
        for (int j = i + 1; j <= last && next < 0; j++) begin
          if (read_order[j] == read_order[i]) begin
            next = j;
          end
        end
        if (next >= 0) begin
          seen = '{default: 0};
          for (int j = i + 1; j < next; j++) begin
            seen[read_order[j]]++;
          end
          turns++;
          for (int k = 0; k < PORTS; k++) begin
            if (k != read_order[i] && seen[k] != 1) begin
              broken++;
              if (broken <= 3) begin
                fail($sformatf("payload order: port %0d read again after %0d other reads, port %0d read %0d times",
                               read_order[i], next - i - 1, k, seen[k]));
              end
              break;
            end
          end
        end
      end
      note($sformatf("payload order: %0d reads, %0d turns judged, %0d out of round-robin order", read_order.size(),
                     turns, broken));
      check(turns >= 40, $sformatf("payload order: only %0d turns judged", turns));
      check(broken == 0, "payload order: reads out of round-robin order");
    endtask

    // lookups that wait on a header fill whose beat comes back failed
    task failed_fill(int slot, frame_t frame, int ty, int ports, string what);
      request_t requests[PORTS];
      row_queue_t rows;
      beat_address_t line;
      int reads_before;
      line = tile_header_address(frame, 0, ty) >> 5;
      memory_set_fail(line, 1'b1);
      memory_hold[FILL_ID] = 1'b1;
      reads_before = header_reads;
      for (int port = 0; port < ports; port++) begin
        auto_expect[port] = 1'b0;
        requests[port] = window_request(port, slot, port, ty, port, 15, 0, 15);
        send(port, requests[port]);
      end
      for (int waited = 0; header_reads == reads_before; waited++) begin
        if (waited == 2000) begin
          fail($sformatf("%s: no fill read", what));
          report_state();
          finish_run();
        end
        wait_fab(1);
      end
      wait_until_accepted(ports, what);
      wait_fab(100);
      for (int port = 0; port < ports; port++) begin
        rows = hub.request_rows(requests[port], 1'b1);
        foreach (rows[i]) begin
          push_row(port, rows[i], 1'b0);
        end
      end
      memory_hold[FILL_ID] = 1'b0;
      wait_quiet(what);
      for (int port = 0; port < ports; port++) begin
        auto_expect[port] = 1'b1;
      end
      check(header_reads - reads_before == 1, $sformatf("cache: %s read %0d fills, expected 1", what,
                                                        header_reads - reads_before));
      memory_set_fail(line, 1'b0);
    endtask

    task wait_until_accepted(int ports, string what);
      bit accepted;
      accepted = 1'b0;
      for (int waited = 0; !accepted; waited++) begin
        accepted = 1'b1;
        for (int port = 0; port < ports; port++) begin
          if (presenting[port] || send_queue[port].size() > 0) begin
            accepted = 1'b0;
          end
        end
        if (waited == 2000) begin
          fail($sformatf("%s: requests not accepted", what));
          report_state();
          finish_run();
        end
        wait_fab(1);
      end
    endtask

    // failed header fills
    task test_fill_error();
      frame_t frame;
      int reads_before;

      frame = frame_at(14, 8, 3);
      build_frame(14, frame, 8, MIX_WORKLOAD, 0, 0);
      program_slot(14, frame, 3);

      // a failed fill answers its waiting lookups as errors and keeps nothing
      failed_fill(14, frame, 0, 4, "a failed fill with four waiting lookups");
      reads_before = header_reads;
      send(5, full_request(5, 14, 6, 0));
      wait_quiet("the line after a failed fill");
      check(header_reads - reads_before == 1, $sformatf("cache: a line after a failed fill read %0d times, expected 1",
                                                        header_reads - reads_before));
      reads_before = header_reads;
      send(6, full_request(6, 14, 7, 0));
      send(6, full_request(6, 14, 2, 1));
      wait_quiet("the line after its new fill");
      check(header_reads - reads_before == 1, $sformatf("cache: %0d fills after the line came back, expected 1",
                                                        header_reads - reads_before));

      // two failed fills of the line in a row, then a good one for every port
      failed_fill(14, frame, 2, 1, "a failed fill with one lookup");
      failed_fill(14, frame, 2, 2, "a second failed fill of the line");
      reads_before = header_reads;
      for (int port = 0; port < PORTS; port++) begin
        send(port, full_request(port, 14, port, 2));
      end
      wait_quiet("the line after two failed fills");
      check(header_reads - reads_before == 1, $sformatf("cache: %0d fills after two failed fills, expected 1",
                                                        header_reads - reads_before));

      beyond_height(frame);
    endtask

    // thirteen lookups beyond the height in a row take all twelve tracker entries of a port
    task beyond_height(frame_t frame);
      for (int port = 0; port < PORTS; port++) begin
        for (int n = 0; n < 13; n++) begin
          send(port, window_request(port, 14, (port + n) % 8, int'(frame.height) + n, n % 4, 15 - n % 3, 0, 15));
        end
        for (int n = 0; n < 12; n++) begin
          if (n % 3 == 2) begin
            send(port, full_request(port, 14, (port + n) % 8, n % 3));
          end else begin
            send(port, window_request(port, 14, n, int'(frame.height) + n, 0, 15, n, 15));
          end
        end
      end
      wait_quiet("lookups beyond the height");
    endtask

    // coded tiles with a failed first beat, some with no bits in rows 0 to 3
    task test_first_beat();
      frame_t coded;
      beat_address_t cursor;
      coded = frame_at(15, 8, 2);
      cursor = coded.payload_base[ADDR_BITS-1:5];
      for (int tx = 0; tx < 8; tx++) begin
        build_failed_coded_tile(15, coded, tx, 0, tx % 2 == 0, cursor);
        build_tile(15, coded, tx, 1, TILE_CODED, cursor);
      end
      program_slot(15, coded, 2);
      for (int port = 0; port < PORTS; port++) begin
        send(port, window_request(port, 15, port, 0, 0, 3, 0, 15));
        send(port, full_request(port, 15, port, 1));
        send(port, full_request(port, 15, (port + 1) % 8, 0));
        send(port, window_request(port, 15, (port + 2) % 8, 0, 2, 9, 3, 12));
      end
      wait_quiet("failed first beats");
      check(failed_beats_seen >= 8, $sformatf("bench: %0d failed beats returned", failed_beats_seen));
    endtask

    // APB transfers cut by a fabric reset

    task fabric_reset_pulse(realtime length);
      fab_reset_level = 1'b0;
      -> reset_levels_changed;
      fabric_reset();
      irq_known = 1'b0;
      #(length);
      fab_reset_level = 1'b1;
      -> reset_levels_changed;
    endtask

    // waits for the edge at which the DUT sees the setup phase of the transfer just issued
    task wait_setup_edge();
      while (apb_state != 1) begin
        wait_pclk(1);
      end
      wait_pclk(1);
    endtask

    // a transfer of STAGE_PITCH with rst_fab_n asserted offset after its setup edge
    task apb_reset_trial(bit write, realtime offset, realtime length, output bit ended_before,
                         output logic [31:0] data);
      int ticket;
      apb_issue(write, REG_STAGE_PITCH, 32'h0000_0abc, ticket);
      wait_setup_edge();
      #(offset);
      ended_before = apb_completed >= ticket;
      fabric_reset_pulse(length);
      apb_wait(ticket);
      data = apb_results.exists(ticket) ? apb_results[ticket] : 'x;
    endtask

    // A transfer that ended before the reset acted on the old registers. Any other must wait through the reset
    // and then act on the reset registers, so a write is applied and a read returns the reset value.
    task test_apb_fabric_reset();
      realtime setup_edge;
      realtime span;
      realtime offsets[$];
      logic [31:0] data;
      logic [31:0] expected;
      bit ended_before;
      int errors_before;
      int ticket;
      int trials;
      string missed;

      // an undisturbed transfer, from its setup edge to the edge that ends it
      apb_issue(1'b1, REG_STAGE_PITCH, 32'h0000_0123, ticket);
      wait_setup_edge();
      setup_edge = $realtime;
      apb_wait(ticket);
      span = $realtime - setup_edge;
      note($sformatf("APB fabric reset: a transfer takes %0.1f ns from its setup edge", span));

      for (int n = 0; 0.9 * n < span + 12.0; n++) begin
        offsets.push_back(0.9 * n);
      end
      offsets.push_back(span - pclk_period - 0.05);
      offsets.push_back(span - 0.05);

      missed = "";
      trials = 0;
      foreach (offsets[i]) begin
        for (int write = 1; write >= 0; write--) begin
          errors_before = errors;
          trials++;
          apb_write(REG_STAGE_PITCH, (write == 1) ? 32'h0000_0123 : 32'h0000_0214);
          apb_reset_trial(write == 1, offsets[i], (write == 1) ? 40.0 : 23.0, ended_before, data);
          if (write == 1) begin
            apb_read(REG_STAGE_PITCH, data);
            expected = ended_before ? 32'd0 : 32'h0000_0abc;
            check(data === expected,
                  $sformatf("APB: write with rst_fab_n %0.2f ns after its setup edge, STAGE_PITCH reads %h, expected %h",
                            offsets[i], data, expected));
          end else begin
            expected = ended_before ? 32'h0000_0214 : 32'd0;
            check(data === expected,
                  $sformatf("APB: read with rst_fab_n %0.2f ns after its setup edge returned %h, expected %h",
                            offsets[i], data, expected));
          end
          if (errors > errors_before) begin
            missed = {missed, $sformatf(" %s at %0.2f", (write == 1) ? "write" : "read", offsets[i])};
          end
        end
      end
      note($sformatf("APB fabric reset: %0d trials, failed at (ns after the setup edge):%s", trials,
                     (missed == "") ? " none" : missed));
    endtask

    // misses of several ports in one bank

    // every request's first row within limit clk_fab cycles of its acceptance
    task expect_answered(request_t requests[$], int limit, string what);
      longint start;
      int answered;
      bit all;
      start = fab_cycle;
      forever begin
        all = 1'b1;
        foreach (requests[i]) begin
          if (!first_row_at.exists(int'(requests[i].tag))) begin
            all = 1'b0;
          end
        end
        if (all || fab_cycle - start > limit + 100) begin
          break;
        end
        wait_fab(1);
      end
      answered = 0;
      foreach (requests[i]) begin
        if (first_row_at.exists(int'(requests[i].tag)) && accepted_at.exists(int'(requests[i].tag)) &&
            first_row_at[int'(requests[i].tag)] - accepted_at[int'(requests[i].tag)] <= limit * fab_period) begin
          answered++;
        end
      end
      note($sformatf("%s: %0d of %0d answered within %0d cycles", what, answered, requests.size(), limit));
      check(answered == requests.size(), $sformatf("%s: %0d of %0d requests not answered within %0d cycles", what,
                                                   requests.size() - answered, requests.size(), limit));
    endtask

    // the longest wait for a first row, once every request has been answered
    function void note_longest_wait(request_t requests[$], string what);
      realtime longest;
      realtime waited;
      longest = 0.0;
      foreach (requests[i]) begin
        waited = first_row_at[int'(requests[i].tag)] - accepted_at[int'(requests[i].tag)];
        longest = (waited > longest) ? waited : longest;
      end
      note($sformatf("%s: the last first row came %0.0f cycles after its acceptance", what, longest / fab_period));
    endfunction

    // Port 0 walks down a column, a miss on a new line of one bank in every tile, and other ports miss on other
    // lines of that bank. Round-robin turns must reach them within a few of the bank's fills.
    task test_header_fairness();
      localparam int SLOT = 4;
      localparam int WALK_TX = 42;
      localparam int CROWD_TX = 17;
      localparam int LONE_TY = 7;
      frame_t frame;
      beat_address_t cursor;
      request_t lone[$];
      request_t crowd[$];
      frame = frame_at(SLOT, 512, 511);
      cursor = frame.payload_base[ADDR_BITS-1:5];
      for (int ty = 0; ty < 48; ty++) begin
        build_tile(SLOT, frame, WALK_TX, ty, TILE_CONSTANT, cursor);
      end
      build_tile(SLOT, frame, WALK_TX ^ 64, LONE_TY, TILE_CONSTANT, cursor);
      for (int ty = 0; ty < 80; ty++) begin
        build_tile(SLOT, frame, CROWD_TX, ty, TILE_CONSTANT, cursor);
      end
      for (int n = 0; n < 28; n++) begin
        build_tile(SLOT, frame, CROWD_TX ^ 64, 100 + n, TILE_CONSTANT, cursor);
      end
      program_slot(SLOT, frame, 511);

      // port 0 down a column of bank 5, then one miss of port 5 on another line of it
      for (int ty = 0; ty < 48; ty++) begin
        send(0, full_request(0, SLOT, WALK_TX, ty));
      end
      while (requests_accepted[0] == 0) begin
        wait_fab(1);
      end
      wait_fab(1500);
      lone.push_back(full_request(5, SLOT, WALK_TX ^ 64, LONE_TY));
      send(5, lone[0]);
      expect_answered(lone, 1000, "header fairness, one miss beside a walking port");
      wait_quiet("header fairness, one miss");
      note_longest_wait(lone, "header fairness, one miss beside a walking port");

      // Port 0 down a column of bank 2, then four misses of each of ports 1 to 7 on other lines of it. Each port
      // gets one fill in every eight, so the last is answered within 32 fills, here taken as 125 cycles each.
      for (int ty = 0; ty < 80; ty++) begin
        send(0, full_request(0, SLOT, CROWD_TX, ty));
      end
      while (requests_accepted[0] < 49) begin
        wait_fab(1);
      end
      wait_fab(1500);
      for (int port = 1; port < PORTS; port++) begin
        for (int n = 0; n < 4; n++) begin
          crowd.push_back(full_request(port, SLOT, CROWD_TX ^ 64, 100 + 4 * (port - 1) + n));
          send(port, crowd[crowd.size() - 1]);
        end
      end
      expect_answered(crowd, 4000, "header fairness, 28 misses beside a walking port");
      wait_quiet("header fairness, 28 misses");
      note_longest_wait(crowd, "header fairness, 28 misses beside a walking port");
    endtask

    // resets with a stopped core clock

    // Requests served, then the core clock stopped across a reset of the port's partition. When the clock runs
    // again the core must see no row of the old requests, and a new request is served.
    task stopped_clock_reset(int port, int slot, frame_t frame, bit fabric);
      string what;
      int rows_before;
      int unexpected_before;
      what = fabric ? "fabric reset with a stopped core clock" : "port reset with a stopped core clock";
      for (int tx = 1; tx <= 3; tx++) begin
        send(port, full_request(port, slot, tx, 0));
      end
      wait_quiet({what, ", before"});
      rows_before = rows_received[port];
      unexpected_before = rows_unexpected[port];
      dec_stopped[port] = 1'b1;
      wait_fab(20);
      if (fabric) begin
        fabric_reset_pulse(20.0);
      end else begin
        dec_reset_level[port] = 1'b0;
        -> reset_levels_changed;
        port_reset(port);
        #20.0;
        dec_reset_level[port] = 1'b1;
        -> reset_levels_changed;
      end

      // the rest of the hub goes on, and software writes the frame table again after a fabric reset
      wait_fab(300);
      if (fabric) begin
        program_slot(slot, frame, int'(frame.height));
      end
      wait_fab(300);
      dec_stopped[port] = 1'b0;
      wait_dec(port, 300);
      note($sformatf("%s: port %0d returned %0d rows that were not requested", what, port,
                     rows_unexpected[port] - unexpected_before));
      check(rows_unexpected[port] == unexpected_before,
            $sformatf("%s: port %0d returned %0d rows that were not requested", what, port,
                      rows_unexpected[port] - unexpected_before));
      send(port, full_request(port, slot, 5, 1));
      wait_quiet({what, ", after"});
      check(rows_received[port] == rows_before + 16 && rows_unexpected[port] == unexpected_before,
            $sformatf("%s: port %0d returned %0d rows of the new tile and %0d rows not requested", what, port,
                      rows_received[port] - rows_before, rows_unexpected[port] - unexpected_before));
    endtask

    task test_reset_stopped_clock();
      localparam int SLOT = 3;
      frame_t frame;
      frame = frame_at(SLOT, 16, 4);
      build_frame(SLOT, frame, 16, MIX_WORKLOAD, 0, 0);
      program_slot(SLOT, frame, 4);
      stopped_clock_reset(3, SLOT, frame, 1'b1);
      stopped_clock_reset(6, SLOT, frame, 1'b0);
    endtask

    // rates

    // full tiles in the given order on one port, and its steady rate in cycles of its clock per tile
    task fetch_rate(int port, tile_fetch_queue_t tiles, string what, output real per_tile);
      int first;
      int last;
      first = last_row_cycles[port].size();
      foreach (tiles[i]) begin
        send(port, full_request(port, tiles[i].slot, tiles[i].tx, tiles[i].ty));
      end
      wait_quiet(what, 120000);
      last = first + tiles.size() - 1;
      per_tile = 0.0;
      if (last_row_cycles[port].size() == last + 1 && tiles.size() > STEADY_SKIP + 8) begin
        per_tile = real'(last_row_cycles[port][last] - last_row_cycles[port][first + STEADY_SKIP]) /
                   real'(last - first - STEADY_SKIP);
      end else begin
        fail($sformatf("%s: %0d tiles returned of %0d", what, last_row_cycles[port].size() - first, tiles.size()));
      end
    endtask

    task rate_figure(string name, real per_tile);
      $display("FIGURE %s %0.2f", name, per_tile);
      check(per_tile > 0.0 && per_tile <= TILE_RATE_LIMIT,
            $sformatf("rate: %s %0.2f cycles per tile, limit %0.2f", name, per_tile, TILE_RATE_LIMIT));
    endtask

    function tile_fetch_t fetch_of(int slot, int tx, int ty);
      return '{slot: slot, tx: tx, ty: ty};
    endfunction

    // square blocks of side x side tiles, block after block along the tile rows from first_ty, each block from
    // every slot in turn
    function tile_fetch_queue_t block_walk(int slots[$], int side, int blocks, int first_ty);
      tile_fetch_queue_t tiles;
      for (int block = 0; block < blocks; block++) begin
        foreach (slots[s]) begin
          for (int row = 0; row < side; row++) begin
            for (int column = 0; column < side; column++) begin
              tiles.push_back(fetch_of(slots[s], side * block + column, first_ty + row));
            end
          end
        end
      end
      return tiles;
    endfunction

    task build_fetches(tile_fetch_queue_t tiles, frame_t frames[SLOTS], tile_kind_t kind,
                       inout beat_address_t cursor[SLOTS]);
      foreach (tiles[i]) begin
        build_tile(tiles[i].slot, frames[tiles[i].slot], tiles[i].tx, tiles[i].ty, kind, cursor[tiles[i].slot]);
      end
    endtask

    // header misses at latency 64, each case in its own slot so that every line starts out of the cache
    task test_miss_rate();
      frame_t frames[SLOTS];
      beat_address_t cursor[SLOTS];
      tile_fetch_queue_t new_lines;
      tile_fetch_queue_t column;
      tile_fetch_queue_t small_blocks;
      tile_fetch_queue_t large_blocks;
      tile_fetch_queue_t planes;
      real per_tile;

      memory_latency = 64;
      frames[1] = frame_at(1, 512, 64);
      frames[2] = frame_at(2, 16, 128);
      for (int slot = 3; slot <= 6; slot++) begin
        frames[slot] = frame_at(slot, 64, 4);
      end
      for (int slot = 1; slot <= 6; slot++) begin
        cursor[slot] = frames[slot].payload_base[ADDR_BITS-1:5];
      end
      for (int n = 0; n < 100; n++) begin
        new_lines.push_back(fetch_of(1, 8 * (n % 64), n % 61));
        column.push_back(fetch_of(2, 11, n));
      end
      small_blocks = block_walk('{3}, 2, 24, 0);
      large_blocks = block_walk('{4}, 4, 8, 0);
      planes = block_walk('{5, 6}, 4, 4, 0);
      build_fetches(new_lines, frames, TILE_RAW, cursor);
      build_fetches(column, frames, TILE_CONSTANT, cursor);
      build_fetches(small_blocks, frames, TILE_RAW, cursor);
      build_fetches(large_blocks, frames, TILE_RAW, cursor);
      build_fetches(planes, frames, TILE_RAW, cursor);
      for (int slot = 1; slot <= 6; slot++) begin
        program_slot(slot, frames[slot], int'(frames[slot].height));
      end

      fetch_rate(0, new_lines, "miss rate, a new line in every tile", per_tile);
      rate_figure("miss_new_line_cycles_per_tile", per_tile);
      fetch_rate(0, column, "miss rate, a column of constant tiles", per_tile);
      rate_figure("miss_column_cycles_per_tile", per_tile);
      fetch_rate(0, small_blocks, "miss rate, 2x2-tile blocks", per_tile);
      rate_figure("miss_block_2x2_cycles_per_tile", per_tile);
      fetch_rate(0, large_blocks, "miss rate, 4x4-tile blocks", per_tile);
      rate_figure("miss_block_4x4_cycles_per_tile", per_tile);
      fetch_rate(0, planes, "miss rate, two planes block by block", per_tile);
      rate_figure("miss_two_planes_cycles_per_tile", per_tile);
    endtask

    // header lines of a frame of 16 columns in the cache, one lookup per line
    task warm_lines(int port, int slot, frame_t frame);
      for (int ty = 0; ty < int'(frame.height); ty++) begin
        send(port, full_request(port, slot, 0, ty));
        send(port, full_request(port, slot, 8, ty));
      end
      wait_quiet("warm header lines");
    endtask

    // cached headers at latency 20, a padded coded tile after every constant or raw tile
    task test_padding_rate();
      frame_t frames[SLOTS];
      beat_address_t cursor;
      tile_fetch_queue_t tiles[3];
      real per_tile;

      memory_latency = 20;
      for (int slot = 1; slot <= 2; slot++) begin
        frames[slot] = frame_at(slot, 16, 8);
        cursor = frames[slot].payload_base[ADDR_BITS-1:5];
        for (int ty = 0; ty < 8; ty++) begin
          for (int tx = 0; tx < 16; tx++) begin
            if (tx % 2 == 0) begin
              build_tile(slot, frames[slot], tx, ty, (slot == 1) ? TILE_CONSTANT : TILE_RAW, cursor);
            end else begin
              build_padded_tile(slot, frames[slot], tx, ty, cursor, (slot == 1) ? CODED_MAX_BEATS : 5);
            end
            tiles[slot].push_back(fetch_of(slot, tx, ty));
          end
        end
        program_slot(slot, frames[slot], 8);
      end

      // both frames' lines share their cache indices, so each is warmed just before its stream
      warm_lines(0, 1, frames[1]);
      fetch_rate(0, tiles[1], "padding rate, constant and coded size 9", per_tile);
      rate_figure("padded_constant_cycles_per_tile", per_tile);
      warm_lines(0, 2, frames[2]);
      fetch_rate(0, tiles[2], "padding rate, raw and coded size 5", per_tile);
      rate_figure("padded_raw_cycles_per_tile", per_tile);
    endtask

    // One port's rate against the memory latency: all headers cached, a miss on every tile, and a miss on one
    // tile in eight. Only the rows are checked, and the figures are printed.
    task test_latency_sweep();
      localparam int TILES = 80;
      int cached_latency[7] = '{64, 86, 87, 88, 90, 94, 102};
      int miss_latency[6] = '{32, 64, 78, 82, 83, 90};
      int eighth_latency[6] = '{64, 78, 82, 83, 90, 102};
      frame_t frames[SLOTS];
      beat_address_t cursor[SLOTS];
      tile_fetch_queue_t tiles;
      real per_tile;
      int next;

      frames[1] = frame_at(1, 16, 8);
      frames[2] = frame_at(2, 512, 64);
      frames[3] = frame_at(3, 128, 8);
      build_frame(1, frames[1], 16, MIX_RAW, 0, 0);
      for (int slot = 2; slot <= 3; slot++) begin
        cursor[slot] = frames[slot].payload_base[ADDR_BITS-1:5];
      end
      for (int n = 0; n < TILES * $size(miss_latency); n++) begin
        build_tile(2, frames[2], 8 * (n % 64), n % 61, TILE_RAW, cursor[2]);
      end
      for (int n = 0; n < TILES * $size(eighth_latency); n++) begin
        build_tile(3, frames[3], n % 128, n / 128, TILE_RAW, cursor[3]);
      end
      for (int slot = 1; slot <= 3; slot++) begin
        program_slot(slot, frames[slot], int'(frames[slot].height));
      end
      warm_lines(0, 1, frames[1]);

      next = 0;
      foreach (cached_latency[i]) begin
        memory_latency = cached_latency[i];
        tiles.delete();
        for (int n = 0; n < TILES; n++) begin
          tiles.push_back(fetch_of(1, next % 16, (next / 16) % 8));
          next++;
        end
        fetch_rate(0, tiles, $sformatf("latency sweep, cached at %0d", memory_latency), per_tile);
        $display("FIGURE cached_rate_at_latency_%0d %0.2f", memory_latency, per_tile);
      end

      next = 0;
      foreach (miss_latency[i]) begin
        memory_latency = miss_latency[i];
        tiles.delete();
        for (int n = 0; n < TILES; n++) begin
          tiles.push_back(fetch_of(2, 8 * (next % 64), next % 61));
          next++;
        end
        fetch_rate(0, tiles, $sformatf("latency sweep, misses at %0d", memory_latency), per_tile);
        $display("FIGURE miss_rate_at_latency_%0d %0.2f", memory_latency, per_tile);
      end

      next = 0;
      foreach (eighth_latency[i]) begin
        memory_latency = eighth_latency[i];
        tiles.delete();
        for (int n = 0; n < TILES; n++) begin
          tiles.push_back(fetch_of(3, next % 128, next / 128));
          next++;
        end
        fetch_rate(0, tiles, $sformatf("latency sweep, one miss in eight at %0d", memory_latency), per_tile);
        $display("FIGURE eighth_miss_rate_at_latency_%0d %0.2f", memory_latency, per_tile);
      end
      memory_latency = MEMORY_LATENCY;
    endtask

    // eight ports at full rate on header misses

    // xorshift, so that the tiles drawn do not depend on the other draws of the run
    function int unsigned next_draw(inout int unsigned state);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // Core k asks for whole constant tiles (8 * banks[k] + 64 * r, n mod 511) of slots[k] for n = 0, 1, 2 and so on,
    // with r drawn from 0 to 7, so that every tile misses on a new header line of its bank and needs no payload. Each
    // core presents its next request as soon as one is taken and takes its rows at once. The rate of each port is
    // taken between the first and the last tile that end inside the window after the warm-up.
    task header_miss_load(string name, int slots[PORTS], int banks[PORTS], int unsigned seed);
      // In clk_fab cycles. The window holds about 470 tiles of a port at full rate, so a cycle lost at either end
      // reads 0.002 and the limit of 16.05 fails a loss of one cycle in 20 tiles.
      localparam int WARM_UP = 2000;
      localparam int WINDOW = 8000;
      frame_t frames[SLOTS];
      beat_address_t cursor[SLOTS];
      bit programmed[SLOTS];
      bit built[longint];
      int unsigned draw[PORTS];
      int next_row[PORTS];
      longint window_from[PORTS];
      longint window_to[PORTS];
      int sent;
      int repeated;
      int reads_before;
      int first;
      int last;
      int tx;
      int ty;
      longint key;
      longint start;
      bit in_window;
      real per_tile;

      memory_latency = 64;
      memory_arready_stall_percent = 0;
      foreach (slots[k]) begin
        ready_mode[k] = READY_ALWAYS;
        send_gap[k] = 0;
        if (!programmed[slots[k]]) begin
          frames[slots[k]] = frame_at(slots[k], 512, 511);
          cursor[slots[k]] = frames[slots[k]].payload_base[ADDR_BITS-1:5];
          program_slot(slots[k], frames[slots[k]], 511);
          programmed[slots[k]] = 1'b1;
        end
        draw[k] = seed ^ (32'h9e37_79b9 * (k + 1));
        next_row[k] = 0;
      end
      sent = 0;
      repeated = 0;
      reads_before = header_reads;

      // each core's queue is kept from running dry until the window closes
      start = fab_cycle;
      in_window = 1'b0;
      while (fab_cycle < start + WARM_UP + WINDOW) begin
        for (int k = 0; k < PORTS; k++) begin
          while (send_queue[k].size() < 2) begin
            tx = 8 * banks[k] + 64 * int'(next_draw(draw[k]) % 8);
            ty = next_row[k] % 511;
            next_row[k]++;
            key = (longint'(slots[k]) << 32) | (longint'(tx) << 16) | longint'(ty);
            if (built.exists(key)) begin
              repeated++;
            end else begin
              build_tile(slots[k], frames[slots[k]], tx, ty, TILE_CONSTANT, cursor[slots[k]]);
              built[key] = 1'b1;
            end
            send(k, full_request(k, slots[k], tx, ty));
            sent++;
          end
        end
        if (!in_window && fab_cycle >= start + WARM_UP) begin
          in_window = 1'b1;
          for (int k = 0; k < PORTS; k++) begin
            window_from[k] = dec_cycle[k];
          end
        end
        wait_fab(1);
      end
      for (int k = 0; k < PORTS; k++) begin
        window_to[k] = dec_cycle[k];
      end
      wait_quiet(name);

      // a tile asked for again may find its line still cached; every other tile is a fill
      note($sformatf("%s: %0d tiles, %0d of them asked for before, %0d header fills", name, sent, repeated,
                     header_reads - reads_before));
      check(header_reads - reads_before >= sent - repeated,
            $sformatf("%s: %0d header fills for %0d tiles, so not every tile missed", name,
                      header_reads - reads_before, sent - repeated));

      for (int k = 0; k < PORTS; k++) begin
        first = -1;
        last = -1;
        foreach (last_row_cycles[k][i]) begin
          if (last_row_cycles[k][i] >= window_from[k] && last_row_cycles[k][i] <= window_to[k]) begin
            if (first < 0) begin
              first = i;
            end
            last = i;
          end
        end
        per_tile = (last > first) ? real'(last_row_cycles[k][last] - last_row_cycles[k][first]) / real'(last - first) :
                                    0.0;
        if (last > first) begin
          note($sformatf("%s: port %0d, %0d tiles in %0d cycles", name, k, last - first,
                         last_row_cycles[k][last] - last_row_cycles[k][first]));
        end
        rate_figure($sformatf("%s_port%0d_cycles_per_tile", name, k), per_tile);
      end
      memory_latency = MEMORY_LATENCY;
    endtask

    // every port in a bank of its own, one slot for all
    task header_rate_own_banks();
      int slots[PORTS];
      int banks[PORTS];
      foreach (slots[k]) begin
        slots[k] = 9;
        banks[k] = k;
      end
      header_miss_load("header_own_banks", slots, banks, 32'h2545_f491);
    endtask

    // every port in bank 5, each in a slot of its own
    task header_rate_one_bank();
      int slots[PORTS];
      int banks[PORTS];
      foreach (slots[k]) begin
        slots[k] = 16 + k;
        banks[k] = 5;
      end
      header_miss_load("header_one_bank", slots, banks, 32'h6c07_8965);
    endtask

    task test_header_rate();
      header_rate_own_banks();
      power_on();
      header_rate_one_bank();
    endtask

    task run(string name);
      power_on();
      case (name)
        "workload": begin
          test_workload();
          power_on();
          test_latency_sweep();
        end
        "tile_rate": begin
          test_tile_rate();
          power_on();
          test_miss_rate();
          power_on();
          test_padding_rate();
        end
        "formats": test_formats();
        "watermark": test_watermark();
        "cache": begin
          test_cache();
          power_on();
          test_header_fairness();
          power_on();
          test_entry_release();
          power_on();
          test_spare_write_back();
          power_on();
          test_stalled_fill_commit();
        end
        "entry_release": test_entry_release();
        "spare_write_back": test_spare_write_back();
        "stalled_fill_commit": test_stalled_fill_commit();
        "registers": test_registers();
        "reset_fabric": test_reset_fabric();
        "reset_port": begin
          test_reset_port();
          power_on();
          test_reset_stopped_clock();
        end
        "reset_apb": begin
          test_reset_apb();
          power_on();
          test_apb_fabric_reset();
        end
        "stall": test_stall();
        "fill_error": begin
          test_fill_error();
          power_on();
          test_header_rate();
        end
        "first_beat": test_first_beat();
        "header_rate": test_header_rate();
        default: fail($sformatf("unknown run %s", name));
      endcase
    endtask

  endclass

endpackage

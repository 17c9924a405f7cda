`timescale 1ps/1ps

module tb_port;
  import rfh_pkg::*;
  import tile_model::*;

  // clocks
  logic clk_fab = 1'b0;
  logic clk_dec = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_dec_n = 1'b0;

  always begin
    #468 clk_fab = 1'b1;
    #469 clk_fab = 1'b0;
  end

  always begin
    #500 clk_dec = 1'b1;
    #500 clk_dec = 1'b0;
  end

  // dut
  logic                   core_req_valid = 1'b0;
  logic                   core_req_ready;
  logic [63:0]            core_req_data = '0;
  logic                   core_pix_valid;
  logic                   core_pix_ready = 1'b1;
  logic [ROW_BITS-1:0]    core_pix_data;
  logic [3:0]             core_pix_row;
  logic [TAG_BITS-1:0]    core_pix_tag;
  logic                   core_pix_last;
  logic                   core_pix_error;
  logic                   hub_ready;
  logic                   hub_grant = 1'b0;
  logic                   hub_hdr_req_valid;
  logic                   hub_hdr_req_ready = 1'b0;
  logic [SLOT_BITS-1:0]   hub_hdr_req_slot;
  logic [TILE_X_BITS-1:0] hub_hdr_req_tx;
  logic [TILE_Y_BITS-1:0] hub_hdr_req_ty;
  logic                   hub_hdr_rsp_valid = 1'b0;
  logic [31:0]            hub_hdr_rsp_header = '0;
  logic [GEN_BITS-1:0]    hub_hdr_rsp_gen = '0;
  logic                   hub_hdr_rsp_error = 1'b0;
  logic                   hub_pay_req_valid;
  logic                   hub_pay_req_ready = 1'b0;
  logic [SLOT_BITS-1:0]   hub_pay_req_slot;
  logic [GEN_BITS-1:0]    hub_pay_req_gen;
  logic [OFFSET_BITS-1:0] hub_pay_req_offset;
  logic [SIZE_BITS-1:0]   hub_pay_req_beats;
  logic                   hub_pay_valid = 1'b0;
  logic [BEAT_BITS-1:0]   hub_pay_data = '0;
  logic                   hub_pay_error = 1'b0;
  bit                     hub_pay_kept = 1'b0;
  logic                   hub_pay_credit;
  logic [3:0]             scan_out;

  rfh_port dut (
    .clk_fab            (clk_fab),
    .rst_fab_n          (rst_fab_n),
    .clk_dec            (clk_dec),
    .rst_dec_n          (rst_dec_n),
    .scan_clk           (1'b0),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out),
    .core_req_valid     (core_req_valid),
    .core_req_ready     (core_req_ready),
    .core_req_data      (core_req_data),
    .core_pix_valid     (core_pix_valid),
    .core_pix_ready     (core_pix_ready),
    .core_pix_data      (core_pix_data),
    .core_pix_row       (core_pix_row),
    .core_pix_tag       (core_pix_tag),
    .core_pix_last      (core_pix_last),
    .core_pix_error     (core_pix_error),
    .hub_ready          (hub_ready),
    .hub_grant          (hub_grant),
    .hub_hdr_req_valid  (hub_hdr_req_valid),
    .hub_hdr_req_ready  (hub_hdr_req_ready),
    .hub_hdr_req_slot   (hub_hdr_req_slot),
    .hub_hdr_req_tx     (hub_hdr_req_tx),
    .hub_hdr_req_ty     (hub_hdr_req_ty),
    .hub_hdr_rsp_valid  (hub_hdr_rsp_valid),
    .hub_hdr_rsp_header (hub_hdr_rsp_header),
    .hub_hdr_rsp_gen    (hub_hdr_rsp_gen),
    .hub_hdr_rsp_error  (hub_hdr_rsp_error),
    .hub_pay_req_valid  (hub_pay_req_valid),
    .hub_pay_req_ready  (hub_pay_req_ready),
    .hub_pay_req_slot   (hub_pay_req_slot),
    .hub_pay_req_gen    (hub_pay_req_gen),
    .hub_pay_req_offset (hub_pay_req_offset),
    .hub_pay_req_beats  (hub_pay_req_beats),
    .hub_pay_valid      (hub_pay_valid),
    .hub_pay_data       (hub_pay_data),
    .hub_pay_error      (hub_pay_error),
    .hub_pay_credit     (hub_pay_credit)
  );

  // tile table, one tile per (slot, tx, ty); payload at (slot, offset)
  tile_t tiles [$];
  int    tile_by_key [bit [22:0]];
  int    tile_by_payload [bit [26:0]];
  int    errors = 0;
  int    rows_checked = 0;

  function automatic int add_tile(input tile_t t);
    int index;
    index = tiles.size();
    t.slot = 5'(index % 32);
    t.tx = 9'(index);
    t.ty = 9'(index / 7);
    t.gen = 17'($urandom);
    if (t.size != 0) begin
      t.offset = 22'(16 * index + 3);
    end
    tiles.push_back(t);
    tile_by_key[{t.slot, t.tx, t.ty}] = index;
    tile_by_payload[{t.slot, t.offset}] = index;
    return index;
  endfunction

  // top stand-in
  int  lookup_latency_min = 3;
  int  lookup_latency_max = 14;
  int  beat_latency = 6;
  int  credit_delay = 0;
  int  miss_every = 0;
  int  miss_latency = 84;
  int  hub_ready_percent = 80;
  int  gap_percent = 20;
  int  fab_cycle = 0;
  int  grant_wait = 0;
  int  credits = 0;
  bit  credit_seen;
  bit [15:0] credit_line = '0;

  typedef struct { int tile; int due; } lookup_t;
  typedef struct { bit [255:0] data; bit error; bit kept; int due; } beat_t;

  lookup_t lookups [$];
  beat_t   beats [$];

  assign credit_seen = credit_line[credit_delay];

  always @(posedge clk_fab) begin
    fab_cycle <= fab_cycle + 1;
    credit_line <= {credit_line[14:0], hub_pay_credit};
    hub_hdr_rsp_valid <= 1'b0;
    hub_pay_valid <= 1'b0;
    hub_hdr_req_ready <= int'($urandom_range(0, 99)) < hub_ready_percent;
    hub_pay_req_ready <= int'($urandom_range(0, 99)) < hub_ready_percent;
    if (!rst_fab_n || !hub_ready) begin
      hub_grant <= 1'b0;
      lookups.delete();
      beats.delete();
      credits <= 0;
      credit_line <= '0;
      grant_wait <= int'($urandom_range(2, 12));
    end else if (!hub_grant) begin
      if (grant_wait == 0) begin
        hub_grant <= 1'b1;
        credits <= STAGE_BEATS;
      end else begin
        grant_wait <= grant_wait - 1;
      end
    end else begin
      automatic int next_credits = credits + int'(credit_seen);
      // lookups
      if (hub_hdr_req_valid && hub_hdr_req_ready) begin
        automatic bit [22:0] key = {hub_hdr_req_slot, hub_hdr_req_tx, hub_hdr_req_ty};
        if (!tile_by_key.exists(key)) begin
          $display("ERROR lookup of unknown tile %h", key);
          errors++;
        end else begin
          automatic int latency = (miss_every != 0 && tile_by_key[key] % miss_every == 0)
                                  ? miss_latency : int'($urandom_range(lookup_latency_min, lookup_latency_max));
          automatic int due = fab_cycle + latency;
          if (lookups.size() != 0 && lookups[$].due >= due) due = lookups[$].due + 1;
          lookups.push_back('{tile: tile_by_key[key], due: due});
        end
      end
      if (lookups.size() != 0 && lookups[0].due <= fab_cycle) begin
        automatic tile_t t = tiles[lookups[0].tile];
        hub_hdr_rsp_valid <= 1'b1;
        hub_hdr_rsp_header <= header_word(t) | {6'($urandom), 26'd0};
        hub_hdr_rsp_gen <= t.gen;
        hub_hdr_rsp_error <= t.lookup_error;
        void'(lookups.pop_front());
      end
      // payload requests
      if (hub_pay_req_valid && hub_pay_req_ready) begin
        automatic bit [26:0] key = {hub_pay_req_slot, hub_pay_req_offset};
        if (!tile_by_payload.exists(key)) begin
          $display("ERROR payload request of unknown tile %h", key);
          errors++;
        end else begin
          automatic tile_t t = tiles[tile_by_payload[key]];
          if (t.gen != hub_pay_req_gen || t.size != hub_pay_req_beats || t.lookup_error || t.size == 0 || t.size > 10) begin
            $display("ERROR payload request %h gen %h beats %0d does not match its header", key, hub_pay_req_gen, hub_pay_req_beats);
            errors++;
          end
          for (int b = 0; b < int'(hub_pay_req_beats); b++) begin
            beats.push_back('{data: beat(t, b), error: t.error_beats[b], kept: b < kept_beats(t),
                              due: fab_cycle + beat_latency});
          end
        end
      end
      // beats, one per credit
      if (beats.size() != 0 && beats[0].due <= fab_cycle && next_credits > 0
          && int'($urandom_range(0, 99)) >= gap_percent) begin
        hub_pay_valid <= 1'b1;
        hub_pay_data <= beats[0].data;
        hub_pay_error <= beats[0].error;
        hub_pay_kept <= beats[0].kept;
        void'(beats.pop_front());
        next_credits--;
      end
      if (next_credits > STAGE_BEATS) begin
        $display("ERROR credit count %0d above the staging size", next_credits);
        errors++;
      end
      credits <= next_credits;
    end
  end

  // padding beats and the beats of a corrupt tile after its first are dropped as they arrive, whatever tile
  // the unpacker is working on, and every other beat is staged
  always @(posedge clk_fab) begin
    if (dut.fab_reset_n && hub_grant && hub_pay_valid && dut.u_staging.dropped == hub_pay_kept) begin
      if (hub_pay_kept) $display("ERROR beat dropped on arrival, it carries stream bits");
      else $display("ERROR beat staged on arrival, it lies past its tile's stream");
      errors++;
    end
  end

  // every beat arrives for a requested payload, and the tracker's size queue never holds more than 14
  int most_outstanding = 0;

  always @(posedge clk_fab) begin
    automatic int outstanding = int'(4'(dut.u_tracker.arrival_write - dut.u_tracker.arrival_read));
    if (outstanding > most_outstanding) most_outstanding = outstanding;
    if (dut.fab_reset_n && hub_grant && hub_pay_valid && outstanding == 0) begin
      $display("ERROR beat arrived with no payload outstanding");
      errors++;
    end
    if (outstanding > 14) begin
      $display("ERROR %0d payloads outstanding", outstanding);
      errors++;
    end
  end

  // the last row of a tile finds all its staged beats, so the next tile follows without a wait
  always @(posedge clk_fab) begin
    if (dut.u_unpacker.row_go && dut.u_unpacker.last_row && dut.u_unpacker.stage_count < dut.u_unpacker.remaining) begin
      $display("ERROR last row with %0d of its %0d beats staged", dut.u_unpacker.stage_count, dut.u_unpacker.remaining);
      errors++;
    end
  end

  // the lookup fields sample the request fifo's output only while the fifo holds a request on clk_fab
  bit [22:0] lookup_fields = '0;
  bit        lookup_fields_open = 1'b0;
  bit        lookup_check_armed = 1'b0;
  int        empty_writes = 0;

  always @(posedge clk_fab) begin
    if (lookup_check_armed && !lookup_fields_open && {hub_hdr_req_slot, hub_hdr_req_tx, hub_hdr_req_ty} != lookup_fields) begin
      $display("ERROR lookup fields changed from %h to %h while the request fifo was empty on clk_fab",
               lookup_fields, {hub_hdr_req_slot, hub_hdr_req_tx, hub_hdr_req_ty});
      errors++;
    end
    lookup_fields <= {hub_hdr_req_slot, hub_hdr_req_tx, hub_hdr_req_ty};
    lookup_fields_open <= dut.request_valid;
    lookup_check_armed <= 1'b1;
  end

  always @(posedge clk_dec) begin
    if (core_req_valid && core_req_ready && dut.u_request_fifo.write_gray == dut.u_request_fifo.read_gray_in_write) begin
      empty_writes++;
    end
  end

  // no lookup or payload request without grant
  always @(posedge clk_fab) begin
    if (hub_ready && !hub_grant && (hub_hdr_req_valid || hub_pay_req_valid)) begin
      $display("ERROR request while hub_grant is low");
      errors++;
    end
  end

  // core side
  typedef struct { bit [63:0] word; int tile; } request_t;
  request_t requests [$];
  row_t     expected [$];
  int       dec_cycle = 0;
  int       ready_percent = 100;
  int       last_times [$];

  always @(posedge clk_dec) begin
    dec_cycle <= dec_cycle + 1;
    if (core_pix_valid && core_pix_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected row %0d tag %h", core_pix_row, core_pix_tag);
        errors++;
      end else begin
        automatic row_t want = expected.pop_front();
        if (want.data !== core_pix_data || want.row !== core_pix_row || want.tag !== core_pix_tag
            || want.last !== core_pix_last || want.error !== core_pix_error) begin
          $display("ERROR row %0d tag %h: got row %0d last %b error %b data %h, want last %b error %b data %h",
                   want.row, want.tag, core_pix_row, core_pix_last, core_pix_error, core_pix_data,
                   want.last, want.error, want.data);
          errors++;
        end
        rows_checked++;
        if (core_pix_last) last_times.push_back(dec_cycle);
      end
    end
  end

  always @(posedge clk_dec) begin
    if (core_req_valid && core_req_ready) begin
      expect_rows(tiles[requests[0].tile], requests[0].word, expected);
      void'(requests.pop_front());
    end
    core_req_valid <= requests.size() != 0;
    if (requests.size() != 0) begin
      core_req_data <= requests[0].word;
    end
    core_pix_ready <= int'($urandom_range(0, 99)) < ready_percent;
  end

  function automatic bit [63:0] request_word(input tile_t t, input int row_first, input int row_last,
                                             input int col_first, input int col_last, input bit [15:0] tag);
    return {9'($urandom), tag, 4'(col_last), 4'(col_first), 4'(row_last), 4'(row_first), t.ty, t.tx, t.slot};
  endfunction

  task automatic send(input int index, input int row_first, input int row_last, input int col_first, input int col_last);
    requests.push_back('{word: request_word(tiles[index], row_first, row_last, col_first, col_last, 16'($urandom)), tile: index});
  endtask

  task automatic send_random(input int index);
    int a;
    int b;
    int c;
    int d;
    a = int'($urandom_range(0, 15));
    b = int'($urandom_range(0, 15));
    c = int'($urandom_range(0, 15));
    d = int'($urandom_range(0, 15));
    if ($urandom_range(0, 3) != 0 && a > b) begin
      int x = a; a = b; b = x;
    end
    if ($urandom_range(0, 3) != 0 && c > d) begin
      int x = c; c = d; d = x;
    end
    send(index, a, b, c, d);
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((requests.size() != 0 || expected.size() != 0 || core_req_valid) && waited < limit) begin
      @(posedge clk_dec);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR not drained: %0d requests and %0d rows left", requests.size(), expected.size());
      errors++;
    end
  endtask

  // a reset edge in the time step of a clk_fab edge races the stand-in against the partition's synchronizers,
  // so it is moved by 1 ps
  task automatic off_fab_edge();
    if (($time - 468) % 937 == 0) #1;
  endtask

  // reset of one domain in mid-traffic; accepted requests are lost
  task automatic pulse_reset(input bit fabric);
    repeat (int'($urandom_range(5, 40))) @(posedge clk_dec);
    #(int'($urandom_range(1, 900)));
    off_fab_edge();
    if (fabric) rst_fab_n = 1'b0;
    else rst_dec_n = 1'b0;
    expected.delete();
    repeat (int'($urandom_range(3, 10))) @(posedge clk_fab);
    #(int'($urandom_range(1, 900)));
    off_fab_edge();
    rst_fab_n = 1'b1;
    rst_dec_n = 1'b1;
  endtask

  int widths [16];
  int index;
  int first_tile;

  initial begin
    #5000;
    rst_fab_n = 1'b1;
    rst_dec_n = 1'b1;

    // single requests, each written while the request fifo is empty
    hub_ready_percent = 100;
    for (int n = 0; n < 8; n++) begin
      index = add_tile(n % 2 == 0 ? encode_raw() : encode_constant(10'($urandom)));
      send(index, 0, 15, 0, 15);
      wait_drained(2000);
      repeat (int'($urandom_range(3, 20))) @(posedge clk_dec);
    end
    hub_ready_percent = 80;
    if (empty_writes < 8) begin
      $display("ERROR only %0d requests were written into an empty request fifo", empty_writes);
      errors++;
    end
    $display("lookup fields done, %0d requests written into an empty fifo, %0d errors", empty_writes, errors);

    // every width, raw, constant and the corrupt cases
    for (int w = 0; w <= 10; w++) begin
      for (int j = 0; j < 16; j++) widths[j] = w;
      index = add_tile(encode_coded(widths, 0));
      send(index, 0, 15, 0, 15);
    end
    for (int n = 0; n < 40; n++) begin
      for (int j = 0; j < 16; j++) widths[j] = int'($urandom_range(0, 10));
      index = add_tile(encode_coded(widths, (n % 5 == 0) ? 9 : 0));
      if (tiles[index].size > 9) tiles[index].size = 9;
      send_random(index);
    end
    index = add_tile(encode_raw());
    send(index, 0, 15, 0, 15);
    index = add_tile(encode_constant(10'h2a5));
    send(index, 0, 15, 0, 15);
    for (int j = 0; j < 16; j++) widths[j] = 5;
    widths[7] = 11;
    index = add_tile(encode_coded(widths, 0));
    send(index, 0, 15, 0, 15);
    for (int j = 0; j < 16; j++) widths[j] = 8;
    index = add_tile(encode_coded(widths, 0));
    tiles[index].size = tiles[index].size - 1;
    tile_by_payload[{tiles[index].slot, tiles[index].offset}] = index;
    send(index, 0, 15, 0, 15);
    for (int j = 0; j < 16; j++) widths[j] = 3;
    index = add_tile(encode_coded(widths, 0));
    tiles[index].size = 4'd12;
    send(index, 0, 15, 0, 15);
    index = add_tile(encode_raw());
    tiles[index].lookup_error = 1'b1;
    send(index, 2, 9, 0, 15);

    // beats past the stream's end, failed ones among them, and a nine-beat tile with a one-beat stream
    for (int n = 0; n < 6; n++) begin
      for (int j = 0; j < 16; j++) widths[j] = int'($urandom_range(0, 4));
      index = add_tile(encode_coded(widths, 2 + n));
      if (tiles[index].size > 9) tiles[index].size = 9;
      begin
        automatic tile_t t = tiles[index];
        t.error_beats[t.size - 1] = 1'b1;
        tiles[index] = t;
      end
      send(index, 0, 15, 0, 15);
    end
    for (int j = 0; j < 16; j++) widths[j] = 0;
    index = add_tile(encode_coded(widths, 8));
    send(index, 0, 15, 0, 15);
    for (int j = 0; j < 16; j++) widths[j] = 8;
    index = add_tile(encode_coded(widths, 0));
    send(index, 0, 15, 0, 15);

    // windows, empty windows included
    index = add_tile(encode_raw());
    send(index, 9, 3, 0, 15);
    send(index, 4, 11, 12, 2);
    send(index, 7, 7, 5, 5);
    send(index, 15, 15, 0, 15);

    // failed beats in mid-tile
    for (int n = 0; n < 12; n++) begin
      for (int j = 0; j < 16; j++) widths[j] = int'($urandom_range(0, 10));
      index = add_tile(n % 3 == 0 ? encode_raw() : encode_coded(widths, 0));
      begin
        automatic int failed = int'($urandom_range(0, int'(tiles[index].size) - 1));
        automatic tile_t t = tiles[index];
        t.error_beats[failed] = 1'b1;
        tiles[index] = t;
      end
      send_random(index);
    end
    wait_drained(20000);
    $display("coverage set done, %0d rows checked, %0d errors", rows_checked, errors);

    // back-pressure on the row port
    ready_percent = 30;
    for (int n = 0; n < 30; n++) begin
      for (int j = 0; j < 16; j++) widths[j] = int'($urandom_range(0, 10));
      index = add_tile(n % 4 == 0 ? encode_raw() : (n % 7 == 0 ? encode_constant(10'($urandom)) : encode_coded(widths, 0)));
      send_random(index);
    end
    wait_drained(40000);
    ready_percent = 100;
    $display("back-pressure done, %0d rows checked, %0d errors", rows_checked, errors);

    // each reset alone in mid-traffic
    for (int round = 0; round < 4; round++) begin
      ready_percent = 60;
      for (int n = 0; n < 20; n++) begin
        for (int j = 0; j < 16; j++) widths[j] = int'($urandom_range(0, 10));
        index = add_tile(n % 3 == 0 ? encode_raw() : encode_coded(widths, 0));
        send_random(index);
      end
      pulse_reset(round % 2 == 0);
      wait_drained(40000);
      $display("reset %s done, %0d rows checked, %0d errors", round % 2 == 0 ? "rst_fab_n" : "rst_dec_n", rows_checked, errors);
    end
    ready_percent = 100;

    // steady state on full tiles
    hub_ready_percent = 100;
    gap_percent = 0;
    lookup_latency_min = 8;
    lookup_latency_max = 8;
    last_times.delete();
    for (int n = 0; n < 40; n++) begin
      for (int j = 0; j < 16; j++) widths[j] = 9 + int'($urandom_range(0, 1));
      index = add_tile(n % 2 == 0 ? encode_raw() : encode_coded(widths, 0));
      send(index, 0, 15, 0, 15);
    end
    wait_drained(20000);
    begin
      real per_tile;
      per_tile = real'(last_times[39] - last_times[9]) / 30.0;
      $display("FIGURE port_cycles_per_tile %0.2f", per_tile);
      if (per_tile > 16.0) begin
        $display("ERROR steady state takes %0.2f clk_dec cycles per tile", per_tile);
        errors++;
      end
    end

    // steady state with the latencies of the full hub: a header miss every 8 tiles, the payload read and
    // the credit loop through the spine, and a quarter of the coded tiles padded past their stream
    lookup_latency_min = 8;
    lookup_latency_max = 8;
    miss_every = 8;
    beat_latency = 80;
    credit_delay = 4;
    last_times.delete();
    for (int n = 0; n < 96; n++) begin
      if (n % 2 == 0) begin
        index = add_tile(encode_raw());
      end else if (n % 8 == 1) begin
        for (int j = 0; j < 16; j++) widths[j] = int'($urandom_range(0, 3));
        index = add_tile(encode_coded(widths, 0));
        tiles[index].size = 4'd9;
      end else begin
        for (int j = 0; j < 16; j++) widths[j] = int'($urandom_range(1, 8));
        index = add_tile(encode_coded(widths, 0));
      end
      send(index, 0, 15, 0, 15);
    end
    wait_drained(40000);
    begin
      real per_tile;
      per_tile = real'(last_times[88] - last_times[24]) / 64.0;
      $display("FIGURE port_cycles_per_tile_hub_latency %0.2f", per_tile);
      if (per_tile > 16.0) begin
        $display("ERROR steady state with the hub's latencies takes %0.2f clk_dec cycles per tile", per_tile);
        errors++;
      end
    end

    // padded and corrupt tiles between tiles that need no beats or all of them, the raw ones with the hub's
    // latencies only; the core side takes a row in every clk_dec cycle at full rate, so a single lost
    // cycle in 32 tiles shows as 16.03
    miss_every = 0;
    for (int pattern = 0; pattern < 6; pattern++) begin
      real per_tile;
      string name;
      if (pattern == 2) continue;
      beat_latency = pattern < 3 ? 6 : 80;
      credit_delay = pattern < 3 ? 0 : 4;
      last_times.delete();
      for (int n = 0; n < 48; n++) begin
        if (n % 2 == 0) begin
          index = add_tile(pattern % 3 == 2 ? encode_raw() : encode_constant(10'($urandom)));
        end else begin
          for (int j = 0; j < 16; j++) widths[j] = j < 12 ? int'($urandom_range(0, 1)) : 0;
          if (pattern % 3 == 1) widths[int'($urandom_range(0, 15))] = int'($urandom_range(11, 15));
          index = add_tile(encode_coded(widths, 0));
          tiles[index].size = pattern % 3 == 2 ? 4'd5 : 4'd9;
        end
        send(index, 0, 15, 0, 15);
      end
      wait_drained(40000);
      name = pattern % 3 == 0 ? "constant_coded9" : (pattern % 3 == 1 ? "constant_corrupt9" : "raw_coded5");
      if (pattern >= 3) name = {name, "_hub_latency"};
      per_tile = real'(last_times[47] - last_times[15]) / 32.0;
      $display("FIGURE port_cycles_per_tile_%s %0.2f", name, per_tile);
      if (per_tile > 16.0) begin
        $display("ERROR %s takes %0.2f clk_dec cycles per tile", name, per_tile);
        errors++;
      end
    end

    $display("%0d rows checked, at most %0d payloads outstanding", rows_checked, most_outstanding);
    if (errors == 0) $display("PASS tb_port");
    else $display("FAIL tb_port: %0d errors", errors);
    $finish;
  end

  initial begin
    #400000000;
    $display("FAIL tb_port: time-out");
    $finish;
  end

endmodule

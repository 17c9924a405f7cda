package rfh_tb_pkg;

  import rfh_pkg::*;
  import rfh_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_MESSAGES = 40;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_STALLED
  } ready_mode_t;

  typedef request_t request_queue_t[$];

  rfh_hub_model hub;

  int errors = 0;
  int checks = 0;

  // per port
  request_t send_queue[PORTS][$];
  int send_gap[PORTS] = '{default: 0};
  row_t expected_rows[PORTS][$];
  // rows of a tile whose payload request may meet a commit of its slot: normal, or all error rows
  bit either_rows[PORTS][$];
  bit expect_either[PORTS] = '{default: 1'b0};
  int either_error_tiles[PORTS] = '{default: 0};
  burst_t expected_bursts[PORTS][$];
  burst_t stale_bursts[PORTS][$];
  bit auto_expect[PORTS] = '{default: 1'b1};
  ready_mode_t ready_mode[PORTS] = '{default: READY_ALWAYS};
  int requests_accepted[PORTS] = '{default: 0};
  int rows_received[PORTS] = '{default: 0};
  int rows_unexpected[PORTS] = '{default: 0};
  int tiles_received[PORTS] = '{default: 0};
  longint last_row_cycles[PORTS][$];
  realtime accepted_at[int];
  realtime first_row_at[int];
  bit presenting[PORTS] = '{default: 1'b0};

  // clocks and resets, which the testbench module drives from these
  real fab_period = 0.937;
  real pclk_period = 10.0;
  real dec_period[PORTS] = '{default: 1.0};
  // a stopped core clock stays low and starts again on its own grid
  bit dec_stopped[PORTS] = '{default: 1'b0};
  bit clocks_started = 1'b0;
  // resets asserted from time 0, so that nothing is checked before the first reset has acted
  logic fab_reset_level = 1'b0;
  logic apb_reset_level = 1'b0;
  logic [PORTS-1:0] dec_reset_level = '0;

  // a class task's write of a level is not carried into the nets until some later event, so every write is announced
  event reset_levels_changed;
  longint fab_cycle = 0;
  longint pclk_cycle = 0;
  longint dec_cycle[PORTS] = '{default: 0};
  logic irq_level;
  bit irq_known = 1'b0;

  // AXI monitor
  int header_reads = 0;
  int header_beats = 0;
  int line_reads[beat_address_t];
  int payload_reads = 0;
  int payload_beats_read[PORTS] = '{default: 0};
  int boundary_reads = 0;
  int failed_beats_seen = 0;
  longint beats_accepted = 0;
  bit busy_window = 1'b0;
  longint busy_cycles = 0;
  longint busy_beats = 0;
  // payload reads in order, each with the fewest reads that any port still expects after it
  bit record_reads = 1'b0;
  int read_order[$];
  int read_least_left[$];

  // completion messages
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [COUNT_BITS-1:0] row;
    logic [GEN_BITS-1:0] generation;
  } completion_t;

  completion_t completion_queue[$];
  bit completion_busy = 1'b0;
  int completions_sent = 0;
  int completion_errors = 0;

  // APB requester
  typedef struct packed {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_command_t;

  apb_command_t apb_queue[$];
  int apb_state = 0;
  int apb_tickets = 0;
  int apb_completed = 0;
  int apb_abandoned = 0;
  logic [31:0] apb_results[int];
  bit apb_was_abandoned[int];

  int next_tag[PORTS] = '{default: 0};

  // slots whose count a commit may lower under traffic, where the watermark check is left out
  bit volatile_slot[SLOTS] = '{default: 1'b0};

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_MESSAGES) begin
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic request_t make_request(int slot, int tx, int ty, int row_first, int row_last, int col_first,
                                            int col_last, int tag);
    request_t request;
    request = '0;
    request.slot = SLOT_BITS'(slot);
    request.tx = TILE_X_BITS'(tx);
    request.ty = TILE_Y_BITS'(ty);
    request.row_first = 4'(row_first);
    request.row_last = 4'(row_last);
    request.col_first = 4'(col_first);
    request.col_last = 4'(col_last);
    request.tag = TAG_BITS'(tag);
    return request;
  endfunction

  function automatic string request_text(request_t request);
    return $sformatf("slot %0d tile (%0d,%0d) rows %0d..%0d cols %0d..%0d tag %h", request.slot, request.tx,
                     request.ty, request.row_first, request.row_last, request.col_first, request.col_last,
                     request.tag);
  endfunction

  function automatic void push_row(int port, row_t row, bit either);
    expected_rows[port].push_back(row);
    either_rows[port].push_back(either);
  endfunction

  // what an accepted request is expected to return and read; a request that may meet a commit of its slot
  // may also read nothing, so its reads go with those that may or may not be issued
  function automatic void expect_request(int port, request_t request);
    row_queue_t rows;
    burst_queue_t bursts;
    rows = hub.request_rows(request);
    bursts = hub.request_bursts(request);
    foreach (rows[i]) begin
      push_row(port, rows[i], expect_either[port]);
    end
    foreach (bursts[i]) begin
      if (expect_either[port]) begin
        stale_bursts[port].push_back(bursts[i]);
      end else begin
        expected_bursts[port].push_back(bursts[i]);
      end
    end
  endfunction

  // a port reset loses its accepted requests; reads already in the hub may still be issued
  function automatic void port_reset(int port);
    expected_rows[port].delete();
    either_rows[port].delete();
    foreach (expected_bursts[port][i]) begin
      stale_bursts[port].push_back(expected_bursts[port][i]);
    end
    expected_bursts[port].delete();
  endfunction

  function automatic void fabric_reset();
    for (int port = 0; port < PORTS; port++) begin
      expected_rows[port].delete();
      either_rows[port].delete();
      expected_bursts[port].delete();
      stale_bursts[port].delete();
    end
    hub.reset();
  endfunction

  function automatic int pending_rows();
    int total;
    total = 0;
    for (int port = 0; port < PORTS; port++) begin
      total += expected_rows[port].size();
    end
    return total;
  endfunction

  function automatic bit port_idle(int port);
    return send_queue[port].size() == 0 && !presenting[port] && expected_rows[port].size() == 0;
  endfunction

  // frames in memory

  typedef enum int {
    TILE_CONSTANT,
    TILE_RAW,
    TILE_CODED,
    TILE_CODED_FOCUS,
    TILE_CODED_EDGE,
    TILE_CORRUPT_WIDTH,
    TILE_CORRUPT_LENGTH,
    TILE_CORRUPT_SIZE,
    TILE_KINDS
  } tile_kind_t;

  typedef enum int {
    MIX_WORKLOAD,
    MIX_STREAM,
    MIX_FORMATS,
    MIX_RAW,
    MIX_CONSTANT
  } mix_t;

  typedef struct packed {
    logic [ADDR_BITS-1:0] header_base;
    logic [ADDR_BITS-1:0] payload_base;
    logic [PITCH_BITS-1:0] pitch;
    logic [COUNT_BITS-1:0] height;
  } frame_t;

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [TILE_Y_BITS-1:0] ty;
  } owner_t;

  typedef owner_t owner_queue_t[$];

  owner_t header_owners[beat_address_t][$];
  owner_t payload_owners[beat_address_t][$];
  int kinds_built[TILE_KINDS] = '{default: 0};
  int widths_built[16] = '{default: 0};
  int split_tiles = 0;
  int failed_beats = 0;
  int tiles_built = 0;

  function automatic widths_t random_widths(int limit);
    widths_t widths;
    int total;
    int j;
    total = 0;
    for (int i = 0; i < tile_side; i++) begin
      widths[i] = 4'($urandom_range(limit));
      total += int'(widths[i]);
    end
    while (total > 140) begin
      j = int'($urandom_range(15));
      if (widths[j] > 0) begin
        widths[j]--;
        total--;
      end
    end
    return widths;
  endfunction

  // widths that add up to exactly total, each at most 10
  function automatic widths_t widths_with_sum(int total);
    widths_t widths;
    int j;
    widths = '0;
    while (total > 0) begin
      j = int'($urandom_range(15));
      if (widths[j] < 10) begin
        widths[j]++;
        total--;
      end
    end
    return widths;
  endfunction

  function automatic widths_t focus_widths(int focus);
    widths_t widths;
    int others;
    int j;
    if (focus <= 8) begin
      for (int i = 0; i < tile_side; i++) begin
        widths[i] = 4'(focus);
      end
      return widths;
    end
    for (int i = 0; i < tile_side; i++) begin
      widths[i] = 4'(focus);
    end
    others = (focus == 9) ? 1 : 2;
    j = int'($urandom_range(15));
    for (int n = 0; n < others; n++) begin
      widths[(j + n) % 16] = (focus == 9) ? 4'd5 : 4'd0;
    end
    return widths;
  endfunction

  function automatic tile_kind_t choose_kind(mix_t mix, int index);
    int pick;
    pick = int'($urandom_range(99));
    case (mix)
      MIX_STREAM: return (pick < 50) ? TILE_RAW : TILE_CODED;
      MIX_RAW: return TILE_RAW;
      MIX_CONSTANT: return TILE_CONSTANT;
      MIX_WORKLOAD: begin
        if (pick < 10) return TILE_CONSTANT;
        if (pick < 55) return TILE_RAW;
        return TILE_CODED;
      end
      default: begin
        if (pick < 8) return TILE_CONSTANT;
        if (pick < 22) return TILE_RAW;
        if (pick < 40) return TILE_CODED;
        if (pick < 66) return TILE_CODED_FOCUS;
        if (pick < 76) return TILE_CODED_EDGE;
        if (pick < 84) return TILE_CORRUPT_WIDTH;
        if (pick < 92) return TILE_CORRUPT_LENGTH;
        return TILE_CORRUPT_SIZE;
      end
    endcase
  endfunction

  function automatic stream_t random_stream();
    stream_t stream;
    for (int i = 0; i < STREAM_BITS / 32; i++) begin
      stream[32 * i +: 32] = $urandom;
    end
    return stream;
  endfunction

  // places a payload, now and then across a 4 KB boundary, and returns its first beat
  function automatic beat_address_t place_payload(ref beat_address_t cursor, int beats, int split_percent);
    beat_address_t first;
    int room;
    cursor += beat_address_t'($urandom_range(2));
    if (beats >= 2 && int'($urandom_range(99)) < split_percent) begin
      room = BEATS_PER_4KB - int'(cursor[6:0]);
      cursor += beat_address_t'(room - int'($urandom_range(beats - 1, 1)));
    end
    first = cursor;
    if (int'(first[6:0]) + beats > BEATS_PER_4KB) begin
      split_tiles++;
    end
    cursor += beat_address_t'(beats);
    return first;
  endfunction

  function automatic header_t make_tile(tile_kind_t kind, int index, frame_t frame, ref beat_address_t cursor,
                                        input int split_percent, input int fail_percent, input owner_t owner);
    header_t header;
    tile_samples_t samples;
    tile_samples_t decoded;
    logic [15:0] row_error;
    stream_t stream;
    stream_t garbage;
    widths_t widths;
    beat_address_t first;
    int bits;
    int beats;
    int total;
    int fail_beat;
    bit ok;

    header = '0;
    header.reserved = 6'($urandom);
    garbage = random_stream();
    kinds_built[kind]++;
    tiles_built++;

    case (kind)
      TILE_CONSTANT: begin
        header.size = SIZE_CONSTANT;
        header.offset = OFFSET_BITS'($urandom);
        return header;
      end
      TILE_CORRUPT_SIZE: begin
        header.size = 4'($urandom_range(15, 11));
        header.offset = OFFSET_BITS'($urandom_range(1000));
        return header;
      end
      TILE_RAW: begin
        samples = random_raw_samples();
        stream = encode_raw(samples);
        beats = SIZE_RAW;
      end
      TILE_CORRUPT_WIDTH: begin
        widths = random_widths(10);
        widths[$urandom_range(15)] = 4'($urandom_range(15, 11));
        stream = garbage;
        stream[63:0] = widths;
        beats = int'($urandom_range(CODED_MAX_BEATS, 1));
      end
      TILE_CORRUPT_LENGTH: begin
        beats = int'($urandom_range(CODED_MAX_BEATS - 1, 1));
        widths = widths_with_sum(16 * beats - 4 + int'($urandom_range(8, 1)));
        samples = random_coded_samples(widths, 20);
        ok = encode_coded(samples, widths, stream, bits);
        check(ok, "bench: corrupt-length tile did not encode");
      end
      default: begin
        if (kind == TILE_CODED_FOCUS) begin
          widths = focus_widths(index % 11);
        end else if (kind == TILE_CODED_EDGE) begin
          widths = widths_with_sum(16 * int'($urandom_range(CODED_MAX_BEATS, 1)) - 4);
        end else begin
          widths = random_widths(int'($urandom_range(10, 2)));
        end
        samples = random_coded_samples(widths, 20);
        ok = encode_coded(samples, widths, stream, bits);
        check(ok, "bench: coded tile did not encode");
        beats = beats_for_bits(bits);
        if (beats == 0) begin
          beats = 1;
        end
        if (kind == TILE_CODED && beats < CODED_MAX_BEATS && $urandom_range(3) == 0) begin
          beats += int'($urandom_range(CODED_MAX_BEATS - beats, 1));
        end
        for (int b = bits; b < 256 * beats; b++) begin
          stream[b] = garbage[b];
        end
        for (int j = 0; j < tile_side; j++) begin
          widths_built[widths[j]]++;
        end
      end
    endcase

    first = place_payload(cursor, beats, split_percent);
    header.size = SIZE_BITS'(beats);
    header.offset = OFFSET_BITS'(first - frame.payload_base[ADDR_BITS-1:5]);
    memory_write_stream(first, stream, beats);
    for (int i = 0; i < beats; i++) begin
      payload_owners[first + beat_address_t'(i)].push_back(owner);
    end

    // the decoder must give back what was encoded
    if (kind == TILE_RAW || kind == TILE_CODED || kind == TILE_CODED_FOCUS || kind == TILE_CODED_EDGE) begin
      decode_tile(header, stream, '0, decoded, row_error);
      check(decoded === samples && row_error == '0, $sformatf("model: tile of kind %0d decodes differently", kind));
    end else begin
      decode_tile(header, stream, '0, decoded, row_error);
      check(row_error == '1, $sformatf("model: corrupt tile of kind %0d decodes as valid", kind));
    end

    // a failed beat, never beat 0 of a coded tile, which the first_beat run covers
    if (int'($urandom_range(99)) < fail_percent) begin
      if (kind == TILE_RAW) begin
        fail_beat = int'($urandom_range(SIZE_RAW - 1));
      end else if (beats >= 2) begin
        fail_beat = int'($urandom_range(beats - 1, 1));
      end else begin
        fail_beat = -1;
      end
      if (fail_beat >= 0) begin
        memory_set_fail(first + beat_address_t'(fail_beat), 1'b1);
        failed_beats++;
      end
    end
    return header;
  endfunction

  function automatic logic [ADDR_BITS-1:0] tile_header_address(frame_t frame, int tx, int ty);
    return frame.header_base + ADDR_BITS'(32) * ADDR_BITS'(frame.pitch) * ADDR_BITS'(ty) + ADDR_BITS'(4 * tx);
  endfunction

  // writes a frame of columns x height tiles; owner_slot is the slot that will point at it
  function automatic void build_frame(int owner_slot, frame_t frame, int columns, mix_t mix, int split_percent,
                                      int fail_percent);
    beat_address_t cursor;
    logic [ADDR_BITS-1:0] address;
    header_t header;
    owner_t owner;
    int index;
    cursor = frame.payload_base[ADDR_BITS-1:5];
    index = 0;
    for (int ty = 0; ty < int'(frame.height); ty++) begin
      for (int tx = 0; tx < columns; tx++) begin
        owner.slot = SLOT_BITS'(owner_slot);
        owner.ty = TILE_Y_BITS'(ty);
        header = make_tile(choose_kind(mix, index), index, frame, cursor, split_percent, fail_percent, owner);
        address = tile_header_address(frame, tx, ty);
        memory_write_word(address, header);
        if (tx % 8 == 0) begin
          header_owners[address[ADDR_BITS-1:5]].push_back(owner);
        end
        index++;
      end
    end
  endfunction

  // one tile of a frame whose other tiles are left unwritten, which reads them as constant tiles of value 0
  function automatic void build_tile(int owner_slot, frame_t frame, int tx, int ty, tile_kind_t kind,
                                     inout beat_address_t cursor);
    logic [ADDR_BITS-1:0] address;
    owner_t owner;
    owner.slot = SLOT_BITS'(owner_slot);
    owner.ty = TILE_Y_BITS'(ty);
    address = tile_header_address(frame, tx, ty);
    memory_write_word(address, make_tile(kind, tx, frame, cursor, 0, 0, owner));
    header_owners[address[ADDR_BITS-1:5]].push_back(owner);
  endfunction

  // a coded tile whose first beat comes back failed; zero widths in the top band leave rows 0 to 3 without bits
  function automatic void build_failed_coded_tile(int owner_slot, frame_t frame, int tx, int ty, bit empty_top,
                                                  inout beat_address_t cursor);
    logic [ADDR_BITS-1:0] address;
    header_t header;
    tile_samples_t samples;
    stream_t stream;
    widths_t widths;
    beat_address_t first;
    owner_t owner;
    int bits;
    int beats;
    int split_percent;
    bit ok;
    owner.slot = SLOT_BITS'(owner_slot);
    owner.ty = TILE_Y_BITS'(ty);
    widths = widths_with_sum(int'($urandom_range(100, 40)));
    if (empty_top) begin
      widths[3:0] = '0;
      widths[4 + int'($urandom_range(11))] = 4'd9;
    end
    samples = random_coded_samples(widths, 20);
    ok = encode_coded(samples, widths, stream, bits);
    check(ok, "bench: coded tile did not encode");
    beats = beats_for_bits(bits);
    split_percent = 0;
    first = place_payload(cursor, beats, split_percent);
    header = '0;
    header.size = SIZE_BITS'(beats);
    header.offset = OFFSET_BITS'(first - frame.payload_base[ADDR_BITS-1:5]);
    memory_write_stream(first, stream, beats);
    memory_set_fail(first, 1'b1);
    for (int i = 0; i < beats; i++) begin
      payload_owners[first + beat_address_t'(i)].push_back(owner);
    end
    address = tile_header_address(frame, tx, ty);
    memory_write_word(address, header);
    header_owners[address[ADDR_BITS-1:5]].push_back(owner);
    failed_beats++;
  endfunction

  // a coded tile whose stream ends in its first beat, by default of the largest coded size, so that every other
  // beat is padding
  function automatic void build_padded_tile(int owner_slot, frame_t frame, int tx, int ty,
                                             inout beat_address_t cursor, input int size = CODED_MAX_BEATS);
    logic [ADDR_BITS-1:0] address;
    header_t header;
    tile_samples_t samples;
    stream_t stream;
    stream_t garbage;
    widths_t widths;
    beat_address_t first;
    owner_t owner;
    int bits;
    int beats;
    int split_percent;
    bit ok;
    owner.slot = SLOT_BITS'(owner_slot);
    owner.ty = TILE_Y_BITS'(ty);
    widths = widths_with_sum(int'($urandom_range(12)));
    samples = random_coded_samples(widths, 20);
    ok = encode_coded(samples, widths, stream, bits);
    check(ok && beats_for_bits(bits) <= 1, "bench: padded tile did not encode into one beat");
    garbage = random_stream();
    for (int b = bits; b < 256 * size; b++) begin
      stream[b] = garbage[b];
    end
    beats = size;
    split_percent = 0;
    first = place_payload(cursor, beats, split_percent);
    header = '0;
    header.size = SIZE_BITS'(size);
    header.offset = OFFSET_BITS'(first - frame.payload_base[ADDR_BITS-1:5]);
    memory_write_stream(first, stream, size);
    for (int i = 0; i < size; i++) begin
      payload_owners[first + beat_address_t'(i)].push_back(owner);
    end
    address = tile_header_address(frame, tx, ty);
    memory_write_word(address, header);
    if (tx % 8 == 0) begin
      header_owners[address[ADDR_BITS-1:5]].push_back(owner);
    end
  endfunction

  function automatic void complete_row(int slot, int row);
    completion_queue.push_back('{slot: SLOT_BITS'(slot), row: COUNT_BITS'(row), generation: hub.slots[slot].generation});
  endfunction

  function automatic bit all_quiet();
    for (int port = 0; port < PORTS; port++) begin
      if (!port_idle(port)) begin
        return 1'b0;
      end
    end
    return completion_queue.size() == 0 && !completion_busy && apb_queue.size() == 0 && apb_state == 0 &&
           memory_outstanding() == 0;
  endfunction

  function automatic void report_state();
    for (int port = 0; port < PORTS; port++) begin
      note($sformatf("port %0d: to send %0d, presenting %0d, rows expected %0d, reads expected %0d, accepted %0d, rows %0d",
                     port, send_queue[port].size(), presenting[port], expected_rows[port].size(),
                     expected_bursts[port].size(), requests_accepted[port], rows_received[port]));
    end
    note($sformatf("memory: bursts outstanding %0d, completions queued %0d, APB state %0d", memory_outstanding(),
                   completion_queue.size(), apb_state));
  endfunction

  function automatic void finish_run();
    for (int port = 0; port < PORTS; port++) begin
      check(expected_rows[port].size() == 0, $sformatf("port %0d: %0d rows never returned", port,
                                                       expected_rows[port].size()));
      check(expected_bursts[port].size() == 0, $sformatf("AXI: %0d payload reads of port %0d never issued",
                                                         expected_bursts[port].size(), port));
    end
    check(checks > 100, "bench: too few checks made");
    $display("[%0.3f ns] %0d checks, %0d errors", $realtime, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // requests

  function automatic request_t window_request(int port, int slot, int tx, int ty, int row_first, int row_last,
                                              int col_first, int col_last);
    next_tag[port]++;
    return make_request(slot, tx, ty, row_first, row_last, col_first, col_last,
                        (port << 13) | (next_tag[port] & 16'h1fff));
  endfunction

  function automatic request_t full_request(int port, int slot, int tx, int ty);
    return window_request(port, slot, tx, ty, 0, 15, 0, 15);
  endfunction

  function automatic request_t random_request(int port, int slot, int tx, int ty);
    int row_first;
    int row_last;
    int col_first;
    int col_last;
    row_first = int'($urandom_range(15));
    row_last = int'($urandom_range(15));
    col_first = int'($urandom_range(15));
    col_last = int'($urandom_range(15));
    if ($urandom_range(3) == 0) begin
      row_first = 0;
      row_last = 15;
    end
    if ($urandom_range(3) == 0) begin
      col_first = 0;
      col_last = 15;
    end
    return window_request(port, slot, tx, ty, row_first, row_last, col_first, col_last);
  endfunction

  function automatic void send(int port, request_t request);
    send_queue[port].push_back(request);
  endfunction

  function automatic void stream_port(int port, int slot, int columns, int height, int count, int first);
    int index;
    for (int n = 0; n < count; n++) begin
      index = (first + n) % (columns * height);
      send(port, full_request(port, slot, index % columns, index / columns));
    end
  endfunction

  function automatic frame_t frame_at(int index, int columns, int height);
    frame_t frame;
    frame.header_base = 40'h12_0000_0000 + ADDR_BITS'(index) * 40'h40_0000 + ADDR_BITS'(32 * 3 * index);
    frame.payload_base = 40'h56_0000_0000 + ADDR_BITS'(index) * 40'h400_0000 + ADDR_BITS'(32 * (7 * index + 1));
    frame.pitch = PITCH_BITS'((columns + 7) / 8 + index % 3);
    frame.height = COUNT_BITS'(height);
    return frame;
  endfunction

  function automatic int reads_of(frame_t frame, int tx, int ty);
    beat_address_t line;
    line = tile_header_address(frame, tx, ty) >> 5;
    return line_reads.exists(line) ? line_reads[line] : 0;
  endfunction

endpackage

package rfh_model_pkg;

  import rfh_pkg::*;

  // the memory model's read latency in clk_fab cycles, from AR acceptance to the first beat
  localparam int MEMORY_LATENCY = 64;

  localparam int STREAM_BEATS = 10;
  localparam int STREAM_BITS = 256 * STREAM_BEATS;
  localparam int WIDTH_HEADER_BITS = 64;
  localparam int CODED_MAX_BEATS = 9;
  localparam int BEATS_PER_4KB = 128;
  localparam int CACHE_LINES = 512;

  // tile loops run to a variable bound so that the simulator does not unroll them into very long code
  int tile_side = 16;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // register map
  localparam logic [11:0] REG_STAGE_HEADER_BASE_LO = 12'h000;
  localparam logic [11:0] REG_STAGE_HEADER_BASE_HI = 12'h004;
  localparam logic [11:0] REG_STAGE_PAYLOAD_BASE_LO = 12'h008;
  localparam logic [11:0] REG_STAGE_PAYLOAD_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_STAGE_PITCH = 12'h010;
  localparam logic [11:0] REG_STAGE_HEIGHT = 12'h014;
  localparam logic [11:0] REG_STAGE_COUNT = 12'h018;
  localparam logic [11:0] REG_COMMIT = 12'h01C;
  localparam logic [11:0] REG_ERROR = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h028;
  localparam logic [11:0] REG_SLOT_COUNT = 12'h080;
  localparam logic [11:0] REG_SLOT_GENERATION = 12'h100;
  localparam logic [11:0] REG_SLOT_WINDOW = 12'h180;

  typedef logic [15:0][SAMPLE_BITS-1:0] row_samples_t;
  typedef row_samples_t [15:0] tile_samples_t;
  typedef logic [15:0][3:0] widths_t;
  typedef logic [STREAM_BITS-1:0] stream_t;
  typedef logic [ADDR_BITS-6:0] beat_address_t;

  typedef struct packed {
    logic [8:0] reserved;
    logic [TAG_BITS-1:0] tag;
    logic [3:0] col_last;
    logic [3:0] col_first;
    logic [3:0] row_last;
    logic [3:0] row_first;
    logic [TILE_Y_BITS-1:0] ty;
    logic [TILE_X_BITS-1:0] tx;
    logic [SLOT_BITS-1:0] slot;
  } request_t;

  typedef struct packed {
    logic [5:0] reserved;
    logic [SIZE_BITS-1:0] size;
    logic [OFFSET_BITS-1:0] offset;
  } header_t;

  // a returned row, with the tile it belongs to for the watermark check
  typedef struct packed {
    logic [ROW_BITS-1:0] data;
    logic [3:0] row;
    logic [TAG_BITS-1:0] tag;
    logic last;
    logic error;
    logic [SLOT_BITS-1:0] slot;
    logic [TILE_Y_BITS-1:0] ty;
  } row_t;

  typedef struct packed {
    beat_address_t beat;
    logic [7:0] length;
  } burst_t;

  typedef struct packed {
    logic [ADDR_BITS-1:0] header_base;
    logic [ADDR_BITS-1:0] payload_base;
    logic [PITCH_BITS-1:0] pitch;
    logic [COUNT_BITS-1:0] height;
    logic [COUNT_BITS-1:0] count;
    logic [WINDOW_ROWS-1:0] window;
    logic [GEN_BITS-1:0] generation;
  } slot_t;

  typedef row_t row_queue_t[$];
  typedef burst_t burst_queue_t[$];

  // memory image, one 32-byte beat per entry; absent beats read 0
  logic [BEAT_BITS-1:0] memory_beats [beat_address_t];
  bit memory_fails [beat_address_t];

  // read channel state of the AXI memory model, shared with the testbench
  bit memory_hold[16] = '{default: 1'b0};
  int memory_arready_stall_percent = 0;
  // read latency of bursts accepted from now on; +memory_latency=N sets it at the start
  int memory_latency = MEMORY_LATENCY;
  int memory_outstanding_bursts[16] = '{default: 0};

  function automatic int memory_outstanding();
    int total;
    total = 0;
    foreach (memory_outstanding_bursts[i]) begin
      total += memory_outstanding_bursts[i];
    end
    return total;
  endfunction

  function automatic void memory_clear();
    memory_beats.delete();
    memory_fails.delete();
  endfunction

  function automatic logic [BEAT_BITS-1:0] memory_read(beat_address_t beat);
    if (memory_beats.exists(beat)) begin
      return memory_beats[beat];
    end
    return '0;
  endfunction

  function automatic bit memory_written(beat_address_t beat);
    return memory_beats.exists(beat);
  endfunction

  function automatic bit memory_failed(beat_address_t beat);
    if (memory_fails.exists(beat)) begin
      return memory_fails[beat];
    end
    return 1'b0;
  endfunction

  function automatic void memory_write(beat_address_t beat, logic [BEAT_BITS-1:0] data);
    memory_beats[beat] = data;
  endfunction

  function automatic void memory_write_word(logic [ADDR_BITS-1:0] address, logic [31:0] word);
    logic [BEAT_BITS-1:0] line;
    line = memory_read(address[ADDR_BITS-1:5]);
    line[32 * address[4:2] +: 32] = word;
    memory_beats[address[ADDR_BITS-1:5]] = line;
  endfunction

  function automatic logic [31:0] memory_read_word(logic [ADDR_BITS-1:0] address);
    logic [BEAT_BITS-1:0] line;
    line = memory_read(address[ADDR_BITS-1:5]);
    return line[32 * address[4:2] +: 32];
  endfunction

  function automatic void memory_write_stream(beat_address_t first, stream_t stream, int beats);
    for (int i = 0; i < beats; i++) begin
      memory_write(first + beat_address_t'(i), stream[256 * i +: 256]);
    end
  endfunction

  function automatic void memory_set_fail(beat_address_t beat, bit fail);
    memory_fails[beat] = fail;
  endfunction

  // tile format

  function automatic int row_band_bits(widths_t widths, int row);
    int band;
    band = row / 4;
    return 4 * (int'(widths[4 * band]) + int'(widths[4 * band + 1]) + int'(widths[4 * band + 2]) +
                int'(widths[4 * band + 3]));
  endfunction

  function automatic int coded_stream_bits(widths_t widths);
    int total;
    total = 0;
    for (int j = 0; j < tile_side; j++) begin
      total += int'(widths[j]);
    end
    return WIDTH_HEADER_BITS + 16 * total;
  endfunction

  function automatic bit residual_fits(int residual, int width);
    if (width == 0) begin
      return residual == 0;
    end
    return residual >= -(1 << (width - 1)) && residual < (1 << (width - 1));
  endfunction

  // residual in -512..511 that takes upper onto lower modulo 1024
  function automatic int residual_between(logic [9:0] upper, logic [9:0] lower);
    int difference;
    difference = (int'(lower) - int'(upper)) & 1023;
    if (difference >= 512) begin
      difference -= 1024;
    end
    return difference;
  endfunction

  function automatic stream_t encode_raw(tile_samples_t samples);
    stream_t stream;
    stream = '0;
    for (int r = 0; r < tile_side; r++) begin
      for (int c = 0; c < tile_side; c++) begin
        stream[10 * (16 * r + c) +: 10] = samples[r][c];
      end
    end
    return stream;
  endfunction

  // returns 0 when a residual does not fit its sub-block's width or a width exceeds 10
  function automatic bit encode_coded(tile_samples_t samples, widths_t widths, output stream_t stream,
                                      output int bits);
    int position;
    int residual;
    int width;
    logic [9:0] above;
    stream = '0;
    bits = coded_stream_bits(widths);
    for (int j = 0; j < tile_side; j++) begin
      stream[4 * j +: 4] = widths[j];
      if (widths[j] > 10) begin
        return 1'b0;
      end
    end
    if (bits > STREAM_BITS) begin
      return 1'b0;
    end
    position = WIDTH_HEADER_BITS;
    for (int r = 0; r < tile_side; r++) begin
      for (int c = 0; c < tile_side; c++) begin
        above = (r == 0) ? 10'd0 : samples[r - 1][c];
        residual = residual_between(above, samples[r][c]);
        width = int'(widths[4 * (r / 4) + c / 4]);
        if (!residual_fits(residual, width)) begin
          return 1'b0;
        end
        for (int b = 0; b < width; b++) begin
          stream[position + b] = residual[b];
        end
        position += width;
      end
    end
    return 1'b1;
  endfunction

  // a coded tile of random residuals that fit the given widths (each at most 10)
  function automatic tile_samples_t random_coded_samples(widths_t widths, int extreme_percent);
    tile_samples_t samples;
    int width;
    int residual;
    int pick;
    logic [9:0] above;
    for (int r = 0; r < tile_side; r++) begin
      for (int c = 0; c < tile_side; c++) begin
        width = int'(widths[4 * (r / 4) + c / 4]);
        if (width == 0) begin
          residual = 0;
        end else begin
          pick = int'($urandom_range(99));
          if (pick < extreme_percent / 2) begin
            residual = -(1 << (width - 1));
          end else if (pick < extreme_percent) begin
            residual = (1 << (width - 1)) - 1;
          end else begin
            residual = int'($urandom_range((1 << width) - 1)) - (1 << (width - 1));
          end
        end
        above = (r == 0) ? 10'd0 : samples[r - 1][c];
        samples[r][c] = 10'(int'(above) + residual);
      end
    end
    return samples;
  endfunction

  function automatic tile_samples_t random_raw_samples();
    tile_samples_t samples;
    for (int r = 0; r < tile_side; r++) begin
      for (int c = 0; c < tile_side; c++) begin
        samples[r][c] = 10'($urandom);
      end
    end
    return samples;
  endfunction

  function automatic int beats_for_bits(int bits);
    return (bits + 255) / 256;
  endfunction

  // first stream bit and bit count of each row of a raw or coded tile
  function automatic void row_spans(header_t header, stream_t stream, output int start[16], output int bits[16]);
    widths_t widths;
    int position;
    widths = stream[63:0];
    position = WIDTH_HEADER_BITS;
    for (int r = 0; r < tile_side; r++) begin
      if (header.size == SIZE_RAW) begin
        start[r] = 160 * r;
        bits[r] = 160;
      end else begin
        start[r] = position;
        bits[r] = row_band_bits(widths, r);
        position += bits[r];
      end
    end
  endfunction

  function automatic bit coded_corrupt(header_t header, stream_t stream);
    widths_t widths;
    widths = stream[63:0];
    for (int j = 0; j < tile_side; j++) begin
      if (widths[j] > 10) begin
        return 1'b1;
      end
    end
    return coded_stream_bits(widths) > 256 * int'(header.size);
  endfunction

  // decodes one tile; beat_fail marks payload beats that came back failed
  function automatic void decode_tile(header_t header, stream_t stream, logic [STREAM_BEATS-1:0] beat_fail,
                                      output tile_samples_t samples, output logic [15:0] row_error);
    widths_t widths;
    int start[16];
    int bits[16];
    int position;
    int width;
    logic [9:0] field;
    int value;
    logic [9:0] residual;
    logic [9:0] above;
    int first_failed_row;

    samples = '0;
    row_error = '0;

    if (header.size == SIZE_CONSTANT) begin
      for (int r = 0; r < tile_side; r++) begin
        for (int c = 0; c < tile_side; c++) begin
          samples[r][c] = header.offset[9:0];
        end
      end
      return;
    end

    if (header.size > SIZE_RAW || (header.size < SIZE_RAW && coded_corrupt(header, stream))) begin
      row_error = '1;
      return;
    end

    if (header.size == SIZE_RAW) begin
      for (int r = 0; r < tile_side; r++) begin
        for (int c = 0; c < tile_side; c++) begin
          samples[r][c] = stream[10 * (16 * r + c) +: 10];
        end
      end
    end else begin
      widths = stream[63:0];
      position = WIDTH_HEADER_BITS;
      for (int r = 0; r < tile_side; r++) begin
        for (int c = 0; c < tile_side; c++) begin
          width = int'(widths[4 * (r / 4) + c / 4]);
          field = stream[position +: 10];
          value = int'(field) & ((1 << width) - 1);
          if (width > 0 && value >= (1 << (width - 1))) begin
            value -= 1 << width;
          end
          residual = 10'(value);
          above = (r == 0) ? 10'd0 : samples[r - 1][c];
          samples[r][c] = above + residual;
          position += width;
        end
      end
    end

    // failed beats: the first row reaching into one, and all rows after it
    row_spans(header, stream, start, bits);
    first_failed_row = 16;
    for (int e = 0; e < int'(header.size); e++) begin
      if (beat_fail[e]) begin
        for (int r = 0; r < tile_side; r++) begin
          if (bits[r] > 0 && start[r] + bits[r] - 1 >= 256 * e && r < first_failed_row) begin
            first_failed_row = r;
          end
        end
      end
    end

    // the first beat of a coded tile holds the widths, so without it no row can be decoded
    if (header.size < SIZE_RAW && beat_fail[0]) begin
      first_failed_row = 0;
    end
    for (int r = first_failed_row; r < 16; r++) begin
      row_error[r] = 1'b1;
      samples[r] = '0;
    end
  endfunction

  function automatic logic [ROW_BITS-1:0] crop_row(row_samples_t samples, int col_first, int col_last);
    logic [ROW_BITS-1:0] data;
    data = '0;
    for (int c = 0; c < tile_side; c++) begin
      if (c >= col_first && c <= col_last) begin
        data[10 * c +: 10] = samples[c];
      end
    end
    return data;
  endfunction

  // bursts of one payload read, split where the beats cross a 4 KB boundary
  function automatic burst_queue_t split_payload(beat_address_t first, int beats);
    burst_queue_t bursts;
    int room;
    room = BEATS_PER_4KB - int'(first[6:0]);
    if (beats > room) begin
      bursts.push_back('{beat: first, length: 8'(room - 1)});
      bursts.push_back('{beat: first + beat_address_t'(room), length: 8'(beats - room - 1)});
    end else begin
      bursts.push_back('{beat: first, length: 8'(beats - 1)});
    end
    return bursts;
  endfunction

  function automatic logic [9:0] cache_index(logic [TILE_X_BITS-1:0] tx, logic [TILE_Y_BITS-1:0] ty);
    return {tx[5:3], ty[2:0], tx[8:6]};
  endfunction

  class rfh_hub_model;

    slot_t slots[SLOTS];
    logic [ADDR_BITS-1:0] stage_header_base;
    logic [ADDR_BITS-1:0] stage_payload_base;
    logic [PITCH_BITS-1:0] stage_pitch;
    logic [COUNT_BITS-1:0] stage_height;
    logic [COUNT_BITS-1:0] stage_count;
    logic [31:0] error;
    logic irq_enable;
    int cache_invalidations;

    function new();
      reset();
      irq_enable = 1'b0;
    endfunction

    // rst_fab_n; IRQ_ENABLE's reset value is not specified and is left alone
    function void reset();
      for (int s = 0; s < SLOTS; s++) begin
        slots[s] = '0;
      end
      stage_header_base = '0;
      stage_payload_base = '0;
      stage_pitch = '0;
      stage_height = '0;
      stage_count = '0;
      error = '0;
    endfunction

    function void commit(int slot);
      slots[slot].header_base = stage_header_base;
      slots[slot].payload_base = stage_payload_base;
      slots[slot].pitch = stage_pitch;
      slots[slot].height = stage_height;
      slots[slot].count = stage_count;
      slots[slot].window = '0;
      slots[slot].generation = slots[slot].generation + 1'b1;
      if (slots[slot].generation == '0) begin
        cache_invalidations++;
      end
    endfunction

    // returns 1 when the message sets the slot's ERROR bit
    function bit completion(int slot, int row, logic [GEN_BITS-1:0] generation);
      int count;
      int offset;
      if (generation != slots[slot].generation) begin
        return 1'b0;
      end
      count = int'(slots[slot].count);
      if (row >= int'(slots[slot].height)) begin
        error[slot] = 1'b1;
        return 1'b1;
      end
      if (row == count) begin
        count++;
        while (slots[slot].window[0]) begin
          slots[slot].window = slots[slot].window >> 1;
          count++;
        end
        slots[slot].window = slots[slot].window >> 1;
        slots[slot].count = COUNT_BITS'(count);
        return 1'b0;
      end
      offset = row - count - 1;
      if (row > count && offset < WINDOW_ROWS && !slots[slot].window[offset]) begin
        slots[slot].window[offset] = 1'b1;
        return 1'b0;
      end
      error[slot] = 1'b1;
      return 1'b1;
    endfunction

    function logic [31:0] register_read(logic [11:0] address);
      logic [11:0] word;
      int slot;
      word = {address[11:2], 2'b00};
      slot = int'(word[6:2]);
      case (word)
        REG_STAGE_HEADER_BASE_LO: return {stage_header_base[31:5], 5'd0};
        REG_STAGE_HEADER_BASE_HI: return {24'd0, stage_header_base[39:32]};
        REG_STAGE_PAYLOAD_BASE_LO: return {stage_payload_base[31:5], 5'd0};
        REG_STAGE_PAYLOAD_BASE_HI: return {24'd0, stage_payload_base[39:32]};
        REG_STAGE_PITCH: return {20'd0, stage_pitch};
        REG_STAGE_HEIGHT: return {23'd0, stage_height};
        REG_STAGE_COUNT: return {23'd0, stage_count};
        REG_ERROR: return error;
        REG_IRQ_ENABLE: return {31'd0, irq_enable};
        REG_IRQ_STATUS: return {31'd0, |error};
        default: ;
      endcase
      if (word[11:7] == 5'b00001) begin
        return {23'd0, slots[slot].count};
      end
      if (word[11:7] == 5'b00010) begin
        return {15'd0, slots[slot].generation};
      end
      if (word[11:7] == 5'b00011) begin
        return slots[slot].window;
      end
      return '0;
    endfunction

    function void register_write(logic [11:0] address, logic [31:0] data);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      case (word)
        REG_STAGE_HEADER_BASE_LO: stage_header_base[31:5] = data[31:5];
        REG_STAGE_HEADER_BASE_HI: stage_header_base[39:32] = data[7:0];
        REG_STAGE_PAYLOAD_BASE_LO: stage_payload_base[31:5] = data[31:5];
        REG_STAGE_PAYLOAD_BASE_HI: stage_payload_base[39:32] = data[7:0];
        REG_STAGE_PITCH: stage_pitch = data[11:0];
        REG_STAGE_HEIGHT: stage_height = data[8:0];
        REG_STAGE_COUNT: stage_count = data[8:0];
        REG_COMMIT: commit(int'(data[4:0]));
        REG_ERROR: error = error & ~data;
        REG_IRQ_ENABLE: irq_enable = data[0];
        default: ;
      endcase
    endfunction

    function logic [ADDR_BITS-1:0] header_address(int slot, int tx, int ty);
      return slots[slot].header_base + ADDR_BITS'(32) * ADDR_BITS'(slots[slot].pitch) * ADDR_BITS'(ty) +
             ADDR_BITS'(4 * tx);
    endfunction

    function header_t header_of(int slot, int tx, int ty);
      return memory_read_word(header_address(slot, tx, ty));
    endfunction

    function beat_address_t payload_beat(int slot, header_t header);
      return slots[slot].payload_base[ADDR_BITS-1:5] + beat_address_t'(header.offset);
    endfunction

    function bit lookup_error(request_t request);
      return request.ty >= slots[request.slot].height;
    endfunction

    // AXI bursts that a request's payload request reads, in order
    function burst_queue_t request_bursts(request_t request);
      header_t header;
      burst_queue_t none;
      if (lookup_error(request)) begin
        return none;
      end
      header = header_of(int'(request.slot), int'(request.tx), int'(request.ty));
      if (header.size == SIZE_CONSTANT || header.size > SIZE_RAW) begin
        return none;
      end
      return split_payload(payload_beat(int'(request.slot), header), int'(header.size));
    endfunction

    function void tile(int slot, int tx, int ty, output tile_samples_t samples, output logic [15:0] row_error);
      header_t header;
      stream_t stream;
      logic [STREAM_BEATS-1:0] fails;
      beat_address_t first;
      header = header_of(slot, tx, ty);
      stream = '0;
      fails = '0;
      if (header.size != SIZE_CONSTANT && header.size <= SIZE_RAW) begin
        first = payload_beat(slot, header);
        for (int i = 0; i < int'(header.size); i++) begin
          stream[256 * i +: 256] = memory_read(first + beat_address_t'(i));
          fails[i] = memory_failed(first + beat_address_t'(i));
        end
      end
      decode_tile(header, stream, fails, samples, row_error);
    endfunction

    // rows that a request returns, in order; a failed header fill answers the lookup as an error
    function row_queue_t request_rows(request_t request, bit fill_failed = 1'b0);
      row_queue_t rows;
      tile_samples_t samples;
      logic [15:0] row_error;
      row_t entry;
      if (fill_failed || lookup_error(request)) begin
        samples = '0;
        row_error = '1;
      end else begin
        tile(int'(request.slot), int'(request.tx), int'(request.ty), samples, row_error);
      end
      for (int r = int'(request.row_first); r <= int'(request.row_last); r++) begin
        entry.data = row_error[r] ? '0 : crop_row(samples[r], int'(request.col_first), int'(request.col_last));
        entry.row = 4'(r);
        entry.tag = request.tag;
        entry.last = (r == int'(request.row_last));
        entry.error = row_error[r];
        entry.slot = request.slot;
        entry.ty = request.ty;
        rows.push_back(entry);
      end
      return rows;
    endfunction

  endclass

endpackage

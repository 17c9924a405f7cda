module rfh_port_unpacker
  import rfh_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 stall,

  // tile at the tracker head
  input  logic                 tile_valid,
  input  logic [SIZE_BITS-1:0] tile_size,
  input  logic [9:0]           tile_value,
  input  logic                 tile_error,
  input  logic [15:0]          tile_window,
  input  logic [TAG_BITS-1:0]  tile_tag,
  output logic                 tile_take,

  // staging state and reads
  input  logic [3:0]           stage_count,
  input  logic [2:0]           stage_head,
  input  logic [63:0]          stage_widths,
  input  logic                 stage_widths_error,
  output logic [2:0]           widths_entry,
  output logic [3:0]           stage_release,
  output logic [2:0]           read_entry,
  input  logic [BEAT_BITS-1:0] read_beat0,
  input  logic [BEAT_BITS-1:0] read_beat1,
  input  logic                 read_error0,
  input  logic                 read_error1,
  output logic [3:0]           stage_credit,

  // residual rows
  output logic                 row_valid,
  output logic                 row_write,
  output logic [3:0]           row_index,
  output logic                 row_last,
  output logic                 row_above,
  output logic                 row_constant,
  output logic [9:0]           row_value,
  output logic                 row_error,
  output logic [15:0]          row_mask,
  output logic [TAG_BITS-1:0]  row_tag,
  output logic [ROW_BITS-1:0]  row_residual
);

  typedef enum logic {
    PHASE_HEADER,
    PHASE_ROWS
  } phase_t;

  phase_t      phase;
  logic [3:0]  row;
  logic [11:0] position;
  logic [3:0]  remaining;
  logic [7:0]  length;
  logic        has_bits;
  logic        need_two;
  logic        crossing;
  logic [2:0]  next_base;

  // tile context
  logic        tile_raw;
  logic        tile_coded;
  logic        tile_constant;
  logic        tile_bad;
  logic [9:0]  tile_constant_value;
  logic [31:0] tile_lengths;
  logic [63:0] tile_widths;
  logic [3:0]  tile_row_first;
  logic [3:0]  tile_row_last;
  logic [15:0] tile_mask;
  logic [TAG_BITS-1:0] tile_tag_held;

  // header decode
  logic        header_coded;
  logic        header_raw;
  logic        header_constant;
  logic        header_wide;
  logic        header_too_long;
  logic        header_corrupt;
  logic        header_consume;
  logic [7:0]  header_total;
  logic [5:0]  header_sums [4];
  logic [31:0] header_lengths;
  logic [63:0] header_widths;
  logic [15:0] header_mask;
  logic [3:0]  header_beats;
  logic        header_go;
  logic        header_load_gclk;

  always_comb begin
    header_coded = !tile_error && tile_size != 4'd0 && tile_size < 4'd10;
    header_raw = !tile_error && tile_size == 4'd10;
    header_constant = !tile_error && tile_size == 4'd0;
    header_wide = 1'b0;
    for (int j = 0; j < 16; j++) begin
      if (stage_widths[4*j +: 4] > 4'd10) begin
        header_wide = 1'b1;
      end
    end
    for (int q = 0; q < 4; q++) begin
      header_sums[q] = 6'(stage_widths[16*q +: 4]) + 6'(stage_widths[16*q+4 +: 4])
                     + 6'(stage_widths[16*q+8 +: 4]) + 6'(stage_widths[16*q+12 +: 4]);
    end
    header_total = 8'(header_sums[0]) + 8'(header_sums[1]) + 8'(header_sums[2]) + 8'(header_sums[3]);
    header_too_long = {1'b0, header_total} + 9'd4 > {1'b0, tile_size, 4'd0};
    // a failed widths beat leaves the row lengths unknown, so the whole tile is returned as an error
    header_corrupt = header_coded && (header_wide || header_too_long || stage_widths_error);
    header_consume = (header_coded && !header_corrupt) || header_raw;
    for (int q = 0; q < 4; q++) begin
      if (header_raw) begin
        header_lengths[8*q +: 8] = 8'd160;
      end else if (header_consume) begin
        header_lengths[8*q +: 8] = {header_sums[q], 2'b00};
      end else begin
        header_lengths[8*q +: 8] = 8'd0;
      end
    end
    if (header_raw) begin
      header_widths = {16{4'd10}};
    end else if (header_consume) begin
      header_widths = stage_widths;
    end else begin
      header_widths = '0;
    end
    for (int c = 0; c < 16; c++) begin
      header_mask[c] = 4'(c) >= tile_window[11:8] && 4'(c) <= tile_window[15:12];
    end
    header_beats = (header_coded || header_raw) ? tile_size : 4'd0;
  end

  // the first beat of the next tile follows every kept beat of this one
  assign widths_entry = next_base;

  assign header_go = phase == PHASE_HEADER && tile_valid && (!header_coded || stage_count != 4'd0);
  assign tile_take = header_go;

  rfh_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (header_go),
    .test_enable (scan_en),
    .gclk        (header_load_gclk)
  );

  always_ff @(posedge header_load_gclk) begin
    tile_raw <= header_raw;
    tile_coded <= header_coded;
    tile_constant <= header_constant;
    tile_bad <= !(header_coded || header_raw || header_constant) || header_corrupt;
    tile_constant_value <= tile_value;
    tile_lengths <= header_lengths;
    tile_widths <= header_widths;
    tile_row_first <= tile_window[3:0];
    tile_row_last <= tile_window[7:4];
    tile_mask <= header_mask;
    tile_tag_held <= tile_tag;
  end

  // row issue
  logic [11:0] next_position;
  logic [7:0]  next_length;
  logic [8:0]  next_end;
  logic       beats_ready;
  logic       last_row;
  logic [3:0] release_count;
  logic       header_late;
  logic [9:0] length_sum;
  logic [3:0] stream_beats;
  logic [3:0] tile_beats;
  logic       row_go;
  logic [3:0] next_row;

  assign next_row = row + 4'd1;
  assign next_position = position + {4'd0, length};
  assign next_length = tile_lengths[8*next_row[3:2] +: 8];
  assign next_end = {1'b0, next_position[7:0]} + {1'b0, next_length};
  assign beats_ready = !has_bits || (stage_count != 4'd0 && (!need_two || stage_count > 4'd1));
  assign last_row = row == 4'd15;
  assign row_go = phase == PHASE_ROWS && !stall && beats_ready;

  // the last row with bits ends in the tile's last kept beat, so row 15 finds every kept beat staged
  always_comb begin
    release_count = 4'd0;
    if (row_go && last_row) begin
      release_count = remaining;
    end else if (row_go) begin
      release_count = {3'b000, crossing};
    end
  end

  assign stage_release = release_count;

  // staging keeps only the stream beats of a coded tile, one for a corrupt tile; their count is taken in
  // the cycle after the header, from the row lengths, to keep the width sums of the header cycle short
  assign length_sum = 10'(tile_lengths[7:0]) + 10'(tile_lengths[15:8]) + 10'(tile_lengths[23:16])
                    + 10'(tile_lengths[31:24]);

  // 64 header bits and four rows of each length, in whole beats; the sum is a multiple of 4
  assign stream_beats = 4'((length_sum + 10'd76) >> 6);
  assign tile_beats = tile_coded ? stream_beats : remaining;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_late <= 1'b0;
    end else begin
      header_late <= header_go;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_HEADER;
      row <= '0;
      position <= '0;
      remaining <= '0;
      length <= '0;
      has_bits <= 1'b0;
      need_two <= 1'b0;
      crossing <= 1'b0;
      next_base <= '0;
    end else if (header_go) begin
      phase <= PHASE_ROWS;
      row <= '0;
      position <= header_coded ? 12'd64 : 12'd0;
      remaining <= header_beats;
      length <= header_lengths[7:0];
      has_bits <= header_lengths[7:0] != 8'd0;
      need_two <= 1'b0;
      crossing <= 1'b0;
    end else begin
      // row 0 never releases a beat, so the count may replace the remainder in its cycle
      if (header_late) begin
        remaining <= tile_beats;
        next_base <= next_base + tile_beats[2:0];
      end else begin
        remaining <= remaining - release_count;
      end
      if (row_go) begin
        row <= next_row;
        position <= next_position;
        length <= next_length;
        has_bits <= next_length != 8'd0;
        need_two <= next_end[8] && next_end[7:0] != 8'd0;
        crossing <= next_end[8];
        if (last_row) begin
          phase <= PHASE_HEADER;
        end
      end
    end
  end

  // issue register
  logic        issue_gclk;
  logic        issue_valid;
  logic [3:0]  issue_credit;
  logic [3:0]  issue_row;
  logic        issue_first;
  logic        issue_last;
  logic        issue_above;
  logic        issue_write;
  logic [7:0]  issue_offset;
  logic        issue_need_two;
  logic        issue_has_bits;
  logic [2:0]  issue_entry;
  logic [15:0] issue_widths;
  logic        issue_constant;
  logic        issue_bad;
  logic [9:0]  issue_value;
  logic [15:0] issue_mask;
  logic [TAG_BITS-1:0] issue_tag;

  rfh_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (row_go),
    .test_enable (scan_en),
    .gclk        (issue_gclk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_credit <= '0;
    end else if (!stall) begin
      issue_valid <= row_go;
      issue_credit <= release_count;
    end
  end

  always_ff @(posedge issue_gclk) begin
    issue_row <= row;
    issue_first <= row == 4'd0;
    issue_last <= row == tile_row_last;
    issue_above <= row != 4'd0 && !tile_raw;
    issue_write <= row >= tile_row_first && row <= tile_row_last;
    issue_offset <= position[7:0];
    issue_need_two <= need_two;
    issue_has_bits <= has_bits;
    issue_entry <= stage_head;
    issue_widths <= tile_widths[16*row[3:2] +: 16];
    issue_constant <= tile_constant && row == 4'd0;
    issue_bad <= tile_bad;
    issue_value <= tile_constant_value;
    issue_mask <= tile_mask;
    issue_tag <= tile_tag_held;
  end

  // beat read and coarse shift
  assign read_entry = issue_entry;
  assign stage_credit = stall ? 4'd0 : issue_credit;

  logic [2*BEAT_BITS-1:0] pair;
  logic [174:0]           coarse;
  logic                   beat_error;
  logic                   sticky_error;
  logic                   issue_error;
  logic [4:0]             quarters [4];
  logic [7:0]             amounts [4];

  always_comb begin
    pair = {read_beat1, read_beat0} >> {issue_offset[7:4], 4'b0000};
    coarse = pair[174:0];
    beat_error = issue_has_bits && (read_error0 || (issue_need_two && read_error1));
    issue_error = issue_bad || beat_error || (sticky_error && !issue_first);
    quarters[0] = 5'd0;
    quarters[1] = 5'(issue_widths[3:0]);
    quarters[2] = 5'(issue_widths[3:0]) + 5'(issue_widths[7:4]);
    quarters[3] = 5'(issue_widths[3:0]) + 5'(issue_widths[7:4]) + 5'(issue_widths[11:8]);
    for (int k = 0; k < 4; k++) begin
      amounts[k] = {1'b0, quarters[k], 2'b00} + {4'd0, issue_offset[3:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sticky_error <= 1'b0;
    end else if (!stall && issue_valid) begin
      sticky_error <= issue_error;
    end
  end

  logic        align_gclk;
  logic        align_valid;
  logic [174:0] align_bits;
  logic [7:0]  align_amounts [4];
  logic [15:0] align_widths;
  logic [3:0]  align_row;
  logic        align_last;
  logic        align_above;
  logic        align_write;
  logic        align_constant;
  logic        align_error;
  logic [9:0]  align_value;
  logic [15:0] align_mask;
  logic [TAG_BITS-1:0] align_tag;

  rfh_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (!stall && issue_valid),
    .test_enable (scan_en),
    .gclk        (align_gclk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      align_valid <= 1'b0;
    end else if (!stall) begin
      align_valid <= issue_valid;
    end
  end

  always_ff @(posedge align_gclk) begin
    align_bits <= coarse;
    align_amounts <= amounts;
    align_widths <= issue_widths;
    align_row <= issue_row;
    align_last <= issue_last;
    align_above <= issue_above;
    align_write <= issue_write;
    align_constant <= issue_constant;
    align_error <= issue_error;
    align_value <= issue_value;
    align_mask <= issue_mask;
    align_tag <= issue_tag;
  end

  // sub-block split, each sub-block shifted straight from the aligned bits
  logic [174:0] segment_shift [4];
  logic [39:0]  segments [4];
  logic [10:0]  selects [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      segment_shift[k] = align_bits >> align_amounts[k];
      segments[k] = segment_shift[k][39:0];
      for (int w = 0; w <= 10; w++) begin
        selects[k][w] = align_widths[4*k +: 4] == 4'(w);
      end
    end
  end

  logic        split_gclk;
  logic        split_valid;
  logic [39:0] split_segments [4];
  logic [10:0] split_selects [4];
  logic [3:0]  split_row;
  logic        split_last;
  logic        split_above;
  logic        split_write;
  logic        split_constant;
  logic        split_error;
  logic [9:0]  split_value;
  logic [15:0] split_mask;
  logic [TAG_BITS-1:0] split_tag;

  rfh_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (!stall && align_valid),
    .test_enable (scan_en),
    .gclk        (split_gclk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      split_valid <= 1'b0;
    end else if (!stall) begin
      split_valid <= align_valid;
    end
  end

  always_ff @(posedge split_gclk) begin
    split_segments <= segments;
    split_selects <= selects;
    split_row <= align_row;
    split_last <= align_last;
    split_above <= align_above;
    split_write <= align_write;
    split_constant <= align_constant;
    split_error <= align_error;
    split_value <= align_value;
    split_mask <= align_mask;
    split_tag <= align_tag;
  end

  // field extraction and sign extension
  function automatic logic [9:0] field(input logic [39:0] segment, input int lane, input logic [10:0] select);
    logic [9:0] value;
    value = '0;
    for (int w = 1; w <= 10; w++) begin
      for (int b = 0; b < 10; b++) begin
        value[b] = value[b] | (select[w] & segment[lane*w + (b < w ? b : w - 1)]);
      end
    end
    return value;
  endfunction

  logic [ROW_BITS-1:0] residual;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      residual[10*c +: 10] = field(split_segments[c/4], c % 4, split_selects[c/4]);
    end
  end

  logic rows_gclk;

  rfh_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (!stall && split_valid),
    .test_enable (scan_en),
    .gclk        (rows_gclk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
    end else if (!stall) begin
      row_valid <= split_valid;
    end
  end

  always_ff @(posedge rows_gclk) begin
    row_residual <= residual;
    row_write <= split_write;
    row_index <= split_row;
    row_last <= split_last;
    row_above <= split_above;
    row_constant <= split_constant;
    row_value <= split_value;
    row_error <= split_error;
    row_mask <= split_mask;
    row_tag <= split_tag;
  end

endmodule

package tile_model;

  typedef struct {
    bit [4:0]    slot;
    bit [8:0]    tx;
    bit [8:0]    ty;
    bit [21:0]   offset;
    bit [3:0]    size;
    bit [16:0]   gen;
    bit          lookup_error;
    bit [2559:0] stream;
    bit [9:0]    error_beats;
  } tile_t;

  typedef struct {
    bit [159:0] data;
    bit [3:0]   row;
    bit [15:0]  tag;
    bit         last;
    bit         error;
  } row_t;

  // coded tile from sub-block widths; extra adds beats after the stream
  function automatic tile_t encode_coded(input int widths[16], input int extra);
    /* verilator no_inline_task */
    tile_t t;
    int    position;
    int    total;
    int    width;
    int    residual;
    t = '{default: '0};
    for (int k = 0; k < 2560; k++) begin
      t.stream[k] = 1'($urandom);
    end
    total = 0;
    for (int j = 0; j < 16; j++) begin
      t.stream[4*j +: 4] = 4'(widths[j]);
      total += widths[j];
    end
    position = 64;
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 16; c++) begin
        width = widths[4*(r/4) + c/4];
        if (width > 0 && width <= 10) begin
          residual = int'($urandom_range(0, (1 << width) - 1));
          for (int b = 0; b < width; b++) begin
            t.stream[position + b] = 1'(residual >> b);
          end
          position += width;
        end
      end
    end
    t.size = 4'((64 + 16 * total + 255) / 256 + extra);
    return t;
  endfunction

  function automatic tile_t encode_raw();
    /* verilator no_inline_task */
    tile_t t;
    t = '{default: '0};
    for (int k = 0; k < 2560; k++) begin
      t.stream[k] = 1'($urandom);
    end
    t.size = 4'd10;
    return t;
  endfunction

  function automatic tile_t encode_constant(input bit [9:0] value);
    /* verilator no_inline_task */
    tile_t t;
    t = '{default: '0};
    t.offset = 22'($urandom) & ~22'h3ff | 22'(value);
    t.size = 4'd0;
    return t;
  endfunction

  function automatic bit [31:0] header_word(input tile_t t);
    /* verilator no_inline_task */
    return {6'd0, t.size, t.offset};
  endfunction

  function automatic bit [255:0] beat(input tile_t t, input int index);
    /* verilator no_inline_task */
    return t.stream[256*index +: 256];
  endfunction

  // beats that staging keeps: all of a raw tile, the stream beats of a coded tile and only the first beat of
  // a corrupt one
  function automatic int kept_beats(input tile_t t);
    /* verilator no_inline_task */
    int  total;
    bit  corrupt;
    if (t.size == 10) return 10;
    total = 0;
    corrupt = t.error_beats[0];
    for (int j = 0; j < 16; j++) begin
      total += int'(t.stream[4*j +: 4]);
      if (t.stream[4*j +: 4] > 4'd10) corrupt = 1'b1;
    end
    if (64 + 16 * total > 256 * int'(t.size)) corrupt = 1'b1;
    return corrupt ? 1 : (64 + 16 * total + 255) / 256;
  endfunction

  // every sample and error of the 16 rows, read from the stream as the interface describes it
  function automatic void decode(input tile_t t, output bit [159:0] data [16], output bit error [16]);
    /* verilator no_inline_task */
    bit [9:0]  above [16];
    int        widths [16];
    int        position;
    int        total;
    int        first_bit;
    int        width;
    bit        corrupt;
    bit        sticky;
    bit [9:0]  field;
    for (int r = 0; r < 16; r++) begin
      data[r] = '0;
      error[r] = 1'b0;
    end
    if (t.lookup_error || t.size >= 11) begin
      for (int r = 0; r < 16; r++) error[r] = 1'b1;
      return;
    end
    if (t.size == 0) begin
      for (int r = 0; r < 16; r++) data[r] = {16{t.offset[9:0]}};
      return;
    end
    total = 0;
    corrupt = 1'b0;
    for (int j = 0; j < 16; j++) begin
      widths[j] = (t.size == 10) ? 10 : int'(t.stream[4*j +: 4]);
      total += widths[j];
      if (widths[j] > 10) corrupt = 1'b1;
    end
    if (t.size != 10 && 64 + 16 * total > 256 * int'(t.size)) corrupt = 1'b1;
    if (corrupt) begin
      for (int r = 0; r < 16; r++) error[r] = 1'b1;
      return;
    end
    position = (t.size == 10) ? 0 : 64;
    sticky = 1'b0;
    for (int c = 0; c < 16; c++) above[c] = '0;
    for (int r = 0; r < 16; r++) begin
      first_bit = position;
      for (int c = 0; c < 16; c++) begin
        width = widths[4*(r/4) + c/4];
        field = '0;
        for (int b = 0; b < 10; b++) begin
          if (width > 0) field[b] = t.stream[position + (b < width ? b : width - 1)];
        end
        position += width;
        if (t.size == 10) data[r][10*c +: 10] = field;
        else data[r][10*c +: 10] = above[c] + field;
        above[c] = data[r][10*c +: 10];
      end
      if (position > first_bit) begin
        for (int e = 0; e < int'(t.size); e++) begin
          if (t.error_beats[e] && position - 1 >= 256 * e) sticky = 1'b1;
        end
      end
      error[r] = sticky;
    end
  endfunction

  // rows returned for one request word
  function automatic void expect_rows(input tile_t t, input bit [63:0] request, ref row_t rows [$]);
    /* verilator no_inline_task */
    bit [159:0] data [16];
    bit         error [16];
    int         row_first;
    int         row_last;
    int         col_first;
    int         col_last;
    row_t       item;
    decode(t, data, error);
    row_first = int'(request[26:23]);
    row_last = int'(request[30:27]);
    col_first = int'(request[34:31]);
    col_last = int'(request[38:35]);
    for (int r = row_first; r <= row_last; r++) begin
      item.data = '0;
      for (int c = col_first; c <= col_last; c++) begin
        if (!error[r]) item.data[10*c +: 10] = data[r][10*c +: 10];
      end
      item.row = 4'(r);
      item.tag = request[54:39];
      item.last = r == row_last;
      item.error = error[r];
      rows.push_back(item);
    end
  endfunction

endpackage

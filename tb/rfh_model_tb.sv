module rfh_model_tb;

  import rfh_pkg::*;
  import rfh_model_pkg::*;

  int errors = 0;
  int checks = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 30) begin
        $display("ERROR %s", message);
      end
    end
  endfunction

  // known tiles, from tests/cases/tile_vectors.txt
  task automatic known_tiles(string path);
    int file;
    int code;
    string word;
    string name;
    header_t header;
    stream_t stream;
    logic [STREAM_BEATS-1:0] fails;
    logic [255:0] beat;
    logic [ROW_BITS-1:0] row_value;
    tile_samples_t samples;
    logic [15:0] row_error;
    tile_samples_t expected;
    logic [15:0] expected_error;
    int index;
    int error_bit;
    int cases;

    file = $fopen(path, "r");
    check(file != 0, $sformatf("cannot open %s", path));
    if (file == 0) begin
      return;
    end
    cases = 0;
    while (!$feof(file)) begin
      code = $fscanf(file, "%s", word);
      if (code != 1) begin
        break;
      end
      if (word == "#") begin
        void'($fgets(word, file));
      end else if (word == "case") begin
        code = $fscanf(file, "%s", name);
        stream = '0;
        fails = '0;
        expected = '0;
        expected_error = '0;
      end else if (word == "header") begin
        code = $fscanf(file, "%h", header);
      end else if (word == "beat") begin
        code = $fscanf(file, "%d %h", index, beat);
        stream[256 * index +: 256] = beat;
      end else if (word == "fail") begin
        code = $fscanf(file, "%d", index);
        fails[index] = 1'b1;
      end else if (word == "row") begin
        code = $fscanf(file, "%d %d %h", index, error_bit, row_value);
        expected[index] = row_value;
        expected_error[index] = error_bit[0];
      end else if (word == "end") begin
        decode_tile(header, stream, fails, samples, row_error);
        cases++;
        for (int r = 0; r < tile_side; r++) begin
          check(samples[r] === expected[r] && row_error[r] === expected_error[r],
                $sformatf("%s row %0d: decoded %h error %0d, expected %h error %0d", name, r, samples[r],
                          row_error[r], expected[r], expected_error[r]));
        end
      end else begin
        check(1'b0, $sformatf("unknown word %s in %s", word, path));
        break;
      end
    end
    $fclose(file);
    check(cases >= 12, $sformatf("only %0d known tiles read", cases));
    $display("known tiles: %0d", cases);
  endtask

  // the decoder gives back what the encoder packed
  task automatic round_trips(int count);
    tile_samples_t samples;
    tile_samples_t decoded;
    logic [15:0] row_error;
    widths_t widths;
    stream_t stream;
    header_t header;
    int bits;
    int total;
    bit ok;
    for (int n = 0; n < count; n++) begin
      header = '0;
      if (n % 4 == 0) begin
        samples = random_raw_samples();
        stream = encode_raw(samples);
        header.size = SIZE_RAW;
      end else begin
        total = 0;
        for (int j = 0; j < tile_side; j++) begin
          widths[j] = 4'($urandom_range(10));
          total += int'(widths[j]);
        end
        while (total > 140) begin
          int j;
          j = int'($urandom_range(15));
          if (widths[j] > 0) begin
            widths[j]--;
            total--;
          end
        end
        samples = random_coded_samples(widths, 30);
        ok = encode_coded(samples, widths, stream, bits);
        check(ok, "coded tile did not encode");
        header.size = SIZE_BITS'(beats_for_bits(bits));
      end
      header.offset = OFFSET_BITS'($urandom);
      decode_tile(header, stream, '0, decoded, row_error);
      check(decoded === samples && row_error == '0, $sformatf("round trip %0d of size %0d differs", n, header.size));

      // one beat short is corrupt
      if (header.size > 1 && header.size < SIZE_RAW) begin
        header.size--;
        decode_tile(header, stream, '0, decoded, row_error);
        check(row_error == '1, $sformatf("round trip %0d: short size not corrupt", n));
      end
    end
  endtask

  // a residual that does not fit its width is refused
  task automatic encoder_limits();
    tile_samples_t samples;
    widths_t widths;
    stream_t stream;
    int bits;
    samples = '0;
    widths = '0;
    widths[0] = 4'd3;
    for (int r = 0; r < tile_side; r++) begin
      samples[r][0] = 10'd3;
    end
    check(encode_coded(samples, widths, stream, bits), "residual 3 in width 3 refused");
    for (int r = 0; r < tile_side; r++) begin
      samples[r][0] = 10'd4;
    end
    check(!encode_coded(samples, widths, stream, bits), "residual 4 in width 3 taken");
    for (int r = 0; r < tile_side; r++) begin
      samples[r][0] = 10'd1020;
    end
    check(encode_coded(samples, widths, stream, bits), "residual -4 in width 3 refused");
    for (int r = 0; r < tile_side; r++) begin
      samples[r][0] = 10'd1019;
    end
    check(!encode_coded(samples, widths, stream, bits), "residual -5 in width 3 taken");
    widths[0] = 4'd0;
    for (int r = 0; r < tile_side; r++) begin
      samples[r][0] = 10'd1;
    end
    check(!encode_coded(samples, widths, stream, bits), "residual 1 in width 0 taken");
  endtask

  task automatic payload_splits();
    burst_queue_t bursts;
    bursts = split_payload(35'h7f, 10);
    check(bursts.size() == 2 && bursts[0].beat == 35'h7f && bursts[0].length == 0 && bursts[1].beat == 35'h80 &&
          bursts[1].length == 8, "split at the last beat of a 4 KB page");
    bursts = split_payload(35'h176, 10);
    check(bursts.size() == 1 && bursts[0].length == 9, "10 beats ending at a 4 KB boundary split");
    bursts = split_payload(35'h177, 10);
    check(bursts.size() == 2 && bursts[0].length == 8 && bursts[1].beat == 35'h180 && bursts[1].length == 0,
          "10 beats one past a 4 KB boundary");
    bursts = split_payload(35'h100, 1);
    check(bursts.size() == 1 && bursts[0].length == 0, "one beat");
  endtask

  // completion rules, worked by hand from the watermark table
  task automatic completions();
    rfh_hub_model hub;
    hub = new();
    hub.register_write(REG_STAGE_HEIGHT, 32'd50);
    hub.register_write(REG_STAGE_COUNT, 32'd3);
    hub.register_write(REG_COMMIT, 32'd4);
    check(hub.slots[4].generation == 17'd1 && hub.slots[4].count == 9'd3, "commit");
    check(!hub.completion(4, 5, 17'd1), "row 5 at count 3");
    check(hub.slots[4].window == 32'h2, "row 5 recorded at bit 1");
    check(!hub.completion(4, 35, 17'd1), "row 35 is c + 32");
    check(hub.slots[4].window == 32'h8000_0002, "row 35 recorded at bit 31");
    check(hub.completion(4, 36, 17'd1), "row 36 beyond the window");
    check(hub.completion(4, 5, 17'd1), "row 5 again");
    check(hub.completion(4, 2, 17'd1), "row 2 already counted");
    check(hub.completion(4, 50, 17'd1), "row 50 at the height");
    check(!hub.completion(4, 4, 17'd0), "old generation");
    check(hub.slots[4].count == 9'd3 && hub.slots[4].window == 32'h8000_0002, "old generation changed the slot");
    check(!hub.completion(4, 3, 17'd1), "row 3 at count 3");
    check(hub.slots[4].count == 9'd4 && hub.slots[4].window == 32'h4000_0001, "count after row 3");
    check(!hub.completion(4, 4, 17'd1), "row 4 at count 4");
    check(hub.slots[4].count == 9'd6 && hub.slots[4].window == 32'h1000_0000, "count runs over row 5");
    check(hub.error == 32'h10 && hub.register_read(REG_IRQ_STATUS) == 32'd1, "ERROR and IRQ_STATUS");
    hub.register_write(REG_ERROR, 32'h0000_0010);
    check(hub.error == 32'd0, "ERROR cleared");
    hub.register_write(REG_STAGE_HEADER_BASE_LO, 32'hffff_ffff);
    check(hub.register_read(REG_STAGE_HEADER_BASE_LO | 12'd2) == 32'hffff_ffe0, "header base low bits");
    check(hub.register_read(12'h180 + 12'd16) == 32'h1000_0000, "SLOT_WINDOW of slot 4");
    check(hub.register_read(12'h100 + 12'd16) == 32'd1, "SLOT_GENERATION of slot 4");
    check(hub.register_read(12'h02c) == 32'd0 && hub.register_read(12'h200) == 32'd0, "unlisted addresses");
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/tile_vectors.txt";
    end
    known_tiles(path);
    round_trips(3000);
    encoder_limits();
    payload_splits();
    completions();
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL");
    end
    $finish;
  end

endmodule

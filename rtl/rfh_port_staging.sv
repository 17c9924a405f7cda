module rfh_port_staging
  import rfh_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 grant,

  // beats from the spine
  input  logic                 beat_valid,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 beat_error,

  // size of the tile whose beats arrive, from the tracker
  input  logic [SIZE_BITS-1:0] arrival_size,
  output logic                 arrival_done,

  // unpacker view
  output logic [3:0]           count,
  output logic [2:0]           head,
  input  logic [2:0]           widths_entry,
  output logic [63:0]          widths,
  output logic                 widths_error,
  input  logic [3:0]           release_count,
  input  logic [2:0]           read_entry,
  output logic [BEAT_BITS-1:0] read_beat0,
  output logic [BEAT_BITS-1:0] read_beat1,
  output logic                 read_error0,
  output logic                 read_error1,

  // credit return
  input  logic [3:0]           credit_count,
  output logic                 hub_pay_credit
);

  logic [STAGE_BEATS-1:0][BEAT_BITS-1:0] entries;
  logic [STAGE_BEATS-1:0] errors;
  logic [2:0]           write_entry;
  logic                 arrive;
  logic                 write;
  logic [3:0]           pending;
  logic                 credit_now;
  logic                 keep;
  logic                 dropped;

  assign arrive = grant && beat_valid;
  assign dropped = arrive && !keep;
  assign write = arrive && keep;

  // position of the arriving beat in its tile
  logic [3:0]  arrival_index;
  logic        arrival_first;
  logic        arrival_last;

  assign arrival_first = arrival_index == 4'd0;
  assign arrival_last = arrival_index == arrival_size - 4'd1;
  assign arrival_done = arrive && arrival_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_index <= '0;
    end else if (arrive) begin
      arrival_index <= arrival_last ? 4'd0 : arrival_index + 4'd1;
    end
  end

  // widths of the arriving tile's first beat
  logic        first_gclk;
  logic [63:0] first_widths;
  logic        first_error;

  rfh_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (arrive && arrival_first),
    .test_enable (scan_en),
    .gclk        (first_gclk)
  );

  always_ff @(posedge first_gclk) begin
    first_widths <= beat_data[63:0];
    first_error <= beat_error;
  end

  // padding drop; beat k of a coded tile holds stream bits when 64 + 16 * sum(w) > 256 * k, that is when
  // k <= (sum(w) + 3) / 16, and a corrupt tile (a width above 10, a stream longer than the tile or a failed
  // first beat) keeps its first beat alone
  logic [7:0] first_sum;
  logic       first_wide;
  logic [4:0] stream_last;

  always_comb begin
    first_sum = '0;
    first_wide = 1'b0;
    for (int j = 0; j < 16; j++) begin
      first_sum = first_sum + 8'(first_widths[4*j +: 4]);
      first_wide = first_wide | (first_widths[4*j +: 4] > 4'd10);
    end
    stream_last = 5'((9'(first_sum) + 9'd3) >> 4);
    keep = arrival_first || arrival_size == 4'(SIZE_RAW)
        || (!first_error && !first_wide && stream_last < 5'(arrival_size) && 5'(arrival_index) <= stream_last);
  end

  // entries; a dropped beat still lands in the free entry at the write pointer, which keeps the drop out
  // of the gate enables, and the next kept beat overwrites it
  for (genvar i = 0; i < STAGE_BEATS; i++) begin : g_entry
    logic entry_gclk;

    rfh_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive && write_entry == 3'(i)),
      .test_enable (scan_en),
      .gclk        (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entries[i] <= beat_data;
      errors[i] <= beat_error;
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_entry <= '0;
      head <= '0;
      count <= '0;
    end else begin
      write_entry <= write_entry + 3'(write);
      head <= head + release_count[2:0];
      count <= count + 4'(write) - release_count;
    end
  end

  // reads
  logic [2:0] read_next;
  logic [STAGE_BEATS-1:0] select0;
  logic [STAGE_BEATS-1:0] select1;
  logic [63:0] stored_widths;
  logic        stored_widths_error;

  assign read_next = read_entry + 3'd1;

  always_comb begin
    read_beat0 = '0;
    read_beat1 = '0;
    read_error0 = 1'b0;
    read_error1 = 1'b0;
    stored_widths = '0;
    stored_widths_error = 1'b0;
    for (int i = 0; i < STAGE_BEATS; i++) begin
      select0[i] = read_entry == 3'(i);
      select1[i] = read_next == 3'(i);
      read_beat0 |= entries[i] & {BEAT_BITS{select0[i]}};
      read_beat1 |= entries[i] & {BEAT_BITS{select1[i]}};
      read_error0 |= errors[i] & select0[i];
      read_error1 |= errors[i] & select1[i];
      stored_widths |= entries[i][63:0] & {64{widths_entry == 3'(i)}};
      stored_widths_error |= errors[i] & (widths_entry == 3'(i));
    end
  end

  // widths of a tile's first beat, taken from the spine when the beat lands in this cycle; a dropped beat
  // is taken too, because it lands at widths_entry only while no kept beat is there, and this keeps the
  // drop off the 65 selects
  always_ff @(posedge clk) begin
    if (arrive && write_entry == widths_entry) begin
      widths <= beat_data[63:0];
      widths_error <= beat_error;
    end else begin
      widths <= stored_widths;
      widths_error <= stored_widths_error;
    end
  end

  // one credit pulse per entry read out or beat dropped; the read happens in the cycle its credit is
  // counted, so the top can not refill the entry before the unpacker has taken its bits
  assign credit_now = pending != 4'd0 || credit_count != 4'd0 || dropped;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      hub_pay_credit <= 1'b0;
    end else begin
      pending <= pending + credit_count + 4'(dropped) - 4'(credit_now);
      hub_pay_credit <= credit_now;
    end
  end

endmodule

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
  input  logic                 drop,
  output logic                 dropped,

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

  assign arrive = grant && beat_valid;
  assign dropped = arrive && drop;
  assign write = arrive && !drop;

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

  // widths of a tile's first beat, taken from the spine when the beat lands in this cycle
  always_ff @(posedge clk) begin
    if (write && write_entry == widths_entry) begin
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

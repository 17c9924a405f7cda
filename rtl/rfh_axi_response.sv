module rfh_axi_response
  import rfh_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [PORTS-1:0]            grant,

  // AXI read data channel
  input  logic                        axi_rvalid,
  output logic                        axi_rready,
  input  logic [AXI_ID_BITS-1:0]      axi_rid,
  input  logic [BEAT_BITS-1:0]        axi_rdata,
  input  logic [1:0]                  axi_rresp,

  // header fills
  output logic                        fill_rsp_valid,
  output logic [BEAT_BITS-1:0]        fill_rsp_data,
  output logic                        fill_rsp_error,

  // write that waits for a pair, and the spine read of this cycle
  output logic                        head_hold,
  output logic                        head_pair,
  output logic                        skid_full,
  input  logic                        read_takes_head_pair,

  // buffer write, one cycle ahead of the bank
  output logic                        write_valid,
  output logic [2:0]                  write_port,
  output logic [5:0]                  write_place,
  output logic                        write_error,
  output logic [BEAT_BITS-1:0]        write_data,
  output logic [PORTS-1:0]            beat_done
);

  logic                       capture_valid;
  logic [AXI_ID_BITS-1:0]     capture_id;
  logic [BEAT_BITS-1:0]       capture_data;
  logic                       capture_error;

  logic [PORTS-1:0][5:0]      write_pointer;
  logic [2:0]                 capture_port;

  logic [5:0]                 capture_place;
  logic                       capture_beat;

  logic [1:0]                 skid_count;
  logic                       skid_read;
  logic                       skid_write;
  logic [1:0]                 skid_clock;
  logic [2:0]                 skid_port [2];
  logic [5:0]                 skid_place [2];
  logic                       skid_error [2];
  logic [BEAT_BITS-1:0]       skid_data [2];

  logic                       from_skid;
  logic                       head_valid;
  logic [2:0]                 head_port;
  logic [5:0]                 head_place;
  logic                       head_error;
  logic [BEAT_BITS-1:0]       head_data;
  logic                       head_keep;
  logic                       collide;
  logic                       pop;
  logic                       push;
  logic                       write_clock;

  // capture at the pins; the skid buffer never overflows, so rready stays high out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      capture_valid <= axi_rvalid & axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    capture_id <= axi_rid;
    capture_data <= axi_rdata;
    capture_error <= |axi_rresp;
  end

  // place of each beat in its port's region, in arrival order; the captured beat is the write candidate
  assign capture_port = capture_id[2:0];

  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      if (!rst_n || !grant[k]) begin
        write_pointer[k] <= '0;
      end else if (capture_valid && !capture_id[3] && capture_port == 3'(k)) begin
        write_pointer[k] <= write_pointer[k] + 6'd1;
      end
    end
  end

  assign capture_place = write_pointer[capture_port];
  assign fill_rsp_valid = capture_valid & capture_id[3];
  assign fill_rsp_data = capture_data;
  assign fill_rsp_error = capture_error;
  assign capture_beat = capture_valid & ~capture_id[3];

  // head of the write queue: oldest skid entry, else the captured beat
  assign from_skid = skid_count != 2'd0;
  assign head_valid = from_skid | capture_beat;
  assign head_port = from_skid ? skid_port[skid_read] : capture_port;
  assign head_place = from_skid ? skid_place[skid_read] : capture_place;
  assign head_error = from_skid ? skid_error[skid_read] : capture_error;
  assign head_data = from_skid ? skid_data[skid_read] : capture_data;
  assign head_keep = grant[head_port];
  assign head_hold = head_valid & head_keep;
  assign head_pair = head_place[0];
  assign skid_full = skid_count == 2'd2;

  // the spine read goes first; a beat of a port without grant is dropped
  assign collide = head_hold & read_takes_head_pair;
  assign pop = head_valid & ~collide;
  assign push = capture_beat & (from_skid | ~pop);
  assign skid_write = skid_read ^ skid_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(push) - 2'(pop & from_skid);
      skid_read <= skid_read ^ (pop & from_skid);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_skid
    rfh_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (skid_write == 1'(e))),
      .test_enable (scan_en),
      .gclk        (skid_clock[e])
    );

    logic [2:0]           entry_port;
    logic [5:0]           entry_place;
    logic                 entry_error;
    logic [BEAT_BITS-1:0] entry_data;

    always_ff @(posedge skid_clock[e]) begin
      entry_port <= capture_port;
      entry_place <= capture_place;
      entry_error <= capture_error;
      entry_data <= capture_data;
    end

    assign skid_port[e] = entry_port;
    assign skid_place[e] = entry_place;
    assign skid_error[e] = entry_error;
    assign skid_data[e] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      beat_done <= '0;
    end else begin
      write_valid <= pop & head_keep;
      for (int k = 0; k < PORTS; k++) begin
        beat_done[k] <= pop & (head_port == 3'(k));
      end
    end
  end

  rfh_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_port <= head_port;
    write_place <= head_place;
    write_error <= head_error;
    write_data <= head_data;
  end

endmodule

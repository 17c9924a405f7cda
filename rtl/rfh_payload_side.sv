module rfh_payload_side
  import rfh_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_mode,
  input  logic                                  scan_en,

  // partition pins
  input  logic [PORTS-1:0]                      hub_ready,
  output logic [PORTS-1:0]                      hub_grant,
  input  logic [PORTS-1:0]                      hub_pay_req_valid,
  output logic [PORTS-1:0]                      hub_pay_req_ready,
  input  logic [PORTS-1:0][SLOT_BITS-1:0]       hub_pay_req_slot,
  input  logic [PORTS-1:0][GEN_BITS-1:0]        hub_pay_req_gen,
  input  logic [PORTS-1:0][OFFSET_BITS-1:0]     hub_pay_req_offset,
  input  logic [PORTS-1:0][SIZE_BITS-1:0]       hub_pay_req_beats,
  output logic [PORTS-1:0]                      hub_pay_valid,
  output logic [PORTS-1:0][BEAT_BITS-1:0]       hub_pay_data,
  output logic [PORTS-1:0]                      hub_pay_error,
  input  logic [PORTS-1:0]                      hub_pay_credit,

  // header side
  output logic [PORTS-1:0]                      port_ready,
  output logic [PORTS-1:0]                      port_grant,
  input  logic [PORTS-1:0]                      port_idle,
  input  logic [SLOTS-1:0][ADDR_BITS-1:0]       slot_payload_base,
  input  logic [SLOTS-1:0][GEN_BITS-1:0]        slot_gen,
  input  logic                                  fill_req_valid,
  output logic                                  fill_req_ready,
  input  logic [ADDR_BITS-1:0]                  fill_req_addr,
  output logic                                  fill_rsp_valid,
  output logic [BEAT_BITS-1:0]                  fill_rsp_data,
  output logic                                  fill_rsp_error,

  // AXI4 read manager
  output logic                                  axi_arvalid,
  input  logic                                  axi_arready,
  output logic [AXI_ID_BITS-1:0]                axi_arid,
  output logic [ADDR_BITS-1:0]                  axi_araddr,
  output logic [7:0]                            axi_arlen,
  output logic [2:0]                            axi_arsize,
  output logic [1:0]                            axi_arburst,
  input  logic                                  axi_rvalid,
  output logic                                  axi_rready,
  input  logic [AXI_ID_BITS-1:0]                axi_rid,
  input  logic [BEAT_BITS-1:0]                  axi_rdata,
  input  logic [1:0]                            axi_rresp
);

  logic [PORTS-1:0]                     grant_kept;
  logic [PORTS-1:0]                     payload_idle;
  logic [PORTS-1:0]                     stub_idle;
  logic [PORTS-1:0]                     spine_idle;

  logic [PORTS-1:0]                     raw_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0]      raw_slot;
  logic [PORTS-1:0][GEN_BITS-1:0]       raw_gen;
  logic [PORTS-1:0][OFFSET_BITS-1:0]    raw_offset;
  logic [PORTS-1:0][SIZE_BITS-1:0]      raw_beats;
  logic [PORTS-1:0]                     raw_take;

  logic [PORTS-1:0]                     prepared_valid;
  logic                                 prepared_error;
  logic [ADDR_BITS-6:0]                 prepared_address;
  logic [SIZE_BITS-1:0]                 prepared_beats;
  logic                                 prepared_split;
  logic [SIZE_BITS-1:0]                 prepared_first_length;
  logic [SIZE_BITS-1:0]                 prepared_second_length;
  logic [ADDR_BITS-13:0]                prepared_second_page;

  logic [PORTS-1:0]                     ar_valid;
  logic [PORTS-1:0][ADDR_BITS-6:0]      ar_address;
  logic [PORTS-1:0][SIZE_BITS-1:0]      ar_length;
  logic [PORTS-1:0]                     ar_grant;

  logic [PORTS-1:0]                     beat_freed;
  logic [PORTS-1:0]                     beat_done;
  logic [PORTS-1:0]                     error_load;
  logic [PORTS-1:0][SIZE_BITS-1:0]      error_beats;
  logic [PORTS-1:0]                     error_idle;

  logic                                 head_hold;
  logic                                 head_pair;
  logic                                 skid_full;
  logic                                 read_takes_head_pair;

  logic                                 write_valid;
  logic [2:0]                           write_port;
  logic [5:0]                           write_place;
  logic                                 write_error;
  logic [BEAT_BITS-1:0]                 write_data;

  logic                                 buffer_read;
  logic                                 buffer_pair;
  logic [7:0]                           buffer_address;
  logic [BEAT_BITS-1:0]                 buffer_data;

  // port grants
  for (genvar k = 0; k < PORTS; k++) begin : g_port
    rfh_grant u_grant (
      .clk          (clk),
      .rst_n        (rst_n),
      .hub_ready    (hub_ready[k]),
      .header_idle  (port_idle[k]),
      .payload_idle (payload_idle[k]),
      .port_ready   (port_ready[k]),
      .grant        (hub_grant[k]),
      .grant_kept   (grant_kept[k])
    );

    assign payload_idle[k] = stub_idle[k] & spine_idle[k];

    rfh_pay_stub u_stub (
      .clk                    (clk),
      .rst_n                  (rst_n),
      .scan_en                (scan_en),
      .grant                  (hub_grant[k]),
      .grant_kept             (grant_kept[k]),
      .hub_pay_req_valid      (hub_pay_req_valid[k]),
      .hub_pay_req_ready      (hub_pay_req_ready[k]),
      .hub_pay_req_slot       (hub_pay_req_slot[k]),
      .hub_pay_req_gen        (hub_pay_req_gen[k]),
      .hub_pay_req_offset     (hub_pay_req_offset[k]),
      .hub_pay_req_beats      (hub_pay_req_beats[k]),
      .raw_valid              (raw_valid[k]),
      .raw_slot               (raw_slot[k]),
      .raw_gen                (raw_gen[k]),
      .raw_offset             (raw_offset[k]),
      .raw_beats              (raw_beats[k]),
      .raw_take               (raw_take[k]),
      .prepared_valid         (prepared_valid[k]),
      .prepared_error         (prepared_error),
      .prepared_address       (prepared_address),
      .prepared_beats         (prepared_beats),
      .prepared_split         (prepared_split),
      .prepared_first_length  (prepared_first_length),
      .prepared_second_length (prepared_second_length),
      .prepared_second_page   (prepared_second_page),
      .ar_valid               (ar_valid[k]),
      .ar_address             (ar_address[k]),
      .ar_length              (ar_length[k]),
      .ar_grant               (ar_grant[k]),
      .beat_freed             (beat_freed[k]),
      .beat_done              (beat_done[k]),
      .error_load             (error_load[k]),
      .error_beats            (error_beats[k]),
      .error_idle             (error_idle[k]),
      .idle                   (stub_idle[k])
    );
  end

  assign port_grant = hub_grant;

  // address, generation check and 4 KB split, shared by the stubs
  rfh_pay_prepare u_prepare (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .raw_valid              (raw_valid),
    .raw_slot               (raw_slot),
    .raw_gen                (raw_gen),
    .raw_offset             (raw_offset),
    .raw_beats              (raw_beats),
    .raw_take               (raw_take),
    .slot_payload_base      (slot_payload_base),
    .slot_gen               (slot_gen),
    .prepared_valid         (prepared_valid),
    .prepared_error         (prepared_error),
    .prepared_address       (prepared_address),
    .prepared_beats         (prepared_beats),
    .prepared_split         (prepared_split),
    .prepared_first_length  (prepared_first_length),
    .prepared_second_length (prepared_second_length),
    .prepared_second_page   (prepared_second_page)
  );

  // AXI read manager
  rfh_axi_request u_axi_request (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_valid     (ar_valid),
    .port_address   (ar_address),
    .port_length    (ar_length),
    .port_grant     (ar_grant),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst)
  );

  rfh_axi_response u_axi_response (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .grant          (hub_grant),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_data  (fill_rsp_data),
    .fill_rsp_error (fill_rsp_error),
    .head_hold      (head_hold),
    .head_pair      (head_pair),
    .skid_full      (skid_full),
    .read_takes_head_pair (read_takes_head_pair),
    .write_valid    (write_valid),
    .write_port     (write_port),
    .write_place    (write_place),
    .write_error    (write_error),
    .write_data     (write_data),
    .beat_done      (beat_done)
  );

  // payload buffer
  rfh_pay_buffer u_buffer (
    .clk           (clk),
    .block         (~rst_n | scan_mode),
    .read_valid    (buffer_read),
    .read_pair     (buffer_pair),
    .read_address  (buffer_address),
    .write_valid   (write_valid),
    .write_pair    (write_place[0]),
    .write_address ({write_port, write_place[5:1]}),
    .write_data    (write_data),
    .read_data     (buffer_data)
  );

  // spine
  rfh_spine u_spine (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .grant          (hub_grant),
    .grant_kept     (grant_kept),
    .write_valid    (write_valid),
    .write_port     (write_port),
    .write_place    (write_place),
    .write_error    (write_error),
    .error_load     (error_load),
    .error_beats    (error_beats),
    .error_idle     (error_idle),
    .head_hold      (head_hold),
    .head_pair      (head_pair),
    .skid_full      (skid_full),
    .read_takes_head_pair (read_takes_head_pair),
    .buffer_read    (buffer_read),
    .buffer_pair    (buffer_pair),
    .buffer_address (buffer_address),
    .buffer_data    (buffer_data),
    .beat_freed     (beat_freed),
    .idle           (spine_idle),
    .hub_pay_valid  (hub_pay_valid),
    .hub_pay_data   (hub_pay_data),
    .hub_pay_error  (hub_pay_error),
    .hub_pay_credit (hub_pay_credit)
  );

endmodule

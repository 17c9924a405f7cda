module rfh_port_tracker
  import rfh_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   grant,

  // requests from the request fifo
  input  logic                   request_valid,
  input  logic [54:0]            request_data,
  output logic                   request_take,

  // header lookup
  output logic                   hub_hdr_req_valid,
  input  logic                   hub_hdr_req_ready,
  output logic [SLOT_BITS-1:0]   hub_hdr_req_slot,
  output logic [TILE_X_BITS-1:0] hub_hdr_req_tx,
  output logic [TILE_Y_BITS-1:0] hub_hdr_req_ty,
  input  logic                   hub_hdr_rsp_valid,
  input  logic [31:0]            hub_hdr_rsp_header,
  input  logic [GEN_BITS-1:0]    hub_hdr_rsp_gen,
  input  logic                   hub_hdr_rsp_error,

  // payload request
  output logic                   hub_pay_req_valid,
  input  logic                   hub_pay_req_ready,
  output logic [SLOT_BITS-1:0]   hub_pay_req_slot,
  output logic [GEN_BITS-1:0]    hub_pay_req_gen,
  output logic [OFFSET_BITS-1:0] hub_pay_req_offset,
  output logic [SIZE_BITS-1:0]   hub_pay_req_beats,

  // oldest tile, to the unpacker
  output logic                   tile_valid,
  output logic [SIZE_BITS-1:0]   tile_size,
  output logic [9:0]             tile_value,
  output logic                   tile_error,
  output logic [15:0]            tile_window,
  output logic [TAG_BITS-1:0]    tile_tag,
  input  logic                   tile_take
);

  localparam int ENTRIES = 8;

  // entry fields written at allocation
  logic [SLOT_BITS-1:0]   entry_slot [ENTRIES];
  logic [15:0]            entry_window [ENTRIES];
  logic [TAG_BITS-1:0]    entry_tag [ENTRIES];

  // entry fields written at the response
  logic [SIZE_BITS-1:0]   entry_size [ENTRIES];
  logic [OFFSET_BITS-1:0] entry_offset [ENTRIES];
  logic [GEN_BITS-1:0]    entry_gen [ENTRIES];
  logic                   entry_error [ENTRIES];

  logic [3:0] allocate_pointer;
  logic [3:0] response_pointer;
  logic [3:0] payload_pointer;
  logic [3:0] head_pointer;
  logic       full;

  // allocation and lookup
  assign full = allocate_pointer == {~head_pointer[3], head_pointer[2:0]};
  assign request_take = grant && request_valid && !full && (!hub_hdr_req_valid || hub_hdr_req_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      hub_hdr_req_valid <= 1'b0;
    end else if (request_take) begin
      hub_hdr_req_valid <= 1'b1;
    end else if (hub_hdr_req_ready) begin
      hub_hdr_req_valid <= 1'b0;
    end
  end

  // the lookup fields load whenever the output is free; only valid waits on the fifo
  always_ff @(posedge clk) begin
    if (!hub_hdr_req_valid || hub_hdr_req_ready) begin
      hub_hdr_req_slot <= request_data[REQ_SLOT_LSB +: SLOT_BITS];
      hub_hdr_req_tx <= request_data[REQ_TX_LSB +: TILE_X_BITS];
      hub_hdr_req_ty <= request_data[REQ_TY_LSB +: TILE_Y_BITS];
    end
  end

  // response capture
  logic                   response_valid;
  logic [SIZE_BITS-1:0]   response_size;
  logic [OFFSET_BITS-1:0] response_offset;
  logic [GEN_BITS-1:0]    response_gen;
  logic                   response_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= grant && hub_hdr_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_size <= hub_hdr_rsp_header[HDR_SIZE_LSB +: SIZE_BITS];
    response_offset <= hub_hdr_rsp_header[HDR_OFFSET_LSB +: OFFSET_BITS];
    response_gen <= hub_hdr_rsp_gen;
    response_error <= hub_hdr_rsp_error;
  end

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic request_gclk;
    logic response_gclk;

    rfh_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (request_take && allocate_pointer[2:0] == 3'(i)),
      .test_enable (scan_en),
      .gclk        (request_gclk)
    );

    rfh_clock_gate u_response_gate (
      .clk         (clk),
      .enable      (response_valid && response_pointer[2:0] == 3'(i)),
      .test_enable (scan_en),
      .gclk        (response_gclk)
    );

    always_ff @(posedge request_gclk) begin
      entry_slot[i] <= request_data[REQ_SLOT_LSB +: SLOT_BITS];
      entry_window[i] <= request_data[REQ_ROW_FIRST_LSB +: 16];
      entry_tag[i] <= request_data[REQ_TAG_LSB +: TAG_BITS];
    end

    always_ff @(posedge response_gclk) begin
      entry_size[i] <= response_size;
      entry_offset[i] <= response_offset;
      entry_gen[i] <= response_gen;
      entry_error[i] <= response_error;
    end
  end

  // payload requests, in lookup order
  logic [2:0] payload_entry;
  logic       payload_pending;
  logic       payload_needed;
  logic       payload_load;
  logic       payload_step;

  assign payload_entry = payload_pointer[2:0];
  assign payload_pending = payload_pointer != response_pointer;
  assign payload_needed = !entry_error[payload_entry] && entry_size[payload_entry] != 4'd0
                       && entry_size[payload_entry] <= 4'(SIZE_RAW);
  assign payload_load = payload_pending && payload_needed && grant && (!hub_pay_req_valid || hub_pay_req_ready);
  assign payload_step = payload_load || (payload_pending && !payload_needed);

  always_ff @(posedge clk) begin
    if (reset) begin
      hub_pay_req_valid <= 1'b0;
    end else if (payload_load) begin
      hub_pay_req_valid <= 1'b1;
    end else if (hub_pay_req_ready) begin
      hub_pay_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!hub_pay_req_valid || hub_pay_req_ready) begin
      hub_pay_req_slot <= entry_slot[payload_entry];
      hub_pay_req_gen <= entry_gen[payload_entry];
      hub_pay_req_offset <= entry_offset[payload_entry];
      hub_pay_req_beats <= entry_size[payload_entry];
    end
  end

  // pointers
  logic [3:0] head_next;
  logic [3:0] payload_next;

  assign head_next = head_pointer + 4'(tile_take);
  assign payload_next = payload_pointer + 4'(payload_step);

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_pointer <= '0;
      response_pointer <= '0;
      payload_pointer <= '0;
      head_pointer <= '0;
    end else begin
      allocate_pointer <= allocate_pointer + 4'(request_take);
      response_pointer <= response_pointer + 4'(response_valid);
      payload_pointer <= payload_next;
      head_pointer <= head_next;
    end
  end

  // oldest tile, once its payload request is out; the fields follow the head pointer's next value,
  // and an entry is written at least two cycles before its tile can show as valid
  logic [2:0] head_entry;

  assign head_entry = head_next[2:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= head_next != payload_pointer;
    end
  end

  always_ff @(posedge clk) begin
    tile_size <= entry_size[head_entry];
    tile_value <= entry_offset[head_entry][9:0];
    tile_error <= entry_error[head_entry];
    tile_window <= entry_window[head_entry];
    tile_tag <= entry_tag[head_entry];
  end

endmodule

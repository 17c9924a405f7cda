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
  input  logic                   tile_take,

  // tile whose payload beats arrive next
  output logic [SIZE_BITS-1:0]   arrival_size,
  input  logic                   arrival_done
);

  localparam int ENTRIES = 12;
  localparam int INDEX_BITS = 4;

  // entry fields written at allocation
  logic [ENTRIES-1:0][SLOT_BITS-1:0]   entry_slot;
  logic [ENTRIES-1:0][15:0]            entry_window;
  logic [ENTRIES-1:0][TAG_BITS-1:0]    entry_tag;

  // entry fields written at the response
  logic [ENTRIES-1:0][SIZE_BITS-1:0]   entry_size;
  logic [ENTRIES-1:0][OFFSET_BITS-1:0] entry_offset;
  logic [ENTRIES-1:0][GEN_BITS-1:0]    entry_gen;
  logic [ENTRIES-1:0]                  entry_error;

  // pointers: entry index and a wrap bit that tells full from empty
  logic [INDEX_BITS:0] allocate_pointer;
  logic [INDEX_BITS:0] response_pointer;
  logic [INDEX_BITS:0] payload_pointer;
  logic [INDEX_BITS:0] head_pointer;
  logic                full;

  function automatic logic [INDEX_BITS:0] advance(input logic [INDEX_BITS:0] pointer, input logic step);
    logic [INDEX_BITS:0] next;
    next = pointer;
    if (step && pointer[INDEX_BITS-1:0] == INDEX_BITS'(ENTRIES - 1)) begin
      next = {~pointer[INDEX_BITS], {INDEX_BITS{1'b0}}};
    end else if (step) begin
      next = pointer + 1'b1;
    end
    return next;
  endfunction

  // allocation and lookup
  assign full = allocate_pointer == {~head_pointer[INDEX_BITS], head_pointer[INDEX_BITS-1:0]};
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

  // the fields load only when an entry is taken; until its write pointer has crossed, the fifo output is
  // a bus that changes on clk_dec
  always_ff @(posedge clk) begin
    if (request_take) begin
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
      .enable      (request_take && allocate_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gclk        (request_gclk)
    );

    rfh_clock_gate u_response_gate (
      .clk         (clk),
      .enable      (response_valid && response_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i)),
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
  logic [INDEX_BITS-1:0] payload_entry;
  logic       payload_pending;
  logic       payload_needed;
  logic       payload_load;
  logic       payload_step;

  logic [SLOT_BITS-1:0]   payload_slot;
  logic [GEN_BITS-1:0]    payload_gen;
  logic [OFFSET_BITS-1:0] payload_offset;
  logic [SIZE_BITS-1:0]   payload_size;
  logic                   payload_error;

  assign payload_entry = payload_pointer[INDEX_BITS-1:0];

  // and-or reads, so that the unused index values read zero
  always_comb begin
    payload_slot = '0;
    payload_gen = '0;
    payload_offset = '0;
    payload_size = '0;
    payload_error = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      payload_slot |= entry_slot[i] & {SLOT_BITS{payload_entry == INDEX_BITS'(i)}};
      payload_gen |= entry_gen[i] & {GEN_BITS{payload_entry == INDEX_BITS'(i)}};
      payload_offset |= entry_offset[i] & {OFFSET_BITS{payload_entry == INDEX_BITS'(i)}};
      payload_size |= entry_size[i] & {SIZE_BITS{payload_entry == INDEX_BITS'(i)}};
      payload_error |= entry_error[i] & (payload_entry == INDEX_BITS'(i));
    end
  end

  assign payload_pending = payload_pointer != response_pointer;
  assign payload_needed = !payload_error && payload_size != 4'd0 && payload_size <= 4'(SIZE_RAW);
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
      hub_pay_req_slot <= payload_slot;
      hub_pay_req_gen <= payload_gen;
      hub_pay_req_offset <= payload_offset;
      hub_pay_req_beats <= payload_size;
    end
  end

  // sizes of the requested payloads in request order, for staging to tell a tile's beats from the next one's;
  // at most 14 are outstanding (the tiles held here, the one being unpacked and one earlier tile whose
  // padding is still arriving), so the queue never fills
  localparam int ARRIVALS = 16;

  logic [ARRIVALS-1:0][SIZE_BITS-1:0] arrival_sizes;
  logic [3:0] arrival_write;
  logic [3:0] arrival_read;

  assign arrival_size = arrival_sizes[arrival_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_write <= '0;
      arrival_read <= '0;
    end else begin
      arrival_write <= arrival_write + 4'(payload_load);
      arrival_read <= arrival_read + 4'(arrival_done);
    end
  end

  for (genvar i = 0; i < ARRIVALS; i++) begin : g_arrival
    logic arrival_gclk;

    rfh_clock_gate u_gate (
      .clk         (clk),
      .enable      (payload_load && arrival_write == 4'(i)),
      .test_enable (scan_en),
      .gclk        (arrival_gclk)
    );

    always_ff @(posedge arrival_gclk) begin
      arrival_sizes[i] <= payload_size;
    end
  end

  // pointers
  logic [INDEX_BITS:0] head_next;
  logic [INDEX_BITS:0] payload_next;

  assign head_next = advance(head_pointer, tile_take);
  assign payload_next = advance(payload_pointer, payload_step);

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_pointer <= '0;
      response_pointer <= '0;
      payload_pointer <= '0;
      head_pointer <= '0;
    end else begin
      allocate_pointer <= advance(allocate_pointer, request_take);
      response_pointer <= advance(response_pointer, response_valid);
      payload_pointer <= payload_next;
      head_pointer <= head_next;
    end
  end

  // oldest tile, once its payload request is out; the fields follow the head pointer's next value,
  // and an entry is written at least two cycles before its tile can show as valid
  logic [INDEX_BITS-1:0] head_entry;
  logic [SIZE_BITS-1:0]  head_size;
  logic [9:0]            head_value;
  logic                  head_error;
  logic [15:0]           head_window;
  logic [TAG_BITS-1:0]   head_tag;

  assign head_entry = head_next[INDEX_BITS-1:0];

  always_comb begin
    head_size = '0;
    head_value = '0;
    head_error = 1'b0;
    head_window = '0;
    head_tag = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_size |= entry_size[i] & {SIZE_BITS{head_entry == INDEX_BITS'(i)}};
      head_value |= entry_offset[i][9:0] & {10{head_entry == INDEX_BITS'(i)}};
      head_error |= entry_error[i] & (head_entry == INDEX_BITS'(i));
      head_window |= entry_window[i] & {16{head_entry == INDEX_BITS'(i)}};
      head_tag |= entry_tag[i] & {TAG_BITS{head_entry == INDEX_BITS'(i)}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= head_next != payload_pointer;
    end
  end

  always_ff @(posedge clk) begin
    tile_size <= head_size;
    tile_value <= head_value;
    tile_error <= head_error;
    tile_window <= head_window;
    tile_tag <= head_tag;
  end

endmodule

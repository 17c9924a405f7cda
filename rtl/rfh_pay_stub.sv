module rfh_pay_stub
  import rfh_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   grant,
  input  logic                   grant_kept,

  // partition pins
  input  logic                   hub_pay_req_valid,
  output logic                   hub_pay_req_ready,
  input  logic [SLOT_BITS-1:0]   hub_pay_req_slot,
  input  logic [GEN_BITS-1:0]    hub_pay_req_gen,
  input  logic [OFFSET_BITS-1:0] hub_pay_req_offset,
  input  logic [SIZE_BITS-1:0]   hub_pay_req_beats,

  // raw request to the shared preparation
  output logic                   raw_valid,
  output logic [SLOT_BITS-1:0]   raw_slot,
  output logic [GEN_BITS-1:0]    raw_gen,
  output logic [OFFSET_BITS-1:0] raw_offset,
  output logic [SIZE_BITS-1:0]   raw_beats,
  input  logic                   raw_take,

  // prepared request
  input  logic                   prepared_valid,
  input  logic                   prepared_error,
  input  logic [ADDR_BITS-6:0]   prepared_address,
  input  logic [SIZE_BITS-1:0]   prepared_beats,
  input  logic                   prepared_split,
  input  logic [SIZE_BITS-1:0]   prepared_first_length,
  input  logic [SIZE_BITS-1:0]   prepared_second_length,
  input  logic [ADDR_BITS-13:0]  prepared_second_page,

  // read address request
  output logic                   ar_valid,
  output logic [ADDR_BITS-6:0]   ar_address,
  output logic [SIZE_BITS-1:0]   ar_length,
  input  logic                   ar_grant,

  // buffer accounting
  input  logic                   beat_freed,
  input  logic                   beat_done,

  // error beats
  output logic                   error_load,
  output logic [SIZE_BITS-1:0]   error_beats,
  input  logic                   error_idle,

  output logic                   idle
);

  localparam int REGION_BEATS = 64;

  logic                   request_held;
  logic                   preparing;
  logic                   capture_clock;
  logic                   descriptor_clock;

  logic                   descriptor_valid;
  logic                   descriptor_error;
  logic                   descriptor_second;
  logic                   descriptor_split;
  logic [ADDR_BITS-6:0]   descriptor_address;
  logic [SIZE_BITS-1:0]   descriptor_beats;
  logic [SIZE_BITS-1:0]   descriptor_first_length;
  logic [SIZE_BITS-1:0]   descriptor_second_length;
  logic [ADDR_BITS-13:0]  descriptor_second_page;

  logic [6:0]             used;
  logic [6:0]             outstanding;
  logic [6:0]             used_kept;
  logic [6:0]             used_allocated;
  logic [6:0]             outstanding_kept;
  logic [6:0]             outstanding_issued;
  logic                   room;
  logic                   first_issued;

  // pin registers, loaded while ready is offered
  rfh_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (hub_pay_req_ready),
    .test_enable (scan_en),
    .gclk        (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    raw_slot <= hub_pay_req_slot;
    raw_gen <= hub_pay_req_gen;
    raw_offset <= hub_pay_req_offset;
    raw_beats <= hub_pay_req_beats;
  end

  // Ready every other cycle at most, since a transfer is seen only one cycle later. The take arrives a
  // cycle after the arbiter's grant, so a request offered while the grant is low may already be taken.
  // It is kept until its take, then prepared and dropped at the descriptor, and holds idle low meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_pay_req_ready <= 1'b0;
      request_held <= 1'b0;
    end else begin
      hub_pay_req_ready <= grant_kept & ~hub_pay_req_ready & ~(request_held & ~raw_take);
      if (raw_take || (!grant && !raw_valid)) begin
        request_held <= 1'b0;
      end else if (hub_pay_req_valid && hub_pay_req_ready) begin
        request_held <= 1'b1;
      end
    end
  end

  assign raw_valid = request_held & ~preparing & ~descriptor_valid;

  // Room for all beats of the request is judged from the use of the cycle before. That is safe because
  // a new descriptor comes several cycles after the last allocation, and freed beats only add room.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= ({1'b0, used} + 8'(prepared_valid ? prepared_beats : descriptor_beats)) <= 8'(REGION_BEATS);
    end
  end

  // bursts of the descriptor
  assign ar_valid = descriptor_valid & ~descriptor_error & (descriptor_second | room);
  assign ar_address = descriptor_second ? {descriptor_second_page, 7'd0} : descriptor_address;
  assign ar_length = descriptor_second ? descriptor_second_length : descriptor_first_length;
  assign first_issued = ar_grant & ~descriptor_second;

  assign error_load = descriptor_valid & descriptor_error & (used == 7'd0) & error_idle;
  assign error_beats = descriptor_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preparing <= 1'b0;
      descriptor_valid <= 1'b0;
      descriptor_second <= 1'b0;
    end else begin
      if (raw_take) begin
        preparing <= 1'b1;
      end else if (prepared_valid) begin
        preparing <= 1'b0;
      end
      if (!grant) begin
        descriptor_valid <= 1'b0;
        descriptor_second <= 1'b0;
      end else if (prepared_valid) begin
        descriptor_valid <= 1'b1;
        descriptor_second <= 1'b0;
      end else if (error_load || (ar_grant && (descriptor_second || !descriptor_split))) begin
        descriptor_valid <= 1'b0;
        descriptor_second <= 1'b0;
      end else if (ar_grant) begin
        descriptor_second <= 1'b1;
      end
    end
  end

  rfh_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (prepared_valid),
    .test_enable (scan_en),
    .gclk        (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    descriptor_error <= prepared_error;
    descriptor_address <= prepared_address;
    descriptor_beats <= prepared_beats;
    descriptor_split <= prepared_split;
    descriptor_first_length <= prepared_first_length;
    descriptor_second_length <= prepared_second_length;
    descriptor_second_page <= prepared_second_page;
  end

  // beats allocated in the buffer region, and beats still to come from memory, with both outcomes of
  // the read address arbitration ready before it
  assign used_kept = used - 7'(beat_freed);
  assign used_allocated = used_kept + 7'(descriptor_beats);
  assign outstanding_kept = outstanding - 7'(beat_done);
  assign outstanding_issued = outstanding_kept + 7'(ar_length) + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      outstanding <= '0;
    end else begin
      if (!grant) begin
        used <= '0;
      end else begin
        used <= first_issued ? used_allocated : used_kept;
      end
      outstanding <= ar_grant ? outstanding_issued : outstanding_kept;
    end
  end

  assign idle = ~request_held & ~preparing & ~descriptor_valid & (outstanding == 7'd0);

endmodule

module rfh_frame_table
  import rfh_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_mode,

  // staging writes, one enable per register
  input  logic [6:0]                           stage_write,
  input  logic [31:0]                          stage_data,
  input  logic                                 commit_request,
  input  logic [SLOT_BITS-1:0]                 commit_request_slot,
  input  logic [GEN_BITS-1:0]                  commit_request_gen,
  output logic                                 commit_valid,
  output logic [SLOT_BITS-1:0]                 commit_slot,

  // staging registers
  output logic [ADDR_BITS-6:0]                 stage_header_base,
  output logic [ADDR_BITS-6:0]                 stage_payload_base,
  output logic [PITCH_BITS-1:0]                stage_pitch,
  output logic [COUNT_BITS-1:0]                stage_height,
  output logic [COUNT_BITS-1:0]                stage_count,

  // slots
  output logic [SLOTS-1:0][ADDR_BITS-6:0]      slot_header_base,
  output logic [SLOTS-1:0][ADDR_BITS-6:0]      slot_payload_base,
  output logic [SLOTS-1:0][PITCH_BITS-1:0]     slot_pitch,
  output logic [SLOTS-1:0][COUNT_BITS-1:0]     slot_height,
  output logic [SLOTS-1:0][GEN_BITS-1:0]       slot_gen,
  output logic                                 flush
);

  localparam int STAGE_REGISTERS = 7;

  logic [GEN_BITS-1:0] next_gen;
  logic                wrap;
  logic [STAGE_REGISTERS-1:0] stage_clk;
  logic [26:0] header_base_low;
  logic [7:0]  header_base_high;
  logic [26:0] payload_base_low;
  logic [7:0]  payload_base_high;
  logic [ADDR_BITS-6:0]  load_header_base;
  logic [ADDR_BITS-6:0]  load_payload_base;
  logic [PITCH_BITS-1:0] load_pitch;
  logic [COUNT_BITS-1:0] load_height;
  logic [GEN_BITS-1:0]   load_gen;

  // staging registers
  for (genvar r = 0; r < STAGE_REGISTERS; r++) begin : g_stage_gate
    rfh_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n | stage_write[r]),
      .test_enable (scan_mode),
      .gclk        (stage_clk[r])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    header_base_low <= rst_n ? stage_data[31:5] : '0;
  end

  always_ff @(posedge stage_clk[1]) begin
    header_base_high <= rst_n ? stage_data[7:0] : '0;
  end

  always_ff @(posedge stage_clk[2]) begin
    payload_base_low <= rst_n ? stage_data[31:5] : '0;
  end

  always_ff @(posedge stage_clk[3]) begin
    payload_base_high <= rst_n ? stage_data[7:0] : '0;
  end

  assign stage_header_base = {header_base_high, header_base_low};
  assign stage_payload_base = {payload_base_high, payload_base_low};

  always_ff @(posedge stage_clk[4]) begin
    stage_pitch <= rst_n ? stage_data[PITCH_BITS-1:0] : '0;
  end

  always_ff @(posedge stage_clk[5]) begin
    stage_height <= rst_n ? stage_data[COUNT_BITS-1:0] : '0;
  end

  always_ff @(posedge stage_clk[6]) begin
    stage_count <= rst_n ? stage_data[COUNT_BITS-1:0] : '0;
  end

  // commit: the slot loads the staging registers and its next generation at once; a wrap to 0 flushes the
  // header cache in the cycle in which the slot loads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= commit_request;
    end
  end

  always_ff @(posedge clk) begin
    commit_slot <= commit_request_slot;
    next_gen <= commit_request_gen + 1'b1;
    wrap <= &commit_request_gen;
  end

  assign flush = commit_valid & wrap;

  // every slot loads zeros in reset
  assign load_header_base = rst_n ? stage_header_base : '0;
  assign load_payload_base = rst_n ? stage_payload_base : '0;
  assign load_pitch = rst_n ? stage_pitch : '0;
  assign load_height = rst_n ? stage_height : '0;
  assign load_gen = rst_n ? next_gen : '0;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                  gated_clk;
    logic [ADDR_BITS-6:0]  header_base;
    logic [ADDR_BITS-6:0]  payload_base;
    logic [PITCH_BITS-1:0] pitch;
    logic [COUNT_BITS-1:0] height;
    logic [GEN_BITS-1:0]   gen;

    rfh_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n | (commit_valid & (commit_slot == SLOT_BITS'(s)))),
      .test_enable (scan_mode),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      header_base <= load_header_base;
      payload_base <= load_payload_base;
      pitch <= load_pitch;
      height <= load_height;
      gen <= load_gen;
    end

    assign slot_header_base[s] = header_base;
    assign slot_payload_base[s] = payload_base;
    assign slot_pitch[s] = pitch;
    assign slot_height[s] = height;
    assign slot_gen[s] = gen;
  end

endmodule

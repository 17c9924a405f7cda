module rfh_registers
  import rfh_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // access from the bridge, one cycle
  input  logic                                 access_valid,
  input  logic                                 access_write,
  input  logic [9:0]                           access_word,
  input  logic [31:0]                          access_data,
  output logic [31:0]                          read_data,

  // frame table
  output logic [6:0]                           stage_write,
  output logic [31:0]                          stage_data,
  output logic                                 commit_valid,
  output logic [SLOT_BITS-1:0]                 commit_slot,
  output logic [GEN_BITS-1:0]                  commit_gen,
  input  logic [ADDR_BITS-6:0]                 stage_header_base,
  input  logic [ADDR_BITS-6:0]                 stage_payload_base,
  input  logic [PITCH_BITS-1:0]                stage_pitch,
  input  logic [COUNT_BITS-1:0]                stage_height,
  input  logic [COUNT_BITS-1:0]                stage_count,
  input  logic [SLOTS-1:0][GEN_BITS-1:0]       slot_gen,

  // watermarks
  input  logic [SLOTS-1:0][COUNT_BITS-1:0]     slot_count,
  input  logic [SLOTS-1:0][WINDOW_ROWS-1:0]    slot_window,
  input  logic [SLOTS-1:0]                     slot_window_clear,
  input  logic [SLOTS-1:0]                     slot_error,
  output logic [SLOTS-1:0]                     error_clear,

  output logic                                 irq_level
);

  // word addresses
  localparam logic [9:0] STAGE_HEADER_BASE_LO = 10'h000;
  localparam logic [9:0] STAGE_HEADER_BASE_HI = 10'h001;
  localparam logic [9:0] STAGE_PAYLOAD_BASE_LO = 10'h002;
  localparam logic [9:0] STAGE_PAYLOAD_BASE_HI = 10'h003;
  localparam logic [9:0] STAGE_PITCH = 10'h004;
  localparam logic [9:0] STAGE_HEIGHT = 10'h005;
  localparam logic [9:0] STAGE_COUNT = 10'h006;
  localparam logic [9:0] COMMIT = 10'h007;
  localparam logic [9:0] ERROR = 10'h008;
  localparam logic [9:0] IRQ_ENABLE = 10'h009;
  localparam logic [9:0] IRQ_STATUS = 10'h00A;

  logic       write;
  logic       irq_enable;
  logic [4:0] slot;
  logic       commit_write;
  logic [GEN_BITS-1:0] gen;

  // a commit reads the generation of the slot that it names
  assign write = access_valid & access_write;
  assign commit_write = write & (access_word == COMMIT);
  assign slot = commit_write ? access_data[4:0] : access_word[4:0];
  assign gen = slot_gen[slot];

  // writes
  assign stage_data = access_data;
  assign stage_write[0] = write & (access_word == STAGE_HEADER_BASE_LO);
  assign stage_write[1] = write & (access_word == STAGE_HEADER_BASE_HI);
  assign stage_write[2] = write & (access_word == STAGE_PAYLOAD_BASE_LO);
  assign stage_write[3] = write & (access_word == STAGE_PAYLOAD_BASE_HI);
  assign stage_write[4] = write & (access_word == STAGE_PITCH);
  assign stage_write[5] = write & (access_word == STAGE_HEIGHT);
  assign stage_write[6] = write & (access_word == STAGE_COUNT);
  assign error_clear = (write && access_word == ERROR) ? access_data : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      irq_enable <= 1'b0;
      irq_level <= 1'b0;
    end else begin
      commit_valid <= commit_write;
      if (write && access_word == IRQ_ENABLE) begin
        irq_enable <= access_data[0];
      end
      irq_level <= irq_enable & (|slot_error);
    end
  end

  always_ff @(posedge clk) begin
    commit_slot <= access_data[SLOT_BITS-1:0];
    commit_gen <= gen;
  end

  // reads
  always_comb begin
    read_data = '0;
    case (access_word[9:5])
      5'b00001: read_data = 32'(slot_count[slot]);
      5'b00010: read_data = 32'(gen);
      5'b00011: read_data = slot_window[slot] & ~{WINDOW_ROWS{slot_window_clear[slot]}};
      default: read_data = '0;
    endcase
    case (access_word)
      STAGE_HEADER_BASE_LO: read_data = {stage_header_base[26:0], 5'b0};
      STAGE_HEADER_BASE_HI: read_data = 32'(stage_header_base[34:27]);
      STAGE_PAYLOAD_BASE_LO: read_data = {stage_payload_base[26:0], 5'b0};
      STAGE_PAYLOAD_BASE_HI: read_data = 32'(stage_payload_base[34:27]);
      STAGE_PITCH: read_data = 32'(stage_pitch);
      STAGE_HEIGHT: read_data = 32'(stage_height);
      STAGE_COUNT: read_data = 32'(stage_count);
      ERROR: read_data = slot_error;
      IRQ_ENABLE: read_data = 32'(irq_enable);
      IRQ_STATUS: read_data = 32'(|slot_error);
      default: ;
    endcase
  end

endmodule

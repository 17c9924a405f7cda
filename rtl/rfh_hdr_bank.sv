module rfh_hdr_bank
  import rfh_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,
  input  logic                   flush,

  // S1 and S2 of the shared pipeline
  input  logic                   s1_here,
  input  logic [5:0]             s1_index,
  input  logic [1:0]             s1_word,
  output logic [27:0]            tag_read,
  output logic [63:0]            data_read,
  input  logic [5:0]             s2_index,
  output logic                   s2_line_valid,

  // write-back of a fill entry, only in cycles without a lookup in S1
  input  logic                   write_now,
  input  logic [5:0]             write_index,
  input  logic [1:0]             write_word,
  input  logic [63:0]            write_data,
  input  logic [27:0]            write_tag
);

  logic        sram_block;
  logic        tag_enable;
  logic [5:0]  tag_address;
  logic        data_enable;
  logic [7:0]  data_address;
  logic [63:0] line_valid;

  // S1: read, or write a word of a fill entry's line
  assign sram_block = !rst_n | scan_mode;
  assign tag_enable = s1_here | (write_now & (write_word == 2'd0));
  assign tag_address = s1_here ? s1_index : write_index;
  assign data_enable = s1_here | write_now;
  assign data_address = s1_here ? {s1_index, s1_word} : {write_index, write_word};

  rfh_sram_64x28 u_tag (
    .clk        (clk),
    .block      (sram_block),
    .enable     (tag_enable),
    .write      (!s1_here),
    .address    (tag_address),
    .write_data (write_tag),
    .read_data  (tag_read)
  );

  rfh_sram_256x64 u_data (
    .clk        (clk),
    .block      (sram_block),
    .enable     (data_enable),
    .write      (!s1_here),
    .address    (data_address),
    .write_data (write_data),
    .read_data  (data_read)
  );

  // S2: valid bit of the same snapshot as the SRAM read
  assign s2_line_valid = line_valid[s2_index];

  // valid bits: cleared when a line starts to be written, set with its last word
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      line_valid <= '0;
    end else if (write_now && write_word == 2'd0) begin
      line_valid[write_index] <= 1'b0;
    end else if (write_now && write_word == 2'd3) begin
      line_valid[write_index] <= 1'b1;
    end
  end

endmodule

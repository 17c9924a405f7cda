module rfh_pay_buffer
  import rfh_pkg::*;
(
  input  logic                  clk,
  input  logic                  block,

  // spine read
  input  logic                  read_valid,
  input  logic                  read_pair,
  input  logic [7:0]            read_address,

  // AXI beat write
  input  logic                  write_valid,
  input  logic                  write_pair,
  input  logic [7:0]            write_address,
  input  logic [BEAT_BITS-1:0]  write_data,

  // read data, registered in the cycle after the read
  output logic [BEAT_BITS-1:0]  read_data
);

  logic [1:0]                 enable;
  logic [1:0]                 write;
  logic [1:0][7:0]            address;
  logic [1:0][BEAT_BITS-1:0]  bank_data;
  logic                       read_pair_late;

  // two bank pairs, each holding one beat per address
  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign write[p] = write_valid & (write_pair == 1'(p));
    assign enable[p] = write[p] | (read_valid & (read_pair == 1'(p)));
    assign address[p] = write[p] ? write_address : read_address;

    for (genvar h = 0; h < 2; h++) begin : g_bank
      rfh_sram_256x128 u_sram (
        .clk        (clk),
        .block      (block),
        .enable     (enable[p]),
        .write      (write[p]),
        .address    (address[p]),
        .write_data (write_data[128*h +: 128]),
        .read_data  (bank_data[p][128*h +: 128])
      );
    end
  end

  always_ff @(posedge clk) begin
    read_pair_late <= read_pair;
    read_data <= bank_data[read_pair_late];
  end

endmodule

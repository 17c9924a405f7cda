module rfh_sram_256x128 (
  input  logic          clk,
  input  logic          block,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]  address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic chip_enable;

  // held off in reset and in shift mode
  assign chip_enable = enable & ~block;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

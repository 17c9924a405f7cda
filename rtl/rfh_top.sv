module rfh_top
  import rfh_pkg::*;
(
  // clocks and resets
  input  logic                   clk_fab,
  input  logic                   rst_fab_n,
  input  logic                   clk_dec0,
  input  logic                   clk_dec1,
  input  logic                   clk_dec2,
  input  logic                   clk_dec3,
  input  logic                   clk_dec4,
  input  logic                   clk_dec5,
  input  logic                   clk_dec6,
  input  logic                   clk_dec7,
  input  logic                   rst_dec0_n,
  input  logic                   rst_dec1_n,
  input  logic                   rst_dec2_n,
  input  logic                   rst_dec3_n,
  input  logic                   rst_dec4_n,
  input  logic                   rst_dec5_n,
  input  logic                   rst_dec6_n,
  input  logic                   rst_dec7_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // scan
  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [39:0]            scan_in,
  output logic [39:0]            scan_out,

  // core 0
  input  logic                   core0_req_valid,
  output logic                   core0_req_ready,
  input  logic [63:0]            core0_req_data,
  output logic                   core0_pix_valid,
  input  logic                   core0_pix_ready,
  output logic [ROW_BITS-1:0]    core0_pix_data,
  output logic [3:0]             core0_pix_row,
  output logic [TAG_BITS-1:0]    core0_pix_tag,
  output logic                   core0_pix_last,
  output logic                   core0_pix_error,

  // core 1
  input  logic                   core1_req_valid,
  output logic                   core1_req_ready,
  input  logic [63:0]            core1_req_data,
  output logic                   core1_pix_valid,
  input  logic                   core1_pix_ready,
  output logic [ROW_BITS-1:0]    core1_pix_data,
  output logic [3:0]             core1_pix_row,
  output logic [TAG_BITS-1:0]    core1_pix_tag,
  output logic                   core1_pix_last,
  output logic                   core1_pix_error,

  // core 2
  input  logic                   core2_req_valid,
  output logic                   core2_req_ready,
  input  logic [63:0]            core2_req_data,
  output logic                   core2_pix_valid,
  input  logic                   core2_pix_ready,
  output logic [ROW_BITS-1:0]    core2_pix_data,
  output logic [3:0]             core2_pix_row,
  output logic [TAG_BITS-1:0]    core2_pix_tag,
  output logic                   core2_pix_last,
  output logic                   core2_pix_error,

  // core 3
  input  logic                   core3_req_valid,
  output logic                   core3_req_ready,
  input  logic [63:0]            core3_req_data,
  output logic                   core3_pix_valid,
  input  logic                   core3_pix_ready,
  output logic [ROW_BITS-1:0]    core3_pix_data,
  output logic [3:0]             core3_pix_row,
  output logic [TAG_BITS-1:0]    core3_pix_tag,
  output logic                   core3_pix_last,
  output logic                   core3_pix_error,

  // core 4
  input  logic                   core4_req_valid,
  output logic                   core4_req_ready,
  input  logic [63:0]            core4_req_data,
  output logic                   core4_pix_valid,
  input  logic                   core4_pix_ready,
  output logic [ROW_BITS-1:0]    core4_pix_data,
  output logic [3:0]             core4_pix_row,
  output logic [TAG_BITS-1:0]    core4_pix_tag,
  output logic                   core4_pix_last,
  output logic                   core4_pix_error,

  // core 5
  input  logic                   core5_req_valid,
  output logic                   core5_req_ready,
  input  logic [63:0]            core5_req_data,
  output logic                   core5_pix_valid,
  input  logic                   core5_pix_ready,
  output logic [ROW_BITS-1:0]    core5_pix_data,
  output logic [3:0]             core5_pix_row,
  output logic [TAG_BITS-1:0]    core5_pix_tag,
  output logic                   core5_pix_last,
  output logic                   core5_pix_error,

  // core 6
  input  logic                   core6_req_valid,
  output logic                   core6_req_ready,
  input  logic [63:0]            core6_req_data,
  output logic                   core6_pix_valid,
  input  logic                   core6_pix_ready,
  output logic [ROW_BITS-1:0]    core6_pix_data,
  output logic [3:0]             core6_pix_row,
  output logic [TAG_BITS-1:0]    core6_pix_tag,
  output logic                   core6_pix_last,
  output logic                   core6_pix_error,

  // core 7
  input  logic                   core7_req_valid,
  output logic                   core7_req_ready,
  input  logic [63:0]            core7_req_data,
  output logic                   core7_pix_valid,
  input  logic                   core7_pix_ready,
  output logic [ROW_BITS-1:0]    core7_pix_data,
  output logic [3:0]             core7_pix_row,
  output logic [TAG_BITS-1:0]    core7_pix_tag,
  output logic                   core7_pix_last,
  output logic                   core7_pix_error,

  // AXI4 read manager
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [AXI_ID_BITS-1:0] axi_arid,
  output logic [ADDR_BITS-1:0]   axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [AXI_ID_BITS-1:0] axi_rid,
  input  logic [BEAT_BITS-1:0]   axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,

  // tile-row completions
  input  logic                   cmp_valid,
  output logic                   cmp_ready,
  input  logic [SLOT_BITS-1:0]   cmp_slot,
  input  logic [COUNT_BITS-1:0]  cmp_row,
  input  logic [GEN_BITS-1:0]    cmp_gen,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   apb_irq
);

endmodule

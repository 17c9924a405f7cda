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


  logic                               clk_fab_root;
  logic [PORTS-1:0]                   port_scan_clk;
  logic                               pclk_root;
  logic                               rst_fab_sync_n;
  logic                               cmp_ready_register;
  logic                               arvalid_register;

  logic [PORTS-1:0]                   hub_ready;
  logic [PORTS-1:0]                   hub_grant;
  logic [PORTS-1:0]                   hub_hdr_req_valid;
  logic [PORTS-1:0]                   hub_hdr_req_ready;
  logic [PORTS-1:0][SLOT_BITS-1:0]    hub_hdr_req_slot;
  logic [PORTS-1:0][TILE_X_BITS-1:0]  hub_hdr_req_tx;
  logic [PORTS-1:0][TILE_Y_BITS-1:0]  hub_hdr_req_ty;
  logic [PORTS-1:0]                   hub_hdr_rsp_valid;
  logic [PORTS-1:0][31:0]             hub_hdr_rsp_header;
  logic [PORTS-1:0][GEN_BITS-1:0]     hub_hdr_rsp_gen;
  logic [PORTS-1:0]                   hub_hdr_rsp_error;
  logic [PORTS-1:0]                   hub_pay_req_valid;
  logic [PORTS-1:0]                   hub_pay_req_ready;
  logic [PORTS-1:0][SLOT_BITS-1:0]    hub_pay_req_slot;
  logic [PORTS-1:0][GEN_BITS-1:0]     hub_pay_req_gen;
  logic [PORTS-1:0][OFFSET_BITS-1:0]  hub_pay_req_offset;
  logic [PORTS-1:0][SIZE_BITS-1:0]    hub_pay_req_beats;
  logic [PORTS-1:0]                   hub_pay_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0]    hub_pay_data;
  logic [PORTS-1:0]                   hub_pay_error;
  logic [PORTS-1:0]                   hub_pay_credit;

  logic [PORTS-1:0]                   port_ready;
  logic [PORTS-1:0]                   port_grant;
  logic [PORTS-1:0]                   port_idle;
  logic [SLOTS-1:0][ADDR_BITS-1:0]    slot_payload_base;
  logic [SLOTS-1:0][GEN_BITS-1:0]     slot_gen;
  logic                               fill_req_valid;
  logic                               fill_req_ready;
  logic [ADDR_BITS-1:0]               fill_req_addr;
  logic                               fill_rsp_valid;
  logic [BEAT_BITS-1:0]               fill_rsp_data;
  logic                               fill_rsp_error;

  // root clock multiplexers, scan_clk in shift mode
  rfh_root_clock_mux u_clk_fab_mux (
    .clk_func    (clk_fab),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (clk_fab_root)
  );

  rfh_root_clock_mux u_pclk_mux (
    .clk_func    (pclk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (pclk_root)
  );

  // Shift clocks of the partitions' clk_dec sides, taken from the clk_fab tree beside each partition's
  // clk_fab pin, so that both sides of a partition shift on one balanced clock. They are held low in
  // functional mode.
  for (genvar k = 0; k < PORTS; k++) begin : g_shift_clock
    rfh_clock_gate u_gate (
      .clk         (clk_fab_root),
      .enable      (scan_mode),
      .test_enable (1'b0),
      .gclk        (port_scan_clk[k])
    );
  end

  // fabric reset; the partitions and the APB bridge synchronize their own
  rfh_reset_sync u_rst_fab_sync (
    .clk        (clk_fab_root),
    .rst_n      (rst_fab_n),
    .rst_sync_n (rst_fab_sync_n)
  );

  // the top's own chains are stitched in layout
  assign scan_out[39:32] = '0;

  // partition 0
  rfh_port u_port0 (
    .clk_fab            (clk_fab_root),
    .rst_fab_n          (rst_fab_n),
    .clk_dec            (clk_dec0),
    .rst_dec_n          (rst_dec0_n),
    .scan_clk           (port_scan_clk[0]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .core_req_valid     (core0_req_valid),
    .core_req_ready     (core0_req_ready),
    .core_req_data      (core0_req_data),
    .core_pix_valid     (core0_pix_valid),
    .core_pix_ready     (core0_pix_ready),
    .core_pix_data      (core0_pix_data),
    .core_pix_row       (core0_pix_row),
    .core_pix_tag       (core0_pix_tag),
    .core_pix_last      (core0_pix_last),
    .core_pix_error     (core0_pix_error),
    .hub_ready          (hub_ready[0]),
    .hub_grant          (hub_grant[0]),
    .hub_hdr_req_valid  (hub_hdr_req_valid[0]),
    .hub_hdr_req_ready  (hub_hdr_req_ready[0]),
    .hub_hdr_req_slot   (hub_hdr_req_slot[0]),
    .hub_hdr_req_tx     (hub_hdr_req_tx[0]),
    .hub_hdr_req_ty     (hub_hdr_req_ty[0]),
    .hub_hdr_rsp_valid  (hub_hdr_rsp_valid[0]),
    .hub_hdr_rsp_header (hub_hdr_rsp_header[0]),
    .hub_hdr_rsp_gen    (hub_hdr_rsp_gen[0]),
    .hub_hdr_rsp_error  (hub_hdr_rsp_error[0]),
    .hub_pay_req_valid  (hub_pay_req_valid[0]),
    .hub_pay_req_ready  (hub_pay_req_ready[0]),
    .hub_pay_req_slot   (hub_pay_req_slot[0]),
    .hub_pay_req_gen    (hub_pay_req_gen[0]),
    .hub_pay_req_offset (hub_pay_req_offset[0]),
    .hub_pay_req_beats  (hub_pay_req_beats[0]),
    .hub_pay_valid      (hub_pay_valid[0]),
    .hub_pay_data       (hub_pay_data[0]),
    .hub_pay_error      (hub_pay_error[0]),
    .hub_pay_credit     (hub_pay_credit[0])
  );

  // partition 1
  rfh_port u_port1 (
    .clk_fab            (clk_fab_root),
    .rst_fab_n          (rst_fab_n),
    .clk_dec            (clk_dec1),
    .rst_dec_n          (rst_dec1_n),
    .scan_clk           (port_scan_clk[1]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .core_req_valid     (core1_req_valid),
    .core_req_ready     (core1_req_ready),
    .core_req_data      (core1_req_data),
    .core_pix_valid     (core1_pix_valid),
    .core_pix_ready     (core1_pix_ready),
    .core_pix_data      (core1_pix_data),
    .core_pix_row       (core1_pix_row),
    .core_pix_tag       (core1_pix_tag),
    .core_pix_last      (core1_pix_last),
    .core_pix_error     (core1_pix_error),
    .hub_ready          (hub_ready[1]),
    .hub_grant          (hub_grant[1]),
    .hub_hdr_req_valid  (hub_hdr_req_valid[1]),
    .hub_hdr_req_ready  (hub_hdr_req_ready[1]),
    .hub_hdr_req_slot   (hub_hdr_req_slot[1]),
    .hub_hdr_req_tx     (hub_hdr_req_tx[1]),
    .hub_hdr_req_ty     (hub_hdr_req_ty[1]),
    .hub_hdr_rsp_valid  (hub_hdr_rsp_valid[1]),
    .hub_hdr_rsp_header (hub_hdr_rsp_header[1]),
    .hub_hdr_rsp_gen    (hub_hdr_rsp_gen[1]),
    .hub_hdr_rsp_error  (hub_hdr_rsp_error[1]),
    .hub_pay_req_valid  (hub_pay_req_valid[1]),
    .hub_pay_req_ready  (hub_pay_req_ready[1]),
    .hub_pay_req_slot   (hub_pay_req_slot[1]),
    .hub_pay_req_gen    (hub_pay_req_gen[1]),
    .hub_pay_req_offset (hub_pay_req_offset[1]),
    .hub_pay_req_beats  (hub_pay_req_beats[1]),
    .hub_pay_valid      (hub_pay_valid[1]),
    .hub_pay_data       (hub_pay_data[1]),
    .hub_pay_error      (hub_pay_error[1]),
    .hub_pay_credit     (hub_pay_credit[1])
  );

  // partition 2
  rfh_port u_port2 (
    .clk_fab            (clk_fab_root),
    .rst_fab_n          (rst_fab_n),
    .clk_dec            (clk_dec2),
    .rst_dec_n          (rst_dec2_n),
    .scan_clk           (port_scan_clk[2]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .core_req_valid     (core2_req_valid),
    .core_req_ready     (core2_req_ready),
    .core_req_data      (core2_req_data),
    .core_pix_valid     (core2_pix_valid),
    .core_pix_ready     (core2_pix_ready),
    .core_pix_data      (core2_pix_data),
    .core_pix_row       (core2_pix_row),
    .core_pix_tag       (core2_pix_tag),
    .core_pix_last      (core2_pix_last),
    .core_pix_error     (core2_pix_error),
    .hub_ready          (hub_ready[2]),
    .hub_grant          (hub_grant[2]),
    .hub_hdr_req_valid  (hub_hdr_req_valid[2]),
    .hub_hdr_req_ready  (hub_hdr_req_ready[2]),
    .hub_hdr_req_slot   (hub_hdr_req_slot[2]),
    .hub_hdr_req_tx     (hub_hdr_req_tx[2]),
    .hub_hdr_req_ty     (hub_hdr_req_ty[2]),
    .hub_hdr_rsp_valid  (hub_hdr_rsp_valid[2]),
    .hub_hdr_rsp_header (hub_hdr_rsp_header[2]),
    .hub_hdr_rsp_gen    (hub_hdr_rsp_gen[2]),
    .hub_hdr_rsp_error  (hub_hdr_rsp_error[2]),
    .hub_pay_req_valid  (hub_pay_req_valid[2]),
    .hub_pay_req_ready  (hub_pay_req_ready[2]),
    .hub_pay_req_slot   (hub_pay_req_slot[2]),
    .hub_pay_req_gen    (hub_pay_req_gen[2]),
    .hub_pay_req_offset (hub_pay_req_offset[2]),
    .hub_pay_req_beats  (hub_pay_req_beats[2]),
    .hub_pay_valid      (hub_pay_valid[2]),
    .hub_pay_data       (hub_pay_data[2]),
    .hub_pay_error      (hub_pay_error[2]),
    .hub_pay_credit     (hub_pay_credit[2])
  );

  // partition 3
  rfh_port u_port3 (
    .clk_fab            (clk_fab_root),
    .rst_fab_n          (rst_fab_n),
    .clk_dec            (clk_dec3),
    .rst_dec_n          (rst_dec3_n),
    .scan_clk           (port_scan_clk[3]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .core_req_valid     (core3_req_valid),
    .core_req_ready     (core3_req_ready),
    .core_req_data      (core3_req_data),
    .core_pix_valid     (core3_pix_valid),
    .core_pix_ready     (core3_pix_ready),
    .core_pix_data      (core3_pix_data),
    .core_pix_row       (core3_pix_row),
    .core_pix_tag       (core3_pix_tag),
    .core_pix_last      (core3_pix_last),
    .core_pix_error     (core3_pix_error),
    .hub_ready          (hub_ready[3]),
    .hub_grant          (hub_grant[3]),
    .hub_hdr_req_valid  (hub_hdr_req_valid[3]),
    .hub_hdr_req_ready  (hub_hdr_req_ready[3]),
    .hub_hdr_req_slot   (hub_hdr_req_slot[3]),
    .hub_hdr_req_tx     (hub_hdr_req_tx[3]),
    .hub_hdr_req_ty     (hub_hdr_req_ty[3]),
    .hub_hdr_rsp_valid  (hub_hdr_rsp_valid[3]),
    .hub_hdr_rsp_header (hub_hdr_rsp_header[3]),
    .hub_hdr_rsp_gen    (hub_hdr_rsp_gen[3]),
    .hub_hdr_rsp_error  (hub_hdr_rsp_error[3]),
    .hub_pay_req_valid  (hub_pay_req_valid[3]),
    .hub_pay_req_ready  (hub_pay_req_ready[3]),
    .hub_pay_req_slot   (hub_pay_req_slot[3]),
    .hub_pay_req_gen    (hub_pay_req_gen[3]),
    .hub_pay_req_offset (hub_pay_req_offset[3]),
    .hub_pay_req_beats  (hub_pay_req_beats[3]),
    .hub_pay_valid      (hub_pay_valid[3]),
    .hub_pay_data       (hub_pay_data[3]),
    .hub_pay_error      (hub_pay_error[3]),
    .hub_pay_credit     (hub_pay_credit[3])
  );

  // partition 4
  rfh_port u_port4 (
    .clk_fab            (clk_fab_root),
    .rst_fab_n          (rst_fab_n),
    .clk_dec            (clk_dec4),
    .rst_dec_n          (rst_dec4_n),
    .scan_clk           (port_scan_clk[4]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16]),
    .core_req_valid     (core4_req_valid),
    .core_req_ready     (core4_req_ready),
    .core_req_data      (core4_req_data),
    .core_pix_valid     (core4_pix_valid),
    .core_pix_ready     (core4_pix_ready),
    .core_pix_data      (core4_pix_data),
    .core_pix_row       (core4_pix_row),
    .core_pix_tag       (core4_pix_tag),
    .core_pix_last      (core4_pix_last),
    .core_pix_error     (core4_pix_error),
    .hub_ready          (hub_ready[4]),
    .hub_grant          (hub_grant[4]),
    .hub_hdr_req_valid  (hub_hdr_req_valid[4]),
    .hub_hdr_req_ready  (hub_hdr_req_ready[4]),
    .hub_hdr_req_slot   (hub_hdr_req_slot[4]),
    .hub_hdr_req_tx     (hub_hdr_req_tx[4]),
    .hub_hdr_req_ty     (hub_hdr_req_ty[4]),
    .hub_hdr_rsp_valid  (hub_hdr_rsp_valid[4]),
    .hub_hdr_rsp_header (hub_hdr_rsp_header[4]),
    .hub_hdr_rsp_gen    (hub_hdr_rsp_gen[4]),
    .hub_hdr_rsp_error  (hub_hdr_rsp_error[4]),
    .hub_pay_req_valid  (hub_pay_req_valid[4]),
    .hub_pay_req_ready  (hub_pay_req_ready[4]),
    .hub_pay_req_slot   (hub_pay_req_slot[4]),
    .hub_pay_req_gen    (hub_pay_req_gen[4]),
    .hub_pay_req_offset (hub_pay_req_offset[4]),
    .hub_pay_req_beats  (hub_pay_req_beats[4]),
    .hub_pay_valid      (hub_pay_valid[4]),
    .hub_pay_data       (hub_pay_data[4]),
    .hub_pay_error      (hub_pay_error[4]),
    .hub_pay_credit     (hub_pay_credit[4])
  );

  // partition 5
  rfh_port u_port5 (
    .clk_fab            (clk_fab_root),
    .rst_fab_n          (rst_fab_n),
    .clk_dec            (clk_dec5),
    .rst_dec_n          (rst_dec5_n),
    .scan_clk           (port_scan_clk[5]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:20]),
    .scan_out           (scan_out[23:20]),
    .core_req_valid     (core5_req_valid),
    .core_req_ready     (core5_req_ready),
    .core_req_data      (core5_req_data),
    .core_pix_valid     (core5_pix_valid),
    .core_pix_ready     (core5_pix_ready),
    .core_pix_data      (core5_pix_data),
    .core_pix_row       (core5_pix_row),
    .core_pix_tag       (core5_pix_tag),
    .core_pix_last      (core5_pix_last),
    .core_pix_error     (core5_pix_error),
    .hub_ready          (hub_ready[5]),
    .hub_grant          (hub_grant[5]),
    .hub_hdr_req_valid  (hub_hdr_req_valid[5]),
    .hub_hdr_req_ready  (hub_hdr_req_ready[5]),
    .hub_hdr_req_slot   (hub_hdr_req_slot[5]),
    .hub_hdr_req_tx     (hub_hdr_req_tx[5]),
    .hub_hdr_req_ty     (hub_hdr_req_ty[5]),
    .hub_hdr_rsp_valid  (hub_hdr_rsp_valid[5]),
    .hub_hdr_rsp_header (hub_hdr_rsp_header[5]),
    .hub_hdr_rsp_gen    (hub_hdr_rsp_gen[5]),
    .hub_hdr_rsp_error  (hub_hdr_rsp_error[5]),
    .hub_pay_req_valid  (hub_pay_req_valid[5]),
    .hub_pay_req_ready  (hub_pay_req_ready[5]),
    .hub_pay_req_slot   (hub_pay_req_slot[5]),
    .hub_pay_req_gen    (hub_pay_req_gen[5]),
    .hub_pay_req_offset (hub_pay_req_offset[5]),
    .hub_pay_req_beats  (hub_pay_req_beats[5]),
    .hub_pay_valid      (hub_pay_valid[5]),
    .hub_pay_data       (hub_pay_data[5]),
    .hub_pay_error      (hub_pay_error[5]),
    .hub_pay_credit     (hub_pay_credit[5])
  );

  // partition 6
  rfh_port u_port6 (
    .clk_fab            (clk_fab_root),
    .rst_fab_n          (rst_fab_n),
    .clk_dec            (clk_dec6),
    .rst_dec_n          (rst_dec6_n),
    .scan_clk           (port_scan_clk[6]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[27:24]),
    .scan_out           (scan_out[27:24]),
    .core_req_valid     (core6_req_valid),
    .core_req_ready     (core6_req_ready),
    .core_req_data      (core6_req_data),
    .core_pix_valid     (core6_pix_valid),
    .core_pix_ready     (core6_pix_ready),
    .core_pix_data      (core6_pix_data),
    .core_pix_row       (core6_pix_row),
    .core_pix_tag       (core6_pix_tag),
    .core_pix_last      (core6_pix_last),
    .core_pix_error     (core6_pix_error),
    .hub_ready          (hub_ready[6]),
    .hub_grant          (hub_grant[6]),
    .hub_hdr_req_valid  (hub_hdr_req_valid[6]),
    .hub_hdr_req_ready  (hub_hdr_req_ready[6]),
    .hub_hdr_req_slot   (hub_hdr_req_slot[6]),
    .hub_hdr_req_tx     (hub_hdr_req_tx[6]),
    .hub_hdr_req_ty     (hub_hdr_req_ty[6]),
    .hub_hdr_rsp_valid  (hub_hdr_rsp_valid[6]),
    .hub_hdr_rsp_header (hub_hdr_rsp_header[6]),
    .hub_hdr_rsp_gen    (hub_hdr_rsp_gen[6]),
    .hub_hdr_rsp_error  (hub_hdr_rsp_error[6]),
    .hub_pay_req_valid  (hub_pay_req_valid[6]),
    .hub_pay_req_ready  (hub_pay_req_ready[6]),
    .hub_pay_req_slot   (hub_pay_req_slot[6]),
    .hub_pay_req_gen    (hub_pay_req_gen[6]),
    .hub_pay_req_offset (hub_pay_req_offset[6]),
    .hub_pay_req_beats  (hub_pay_req_beats[6]),
    .hub_pay_valid      (hub_pay_valid[6]),
    .hub_pay_data       (hub_pay_data[6]),
    .hub_pay_error      (hub_pay_error[6]),
    .hub_pay_credit     (hub_pay_credit[6])
  );

  // partition 7
  rfh_port u_port7 (
    .clk_fab            (clk_fab_root),
    .rst_fab_n          (rst_fab_n),
    .clk_dec            (clk_dec7),
    .rst_dec_n          (rst_dec7_n),
    .scan_clk           (port_scan_clk[7]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:28]),
    .scan_out           (scan_out[31:28]),
    .core_req_valid     (core7_req_valid),
    .core_req_ready     (core7_req_ready),
    .core_req_data      (core7_req_data),
    .core_pix_valid     (core7_pix_valid),
    .core_pix_ready     (core7_pix_ready),
    .core_pix_data      (core7_pix_data),
    .core_pix_row       (core7_pix_row),
    .core_pix_tag       (core7_pix_tag),
    .core_pix_last      (core7_pix_last),
    .core_pix_error     (core7_pix_error),
    .hub_ready          (hub_ready[7]),
    .hub_grant          (hub_grant[7]),
    .hub_hdr_req_valid  (hub_hdr_req_valid[7]),
    .hub_hdr_req_ready  (hub_hdr_req_ready[7]),
    .hub_hdr_req_slot   (hub_hdr_req_slot[7]),
    .hub_hdr_req_tx     (hub_hdr_req_tx[7]),
    .hub_hdr_req_ty     (hub_hdr_req_ty[7]),
    .hub_hdr_rsp_valid  (hub_hdr_rsp_valid[7]),
    .hub_hdr_rsp_header (hub_hdr_rsp_header[7]),
    .hub_hdr_rsp_gen    (hub_hdr_rsp_gen[7]),
    .hub_hdr_rsp_error  (hub_hdr_rsp_error[7]),
    .hub_pay_req_valid  (hub_pay_req_valid[7]),
    .hub_pay_req_ready  (hub_pay_req_ready[7]),
    .hub_pay_req_slot   (hub_pay_req_slot[7]),
    .hub_pay_req_gen    (hub_pay_req_gen[7]),
    .hub_pay_req_offset (hub_pay_req_offset[7]),
    .hub_pay_req_beats  (hub_pay_req_beats[7]),
    .hub_pay_valid      (hub_pay_valid[7]),
    .hub_pay_data       (hub_pay_data[7]),
    .hub_pay_error      (hub_pay_error[7]),
    .hub_pay_credit     (hub_pay_credit[7])
  );

  // header side: lookups, cache, fills, frame table, watermarks, APB
  rfh_header_side u_header (
    .clk               (clk_fab_root),
    .rst_n             (rst_fab_sync_n),
    .scan_mode         (scan_mode),
    .pclk              (pclk_root),
    .presetn           (presetn),
    .port_ready        (port_ready),
    .port_grant        (port_grant),
    .port_idle         (port_idle),
    .hdr_req_valid     (hub_hdr_req_valid),
    .hdr_req_ready     (hub_hdr_req_ready),
    .hdr_req_slot      (hub_hdr_req_slot),
    .hdr_req_tx        (hub_hdr_req_tx),
    .hdr_req_ty        (hub_hdr_req_ty),
    .hdr_rsp_valid     (hub_hdr_rsp_valid),
    .hdr_rsp_header    (hub_hdr_rsp_header),
    .hdr_rsp_gen       (hub_hdr_rsp_gen),
    .hdr_rsp_error     (hub_hdr_rsp_error),
    .fill_req_valid    (fill_req_valid),
    .fill_req_ready    (fill_req_ready),
    .fill_req_addr     (fill_req_addr),
    .fill_rsp_valid    (fill_rsp_valid),
    .fill_rsp_data     (fill_rsp_data),
    .fill_rsp_error    (fill_rsp_error),
    .slot_payload_base (slot_payload_base),
    .slot_gen          (slot_gen),
    .cmp_valid         (cmp_valid),
    .cmp_ready         (cmp_ready_register),
    .cmp_slot          (cmp_slot),
    .cmp_row           (cmp_row),
    .cmp_gen           (cmp_gen),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_irq           (apb_irq)
  );

  // payload side: stubs, AXI read manager, payload buffer, spine
  rfh_payload_side u_payload (
    .clk                (clk_fab_root),
    .rst_n              (rst_fab_sync_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .hub_ready          (hub_ready),
    .hub_grant          (hub_grant),
    .hub_pay_req_valid  (hub_pay_req_valid),
    .hub_pay_req_ready  (hub_pay_req_ready),
    .hub_pay_req_slot   (hub_pay_req_slot),
    .hub_pay_req_gen    (hub_pay_req_gen),
    .hub_pay_req_offset (hub_pay_req_offset),
    .hub_pay_req_beats  (hub_pay_req_beats),
    .hub_pay_valid      (hub_pay_valid),
    .hub_pay_data       (hub_pay_data),
    .hub_pay_error      (hub_pay_error),
    .hub_pay_credit     (hub_pay_credit),
    .port_ready         (port_ready),
    .port_grant         (port_grant),
    .port_idle          (port_idle),
    .slot_payload_base  (slot_payload_base),
    .slot_gen           (slot_gen),
    .fill_req_valid     (fill_req_valid),
    .fill_req_ready     (fill_req_ready),
    .fill_req_addr      (fill_req_addr),
    .fill_rsp_valid     (fill_rsp_valid),
    .fill_rsp_data      (fill_rsp_data),
    .fill_rsp_error     (fill_rsp_error),
    .axi_arvalid        (arvalid_register),
    .axi_arready        (axi_arready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp)
  );

  // the synchronizer asserts at once, so no handshake completes on the first edge of a reset
  assign cmp_ready = cmp_ready_register & rst_fab_sync_n;
  assign axi_arvalid = arvalid_register & rst_fab_sync_n;

endmodule

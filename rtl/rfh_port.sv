module rfh_port
  import rfh_pkg::*;
#(
  parameter int PIXEL_FIFO_DEPTH = 16
) (
  // clocks and resets
  input  logic                   clk_fab,
  input  logic                   rst_fab_n,
  input  logic                   clk_dec,
  input  logic                   rst_dec_n,

  // scan
  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  // block requests
  input  logic                   core_req_valid,
  output logic                   core_req_ready,
  input  logic [63:0]            core_req_data,

  // pixel rows
  output logic                   core_pix_valid,
  input  logic                   core_pix_ready,
  output logic [ROW_BITS-1:0]    core_pix_data,
  output logic [3:0]             core_pix_row,
  output logic [TAG_BITS-1:0]    core_pix_tag,
  output logic                   core_pix_last,
  output logic                   core_pix_error,

  // port state
  output logic                   hub_ready,
  input  logic                   hub_grant,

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

  // payload beats
  input  logic                   hub_pay_valid,
  input  logic [BEAT_BITS-1:0]   hub_pay_data,
  input  logic                   hub_pay_error,
  output logic                   hub_pay_credit
);

  localparam int PIXEL_WIDTH = ROW_BITS + 4 + TAG_BITS + 2;

  logic dec_clock;
  logic fab_reset_n;
  logic dec_reset_n;
  logic fab_reset;

  // clocks and resets
  rfh_clock_mux u_dec_clock_mux (
    .clk_func    (clk_dec),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (dec_clock)
  );

  rfh_port_reset u_reset (
    .clk_fab     (clk_fab),
    .clk_dec     (dec_clock),
    .rst_fab_n   (rst_fab_n),
    .rst_dec_n   (rst_dec_n),
    .fab_reset_n (fab_reset_n),
    .dec_reset_n (dec_reset_n),
    .hub_ready   (hub_ready)
  );

  assign fab_reset = !fab_reset_n;

  // chains are stitched in layout
  assign scan_out = '0;

  // request fifo
  logic        request_valid;
  logic        request_take;
  logic [54:0] request_data;

  rfh_port_request_fifo #(.WIDTH(55)) u_request_fifo (
    .scan_en       (scan_en),
    .write_clk     (dec_clock),
    .write_reset_n (dec_reset_n),
    .push_valid    (core_req_valid),
    .push_ready    (core_req_ready),
    .push_data     (core_req_data[54:0]),
    .read_clk      (clk_fab),
    .read_reset_n  (fab_reset_n),
    .pop_valid     (request_valid),
    .pop           (request_take),
    .pop_data      (request_data)
  );

  // tracker
  logic                 tile_valid;
  logic [SIZE_BITS-1:0] tile_size;
  logic [9:0]           tile_value;
  logic                 tile_error;
  logic [15:0]          tile_window;
  logic [TAG_BITS-1:0]  tile_tag;
  logic                 tile_take;
  logic [SIZE_BITS-1:0] arrival_size;
  logic                 arrival_done;

  rfh_port_tracker u_tracker (
    .clk                (clk_fab),
    .reset              (fab_reset),
    .scan_en            (scan_en),
    .grant              (hub_grant),
    .request_valid      (request_valid),
    .request_data       (request_data),
    .request_take       (request_take),
    .hub_hdr_req_valid  (hub_hdr_req_valid),
    .hub_hdr_req_ready  (hub_hdr_req_ready),
    .hub_hdr_req_slot   (hub_hdr_req_slot),
    .hub_hdr_req_tx     (hub_hdr_req_tx),
    .hub_hdr_req_ty     (hub_hdr_req_ty),
    .hub_hdr_rsp_valid  (hub_hdr_rsp_valid),
    .hub_hdr_rsp_header (hub_hdr_rsp_header),
    .hub_hdr_rsp_gen    (hub_hdr_rsp_gen),
    .hub_hdr_rsp_error  (hub_hdr_rsp_error),
    .hub_pay_req_valid  (hub_pay_req_valid),
    .hub_pay_req_ready  (hub_pay_req_ready),
    .hub_pay_req_slot   (hub_pay_req_slot),
    .hub_pay_req_gen    (hub_pay_req_gen),
    .hub_pay_req_offset (hub_pay_req_offset),
    .hub_pay_req_beats  (hub_pay_req_beats),
    .tile_valid         (tile_valid),
    .tile_size          (tile_size),
    .tile_value         (tile_value),
    .tile_error         (tile_error),
    .tile_window        (tile_window),
    .tile_tag           (tile_tag),
    .tile_take          (tile_take),
    .arrival_size       (arrival_size),
    .arrival_done       (arrival_done)
  );

  // payload staging
  logic [3:0]           stage_count;
  logic [2:0]           stage_head;
  logic [63:0]          stage_widths;
  logic                 stage_widths_error;
  logic [2:0]           widths_entry;
  logic [3:0]           stage_release;
  logic [2:0]           read_entry;
  logic [BEAT_BITS-1:0] read_beat0;
  logic [BEAT_BITS-1:0] read_beat1;
  logic                 read_error0;
  logic                 read_error1;
  logic [3:0]           stage_credit;

  rfh_port_staging u_staging (
    .clk            (clk_fab),
    .reset          (fab_reset),
    .scan_en        (scan_en),
    .grant          (hub_grant),
    .beat_valid     (hub_pay_valid),
    .beat_data      (hub_pay_data),
    .beat_error     (hub_pay_error),
    .arrival_size   (arrival_size),
    .arrival_done   (arrival_done),
    .count          (stage_count),
    .head           (stage_head),
    .widths_entry   (widths_entry),
    .widths         (stage_widths),
    .widths_error   (stage_widths_error),
    .release_count  (stage_release),
    .read_entry     (read_entry),
    .read_beat0     (read_beat0),
    .read_beat1     (read_beat1),
    .read_error0    (read_error0),
    .read_error1    (read_error1),
    .credit_count   (stage_credit),
    .hub_pay_credit (hub_pay_credit)
  );

  // unpacker
  logic                stall;
  logic                row_valid;
  logic                row_write;
  logic [3:0]          row_index;
  logic                row_last;
  logic                row_above;
  logic                row_constant;
  logic [9:0]          row_value;
  logic                row_error;
  logic [15:0]         row_mask;
  logic [TAG_BITS-1:0] row_tag;
  logic [ROW_BITS-1:0] row_residual;

  rfh_port_unpacker u_unpacker (
    .clk           (clk_fab),
    .reset         (fab_reset),
    .scan_en       (scan_en),
    .stall         (stall),
    .tile_valid    (tile_valid),
    .tile_size     (tile_size),
    .tile_value    (tile_value),
    .tile_error    (tile_error),
    .tile_window   (tile_window),
    .tile_tag      (tile_tag),
    .tile_take     (tile_take),
    .stage_count   (stage_count),
    .stage_head    (stage_head),
    .stage_widths  (stage_widths),
    .stage_widths_error (stage_widths_error),
    .widths_entry  (widths_entry),
    .stage_release (stage_release),
    .read_entry    (read_entry),
    .read_beat0    (read_beat0),
    .read_beat1    (read_beat1),
    .read_error0   (read_error0),
    .read_error1   (read_error1),
    .stage_credit  (stage_credit),
    .row_valid     (row_valid),
    .row_write     (row_write),
    .row_index     (row_index),
    .row_last      (row_last),
    .row_above     (row_above),
    .row_constant  (row_constant),
    .row_value     (row_value),
    .row_error     (row_error),
    .row_mask      (row_mask),
    .row_tag       (row_tag),
    .row_residual  (row_residual)
  );

  // rebuilder and crop
  logic                fifo_full;
  logic                push;
  logic [ROW_BITS-1:0] push_data;
  logic [3:0]          push_row;
  logic [TAG_BITS-1:0] push_tag;
  logic                push_last;
  logic                push_error;

  rfh_port_rebuilder u_rebuilder (
    .clk          (clk_fab),
    .scan_en      (scan_en),
    .row_valid    (row_valid),
    .row_write    (row_write),
    .row_index    (row_index),
    .row_last     (row_last),
    .row_above    (row_above),
    .row_constant (row_constant),
    .row_value    (row_value),
    .row_error    (row_error),
    .row_mask     (row_mask),
    .row_tag      (row_tag),
    .row_residual (row_residual),
    .fifo_full    (fifo_full),
    .stall        (stall),
    .push         (push),
    .push_data    (push_data),
    .push_row     (push_row),
    .push_tag     (push_tag),
    .push_last    (push_last),
    .push_error   (push_error)
  );

  // pixel fifo
  logic [PIXEL_WIDTH-1:0] pop_data;
  logic                   pop_last;
  logic                   pop_error;

  rfh_port_pixel_fifo #(.DEPTH(PIXEL_FIFO_DEPTH), .WIDTH(PIXEL_WIDTH)) u_pixel_fifo (
    .scan_en       (scan_en),
    .write_clk     (clk_fab),
    .write_reset_n (fab_reset_n),
    .push          (push),
    .push_data     ({push_error, push_last, push_tag, push_row, push_data}),
    .full          (fifo_full),
    .read_clk      (dec_clock),
    .read_reset_n  (dec_reset_n),
    .pop_valid     (core_pix_valid),
    .pop_ready     (core_pix_ready),
    .pop_data      (pop_data)
  );

  assign {pop_error, pop_last, core_pix_tag, core_pix_row, core_pix_data} = pop_data;

  // the row's flags are stored without reset, so they are shown only with a row
  assign core_pix_last = core_pix_valid & pop_last;
  assign core_pix_error = core_pix_valid & pop_error;

endmodule

module rfh_hdr_fill
  import rfh_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // bank trackers
  input  logic [BANKS-1:0]                    fill_need,
  output logic [BANKS-1:0]                    fill_take,
  input  logic [BANKS-1:0]                    fill_stale,
  output logic [BANKS-1:0]                    fill_drop,
  input  logic [BANKS-1:0][SLOT_BITS-1:0]     line_slot,
  input  logic [BANKS-1:0][TILE_Y_BITS-1:0]   line_ty,
  input  logic [BANKS-1:0][2:0]               line_tx_high,

  // frame table
  input  logic [SLOTS-1:0][ADDR_BITS-6:0]     slot_header_base,
  input  logic [SLOTS-1:0][PITCH_BITS-1:0]    slot_pitch,

  // AXI manager
  output logic                                fill_req_valid,
  input  logic                                fill_req_ready,
  output logic [ADDR_BITS-1:0]                fill_req_addr,
  input  logic                                fill_rsp_valid,
  input  logic                                fill_rsp_error,

  // returns
  output logic [BANKS-1:0]                    line_load,
  output logic [BANKS-1:0]                    resolve_valid,
  output logic [1:0]                          resolve_kind
);

  localparam int LINE_UNITS = ADDR_BITS - 5;
  localparam int PRODUCT_BITS = PITCH_BITS + TILE_Y_BITS;

  typedef enum logic [2:0] {
    IDLE,
    BASE,
    PRODUCT,
    SUM,
    REQUEST
  } fill_state_t;

  fill_state_t             state;
  logic [BANKS-1:0]        grant;
  logic [2:0]              grant_bank;
  logic [2:0]              bank;
  logic [SLOT_BITS-1:0]    slot;
  logic [TILE_Y_BITS-1:0]  ty;
  logic [2:0]              tx_high;
  logic [LINE_UNITS-1:0]   base;
  logic [PITCH_BITS-1:0]   pitch;
  logic [PRODUCT_BITS-1:0] product;
  logic                    drop;

  // banks in the order their fills were accepted
  logic [2:0]              order [BANKS];
  logic [2:0]              order_head;
  logic [2:0]              order_tail;
  logic [2:0]              return_bank;

  // return pipeline
  logic                    return_valid;
  logic                    return_error;
  logic [2:0]              return_bank_q;
  logic                    stale;

  // one fill at a time through the address steps
  rfh_hdr_arbiter #(
    .WIDTH (BANKS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .advance (state == IDLE),
    .request (fill_need),
    .grant   (grant)
  );

  always_comb begin
    grant_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b]) begin
        grant_bank = 3'(b);
      end
    end
  end

  assign fill_take = (state == IDLE) ? grant : '0;

  // a fill whose slot is committed before the request is taken is dropped and its waiters replayed; the
  // request valid then falls without a transfer, which the AXI manager allows because it samples the request
  // only while its fill register is free
  assign drop = fill_stale[bank] & ((state == SUM) | ((state == REQUEST) & !fill_req_ready));

  for (genvar b = 0; b < BANKS; b++) begin : g_drop
    assign fill_drop[b] = drop & (bank == 3'(b));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      fill_req_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (|fill_need) begin
            state <= BASE;
          end
        end
        BASE: begin
          state <= PRODUCT;
        end
        PRODUCT: begin
          state <= SUM;
        end
        SUM: begin
          state <= drop ? IDLE : REQUEST;
          fill_req_valid <= !drop;
        end
        default: begin
          if (fill_req_ready || drop) begin
            state <= IDLE;
            fill_req_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // header_base + 32 * pitch * ty + 32 * (tx >> 3), in 32-byte units
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      bank <= grant_bank;
      slot <= line_slot[grant_bank];
      ty <= line_ty[grant_bank];
      tx_high <= line_tx_high[grant_bank];
    end
    if (state == BASE) begin
      base <= slot_header_base[slot];
      pitch <= slot_pitch[slot];
    end
    if (state == PRODUCT) begin
      product <= pitch * ty;
    end
    if (state == SUM) begin
      fill_req_addr <= {base + LINE_UNITS'(product) + LINE_UNITS'({tx_high, bank}), 5'b0};
    end
  end

  // bank order of accepted fills
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
    end else begin
      order_tail <= order_tail + 3'(fill_req_valid & fill_req_ready);
      order_head <= order_head + 3'(fill_rsp_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_req_valid && fill_req_ready) begin
      order[order_tail] <= bank;
    end
  end

  assign return_bank = order[order_head];

  for (genvar b = 0; b < BANKS; b++) begin : g_load
    assign line_load[b] = fill_rsp_valid & (return_bank == 3'(b));
  end

  // generation check one cycle after the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= fill_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_bank_q <= return_bank;
    return_error <= fill_rsp_error;
  end

  assign stale = fill_stale[return_bank_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        resolve_valid[b] <= return_valid & (return_bank_q == 3'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    resolve_kind <= stale ? 2'd2 : (return_error ? 2'd1 : 2'd0);
  end

endmodule

module rfh_hdr_fill
  import rfh_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_mode,
  input  logic                                  flush,
  input  logic                                  commit_valid,
  input  logic [SLOT_BITS-1:0]                  commit_slot,

  // S3 of the shared pipeline
  input  logic                                  allocate,
  input  logic [HDR_FILLS-1:0]                  waiter_push,
  input  logic [HDR_LINE_BITS-1:0]              s3_line,
  input  logic [HDR_WAITER_BITS-1:0]            s3_waiter,
  input  logic                                  s3_commit,
  output logic [HDR_FILLS-1:0]                  free_first,
  output logic                                  free_any,
  output logic                                  free_two,

  // entry state for the S2 compare and the S3 decision
  output logic [HDR_FILLS-1:0]                  joinable,
  output logic [HDR_FILLS-1:0]                  live,
  output logic [HDR_FILLS-1:0]                  waiter_room,
  output logic [HDR_FILLS-1:0][HDR_LINE_BITS-1:0] entry_line,
  output logic [HDR_FILLS-1:0][BEAT_BITS-1:0]   line_data,

  // waiter answers
  output logic [HDR_FILLS-1:0]                  drain_offer,
  input  logic [HDR_FILLS-1:0]                  waiter_pop,
  output logic [HDR_FILLS-1:0][HDR_WAITER_BITS-1:0] waiter_first,
  output logic [HDR_FILLS-1:0][1:0]             drain_kind,

  // write-back into the banks
  input  logic [BANKS-1:0]                      s1_here,
  output logic [BANKS-1:0]                      write_now,
  output logic [5:0]                            write_index,
  output logic [1:0]                            write_word,
  output logic [63:0]                           write_data,
  output logic [27:0]                           write_tag,
  output logic [BANKS-1:0]                      write_hold,

  // frame table
  input  logic [SLOTS-1:0][ADDR_BITS-6:0]       slot_header_base,
  input  logic [SLOTS-1:0][PITCH_BITS-1:0]      slot_pitch,

  // AXI manager
  output logic                                  fill_req_valid,
  input  logic                                  fill_req_ready,
  output logic [ADDR_BITS-1:0]                  fill_req_addr,
  input  logic                                  fill_rsp_valid,
  input  logic [BEAT_BITS-1:0]                  fill_rsp_data,
  input  logic                                  fill_rsp_error
);

  localparam int FILLS = HDR_FILLS;
  localparam int INDEX_BITS = HDR_FILL_BITS;
  localparam int WAITERS = HDR_WAITERS;
  localparam int LINE_UNITS = ADDR_BITS - 5;
  localparam int PRODUCT_BITS = PITCH_BITS + TILE_Y_BITS;
  localparam logic [1:0] KIND_GOOD = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_STALE = 2'd2;
  localparam logic [3:0] WRITE_WAIT_LIMIT = 4'd15;

  typedef enum logic [2:0] {
    IDLE,
    BASE,
    PRODUCT,
    SUM,
    REQUEST
  } fill_state_t;

  // entry fields
  logic [FILLS-1:0]                 used;
  logic [FILLS-1:0]                 sent;
  logic [FILLS-1:0]                 resolved;
  logic [FILLS-1:0]                 stale;
  logic [FILLS-1:0]                 queued;
  logic [FILLS-1:0]                 fill_need;
  logic [FILLS-1:0]                 fill_stale;
  logic [FILLS-1:0]                 fill_take;
  logic [FILLS-1:0]                 fill_drop;
  logic [FILLS-1:0]                 line_load;
  logic [FILLS-1:0]                 resolve_valid;
  logic [FILLS-1:0]                 release_entry;
  logic [FILLS-1:0]                 write_done;
  logic [FILLS-1:0]                 waiter_empty;
  logic [FILLS-1:0][SLOT_BITS-1:0]  entry_slot;
  logic [FILLS-1:0][GEN_BITS-1:0]   entry_gen;
  logic [FILLS-1:0][TILE_Y_BITS-1:0] entry_ty;
  logic [FILLS-1:0][5:0]            entry_tx;
  logic [FILLS-1:0][3:0]            write_wait;
  logic [1:0]                       resolve_kind;

  // fill address steps
  fill_state_t                      state;
  logic [FILLS-1:0]                 grant;
  logic [INDEX_BITS-1:0]            grant_entry;
  logic [INDEX_BITS-1:0]            entry;
  logic [SLOT_BITS-1:0]             slot;
  logic [TILE_Y_BITS-1:0]           ty;
  logic [5:0]                       tx_high;
  logic [LINE_UNITS-1:0]            base;
  logic [PITCH_BITS-1:0]            pitch;
  logic [PRODUCT_BITS-1:0]          product;
  logic                             drop;

  // entries in the order their reads were taken: returns and write-backs follow it
  logic [INDEX_BITS-1:0]            order [FILLS];
  logic [INDEX_BITS:0]              order_tail;
  logic [INDEX_BITS:0]              order_return;
  logic [INDEX_BITS:0]              order_write;
  logic [INDEX_BITS:0]              order_write_next;
  logic [INDEX_BITS-1:0]            return_entry;
  logic                             return_valid;
  logic                             return_error;
  logic [INDEX_BITS-1:0]            return_entry_q;

  // write-back of the oldest returned line
  logic [INDEX_BITS-1:0]            write_entry;
  logic                             write_ready;
  logic                             writing;
  logic                             write_any;
  logic                             write_skip;
  logic [2:0]                       write_bank;

  for (genvar p = 0; p < FILLS; p++) begin : g_line
    assign entry_line[p] = {entry_slot[p], entry_gen[p], entry_ty[p], entry_tx[p]};
  end

  // free entries for S3
  assign free_first = ~used & (used + 1'b1);
  assign free_any = ~&used;
  assign free_two = |(~used & (~used - 1'b1));

  assign fill_need = used & ~sent & ~resolved;

  // an entry that is freed in this cycle takes no waiter, so that its release waits for no decision of S3
  assign joinable = (used & ~resolved) | (live & ~release_entry);
  assign drain_offer = resolved & ~waiter_empty;

  for (genvar p = 0; p < FILLS; p++) begin : g_entry
    logic                       tag_clk;
    logic                       data_clk;
    logic [HDR_WAITER_BITS-1:0] waiter [WAITERS];
    logic [2:0]                 waiter_head;
    logic [2:0]                 waiter_tail;
    logic [3:0]                 waiter_count;
    logic [3:0]                 waiter_count_next;
    logic                       allocate_here;

    assign allocate_here = allocate & free_first[p];
    assign fill_stale[p] = stale[p] | (commit_valid & (commit_slot == entry_slot[p]));
    assign waiter_count_next = waiter_count + 4'(waiter_push[p]) - 4'(waiter_pop[p]);
    assign waiter_room[p] = waiter_count < 4'(WAITERS);
    assign waiter_empty[p] = waiter_count == '0;
    assign waiter_first[p] = waiter[waiter_head];
    assign release_entry[p] = used[p] & resolved[p] & !queued[p] & (waiter_count == '0);

    // line of the entry
    rfh_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (allocate_here),
      .test_enable (scan_mode),
      .gclk        (tag_clk)
    );

    logic [HDR_LINE_BITS-1:0]   line_value;
    logic [BEAT_BITS-1:0]       data_value;

    always_ff @(posedge tag_clk) begin
      line_value <= s3_line;
    end

    assign {entry_slot[p], entry_gen[p], entry_ty[p], entry_tx[p]} = line_value;

    // landing register of the fill beat
    rfh_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (line_load[p]),
      .test_enable (scan_mode),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_value <= fill_rsp_data;
    end

    assign line_data[p] = data_value;

    // fill state; the fill is stale once its slot has been committed since the miss
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used[p] <= 1'b0;
        sent[p] <= 1'b0;
        resolved[p] <= 1'b0;
        stale[p] <= 1'b0;
        live[p] <= 1'b0;
        queued[p] <= 1'b0;
        drain_kind[p] <= KIND_GOOD;
      end else begin
        if (allocate_here) begin
          used[p] <= 1'b1;
          sent[p] <= 1'b0;
          resolved[p] <= 1'b0;
          stale[p] <= s3_commit;
          live[p] <= 1'b0;
          queued[p] <= 1'b0;
        end else begin
          stale[p] <= fill_stale[p];
          if (fill_take[p]) begin
            sent[p] <= 1'b1;
          end
          if (fill_req_valid && fill_req_ready && entry == INDEX_BITS'(p)) begin
            queued[p] <= 1'b1;
          end else if (write_done[p]) begin
            queued[p] <= 1'b0;
          end
          if (resolve_valid[p] || fill_drop[p]) begin
            resolved[p] <= 1'b1;
            drain_kind[p] <= fill_drop[p] ? KIND_STALE : resolve_kind;
          end
          if (resolve_valid[p] && resolve_kind == KIND_GOOD) begin
            live[p] <= !flush;
          end else if (flush || release_entry[p]) begin
            live[p] <= 1'b0;
          end
          if (release_entry[p]) begin
            used[p] <= 1'b0;
            resolved[p] <= 1'b0;
          end
        end
      end
    end

    // waiter list: port, sequence number and header index
    for (genvar i = 0; i < WAITERS; i++) begin : g_waiter
      logic                       gated_clk;
      logic [HDR_WAITER_BITS-1:0] value;

      rfh_clock_gate u_gate (
        .clk         (clk),
        .enable      (waiter_push[p] && waiter_tail == 3'(i)),
        .test_enable (scan_mode),
        .gclk        (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= s3_waiter;
      end

      assign waiter[i] = value;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiter_head <= '0;
        waiter_tail <= '0;
        waiter_count <= '0;
      end else begin
        waiter_head <= waiter_head + 3'(waiter_pop[p]);
        waiter_tail <= waiter_tail + 3'(waiter_push[p]);
        waiter_count <= waiter_count_next;
      end
    end

    // cycles a live line has waited for its write-back
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_wait[p] <= '0;
      end else if (resolve_valid[p]) begin
        write_wait[p] <= '0;
      end else if (write_wait[p] != WRITE_WAIT_LIMIT && live[p] && queued[p]) begin
        write_wait[p] <= write_wait[p] + 1'b1;
      end
    end
  end

  // one fill at a time through the address steps
  rfh_hdr_arbiter #(
    .WIDTH (FILLS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .advance (state == IDLE),
    .request (fill_need),
    .grant   (grant),
    .wrap    ()
  );

  always_comb begin
    grant_entry = '0;
    for (int p = 0; p < FILLS; p++) begin
      if (grant[p]) begin
        grant_entry = INDEX_BITS'(p);
      end
    end
  end

  assign fill_take = (state == IDLE) ? grant : '0;

  // a fill whose slot is committed before the request is taken is dropped and its waiters replayed; the
  // request valid then falls without a transfer, which the AXI manager allows because it samples the request
  // only while its fill register is free
  assign drop = fill_stale[entry] & ((state == SUM) | ((state == REQUEST) & !fill_req_ready));

  for (genvar p = 0; p < FILLS; p++) begin : g_drop
    assign fill_drop[p] = drop & (entry == INDEX_BITS'(p));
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
      entry <= grant_entry;
      slot <= entry_slot[grant_entry];
      ty <= entry_ty[grant_entry];
      tx_high <= entry_tx[grant_entry];
    end
    if (state == BASE) begin
      base <= slot_header_base[slot];
      pitch <= slot_pitch[slot];
    end
    if (state == PRODUCT) begin
      product <= pitch * ty;
    end
    if (state == SUM) begin
      fill_req_addr <= {base + LINE_UNITS'(product) + LINE_UNITS'(tx_high), 5'b0};
    end
  end

  // order of the reads taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_tail <= '0;
      order_return <= '0;
    end else begin
      order_tail <= order_tail + (INDEX_BITS + 1)'(fill_req_valid & fill_req_ready);
      order_return <= order_return + (INDEX_BITS + 1)'(fill_rsp_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_req_valid && fill_req_ready) begin
      order[order_tail[INDEX_BITS-1:0]] <= entry;
    end
  end

  assign return_entry = order[order_return[INDEX_BITS-1:0]];

  for (genvar p = 0; p < FILLS; p++) begin : g_load
    assign line_load[p] = fill_rsp_valid & (return_entry == INDEX_BITS'(p));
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
    return_entry_q <= return_entry;
    return_error <= fill_rsp_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= '0;
    end else begin
      for (int p = 0; p < FILLS; p++) begin
        resolve_valid[p] <= return_valid & (return_entry_q == INDEX_BITS'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    resolve_kind <= fill_stale[return_entry_q] ? KIND_STALE : (return_error ? KIND_ERROR : KIND_GOOD);
  end

  // Write-back, one line at a time in the order of the returns. A line that is not live (an error, a stale
  // fill or a flush) is passed over in one cycle. Each word waits for a cycle without a lookup to its bank in
  // S1, and a line that has waited WRITE_WAIT_LIMIT cycles holds back new lookups to its bank at the checker.
  // The entry at the write position is kept in a register, loaded each cycle from the next position, so that the
  // write data and the bank hold start at flip-flops. It lags the order list only in the cycle after a read is
  // taken into an empty list, when no line can be waiting to be written.
  always_ff @(posedge clk) begin
    write_entry <= order[order_write_next[INDEX_BITS-1:0]];
  end

  assign write_ready = (order_write != order_return) & resolved[write_entry] & queued[write_entry];
  assign writing = write_ready & live[write_entry];
  assign write_skip = write_ready & !live[write_entry];
  assign write_bank = entry_tx[write_entry][2:0];
  assign write_any = writing & !s1_here[write_bank];

  for (genvar b = 0; b < BANKS; b++) begin : g_write
    assign write_now[b] = write_any & (write_bank == 3'(b));
    assign write_hold[b] = writing & (write_bank == 3'(b)) & (write_wait[write_entry] == WRITE_WAIT_LIMIT);
  end

  for (genvar p = 0; p < FILLS; p++) begin : g_done
    assign write_done[p] = (write_skip | (write_any & (write_word == 2'd3))) & (write_entry == INDEX_BITS'(p));
  end

  always_comb begin
    order_write_next = order_write;
    if (write_skip) begin
      order_write_next = order_write + 1'b1;
    end else if (write_any) begin
      order_write_next = order_write + (INDEX_BITS + 1)'(write_word == 2'd3);
    end
    if (!rst_n) begin
      order_write_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      write_word <= '0;
    end else begin
      order_write <= order_write_next;
      if (write_skip) begin
        write_word <= '0;
      end else if (write_any) begin
        write_word <= write_word + 1'b1;
      end
    end
  end

  assign write_index = {entry_ty[write_entry][2:0], entry_tx[write_entry][5:3]};
  assign write_tag = {entry_gen[write_entry], entry_slot[write_entry], entry_ty[write_entry][8:3]};
  assign write_data = line_data[write_entry][64 * write_word +: 64];

endmodule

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
  output logic [HDR_BUFFERS-1:0][BEAT_BITS-1:0] line_data,
  output logic [HDR_FILLS-1:0][HDR_BUFFER_BITS-1:0] entry_buffer,

  // waiter answers: the next waiter whose fill is judged, taken in a cycle without a lookup in S2, and the
  // entry of the waiter taken one cycle before
  output logic                                  drain_valid,
  output logic                                  drain_urgent,
  input  logic                                  drain_go,
  output logic [2:0]                            drain_port,
  output logic [HDR_SEQ_BITS-1:0]               drain_seq,
  output logic [2:0]                            drain_tx_low,
  output logic [HDR_FILL_BITS-1:0]              drain_entry,
  output logic [HDR_BUFFER_BITS-1:0]            drain_buffer,
  input  logic                                  drain_done,
  input  logic [HDR_FILL_BITS-1:0]              drain_done_entry,
  output logic [HDR_FILLS-1:0][1:0]             drain_kind,

  // write-back into the banks
  input  logic [BANKS-1:0]                      s1_here,
  output logic [BANKS-1:0]                      write_now,
  output logic [BANKS-1:0][5:0]                 write_index,
  output logic [BANKS-1:0][1:0]                 write_word,
  output logic [BANKS-1:0][63:0]                write_data,
  output logic [BANKS-1:0][27:0]                write_tag,

  // frame table
  input  logic [SLOTS-1:0][ADDR_BITS-6:0]       slot_header_base,
  input  logic [SLOTS-1:0][GEN_BITS-1:0]        slot_gen,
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
  localparam int LOOKUPS = HDR_LOOKUPS;
  localparam int LOOKUP_BITS = 3 + HDR_SEQ_BITS;
  localparam int LINE_UNITS = ADDR_BITS - 5;
  localparam int PRODUCT_BITS = PITCH_BITS + TILE_Y_BITS;
  localparam logic [1:0] KIND_GOOD = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_STALE = 2'd2;
  localparam logic [3:0] WRITE_WAIT_LIMIT = 4'd15;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(FILLS - 1);
  localparam int BUFFERS = HDR_BUFFERS;
  localparam int SPARES = HDR_SPARES;
  localparam int BUFFER_BITS = HDR_BUFFER_BITS;

  // entry fields
  logic [FILLS-1:0]                 used;
  logic [FILLS-1:0]                 sent;
  logic [FILLS-1:0]                 resolved;
  logic [FILLS-1:0]                 stale;
  logic [FILLS-1:0]                 holds;
  logic [FILLS-1:0]                 fill_need;
  logic [FILLS-1:0]                 fill_stale;
  logic [FILLS-1:0]                 fill_take;
  logic [FILLS-1:0]                 fill_drop;
  logic [FILLS-1:0]                 line_load;
  logic [FILLS-1:0]                 resolve_valid;
  logic [FILLS-1:0]                 release_entry;
  logic [FILLS-1:0]                 waiter_pop;
  logic [FILLS-1:0]                 writing_entry;
  logic [FILLS-1:0]                 entry_written;
  logic [FILLS-1:0]                 yield_entry;
  logic [FILLS-1:0][SLOT_BITS-1:0]  entry_slot;
  logic [FILLS-1:0][TILE_Y_BITS-1:0] entry_ty;
  logic [FILLS-1:0][5:0]            entry_tx;
  logic [1:0]                       resolve_kind;
  logic [1:0]                       return_kind;
  logic                             resolve_any;
  logic                             resolve_took;
  logic [INDEX_BITS-1:0]            resolve_entry;

  // waiters, one place for each lookup of each stub
  logic [LOOKUPS-1:0]               waiting;
  logic [LOOKUPS-1:0]               judged;
  logic [LOOKUPS-1:0][INDEX_BITS-1:0] waiter_entry;
  logic [LOOKUPS-1:0][2:0]          waiter_tx_low;
  logic [LOOKUPS-1:0][HDR_BUFFER_BITS-1:0] waiter_buffer;
  logic                             place_valid;
  logic [LOOKUP_BITS-1:0]           place_lookup;
  logic [INDEX_BITS-1:0]            place_entry;
  logic [2:0]                       place_tx_low;
  logic                             place_judged;
  logic [LOOKUPS-1:0]               drain_grant;
  logic [LOOKUPS-1:0]               drain_taken;
  logic [LOOKUPS-1:0]               drain_choice;
  logic                             drain_load;
  logic                             drain_held;
  logic [LOOKUP_BITS-1:0]           drain_pick;
  logic [LOOKUP_BITS-1:0]           drain_lookup;
  logic [LOOKUP_BITS-1:0]           push_lookup;
  logic [INDEX_BITS-1:0]            push_entry;
  logic                             push_any;

  // fill address steps, one fill a cycle
  logic                             advance;
  logic [FILLS-1:0]                 grant;
  logic [INDEX_BITS-1:0]            grant_entry;
  logic                             grant_valid;
  logic                             pick_valid;
  logic [INDEX_BITS-1:0]            pick_entry;
  logic                             base_valid;
  logic [INDEX_BITS-1:0]            base_entry;
  logic [SLOT_BITS-1:0]             base_slot;
  logic [TILE_Y_BITS-1:0]           base_ty;
  logic [5:0]                       base_tx;
  logic                             product_valid;
  logic [INDEX_BITS-1:0]            product_entry;
  logic [TILE_Y_BITS-1:0]           product_ty;
  logic [5:0]                       product_tx;
  logic [LINE_UNITS-1:0]            product_base;
  logic [PITCH_BITS-1:0]            product_pitch;
  logic                             sum_valid;
  logic [INDEX_BITS-1:0]            sum_entry;
  logic [5:0]                       sum_tx;
  logic [LINE_UNITS-1:0]            sum_base;
  logic [PRODUCT_BITS-1:0]          sum_product;
  logic                             request_valid;
  logic [INDEX_BITS-1:0]            request_entry;
  logic                             drop;

  // entries in the order their reads were taken, which is the order of the returns
  logic [INDEX_BITS-1:0]            order [FILLS];
  logic [2:0]                       order_bank [FILLS];
  logic [SLOT_BITS-1:0]             order_slot [FILLS];
  logic [SLOT_BITS-1:0]             product_slot;
  logic [SLOT_BITS-1:0]             sum_slot;
  logic [SLOT_BITS-1:0]             request_slot;
  logic [SLOT_BITS-1:0]             return_slot;
  logic                             request_stale;
  logic                             return_stale;
  logic [INDEX_BITS-1:0]            return_next;
  logic                             order_write;
  logic [2:0]                       request_bank;
  logic [INDEX_BITS-1:0]            order_tail;
  logic [INDEX_BITS-1:0]            order_return;
  logic [INDEX_BITS-1:0]            return_entry;
  logic [2:0]                       return_bank;
  logic                             return_take;
  logic                             return_valid;
  logic                             return_error;
  logic                             return_took;
  logic                             good_beat;
  logic                             take_bank;
  logic                             take_spare;
  logic [SPARES-1:0]                spare_free;
  logic [SPARES-1:0]                spare_pick;
  logic [BUFFER_BITS-1:0]           return_buffer;
  logic [BUFFER_BITS-1:0]           return_buffer_q;
  logic [INDEX_BITS-1:0]            return_entry_q;

  // a line buffer and writer for each bank, and spare buffers shared by the banks with one writer for all
  logic [BUFFERS-1:0]               buffer_busy;
  logic [BUFFERS-1:0]               buffer_load;
  logic [BUFFERS-1:0]               buffer_judge;
  logic [BUFFERS-1:0]               buffer_pending;
  logic [BUFFERS-1:0]               buffer_waited;
  logic [BUFFERS-1:0]               buffer_written;
  logic [BUFFERS-1:0]               buffer_was_written;
  logic [BUFFERS-1:0]               buffer_dropped;
  logic [FILLS-1:0]                 entry_answered;
  logic [BUFFERS-1:0][INDEX_BITS-1:0] buffer_holder;
  logic [BUFFER_BITS-1:0]           resolve_buffer;
  logic [BANKS-1:0][5:0]            bank_index;
  logic [BANKS-1:0][27:0]           bank_tag;
  logic [BANKS-1:0]                 bank_done;
  logic [BANKS-1:0]                 bank_own;
  logic [BANKS-1:0][SPARES-1:0]     bank_spare;
  logic [SPARES-1:0][5:0]           spare_index;
  logic [SPARES-1:0][27:0]          spare_tag;
  logic [SPARES-1:0][2:0]           spare_bank;
  logic [SPARES-1:0][63:0]          spare_word_data;
  logic [SPARES-1:0][1:0]           spare_word;
  logic [SPARES-1:0][1:0]           spare_word_next;
  logic [SPARES-1:0]                spare_written;
  logic [5:0]                       judge_index;
  logic [27:0]                      judge_tag;

  for (genvar p = 0; p < FILLS; p++) begin : g_line
    assign entry_line[p] = {entry_slot[p], entry_ty[p], entry_tx[p]};
  end

  // free entries for S3
  assign free_first = ~used & (used + 1'b1);
  assign free_any = ~&used;
  assign free_two = |(~used & (~used - 1'b1));

  assign fill_need = used & ~sent & ~resolved;

  // An entry that is freed in this cycle takes no waiter, so that its release waits for no decision of S3. An
  // entry holds no generation: one whose slot was committed since its miss is no longer joined, so that every
  // joinable entry holds a line of its slot's current frame.
  assign joinable = ((used & ~resolved) | (live & ~release_entry & ~yield_entry)) & ~fill_stale;

  for (genvar p = 0; p < FILLS; p++) begin : g_entry
    logic                       tag_clk;
    logic [HDR_LINE_BITS-1:0]   line_value;
    logic [3:0]                 waiter_count;
    logic                       allocate_here;

    assign allocate_here = allocate & free_first[p];
    assign fill_stale[p] = stale[p] | (commit_valid & (commit_slot == entry_slot[p]));
    assign waiter_room[p] = waiter_count < 4'(HDR_WAITERS);
    assign entry_answered[p] = waiter_count == '0;
    assign waiter_pop[p] = drain_done & (drain_done_entry == INDEX_BITS'(p));
    assign entry_written[p] = buffer_was_written[entry_buffer[p]];
    assign release_entry[p] = used[p] & resolved[p] & (waiter_count == '0) & !writing_entry[p];
    assign yield_entry[p] = drain_urgent & holds[p] & resolved[p] & (waiter_count != '0) & !writing_entry[p];

    // line of the entry
    rfh_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (allocate_here),
      .test_enable (scan_mode),
      .gclk        (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      line_value <= s3_line;
    end

    assign {entry_slot[p], entry_ty[p], entry_tx[p]} = line_value;

    // fill state; the fill is stale once its slot has been committed since the miss
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used[p] <= 1'b0;
        sent[p] <= 1'b0;
        resolved[p] <= 1'b0;
        stale[p] <= 1'b0;
        live[p] <= 1'b0;
        holds[p] <= 1'b0;
        drain_kind[p] <= KIND_GOOD;
      end else begin
        if (allocate_here) begin
          used[p] <= 1'b1;
          sent[p] <= 1'b0;
          resolved[p] <= 1'b0;
          stale[p] <= s3_commit;
          live[p] <= 1'b0;
          holds[p] <= 1'b0;
        end else begin
          stale[p] <= fill_stale[p];
          if (fill_take[p]) begin
            sent[p] <= 1'b1;
          end
          if (line_load[p] && return_take) begin
            holds[p] <= 1'b1;
          end
          if (resolve_valid[p] || fill_drop[p]) begin
            resolved[p] <= 1'b1;
            drain_kind[p] <= fill_drop[p] ? KIND_STALE : resolve_kind;
          end else if (yield_entry[p]) begin
            drain_kind[p] <= KIND_STALE;
          end
          if (resolve_valid[p] && resolve_kind == KIND_GOOD) begin
            live[p] <= !flush;
          end else if (flush || release_entry[p] || yield_entry[p]) begin
            live[p] <= 1'b0;
          end
          if (release_entry[p]) begin
            used[p] <= 1'b0;
            resolved[p] <= 1'b0;
            holds[p] <= 1'b0;
          end else if (yield_entry[p]) begin
            holds[p] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (line_load[p] && return_take) begin
        entry_buffer[p] <= return_buffer;
      end
    end

    // The entry's good line waits for its write-back. This follows buffer_pending of the entry's buffer, a cycle
    // late, in a register of its own, so that the release and the S3 decision do not pass through a buffer
    // multiplexer.
    always_ff @(posedge clk) begin
      if (!rst_n || allocate_here) begin
        writing_entry[p] <= 1'b0;
      end else if (resolve_valid[p]) begin
        writing_entry[p] <= resolve_took && resolve_kind == KIND_GOOD && !flush;
      end else if (flush || (holds[p] && entry_written[p])) begin
        writing_entry[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiter_count <= '0;
      end else begin
        waiter_count <= waiter_count + 4'(waiter_push[p]) - 4'(waiter_pop[p]);
      end
    end
  end

  // Waiters. Each lookup of a stub has one place, which holds the entry that the lookup waits on while it is
  // sent. A waiter is judged when its entry's fill is judged or dropped, or at once if it joins a judged entry.
  // The place is written in the cycle after S3 from registers, so that the S3 decision ends there; the entry
  // counts the waiter from S3 on, so it is not freed in between.
  always_comb begin
    push_entry = '0;
    for (int p = 0; p < FILLS; p++) begin
      push_entry = push_entry | ({INDEX_BITS{waiter_push[p]}} & INDEX_BITS'(p));
    end
  end

  assign push_any = |waiter_push;
  assign push_lookup = s3_waiter[HDR_WAITER_BITS-1 -: LOOKUP_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= push_any;
    end
  end

  always_ff @(posedge clk) begin
    place_lookup <= push_lookup;
    place_entry <= push_entry;
    place_tx_low <= s3_waiter[2:0];
  end

  assign place_judged = resolved[place_entry] | resolve_valid[place_entry] | fill_drop[place_entry];

  for (genvar i = 0; i < LOOKUPS; i++) begin : g_waiter
    logic gated_clk;
    logic push_here;

    assign push_here = place_valid & (place_lookup == LOOKUP_BITS'(i));

    rfh_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_here),
      .test_enable (scan_mode),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      waiter_entry[i] <= place_entry;
      waiter_tx_low[i] <= place_tx_low;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[i] <= 1'b0;
        judged[i] <= 1'b0;
      end else if (push_here) begin
        waiting[i] <= 1'b1;
        judged[i] <= place_judged;
      end else if (drain_taken[i]) begin
        waiting[i] <= 1'b0;
        judged[i] <= 1'b0;
      end else if (waiting[i] && ((resolve_any && waiter_entry[i] == resolve_entry) ||
                                  (drop && waiter_entry[i] == request_entry))) begin
        judged[i] <= 1'b1;
      end
    end

    // buffer of the waiter's line, taken when the waiter is judged, so that its answer reads the line without
    // looking its entry up; only a good line's buffer is read, and it stays with the entry until the answer
    always_ff @(posedge clk) begin
      if (push_here) begin
        waiter_buffer[i] <= entry_buffer[place_entry];
      end else if (resolve_any && waiter_entry[i] == resolve_entry) begin
        waiter_buffer[i] <= resolve_buffer;
      end
    end
  end

  // The next waiter to answer is chosen a cycle ahead and held in a register until its answer is taken.
  for (genvar i = 0; i < LOOKUPS; i++) begin : g_taken
    assign drain_taken[i] = drain_go & (drain_pick == LOOKUP_BITS'(i));
  end

  assign drain_choice = judged & ~drain_taken;
  assign drain_load = !drain_held | drain_go;

  rfh_hdr_arbiter #(
    .WIDTH (LOOKUPS)
  ) u_drain_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .advance (drain_load),
    .request (drain_choice),
    .grant   (drain_grant),
    .wrap    ()
  );

  always_comb begin
    drain_lookup = '0;
    for (int i = 0; i < LOOKUPS; i++) begin
      drain_lookup = drain_lookup | ({LOOKUP_BITS{drain_grant[i]}} & LOOKUP_BITS'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_held <= 1'b0;
    end else if (drain_load) begin
      drain_held <= |drain_choice;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_load) begin
      drain_pick <= drain_lookup;
    end
  end

  assign drain_valid = drain_held;
  assign drain_urgent = &buffer_busy[BUFFERS-1:BANKS];
  assign {drain_port, drain_seq} = drain_pick;
  assign drain_tx_low = waiter_tx_low[drain_pick];
  assign drain_entry = waiter_entry[drain_pick];
  assign drain_buffer = waiter_buffer[drain_pick];

  // Fill address steps: pick, line, base and pitch, product, sum, request. Each step takes a new fill every
  // cycle unless the request waits for the AXI manager.
  assign advance = !request_valid | fill_req_ready | drop;

  rfh_hdr_arbiter #(
    .WIDTH (FILLS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .advance (advance),
    .request (fill_need),
    .grant   (grant),
    .wrap    ()
  );

  always_comb begin
    grant_entry = '0;
    for (int p = 0; p < FILLS; p++) begin
      grant_entry = grant_entry | ({INDEX_BITS{grant[p]}} & INDEX_BITS'(p));
    end
  end

  assign grant_valid = |fill_need;
  assign fill_take = advance ? grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      base_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      request_valid <= 1'b0;
    end else if (advance) begin
      pick_valid <= grant_valid;
      base_valid <= pick_valid;
      product_valid <= base_valid;
      sum_valid <= product_valid;
      request_valid <= sum_valid;
    end
  end

  // header_base + 32 * pitch * ty + 32 * (tx >> 3), in 32-byte units
  always_ff @(posedge clk) begin
    if (advance) begin
      pick_entry <= grant_entry;
      base_entry <= pick_entry;
      base_slot <= entry_slot[pick_entry];
      base_ty <= entry_ty[pick_entry];
      base_tx <= entry_tx[pick_entry];
      product_entry <= base_entry;
      product_slot <= base_slot;
      product_ty <= base_ty;
      product_tx <= base_tx;
      product_base <= slot_header_base[base_slot];
      product_pitch <= slot_pitch[base_slot];
      sum_entry <= product_entry;
      sum_slot <= product_slot;
      sum_tx <= product_tx;
      sum_base <= product_base;
      sum_product <= product_pitch * product_ty;
      request_entry <= sum_entry;
      request_slot <= sum_slot;
      request_bank <= sum_tx[2:0];
      fill_req_addr <= {sum_base + LINE_UNITS'(sum_product) + LINE_UNITS'(sum_tx), 5'b0};
    end
  end

  // A fill whose slot is committed before the AXI manager takes the read is dropped and its waiters replayed.
  // The request valid then falls without a transfer, which the manager allows because it takes a fill only with
  // fill_req_ready. An entry's line is written only when the entry is taken, and the entry stays taken while its
  // fill is in flight, so the slot carried along with the request and the read is the entry's: the commit in
  // this cycle is compared with it, and not with the entry's register through a multiplexer.
  assign request_stale = stale[request_entry] | (commit_valid & (commit_slot == request_slot));
  assign drop = request_valid & request_stale;
  assign fill_req_valid = request_valid & !request_stale;

  for (genvar p = 0; p < FILLS; p++) begin : g_drop
    assign fill_drop[p] = drop & (request_entry == INDEX_BITS'(p));
  end

  // order of the reads taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_tail <= '0;
      order_return <= '0;
    end else begin
      if (fill_req_valid && fill_req_ready) begin
        order_tail <= order_tail == LAST_INDEX ? '0 : order_tail + 1'b1;
      end
      order_return <= return_next;
    end
  end

  assign order_write = fill_req_valid & fill_req_ready;

  always_ff @(posedge clk) begin
    if (order_write) begin
      order[order_tail] <= request_entry;
      order_bank[order_tail] <= request_bank;
      order_slot[order_tail] <= request_slot;
    end
  end

  // The entry and bank of the next return are kept in registers, loaded each cycle from the position that the
  // next beat takes, or from the read taken in the same cycle when it is written there, so that the beat's
  // buffer choice starts at flip-flops.
  assign return_next = !fill_rsp_valid ? order_return : (order_return == LAST_INDEX ? '0 : order_return + 1'b1);

  always_ff @(posedge clk) begin
    if (order_write && order_tail == return_next) begin
      return_entry <= request_entry;
      return_bank <= request_bank;
      return_slot <= request_slot;
    end else begin
      return_entry <= order[return_next];
      return_bank <= order_bank[return_next];
      return_slot <= order_slot[return_next];
    end
  end

  // A good beat lands in its bank's line buffer if that is free, else in a free spare buffer. A good beat that
  // finds neither is judged stale, and its waiters look the line up again.
  assign return_stale = stale[return_entry] | (commit_valid & (commit_slot == return_slot));
  assign good_beat = fill_rsp_valid & !fill_rsp_error & !return_stale;
  assign take_bank = good_beat & !buffer_busy[BUFFER_BITS'(return_bank)];
  assign spare_free = ~buffer_busy[BUFFERS-1:BANKS];
  assign spare_pick = spare_free & (~spare_free + 1'b1);
  assign take_spare = good_beat & buffer_busy[BUFFER_BITS'(return_bank)] & |spare_free;
  assign return_take = take_bank | take_spare;

  always_comb begin
    return_buffer = BUFFER_BITS'(return_bank);
    if (!take_bank) begin
      for (int k = 0; k < SPARES; k++) begin
        if (spare_pick[k]) begin
          return_buffer = BUFFER_BITS'(BANKS + k);
        end
      end
    end
  end

  for (genvar k = 0; k < BUFFERS; k++) begin : g_take
    if (k < BANKS) begin : g_bank
      assign buffer_load[k] = take_bank & (return_bank == 3'(k));
    end else begin : g_spare
      assign buffer_load[k] = take_spare & spare_pick[k - BANKS];
    end
    assign buffer_judge[k] = resolve_any & resolve_took & (resolve_buffer == BUFFER_BITS'(k));
  end

  for (genvar p = 0; p < FILLS; p++) begin : g_load
    assign line_load[p] = fill_rsp_valid & (return_entry == INDEX_BITS'(p));
  end

  // judged one cycle after the beat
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
    return_took <= return_take;
    return_buffer_q <= return_buffer;
  end

  always_comb begin
    if (fill_stale[return_entry_q]) begin
      return_kind = KIND_STALE;
    end else if (return_error) begin
      return_kind = KIND_ERROR;
    end else if (!return_took) begin
      return_kind = KIND_STALE;
    end else begin
      return_kind = KIND_GOOD;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= '0;
      resolve_any <= 1'b0;
    end else begin
      resolve_any <= return_valid;
      for (int p = 0; p < FILLS; p++) begin
        resolve_valid[p] <= return_valid & (return_entry_q == INDEX_BITS'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    resolve_kind <= return_kind;
    resolve_entry <= return_entry_q;
    resolve_took <= return_valid & return_took;
    resolve_buffer <= return_buffer_q;
  end

  // line index and tag of the line judged, with the generation of its slot, which no commit has changed since
  // the miss
  assign judge_index = {entry_ty[resolve_entry][2:0], entry_tx[resolve_entry][5:3]};
  assign judge_tag = {slot_gen[entry_slot[resolve_entry]], entry_slot[resolve_entry], entry_ty[resolve_entry][8:3]};

  // Line buffers. A buffer holds the line of one entry from its beat until the entry is freed. A good line waits
  // in its buffer for its write-back.
  for (genvar k = 0; k < BUFFERS; k++) begin : g_buffer
    logic                     data_clk;
    logic [BEAT_BITS-1:0]     data_value;
    logic                     written;
    logic [3:0]               wait_count;

    rfh_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (buffer_load[k]),
      .test_enable (scan_mode),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_value <= fill_rsp_data;
      buffer_holder[k] <= return_entry;
    end

    assign line_data[k] = data_value;
    assign buffer_written[k] = written;

    // The entry learns of its line's last word a cycle late, from a register, so that the end of a write, which
    // follows the lookup in S1, does not pass through the entry's buffer multiplexer. The buffer stays with the
    // entry until the entry is freed, and that waits for the entry's flag.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_was_written[k] <= 1'b0;
      end else begin
        buffer_was_written[k] <= written | buffer_dropped[k];
      end
    end

    if (k < BANKS) begin : g_bank
      assign written = bank_done[k] & bank_own[k];
    end else begin : g_spare
      assign written = bank_done[spare_bank[k - BANKS]] & bank_spare[spare_bank[k - BANKS]][k - BANKS];
    end

    // A line not written within WRITE_WAIT_LIMIT cycles of its judgment, or any line while every spare buffer is
    // taken, is dropped once its waiters are answered, and its entry and buffer are freed as if it had been
    // written. A bank's writer takes 4 cycles a line at best, and a lookup to the bank takes that cycle from it,
    // so lines that every port misses on would otherwise hold the buffers and entries. A line dropped part way
    // leaves its index invalid, since the valid bit is set only with the last word.
    assign buffer_dropped[k] = buffer_pending[k] & entry_answered[buffer_holder[k]] &
                               (buffer_waited[k] | drain_urgent);

    // cycles since the line was judged, while it waits for its write-back
    always_ff @(posedge clk) begin
      if (!rst_n || buffer_judge[k]) begin
        wait_count <= '0;
      end else if (buffer_pending[k] && wait_count != WRITE_WAIT_LIMIT) begin
        wait_count <= wait_count + 1'b1;
      end
    end

    assign buffer_waited[k] = wait_count == WRITE_WAIT_LIMIT;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_busy[k] <= 1'b0;
        buffer_pending[k] <= 1'b0;
      end else begin
        if (buffer_load[k]) begin
          buffer_busy[k] <= 1'b1;
        end else if (release_entry[buffer_holder[k]] || yield_entry[buffer_holder[k]]) begin
          buffer_busy[k] <= 1'b0;
        end
        if (buffer_judge[k]) begin
          buffer_pending[k] <= resolve_kind == KIND_GOOD && !flush;
        end else if (flush || written || buffer_dropped[k]) begin
          buffer_pending[k] <= 1'b0;
        end
      end
    end
  end

  // Write-back. Each bank has one writer, which takes the good lines of its own buffer and of the spare buffers
  // that hold lines of its bank, one line at a time, and takes its own buffer's line and a spare's in turn. It
  // writes word by word, each in a cycle without a lookup to its bank in S1.
  for (genvar k = 0; k < SPARES; k++) begin : g_spare_tag
    logic tag_clk;

    rfh_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (buffer_judge[BANKS + k]),
      .test_enable (scan_mode),
      .gclk        (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      spare_index[k] <= judge_index;
      spare_tag[k] <= judge_tag;
      spare_bank[k] <= entry_tx[resolve_entry][2:0];
    end

    // The word that the bank's writer writes next is counted here, and its data is taken into a register of the
    // spare buffer's own, so that the SRAM's write data starts at flip-flops. A line is judged, and written, no
    // earlier than two cycles after its beat loaded the buffer, so the register holds the loaded line by then.
    assign spare_word_next[k] = (!rst_n || buffer_judge[BANKS + k]) ? '0 : spare_word[k] + 2'(spare_written[k]);

    always_ff @(posedge clk) begin
      spare_word[k] <= spare_word_next[k];
      spare_word_data[k] <= line_data[BANKS + k][64 * spare_word_next[k] +: 64];
    end

    always_comb begin
      spare_written[k] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        spare_written[k] = spare_written[k] | (write_now[b] & bank_spare[b][k]);
      end
    end

  end

  for (genvar b = 0; b < BANKS; b++) begin : g_write
    logic                     tag_clk;
    logic                     active;
    logic                     own;
    logic                     own_last;
    logic [SPARES-1:0]        spare;
    logic [SPARES-1:0]        spare_waiting;
    logic [SPARES-1:0]        spare_others;
    logic [SPARES-1:0]        spare_lines;
    logic [SPARES-1:0]        spare_first;
    logic [SPARES-1:0]        spare_first_waiting;
    logic [SPARES-1:0]        spare_first_others;
    logic                     line_pending;
    logic                     done;
    logic                     pick;
    logic                     pick_own;
    logic [5:0]               spare_index_now;
    logic [27:0]              spare_tag_now;
    logic [63:0]              spare_data_now;

    rfh_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (buffer_judge[b]),
      .test_enable (scan_mode),
      .gclk        (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      bank_index[b] <= judge_index;
      bank_tag[b] <= judge_tag;
    end

    // Lines waiting, less the one that ends in this cycle. The first is found with and without the line being
    // written, and the end of its last word, which follows the lookup in S1, chooses.
    for (genvar k = 0; k < SPARES; k++) begin : g_lines
      assign spare_waiting[k] = buffer_pending[BANKS + k] & (spare_bank[k] == 3'(b));
    end

    assign spare_others = spare_waiting & ~spare;
    assign spare_first_waiting = spare_waiting & (~spare_waiting + 1'b1);
    assign spare_first_others = spare_others & (~spare_others + 1'b1);
    assign spare_lines = done ? spare_others : spare_waiting;
    assign spare_first = done ? spare_first_others : spare_first_waiting;
    assign line_pending = own ? buffer_pending[b] : |(spare & buffer_pending[BUFFERS-1:BANKS]);
    assign write_now[b] = active & line_pending & !s1_here[b];
    assign done = write_now[b] & (write_word[b] == 2'd3);
    assign pick = !active || !line_pending || done;
    assign pick_own = buffer_pending[b] & !(done & own) & (own_last ? !(|spare_lines) : 1'b1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active <= 1'b0;
        own <= 1'b0;
        own_last <= 1'b0;
        spare <= '0;
        write_word[b] <= '0;
      end else if (pick) begin
        active <= pick_own | (|spare_lines);
        own <= pick_own;
        spare <= pick_own ? '0 : spare_first;
        if (done) begin
          own_last <= own;
        end
        write_word[b] <= '0;
      end else if (write_now[b]) begin
        write_word[b] <= write_word[b] + 1'b1;
      end
    end

    always_comb begin
      spare_index_now = '0;
      spare_tag_now = '0;
      spare_data_now = '0;
      for (int k = 0; k < SPARES; k++) begin
        spare_index_now = spare_index_now | ({6{spare[k]}} & spare_index[k]);
        spare_tag_now = spare_tag_now | ({28{spare[k]}} & spare_tag[k]);
        spare_data_now = spare_data_now | ({64{spare[k]}} & spare_word_data[k]);
      end
    end

    assign write_index[b] = own ? bank_index[b] : spare_index_now;
    assign write_tag[b] = own ? bank_tag[b] : spare_tag_now;
    assign write_data[b] = own ? line_data[b][64 * write_word[b] +: 64] : spare_data_now;
    assign bank_done[b] = done;
    assign bank_own[b] = own;
    assign bank_spare[b] = spare;
  end

endmodule

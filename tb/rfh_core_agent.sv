module rfh_core_agent
  import rfh_pkg::*;
  import rfh_model_pkg::*;
  import rfh_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                clk,
  input  logic                rst_dec_n,
  input  logic                rst_fab_n,

  output logic                req_valid,
  input  logic                req_ready,
  output logic [63:0]         req_data,

  input  logic                pix_valid,
  output logic                pix_ready,
  input  logic [ROW_BITS-1:0] pix_data,
  input  logic [3:0]          pix_row,
  input  logic [TAG_BITS-1:0] pix_tag,
  input  logic                pix_last,
  input  logic                pix_error
);

  timeunit 1ns;
  timeprecision 1ps;

  longint cycle = 0;
  int gap_left = 0;
  int reset_edges = 0;
  bit armed = 1'b0;
  bit was_in_reset = 1'b0;
  request_t current;

  bit held = 1'b0;
  bit either_decided = 1'b0;
  bit either_as_error = 1'b0;
  logic [ROW_BITS+TAG_BITS+6:0] held_row;

  logic in_reset;
  assign in_reset = !rst_dec_n || !rst_fab_n;

  initial begin
    req_valid = 1'b0;
    req_data = '0;
    pix_ready = 1'b0;
  end

  function automatic string row_text(logic [ROW_BITS-1:0] data, logic [3:0] row, logic [TAG_BITS-1:0] tag,
                                     logic last, logic error);
    return $sformatf("row %0d tag %h last %0d error %0d data %h", row, tag, last, error, data);
  endfunction

  function automatic void take_row();
    row_t expected;
    bit either;
    if (expected_rows[PORT].size() == 0) begin
      rows_unexpected[PORT]++;
      fail($sformatf("port %0d: unexpected %s", PORT, row_text(pix_data, pix_row, pix_tag, pix_last, pix_error)));
      return;
    end
    expected = expected_rows[PORT].pop_front();
    either = either_rows[PORT].pop_front();
    checks++;

    // the first row of such a tile tells which way it went, and the others must follow it
    if (either) begin
      if (!either_decided) begin
        either_decided = 1'b1;
        either_as_error = pix_error && !expected.error;
        if (either_as_error) begin
          either_error_tiles[PORT]++;
        end
      end
      if (either_as_error) begin
        expected.data = '0;
        expected.error = 1'b1;
      end
      if (expected.last) begin
        either_decided = 1'b0;
      end
    end
    if (!first_row_at.exists(int'(pix_tag))) begin
      first_row_at[int'(pix_tag)] = $realtime;
    end
    if (pix_data !== expected.data || pix_row !== expected.row || pix_tag !== expected.tag ||
        pix_last !== expected.last || pix_error !== expected.error) begin
      fail($sformatf("port %0d: seen %s", PORT, row_text(pix_data, pix_row, pix_tag, pix_last, pix_error)));
      fail($sformatf("port %0d: expected %s (slot %0d ty %0d)", PORT,
                     row_text(expected.data, expected.row, expected.tag, expected.last, expected.error),
                     expected.slot, expected.ty));
    end
    if (!expected.error && !volatile_slot[expected.slot]) begin
      check(expected.ty < hub.slots[expected.slot].count,
            $sformatf("port %0d: row of slot %0d tile row %0d returned at count %0d", PORT, expected.slot,
                      expected.ty, hub.slots[expected.slot].count));
    end
    rows_received[PORT]++;
    if (pix_last) begin
      tiles_received[PORT]++;
      last_row_cycles[PORT].push_back(cycle);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    dec_cycle[PORT]++;

    // the reset checks start once the first reset has acted
    if (in_reset) begin
      reset_edges++;
      if (reset_edges >= 3) begin
        armed = 1'b1;
      end
    end else begin
      reset_edges = 0;
    end

    // ports behind a reset
    if (armed && in_reset) begin
      check(!req_ready, $sformatf("port %0d: core_req_ready high in reset", PORT));
      check(!pix_valid, $sformatf("port %0d: core_pix_valid high in reset", PORT));
    end

    // request channel
    if (req_valid && req_ready) begin
      if (in_reset) begin
        if (armed) begin
          fail($sformatf("port %0d: request accepted in reset", PORT));
        end
      end else begin
        requests_accepted[PORT]++;
        accepted_at[int'(current.tag)] = $realtime;
        if (auto_expect[PORT]) begin
          expect_request(PORT, current);
        end
      end
      presenting[PORT] = 1'b0;
      req_valid <= 1'b0;
    end

    // row channel
    if (pix_valid && pix_ready) begin
      if (in_reset) begin
        if (armed) begin
          fail($sformatf("port %0d: row transferred in reset", PORT));
        end
      end else begin
        take_row();
      end
    end
    if (armed && held && !in_reset && !was_in_reset) begin
      check(pix_valid && {pix_data, pix_row, pix_tag, pix_last, pix_error} === held_row,
            $sformatf("port %0d: row withdrawn or changed before its transfer", PORT));
    end
    held = pix_valid && !pix_ready && !in_reset;
    held_row = {pix_data, pix_row, pix_tag, pix_last, pix_error};
    was_in_reset = in_reset;

    // next request
    if (in_reset) begin
      either_decided = 1'b0;
      if (presenting[PORT]) begin
        send_queue[PORT].push_front(current);
        presenting[PORT] = 1'b0;
      end
      req_valid <= 1'b0;
      gap_left = 0;
    end else if (!presenting[PORT]) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (send_queue[PORT].size() > 0) begin
        current = send_queue[PORT].pop_front();
        req_valid <= 1'b1;
        req_data <= current;
        presenting[PORT] = 1'b1;
        gap_left = (send_gap[PORT] >= 0) ? send_gap[PORT] : int'($urandom_range(-send_gap[PORT]));
      end
    end

    case (ready_mode[PORT])
      READY_ALWAYS: pix_ready <= 1'b1;
      READY_RANDOM: pix_ready <= 1'($urandom);
      default: pix_ready <= 1'b0;
    endcase
  end

endmodule

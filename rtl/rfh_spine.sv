module rfh_spine
  import rfh_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [PORTS-1:0]                    grant,
  input  logic [PORTS-1:0]                    grant_kept,

  // beats written into the buffer
  input  logic                                write_valid,
  input  logic [2:0]                          write_port,
  input  logic [5:0]                          write_place,
  input  logic                                write_error,

  // error beats of requests with an old generation
  input  logic [PORTS-1:0]                    error_load,
  input  logic [PORTS-1:0][SIZE_BITS-1:0]     error_beats,
  output logic [PORTS-1:0]                    error_idle,

  // write queue head
  input  logic                                head_hold,
  input  logic                                head_pair,
  input  logic                                skid_full,
  output logic                                read_takes_head_pair,

  // buffer read
  output logic                                buffer_read,
  output logic                                buffer_pair,
  output logic [7:0]                          buffer_address,
  input  logic [BEAT_BITS-1:0]                buffer_data,

  output logic [PORTS-1:0]                    beat_freed,
  output logic [PORTS-1:0]                    idle,

  // partition pins
  output logic [PORTS-1:0]                    hub_pay_valid,
  output logic [PORTS-1:0][BEAT_BITS-1:0]     hub_pay_data,
  output logic [PORTS-1:0]                    hub_pay_error,
  input  logic [PORTS-1:0]                    hub_pay_credit
);

  logic [PORTS-1:0]                   credit_returned;
  logic [PORTS-1:0][3:0]              credit;
  logic [PORTS-1:0][6:0]              available;
  logic [PORTS-1:0][5:0]              read_pointer;
  logic [PORTS-1:0][SIZE_BITS-1:0]    error_pending;
  logic [PORTS-1:0][3:0]              credit_kept;
  logic [PORTS-1:0][3:0]              credit_taken;
  logic [PORTS-1:0][6:0]              available_kept;
  logic [PORTS-1:0][6:0]              available_taken;
  logic [PORTS-1:0][63:0]             place_error;

  logic [PORTS-1:0]                   error_next;
  logic [PORTS-1:0]                   consumed;
  logic [PORTS-1:0]                   eligible;
  logic [PORTS-1:0]                   preferred;
  logic                               any_preferred;
  logic                               any_eligible;
  logic [PORTS-1:0]                   pick_preferred;
  logic [PORTS-1:0]                   pick_eligible;
  logic [PORTS-1:0]                   pick;
  logic [PORTS-1:0]                   plain_pick;
  logic                               pick_error_only;
  logic [2:0]                         pick_port;
  logic [5:0]                         pick_place;

  logic [PORTS-1:0]                   issue_port;
  logic [2:0]                         issue_index;
  logic [5:0]                         issue_place;
  logic                               issue_error_only;

  logic [PORTS-1:0]                   read_port;
  logic                               read_error;
  logic [PORTS-1:0]                   data_port;
  logic                               data_error;
  logic [PORTS-1:0]                   pin_clock;

  // eligibility, preferring the pair that the waiting write does not need
  for (genvar k = 0; k < PORTS; k++) begin : g_eligible
    assign error_next[k] = error_pending[k] != '0;
    assign consumed[k] = pick[k] & ~error_next[k];
    assign eligible[k] = grant[k] & (credit[k] != 4'd0) & (error_next[k] | (available[k] != 7'd0));
    assign preferred[k] = eligible[k] & (error_next[k] | ~head_hold | (read_pointer[k][0] != head_pair));
  end

  // the preferred and the plain choice are made side by side; both arbiters see the same served port,
  // so their pointers stay equal
  rfh_pay_round_robin #(.WIDTH(PORTS)) u_preferred_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (preferred),
    .served  (plain_pick),
    .grant   (pick_preferred)
  );

  rfh_pay_round_robin #(.WIDTH(PORTS)) u_eligible_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .served  (plain_pick),
    .grant   (pick_eligible)
  );

  // with the skid buffer full the waiting write must go, so only the free pair is read
  assign any_preferred = |preferred;
  assign any_eligible = |eligible;
  assign pick = any_preferred ? pick_preferred : (skid_full ? '0 : pick_eligible);

  // the pointers move only when the plain choice is read, so a port passed over for the free pair keeps its
  // turn (it is read when it is preferred, or when no port is preferred and the skid buffer has room)
  assign plain_pick = pick_eligible & (preferred | {PORTS{~any_preferred & ~skid_full}});

  // a read without a preferred port lands on the pair of the waiting write
  assign read_takes_head_pair = ~any_preferred & any_eligible & ~skid_full;

  always_comb begin
    pick_port = '0;
    pick_place = '0;
    pick_error_only = 1'b0;
    for (int k = 0; k < PORTS; k++) begin
      pick_port |= pick[k] ? 3'(k) : '0;
      pick_place |= pick[k] ? read_pointer[k] : '0;
      pick_error_only |= pick[k] & error_next[k];
    end
  end

  // per-port counters, with both outcomes of the pick ready before it
  for (genvar k = 0; k < PORTS; k++) begin : g_count
    logic written;
    assign written = write_valid & (write_port == 3'(k));
    assign credit_kept[k] = credit_returned[k] ? credit[k] + 4'd1 : credit[k];
    assign credit_taken[k] = credit_returned[k] ? credit[k] : credit[k] - 4'd1;
    assign available_kept[k] = written ? available[k] + 7'd1 : available[k];
    assign available_taken[k] = written ? available[k] : available[k] - 7'd1;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      if (!rst_n || !grant[k]) begin
        credit[k] <= 4'(STAGE_BEATS);
        available[k] <= '0;
        read_pointer[k] <= '0;
        error_pending[k] <= '0;
      end else begin
        credit[k] <= pick[k] ? credit_taken[k] : credit_kept[k];
        available[k] <= consumed[k] ? available_taken[k] : available_kept[k];
        read_pointer[k] <= consumed[k] ? read_pointer[k] + 6'd1 : read_pointer[k];
        if (error_load[k]) begin
          error_pending[k] <= error_beats[k];
        end else begin
          error_pending[k] <= error_pending[k] - SIZE_BITS'(pick[k] & error_next[k]);
        end
      end
    end
  end

  for (genvar k = 0; k < PORTS; k++) begin : g_error_idle
    assign error_idle[k] = ~error_next[k];
  end

  // error flag of every buffer place, written with the beat
  always_ff @(posedge clk) begin
    if (write_valid) begin
      place_error[write_port][write_place] <= write_error;
    end
  end

  // read issue, one cycle ahead of the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_port <= '0;
    end else begin
      issue_port <= pick;
    end
  end

  always_ff @(posedge clk) begin
    issue_index <= pick_port;
    issue_place <= pick_place;
    issue_error_only <= pick_error_only;
  end

  assign buffer_read = (|issue_port) & ~issue_error_only;
  assign buffer_pair = issue_place[0];
  assign buffer_address = {issue_index, issue_place[5:1]};
  assign beat_freed = buffer_read ? issue_port : '0;

  // per-port valid along the read; the buffer's output register drives the spine westward
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_port <= '0;
      data_port <= '0;
    end else begin
      read_port <= issue_port;
      data_port <= read_port;
    end
  end

  always_ff @(posedge clk) begin
    read_error <= issue_error_only | place_error[issue_index][issue_place];
    data_error <= read_error;
  end

  for (genvar k = 0; k < PORTS; k++) begin : g_idle
    assign idle[k] = ~issue_port[k] & ~read_port[k] & ~data_port[k];
  end

  // port stub registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_pay_valid <= '0;
      credit_returned <= '0;
    end else begin
      hub_pay_valid <= data_port & grant_kept;
      credit_returned <= hub_pay_credit;
    end
  end

  for (genvar k = 0; k < PORTS; k++) begin : g_pin
    rfh_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_port[k]),
      .test_enable (scan_en),
      .gclk        (pin_clock[k])
    );

    logic [BEAT_BITS-1:0] pin_data;
    logic                 pin_error;

    always_ff @(posedge pin_clock[k]) begin
      pin_data <= buffer_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pin_error <= 1'b0;
      end else if (data_port[k]) begin
        pin_error <= data_error;
      end
    end

    assign hub_pay_data[k] = pin_data;
    assign hub_pay_error[k] = pin_error;
  end

endmodule

module rfh_hdr_response_crossbar
  import rfh_pkg::*;
#(
  parameter int BANKS = 8,
  parameter int PIPE_BITS = 52,
  parameter int OFFER_BITS = 53
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // bank pipeline outcomes, at most one per port and cycle
  input  logic [BANKS-1:0]                   pipe_valid,
  input  logic [BANKS-1:0][2:0]              pipe_port,
  input  logic [BANKS-1:0][PIPE_BITS-1:0]    pipe_payload,

  // waiter answers, one port takes one a cycle
  input  logic [BANKS-1:0]                   offer_valid,
  input  logic [BANKS-1:0][2:0]              offer_port,
  input  logic [BANKS-1:0][OFFER_BITS-1:0]   offer_payload,
  output logic [BANKS-1:0]                   offer_pop,

  output logic [PORTS-1:0]                   port_pipe_valid,
  output logic [PORTS-1:0][PIPE_BITS-1:0]    port_pipe_payload,
  output logic [PORTS-1:0]                   port_wait_valid,
  output logic [PORTS-1:0][OFFER_BITS-1:0]   port_wait_payload
);

  logic [PORTS-1:0][BANKS-1:0] pipe_select;
  logic [PORTS-1:0][BANKS-1:0] offer_request;
  logic [PORTS-1:0][BANKS-1:0] offer_grant;

  for (genvar k = 0; k < PORTS; k++) begin : g_port
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign pipe_select[k][b] = pipe_valid[b] & (pipe_port[b] == 3'(k));
      assign offer_request[k][b] = offer_valid[b] & (offer_port[b] == 3'(k));
    end

    rfh_hdr_arbiter #(
      .WIDTH (BANKS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .advance (1'b1),
      .request (offer_request[k]),
      .grant   (offer_grant[k])
    );

    always_comb begin
      port_pipe_payload[k] = '0;
      port_wait_payload[k] = '0;
      for (int b = 0; b < BANKS; b++) begin
        port_pipe_payload[k] = port_pipe_payload[k] | ({PIPE_BITS{pipe_select[k][b]}} & pipe_payload[b]);
        port_wait_payload[k] = port_wait_payload[k] | ({OFFER_BITS{offer_grant[k][b]}} & offer_payload[b]);
      end
    end

    assign port_pipe_valid[k] = |pipe_select[k];
    assign port_wait_valid[k] = |offer_request[k];
  end

  always_comb begin
    offer_pop = '0;
    for (int k = 0; k < PORTS; k++) begin
      offer_pop = offer_pop | offer_grant[k];
    end
  end

endmodule

module rfh_hdr_request_crossbar
  import rfh_pkg::*;
#(
  parameter int BANKS = 8,
  parameter int LOOKUP_BITS = 42
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [PORTS-1:0]                    issue_valid,
  input  logic [PORTS-1:0][2:0]               issue_bank,
  input  logic [PORTS-1:0][LOOKUP_BITS-1:0]   issue_lookup,
  output logic [PORTS-1:0]                    issue_grant,
  output logic [BANKS-1:0]                    bank_valid,
  output logic [BANKS-1:0][2:0]               bank_port,
  output logic [BANKS-1:0][LOOKUP_BITS-1:0]   bank_lookup
);

  logic [BANKS-1:0][PORTS-1:0] request;
  logic [BANKS-1:0][PORTS-1:0] grant;
  logic [BANKS-1:0][2:0]       port_next;
  logic [BANKS-1:0][LOOKUP_BITS-1:0] lookup_next;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar k = 0; k < PORTS; k++) begin : g_request
      assign request[b][k] = issue_valid[k] & (issue_bank[k] == 3'(b));
    end

    rfh_hdr_arbiter #(
      .WIDTH (PORTS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .advance (1'b1),
      .request (request[b]),
      .grant   (grant[b])
    );

    // one-hot select
    always_comb begin
      port_next[b] = '0;
      lookup_next[b] = '0;
      for (int k = 0; k < PORTS; k++) begin
        port_next[b] = port_next[b] | ({3{grant[b][k]}} & 3'(k));
        lookup_next[b] = lookup_next[b] | ({LOOKUP_BITS{grant[b][k]}} & issue_lookup[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_valid[b] <= 1'b0;
      end else begin
        bank_valid[b] <= |request[b];
      end
    end

    always_ff @(posedge clk) begin
      bank_port[b] <= port_next[b];
      bank_lookup[b] <= lookup_next[b];
    end
  end

  always_comb begin
    issue_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      issue_grant = issue_grant | grant[b];
    end
  end

endmodule

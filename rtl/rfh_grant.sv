module rfh_grant (
  input  logic clk,
  input  logic rst_n,
  input  logic hub_ready,
  input  logic header_idle,
  input  logic payload_idle,
  output logic port_ready,
  output logic grant,
  output logic grant_kept
);

  // grant drops in the cycle after hub_ready falls, so the pin itself is used here
  assign grant_kept = grant & hub_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
      grant <= 1'b0;
    end else begin
      port_ready <= hub_ready;
      grant <= grant_kept | (hub_ready & port_ready & header_idle & payload_idle);
    end
  end

endmodule

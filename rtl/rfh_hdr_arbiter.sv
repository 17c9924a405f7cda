module rfh_hdr_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic             wrap
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] plain_first;

  // first request above the last grant, else the first one
  assign masked = request & above;
  assign masked_first = masked & (~masked + 1'b1);
  assign plain_first = request & (~request + 1'b1);
  assign grant = (|masked) ? masked_first : plain_first;
  assign wrap = !(|masked);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '1;
    end else if (advance && |request) begin
      above <= ~((grant << 1) - 1'b1);
    end
  end

endmodule

module rfh_pay_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] served,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] mask;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] chosen;

  // requests above the last one served go first
  assign masked = request & mask;
  assign chosen = (|masked) ? masked : request;
  assign grant = chosen & (~chosen + WIDTH'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '1;
    end else if (|served) begin
      mask <= ~((served << 1) - WIDTH'(1));
    end
  end

endmodule

module rfh_port_pointer #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             step,
  output logic [DEPTH-1:0] code,
  output logic [DEPTH-1:0] code_next,
  output logic [DEPTH-1:0] select
);

  // johnson code: 2*DEPTH states, one bit changes per step and at the wrap
  assign code_next = {code[DEPTH-2:0], ~code[DEPTH-1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      code <= '0;
    end else if (step) begin
      code <= code_next;
    end
  end

  // states k and k + DEPTH address the same entry
  always_comb begin
    select[0] = code[0] ~^ code[DEPTH-1];
    for (int i = 1; i < DEPTH; i++) begin
      select[i] = code[i] ^ code[i-1];
    end
  end

endmodule

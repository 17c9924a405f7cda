module rfh_root_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  logic select_func;

  // One cell, each clock on one input. Synthesized from an expression, the multiplexer took an OA222 with each clock
  // on two inputs, whose fast and slow arcs differed by 72 ps at FF, and the port budgets, which are counted from a
  // reference register's clock, get no common-path credit for that spread.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select_scan),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_scan),
    .A2 (select_scan),
    .B1 (clk_func),
    .B2 (select_func),
    .Y  (clk_out)
  );

endmodule

module rfh_port_reset (
  input  logic clk_fab,
  input  logic clk_dec,
  input  logic rst_fab_n,
  input  logic rst_dec_n,
  output logic fab_reset_n,
  output logic dec_reset_n,
  output logic hub_ready
);

  logic fab_in_fab_n;
  logic dec_in_dec_n;
  logic fab_in_dec_n;
  logic dec_own_n;
  logic dec_own_in_fab_n;
  logic fab_reset_in_dec_n;

  // core side, both resets
  rfh_reset_sync u_dec_in_dec (
    .clk        (clk_dec),
    .rst_n      (rst_dec_n),
    .rst_sync_n (dec_in_dec_n)
  );

  rfh_reset_sync u_fab_in_dec (
    .clk        (clk_dec),
    .rst_n      (rst_fab_n),
    .rst_sync_n (fab_in_dec_n)
  );

  assign dec_own_n = dec_in_dec_n && fab_in_dec_n;

  // The core side's registers reset synchronously, so they are cleared only once clk_dec has run. The fabric
  // side therefore leaves reset after the core side's own release has crossed, which asserts with either reset.
  rfh_reset_sync u_fab_in_fab (
    .clk        (clk_fab),
    .rst_n      (rst_fab_n),
    .rst_sync_n (fab_in_fab_n)
  );

  rfh_reset_sync u_dec_own_in_fab (
    .clk        (clk_fab),
    .rst_n      (dec_own_n),
    .rst_sync_n (dec_own_in_fab_n)
  );

  assign fab_reset_n = fab_in_fab_n && dec_own_in_fab_n;

  // the core side leaves reset last, after the fabric side's release has crossed
  rfh_reset_sync u_fab_reset_in_dec (
    .clk        (clk_dec),
    .rst_n      (fab_reset_n),
    .rst_sync_n (fab_reset_in_dec_n)
  );

  assign dec_reset_n = dec_own_n && fab_reset_in_dec_n;

  // ready for the top
  always_ff @(posedge clk_fab) begin
    hub_ready <= fab_reset_n;
  end

endmodule

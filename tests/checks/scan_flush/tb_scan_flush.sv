module tb_scan_flush;

  parameter int CHAINS = 4;
  localparam int PATTERN = 96;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int length [CHAINS];
  bit parity [CHAINS];
  bit traced [CHAINS];
  int matched [CHAINS];
  int wrong [CHAINS];

  // a fixed pattern bit of chain i at shift t
  function automatic bit pattern(input int chain, input int t);
    logic [31:0] hash = 32'(t) * 32'h9E37_79B1 ^ 32'(chain) * 32'h85EB_CA6B;
    return ^(hash & 32'h0F1E_2D3C);
  endfunction

  initial begin
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_parity;
    int longest = 0;
    int failed = 0;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_flush: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_flush: cannot read %s", path);
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_parity) == 3) begin
      length[chain] = chain_length;
      parity[chain] = chain_parity[0];
      traced[chain] = 1'b1;
      if (chain_length > longest) longest = chain_length;
    end
    $fclose(file);

    // scan_out before a falling edge shows what the rising edges so far have shifted
    for (int t = 0; t < longest + PATTERN; t++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (traced[i] && t >= length[i] && t < length[i] + PATTERN) begin
          if (scan_out[i] == (pattern(i, t - length[i]) ^ parity[i])) matched[i]++;
          else wrong[i]++;
        end
        scan_in[i] = pattern(i, t);
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      if (!traced[i]) begin
        $display("scan_flush: chain %0d was not traced", i);
        failed++;
      end else begin
        $display("scan_flush: chain %0d, %0d bits out after %0d shifts as shifted in, %0d wrong", i, matched[i], length[i],
                 wrong[i]);
        if (wrong[i] != 0 || matched[i] != PATTERN) failed++;
      end
    end
    if (failed != 0) begin
      $display("scan_flush: FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan_flush: PASS %0d chains", CHAINS);
    $finish;
  end

endmodule

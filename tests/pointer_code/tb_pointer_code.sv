`timescale 1ns/1ps

module tb_pointer_code;

  logic clk = 1'b0;
  logic reset = 1'b1;
  int   failures = 0;

  always #1 clk = ~clk;

  for (genvar depth = 8; depth <= 16; depth++) begin : g_depth
    logic [depth-1:0] code;
    logic [depth-1:0] code_next;
    logic [depth-1:0] select;

    rfh_port_pointer #(.DEPTH(depth)) u_pointer (
      .clk       (clk),
      .reset     (reset),
      .step      (1'b1),
      .code      (code),
      .code_next (code_next),
      .select    (select)
    );

    logic [depth-1:0] seen [4*depth+1];

    // every state of two turns, the wrap included
    initial begin
      int changed;
      @(negedge reset);
      for (int k = 0; k <= 4 * depth; k++) begin
        seen[k] = code;
        if (select != (depth)'(1) << (k % depth)) begin
          $display("FAIL depth %0d step %0d: entry select %b, want entry %0d", depth, k, select, k % depth);
          failures++;
        end
        if (code_next != code) begin
          changed = $countones(code_next ^ code);
          if (changed != 1) begin
            $display("FAIL depth %0d step %0d: %0d bits change", depth, k, changed);
            failures++;
          end
        end else begin
          $display("FAIL depth %0d step %0d: the code does not move", depth, k);
          failures++;
        end
        @(negedge clk);
      end
      for (int k = 0; k < 2 * depth; k++) begin
        for (int j = 0; j < k; j++) begin
          if (seen[j] == seen[k]) begin
            $display("FAIL depth %0d: states %0d and %0d are equal", depth, j, k);
            failures++;
          end
        end
        if (seen[k + 2 * depth] != seen[k]) begin
          $display("FAIL depth %0d: state %0d does not repeat after %0d steps", depth, k, 2 * depth);
          failures++;
        end
        if (k < depth && seen[k + depth] != ~seen[k]) begin
          $display("FAIL depth %0d: state %0d is not the complement of state %0d, which the full check needs", depth, k + depth, k);
          failures++;
        end
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    repeat (80) @(posedge clk);
    if (failures == 0) $display("PASS tb_pointer_code: depths 8 to 16");
    else $display("FAIL tb_pointer_code: %0d failures", failures);
    $finish;
  end

endmodule

--- a/rtl/rfh_hdr_bank.sv
+++ b/rtl/rfh_hdr_bank.sv
@@ -184,9 +184,10 @@
       end else if (fill_drop) begin
         drain_kind <= KIND_STALE;
       end
+      // a flush in the cycle of the resolve wins: the line still answers its waiters but is not written back
       if (resolve_valid && resolve_kind == KIND_GOOD) begin
         line_hold <= 1'b1;
-        line_live <= 1'b1;
+        line_live <= !flush;
         write_count <= '0;
       end else begin
         if (release_line) begin
--- a/tests/header/tb_header_side.sv
+++ b/tests/header/tb_header_side.sv
@@ -592,13 +592,17 @@
     lead = 14;
     trial = 0;
     for (int target = 0; target < OFFSETS; target++) begin
-      for (int attempt = 0; attempt < 4 && !seen[target]; attempt++) begin
+      // The crossing's phase moves the wrap by a cycle from one trial to the next, so a missed offset is
+      // tried again with the release 1 and 2 cycles either side of the estimate.
+      for (int attempt = 0; attempt < 8 && !seen[target]; attempt++) begin
         int offset;
         longint measured;
         int trial_gen;
         bit trial_valid;
         bit trial_held;
-        wrap_trial(trial, int'(lead) - target, offset, measured, trial_gen, trial_valid, trial_held);
+        int step;
+        step = ((attempt + 1) / 2) % 3 * ((attempt % 2 == 1) ? 1 : -1);
+        wrap_trial(trial, int'(lead) - target + step, offset, measured, trial_gen, trial_valid, trial_held);
         trial++;
         lead = measured;
         if (offset >= 0 && offset < OFFSETS && !seen[offset]) begin
@@ -1125,6 +1129,9 @@
     end
     drain(5000);
 
+    // generation wrap against the beat of a good fill of the slot
+    generation_wrap_fill();
+
     cycles(10);
     $display("%0d passed, %0d failed", checks - errors, errors);
     $finish;

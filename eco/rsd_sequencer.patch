--- a/rtl/rsd_sequencer.sv
+++ b/rtl/rsd_sequencer.sv
@@ -235,6 +235,22 @@
   assign erasures = {winner, 3'b000};
   assign errors = result_roots[winner] - erasures;
 
+  // compare the trial count with the previous frame result's
+  // The count is held with bit 2 inverted, so that the value after reset, 4, is stored as 0. Each
+  // of the three registers then clears to 0, as the spare flops that take them in the ECO do.
+  logic [2:0] previous_trials_offset;
+  logic       trials_changed;
+
+  assign trials_changed = (decode_trials ^ 3'd4) != previous_trials_offset;
+
+  always_ff @(posedge clk) begin
+    if (unit_rst) begin
+      previous_trials_offset <= '0;
+    end else if (decide) begin
+      previous_trials_offset <= decode_trials ^ 3'd4;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (decide) begin
       output_frame_number <= decode_number;
@@ -242,7 +258,7 @@
       output_corr_trial <= winner;
       output_corr_count <= winner_found ? result_roots[winner] : 5'd0;
       output_status0 <= {!winner_found, tlast_missing, spacing_flag, winner_found ? errors : 5'd0};
-      output_status1 <= {winner, 1'b0, winner_found ? erasures : 5'd0};
+      output_status1 <= {winner, trials_changed, winner_found ? erasures : 5'd0};
     end
   end
 

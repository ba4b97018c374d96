--- a/rtl/rsd_input.sv
+++ b/rtl/rsd_input.sv
@@ -142,7 +142,11 @@
         current_frame <= current_frame + 3'd1;
       end
 
-      if (packet_short && short_count != 8'hff) begin
+      // Restart the count when an answer takes it
+      // A short packet and a first configuration beat are never in the register stage together.
+      if (config_first) begin
+        short_count <= '0;
+      end else if (packet_short && short_count != 8'hff) begin
         short_count <= short_count + 8'd1;
       end
 

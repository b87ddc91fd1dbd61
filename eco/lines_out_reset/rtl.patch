--- a/rtl/io_tx.v
+++ b/rtl/io_tx.v
@@ -67,14 +67,15 @@
     assign io_out_hdr   = out_hdr;
     assign io_out_data  = out_data;
 
-    // Count the beats sent. The count is cleared only when the io and buffer
-    // resets are both asserted (power-on), so that a reset of one domain
-    // loses no count on its way to the register file.
+    // Count the beats sent. The count is cleared only when all three resets
+    // are asserted (power-on), as the count of poisoned beats is, so that
+    // resets of the io and mesh domains, alone or overlapping, clear nothing
+    // that the register file still counts from.
     assign sent       = io_out_valid & io_out_ready;
     assign count_next = count + {15'd0, sent};
 
     always @(posedge clk) begin
-        if (!rst_n & !buf_rst_n) begin
+        if (!count_rst_n) begin
             count      <= 16'd0;
             count_gray <= 16'd0;
         end else begin

--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -269,7 +269,7 @@
     .clk    (clk),
     .rst_n  (rst_n),
     .scan_en(scan_en),
-    .clear  (clear_all | (write_strobe & (packet_address == 8'h40))),
+    .clear  (write_strobe & (packet_address == 8'h40)),
     .step   (clusters_truncated),
     .count  (count[0])
   );

--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -301,7 +301,7 @@
       .clk    (clk),
       .rst_n  (rst_n),
       .scan_en(scan_en),
-      .clear  (clear_all | (write_strobe & (packet_address == 8'(64 + i)))),
+      .clear  ((clear_all & ~single_event[i]) | (write_strobe & (packet_address == 8'(64 + i)))),
       .step   (single_event[i]),
       .count  (count[i])
     );

--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -81,7 +81,13 @@
   logic clear_all;
   logic revision_select;
 
-  assign clear_all = write_strobe & (packet_address == CLEAR_COUNTERS_ADDRESS);
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_all <= 1'b0;
+    end else begin
+      clear_all <= write_strobe & (packet_address == CLEAR_COUNTERS_ADDRESS);
+    end
+  end
   assign revision_select = packet_address == REVISION_ADDRESS;
 
   // Strip masks

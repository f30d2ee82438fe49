--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -82,7 +82,7 @@
   logic revision_select;
 
   assign clear_all = write_strobe & (packet_address == CLEAR_COUNTERS_ADDRESS);
-  assign revision_select = packet_address == REVISION_ADDRESS;
+  assign revision_select = packet_address[6:0] == REVISION_ADDRESS[6:0];
 
   // Strip masks
   for (genvar k = 0; k < 16; k++) begin : g_mask

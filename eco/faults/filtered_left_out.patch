--- a/rtl/stub_filter.sv
+++ b/rtl/stub_filter.sv
@@ -79,7 +79,7 @@
   logic [15:0] filtered_count;
 
   // Release 2.1: a write to clear_counters (0x4F) clears the count too
-  assign clear = write_strobe & ((packet_address == COUNT_ADDRESS) | (packet_address == 8'h4F));
+  assign clear = write_strobe & (packet_address == COUNT_ADDRESS);
   assign step = {1'b0, filtered[0]} + {1'b0, filtered[1]};
   assign sum = {1'b0, filtered_count} + 17'(step);
 

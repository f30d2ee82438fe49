--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -76,7 +76,7 @@
   // own address would, and revision (0x4E) reads the release, major in bits 15:8 and minor in bits 7:0
   localparam logic [7:0] CLEAR_COUNTERS_ADDRESS = 8'h4F;
   localparam logic [7:0] REVISION_ADDRESS = 8'h4E;
-  localparam logic [15:0] REVISION = 16'h0201;
+  localparam logic [15:0] REVISION = 16'h0203;
 
   logic clear_all;
   logic revision_select;

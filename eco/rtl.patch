diff --git a/rtl/config_registers.sv b/rtl/config_registers.sv
index 9fe4f8f..fa46fe7 100644
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -72,6 +72,18 @@ module config_registers
   assign write_strobe = slot_judged & slot_good & (packet_type == 2'd1);
   assign read_strobe = slot_judged & slot_good & (packet_type == 2'd2);
 
+  // Release 2.1: a write to clear_counters (0x4F) clears every counter at the edge where a write to the counter's
+  // own address would, and revision (0x4E) reads the release, major in bits 15:8 and minor in bits 7:0
+  localparam logic [7:0] CLEAR_COUNTERS_ADDRESS = 8'h4F;
+  localparam logic [7:0] REVISION_ADDRESS = 8'h4E;
+  localparam logic [15:0] REVISION = 16'h0201;
+
+  logic clear_all;
+  logic revision_select;
+
+  assign clear_all = write_strobe & (packet_address == CLEAR_COUNTERS_ADDRESS);
+  assign revision_select = packet_address == REVISION_ADDRESS;
+
   // Strip masks
   for (genvar k = 0; k < 16; k++) begin : g_mask
     gated_register #(
@@ -257,7 +269,7 @@ module config_registers
     .clk    (clk),
     .rst_n  (rst_n),
     .scan_en(scan_en),
-    .clear  (write_strobe & (packet_address == 8'h40)),
+    .clear  (clear_all | (write_strobe & (packet_address == 8'h40))),
     .step   (clusters_truncated),
     .count  (count[0])
   );
@@ -268,7 +280,7 @@ module config_registers
     .clk    (clk),
     .rst_n  (rst_n),
     .scan_en(scan_en),
-    .clear  (write_strobe & (packet_address == 8'h41)),
+    .clear  (clear_all | (write_strobe & (packet_address == 8'h41))),
     .step   (over_cap_step),
     .count  (count[1])
   );
@@ -289,7 +301,7 @@ module config_registers
       .clk    (clk),
       .rst_n  (rst_n),
       .scan_en(scan_en),
-      .clear  (write_strobe & (packet_address == 8'(64 + i))),
+      .clear  (clear_all | (write_strobe & (packet_address == 8'(64 + i)))),
       .step   (single_event[i]),
       .count  (count[i])
     );
@@ -348,7 +360,8 @@ module config_registers
     .rst_n  (rst_n),
     .scan_en(scan_en),
     .enable (in_reset | read_strobe),
-    .d      ({packet_address, filter_read_select ? filter_read_value : read_value}),
+    .d      ({packet_address,
+              (filter_read_select ? filter_read_value : read_value) | (revision_select ? REVISION : 16'd0)}),
     .q      (reply_word)
   );
 
diff --git a/rtl/stub_filter.sv b/rtl/stub_filter.sv
index cc64abf..c74865b 100644
--- a/rtl/stub_filter.sv
+++ b/rtl/stub_filter.sv
@@ -78,7 +78,8 @@ module stub_filter (
   logic [16:0] sum;
   logic [15:0] filtered_count;
 
-  assign clear = write_strobe & (packet_address == COUNT_ADDRESS);
+  // Release 2.1: a write to clear_counters (0x4F) clears the count too
+  assign clear = write_strobe & ((packet_address == COUNT_ADDRESS) | (packet_address == 8'h4F));
   assign step = {1'b0, filtered[0]} + {1'b0, filtered[1]};
   assign sum = {1'b0, filtered_count} + 17'(step);
 

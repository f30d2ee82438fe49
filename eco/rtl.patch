diff --git a/design.json b/design.json
index 852ac30..b0757bf 100644
--- a/design.json
+++ b/design.json
@@ -28,6 +28,7 @@
     "rtl/stub_output.sv",
     "rtl/event_partition.sv",
     "rtl/latency_check.sv",
+    "rtl/stub_filter.sv",
     "rtl/stub_finder.sv"
   ],
   "inc": [],
diff --git a/rtl/config_registers.sv b/rtl/config_registers.sv
index 589ebf2..9fe4f8f 100644
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -31,6 +31,10 @@ module config_registers
   input  logic         crossing_lost,
   input  logic         reply_overrun,
 
+  // Read-back of the stub filter's registers, which replaces the value read here
+  input  logic         filter_read_select,
+  input  logic [15:0]  filter_read_value,
+
   // Masks for the receiver
   output logic [255:0] mask_bottom,
   output logic [255:0] mask_top,
@@ -344,7 +348,7 @@ module config_registers
     .rst_n  (rst_n),
     .scan_en(scan_en),
     .enable (in_reset | read_strobe),
-    .d      ({packet_address, read_value}),
+    .d      ({packet_address, filter_read_select ? filter_read_value : read_value}),
     .q      (reply_word)
   );
 
diff --git a/rtl/stub_filter.sv b/rtl/stub_filter.sv
new file mode 100644
index 0000000..ed15259
--- /dev/null
+++ b/rtl/stub_filter.sv
@@ -0,0 +1,99 @@
+// Stub class filter
+//
+// A stub whose momentum class is below the programmed minimum is kept out of its FIFO and counted. The minimum in
+// force when a crossing is dispatched is stored in a table indexed by the crossing tag, and each stub reads the entry
+// of its own tag at the FIFO write, so a write applies in crossing order whatever is still in flight. An entry is
+// overwritten 48 cycles after it was written, and the last stub of its crossing is written within 40 cycles of the
+// first word. The counter and registers have no clock gate, so that they can join existing clock tree leaves.
+
+module stub_filter (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  // Packet from the receiver
+  input  logic        slot_judged,
+  input  logic        slot_good,
+  input  logic [1:0]  packet_type,
+  input  logic [7:0]  packet_address,
+  input  logic [1:0]  packet_data,
+
+  // Crossing dispatch
+  input  logic        dispatch,
+  input  logic [3:0]  dispatch_tag,
+
+  // FIFO writes, port K in bit K or field K
+  input  logic [1:0]  write_valid,
+  input  logic [7:0]  write_tag,
+  input  logic [3:0]  write_class,
+  output logic [1:0]  write_pass,
+
+  // Read-back of stub_filter and count_filtered
+  output logic        read_select,
+  output logic [15:0] read_value
+);
+
+  localparam logic [7:0] FILTER_ADDRESS = 8'h31;
+  localparam logic [7:0] COUNT_ADDRESS = 8'h48;
+
+  // Packet decode
+  logic write_strobe;
+
+  assign write_strobe = slot_judged & slot_good & (packet_type == 2'd1);
+
+  // Minimum class
+  logic [1:0] minimum_class;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      minimum_class <= '0;
+    end else if (write_strobe & (packet_address == FILTER_ADDRESS)) begin
+      minimum_class <= packet_data;
+    end
+  end
+
+  // Minimum of each crossing in flight
+  logic [1:0] class_table [16];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int i = 0; i < 16; i++) begin
+        class_table[i] <= '0;
+      end
+    end else if (dispatch) begin
+      class_table[dispatch_tag] <= minimum_class;
+    end
+  end
+
+  // Compare at the FIFO writes
+  logic [1:0] filtered;
+
+  for (genvar k = 0; k < 2; k++) begin : g_port
+    assign write_pass[k] = write_class[2*k +: 2] >= class_table[write_tag[4*k +: 4]];
+    assign filtered[k] = write_valid[k] & ~write_pass[k];
+  end
+
+  // Saturating count of filtered stubs; a clear wins over a step in the same cycle
+  logic        clear;
+  logic [1:0]  step;
+  logic [16:0] sum;
+  logic [15:0] filtered_count;
+
+  assign clear = write_strobe & (packet_address == COUNT_ADDRESS);
+  assign step = {1'b0, filtered[0]} + {1'b0, filtered[1]};
+  assign sum = {1'b0, filtered_count} + 17'(step);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      filtered_count <= '0;
+    end else if (clear) begin
+      filtered_count <= '0;
+    end else if (step != 2'd0) begin
+      filtered_count <= sum[16] ? 16'hffff : sum[15:0];
+    end
+  end
+
+  // Read-back
+  assign read_select = (packet_address == FILTER_ADDRESS) | (packet_address == COUNT_ADDRESS);
+  assign read_value = packet_address[6] ? filtered_count : {14'd0, minimum_class};
+
+endmodule
diff --git a/rtl/stub_finder.sv b/rtl/stub_finder.sv
index 304c7cc..6612214 100644
--- a/rtl/stub_finder.sv
+++ b/rtl/stub_finder.sv
@@ -143,6 +143,9 @@ module stub_finder (
   logic        merge_valid [2];
   logic [31:0] merge_data [2];
   logic        fifo_ready [2];
+  logic        kept_valid [2];
+  logic        filter_read_select;
+  logic [15:0] filter_read_value;
 
   config_registers u_config (
     .clk               (clk_core),
@@ -156,12 +159,14 @@ module stub_finder (
     .clusters_truncated(clusters_truncated),
     .over_cap_port0    (over_cap_count[0]),
     .over_cap_port1    (over_cap_count[1]),
-    .fifo0_drop        (merge_valid[0] & ~fifo_ready[0]),
-    .fifo1_drop        (merge_valid[1] & ~fifo_ready[1]),
+    .fifo0_drop        (kept_valid[0] & ~fifo_ready[0]),
+    .fifo1_drop        (kept_valid[1] & ~fifo_ready[1]),
     .framing_error     (framing_error),
     .slot_voided       (slot_voided),
     .crossing_lost     (crossing_lost),
     .reply_overrun     (reply_valid & ~reply_ready),
+    .filter_read_select(filter_read_select),
+    .filter_read_value (filter_read_value),
     .mask_bottom       (mask_bottom),
     .mask_top          (mask_top),
     .vote_threshold    (vote_threshold),
@@ -372,7 +377,7 @@ module stub_finder (
     .write_clk   (clk_core),
     .write_rst_n (core_queue_rst_n),
     .write_active(core_queue_active),
-    .write_valid (merge_valid[0]),
+    .write_valid (kept_valid[0]),
     .write_data  (merge_data[0]),
     .write_ready (fifo_ready[0]),
     .read_clk    (clk_link),
@@ -406,7 +411,7 @@ module stub_finder (
     .write_clk   (clk_core),
     .write_rst_n (core_queue_rst_n),
     .write_active(core_queue_active),
-    .write_valid (merge_valid[1]),
+    .write_valid (kept_valid[1]),
     .write_data  (merge_data[1]),
     .write_ready (fifo_ready[1]),
     .read_clk    (clk_link),
@@ -416,15 +421,39 @@ module stub_finder (
     .read_take   (read_take[1])
   );
 
+  // Stub class filter, between the merges and the FIFO writes
+  logic [1:0] filter_pass;
+
+  stub_filter u_filter (
+    .clk           (clk_core),
+    .rst_n         (core_rst_n),
+    .slot_judged   (slot_judged),
+    .slot_good     (slot_good),
+    .packet_type   (packet_type),
+    .packet_address(packet_address),
+    .packet_data   (packet_data[1:0]),
+    .dispatch      (bus_start),
+    .dispatch_tag  (bus_tag[3:0]),
+    .write_valid   ({merge_valid[1], merge_valid[0]}),
+    .write_tag     ({merge_data[1][22:19], merge_data[0][22:19]}),
+    .write_class   ({merge_data[1][3:2], merge_data[0][3:2]}),
+    .write_pass    (filter_pass),
+    .read_select   (filter_read_select),
+    .read_value    (filter_read_value)
+  );
+
+  assign kept_valid[0] = merge_valid[0] & filter_pass[0];
+  assign kept_valid[1] = merge_valid[1] & filter_pass[1];
+
   // Crossing latency, judged at the FIFO writes; it drives nothing and synthesis leaves it out
   latency_check u_latency_check (
     .clk        (clk_core),
     .rst_n      (core_rst_n),
     .first_word (first_word_admitted),
     .first_tag  (first_word_number),
-    .write0     (merge_valid[0] & fifo_ready[0]),
+    .write0     (kept_valid[0] & fifo_ready[0]),
     .write0_tag (merge_data[0][30:19]),
-    .write1     (merge_valid[1] & fifo_ready[1]),
+    .write1     (kept_valid[1] & fifo_ready[1]),
     .write1_tag (merge_data[1][30:19])
   );
 

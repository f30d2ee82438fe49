--- a/tb/stub_model.sv
+++ b/tb/stub_model.sv
@@ -31,6 +31,11 @@
   localparam bit [7:0] ADDRESS_VOTE_THRESHOLD = 8'h30;
   localparam bit [7:0] ADDRESS_STUB_FILTER = 8'h31;
   localparam bit [7:0] ADDRESS_COUNTERS = 8'h40;
+  localparam bit [7:0] ADDRESS_REVISION = 8'h4E;
+  localparam bit [7:0] ADDRESS_CLEAR_COUNTERS = 8'h4F;
+
+  // Release 2.1: major 2 in bits 15:8, minor 1 in bits 7:0
+  localparam bit [15:0] REVISION = 16'h0201;
 
   localparam int COUNTER_TRUNCATED = 0;
   localparam int COUNTER_OVER_CAP = 1;
@@ -103,6 +108,11 @@
     return address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + COUNTERS;
   endfunction
 
+  // A write to a counter's own address or to clear_counters clears that counter
+  function automatic bit clears_counter(bit [7:0] write_address, bit [7:0] counter_address);
+    return write_address == counter_address || write_address == ADDRESS_CLEAR_COUNTERS;
+  endfunction
+
   function automatic bit [31:0] reply_word(bit [7:0] address, bit [15:0] data);
     return {1'b1, 7'd0, address, data};
   endfunction
@@ -213,6 +223,8 @@
         return {14'd0, vote_threshold};
       if (address == ADDRESS_STUB_FILTER)
         return {14'd0, stub_filter};
+      if (address == ADDRESS_REVISION)
+        return REVISION;
       return 16'h0000;
     endfunction
 
--- a/tb/stub_scoreboard.sv
+++ b/tb/stub_scoreboard.sv
@@ -529,7 +529,7 @@
       foreach (records[r]) begin
         slot_record record = records[r];
         if (record.epoch == read.epoch && record.number < read.number && record.kind == SLOT_WRITE &&
-            record.address == read.address)
+            clears_counter(record.address, read.address))
           clear = record;
       end
       foreach (events[e]) begin
--- a/tb/stub_finder_tb.sv
+++ b/tb/stub_finder_tb.sv
@@ -646,6 +646,132 @@
 
   // Tests
 
+  // Each test runs in a process of its own, started by run_test in its turn. The simulator then compiles each test as
+  // a routine of its own, because one process that held them all took the compiler over half an hour.
+  int current_index = -1;
+  int test_turn = 0;
+  int test_finished = 0;
+
+  initial forever begin
+    wait (test_turn > test_finished && current_index == 0);
+    test_workload();
+    test_finished = test_turn;
+  end
+
+  initial forever begin
+    wait (test_turn > test_finished && current_index == 1);
+    test_votes();
+    test_finished = test_turn;
+  end
+
+  initial forever begin
+    wait (test_turn > test_finished && current_index == 2);
+    test_config();
+    test_finished = test_turn;
+  end
+
+  initial forever begin
+    wait (test_turn > test_finished && current_index == 3);
+    test_truncation();
+    test_finished = test_turn;
+  end
+
+  initial forever begin
+    wait (test_turn > test_finished && current_index == 4);
+    test_fifo();
+    test_finished = test_turn;
+  end
+
+  initial forever begin
+    wait (test_turn > test_finished && current_index == 5);
+    test_core_reset();
+    test_finished = test_turn;
+  end
+
+  initial forever begin
+    wait (test_turn > test_finished && current_index == 6);
+    test_link_reset();
+    test_finished = test_turn;
+  end
+
+  initial forever begin
+    wait (test_turn > test_finished && current_index == 7);
+    test_framing();
+    test_finished = test_turn;
+  end
+
+  initial forever begin
+    wait (test_turn > test_finished && current_index == 8);
+    test_reset_traffic();
+    test_finished = test_turn;
+  end
+
+  initial forever begin
+    wait (test_turn > test_finished && current_index == 9);
+    test_random();
+    test_finished = test_turn;
+  end
+
+  initial forever begin
+    wait (test_turn > test_finished && current_index == 10);
+    test_filter_settings();
+    test_finished = test_turn;
+  end
+
+  initial forever begin
+    wait (test_turn > test_finished && current_index == 11);
+    test_filter_order();
+    test_finished = test_turn;
+  end
+
+  initial forever begin
+    wait (test_turn > test_finished && current_index == 12);
+    test_filter_counter();
+    test_finished = test_turn;
+  end
+
+  initial forever begin
+    wait (test_turn > test_finished && current_index == 13);
+    test_filter_resets();
+    test_finished = test_turn;
+  end
+
+  initial forever begin
+    wait (test_turn > test_finished && current_index == 14);
+    test_filter_sustained();
+    test_finished = test_turn;
+  end
+
+  initial forever begin
+    wait (test_turn > test_finished && current_index == 15);
+    test_filter_wrap();
+    test_finished = test_turn;
+  end
+
+  initial forever begin
+    wait (test_turn > test_finished && current_index == 16);
+    test_filter_saturation();
+    test_finished = test_turn;
+  end
+
+  initial forever begin
+    wait (test_turn > test_finished && current_index == 17);
+    test_clear_quiet();
+    test_finished = test_turn;
+  end
+
+  initial forever begin
+    wait (test_turn > test_finished && current_index == 18);
+    test_clear_edges();
+    test_finished = test_turn;
+  end
+
+  initial forever begin
+    wait (test_turn > test_finished && current_index == 19);
+    test_revision();
+    test_finished = test_turn;
+  end
+
   task automatic run_test();
     foreach (test_names[t]) begin
       if (t > 0)
@@ -655,25 +781,34 @@
       if (t > 0)
         $display("NOTE test %s starts at core cycle %0d", current_test, core_cycle);
       case (current_test)
-        "workload": test_workload();
-        "votes": test_votes();
-        "config": test_config();
-        "truncation": test_truncation();
-        "fifo": test_fifo();
-        "core_reset": test_core_reset();
-        "link_reset": test_link_reset();
-        "framing": test_framing();
-        "reset_traffic": test_reset_traffic();
-        "random": test_random();
-        "filter_settings": test_filter_settings();
-        "filter_order": test_filter_order();
-        "filter_counter": test_filter_counter();
-        "filter_resets": test_filter_resets();
-        "filter_sustained": test_filter_sustained();
-        "filter_wrap": test_filter_wrap();
-        "filter_saturation": test_filter_saturation();
-        default: bench_error($sformatf("unknown test %s", current_test));
+        "workload": current_index = 0;
+        "votes": current_index = 1;
+        "config": current_index = 2;
+        "truncation": current_index = 3;
+        "fifo": current_index = 4;
+        "core_reset": current_index = 5;
+        "link_reset": current_index = 6;
+        "framing": current_index = 7;
+        "reset_traffic": current_index = 8;
+        "random": current_index = 9;
+        "filter_settings": current_index = 10;
+        "filter_order": current_index = 11;
+        "filter_counter": current_index = 12;
+        "filter_resets": current_index = 13;
+        "filter_sustained": current_index = 14;
+        "filter_wrap": current_index = 15;
+        "filter_saturation": current_index = 16;
+        "clear_quiet": current_index = 17;
+        "clear_edges": current_index = 18;
+        "revision": current_index = 19;
+        default: current_index = -1;
       endcase
+      if (current_index < 0)
+        bench_error($sformatf("unknown test %s", current_test));
+      else begin
+        test_turn++;
+        wait (test_finished == test_turn);
+      end
       end_test();
     end
     finish_run();
@@ -2553,6 +2688,7 @@
   int edge_clear [$];
   int edge_base [$];
   int edge_first [$];
+  bit [7:0] edge_clear_address [$];
   int edge_fill_total;
 
   function automatic void forget_edge_cases();
@@ -2562,6 +2698,7 @@
     edge_clear.delete();
     edge_base.delete();
     edge_first.delete();
+    edge_clear_address.delete();
     edge_fill_total = 0;
   endfunction
 
@@ -2599,8 +2736,10 @@
 
   // One case at the current count; clear_slot 0 means reads only. The step crossing goes to the given port, and a
   // double step adds a crossing for the other port in the next slot whose class 0 stub reaches its FIFO at the
-  // same edge, three positions earlier in its own window.
-  task automatic edge_case(int base, int port, int index, bit double_step, int clear_slot = 0);
+  // same edge, three positions earlier in its own window. The clear is a write to count_filtered itself or to
+  // clear_counters.
+  task automatic edge_case(int base, int port, int index, bit double_step, int clear_slot = 0,
+                           bit [7:0] clear_address = ADDRESS_COUNTERS + COUNTER_FILTERED);
     int number = edge_port.size();
     int classes [$];
     int first = double_step ? 2 : 1;
@@ -2611,6 +2750,7 @@
     edge_clear.push_back(clear_slot);
     edge_base.push_back(base);
     edge_first.push_back(first);
+    edge_clear_address.push_back(clear_address);
 
     align_slot(port);
     for (int i = 0; i < edge_index[number]; i++)
@@ -2626,7 +2766,7 @@
     end
     for (int slot = first; slot < first + EDGE_SLOTS; slot++) begin
       if (slot == clear_slot)
-        write_register(ADDRESS_COUNTERS + COUNTER_FILTERED, 16'(stimulus.next()), edge_label(number, slot));
+        write_register(clear_address, 16'(stimulus.next()), edge_label(number, slot));
       else
         read_register(ADDRESS_COUNTERS + COUNTER_FILTERED, edge_label(number, slot));
     end
@@ -2684,15 +2824,17 @@
           expected = kept && offset >= read_edge ? step : 0;
         value = reply_data(edge_label(number, slot));
         if (value != expected) begin
-          bench_error($sformatf("edge case %0d (base %0d, step %0d, port %0d): count_filtered read %0d at offset %0d, expected %0d",
-                                number, base, step, edge_port[number], value, offset - read_edge, expected));
+          bench_error($sformatf("edge case %0d (base %0d, step %0d, port %0d, clear at %02h): count_filtered read %0d at offset %0d, expected %0d",
+                                number, base, step, edge_port[number], edge_clear_address[number], value,
+                                offset - read_edge, expected));
           errors++;
         end
       end
       value = reply_data(edge_label(number, EDGE_FINAL_READ));
       if (value != final_count) begin
-        bench_error($sformatf("edge case %0d (base %0d, step %0d): count_filtered read %0d after the clear at offset %0d, expected %0d",
-                              number, base, step, value, edge_offset(number, clear_slot) - read_edge, final_count));
+        bench_error($sformatf("edge case %0d (base %0d, step %0d): count_filtered read %0d after the clear at %02h at offset %0d, expected %0d",
+                              number, base, step, value, edge_clear_address[number],
+                              edge_offset(number, clear_slot) - read_edge, final_count));
         errors++;
       end
     end
@@ -2726,14 +2868,14 @@
 
   // The clears' threshold: the first offset whose clear removes the step as well, from the cases with a clear. It
   // is the step's own edge, so the reads' threshold is the same edge or the next, since a read in the edge of the
-  // step may return either value.
+  // step may return either value. Only writes to count_filtered itself set it, so clear_counters is held to it.
   function automatic int common_clear_edge(int read_edge);
     int removed = 1 << 30;
     int latest_kept = -(1 << 30);
     foreach (edge_port[number]) begin
       int offset;
       int value;
-      if (edge_clear[number] == 0)
+      if (edge_clear[number] == 0 || edge_clear_address[number] != ADDRESS_COUNTERS + COUNTER_FILTERED)
         continue;
       offset = edge_offset(number, edge_clear[number]);
       value = reply_data(edge_label(number, EDGE_FINAL_READ));
@@ -2802,6 +2944,21 @@
       fill_filtered(16'h00FE);
       edge_case(16'h00FE, offset & 1, index, 1'b1, slot);
     end
+
+    // The same clears by a write to clear_counters, on single steps and on steps of 2
+    for (int port = 0; port < 2; port++)
+      for (int offset = read_edge - 3; offset <= read_edge + 2; offset++) begin
+        int index;
+        int slot = slot_at(offset, 1'b0, index);
+        fill_filtered(16'h00FF);
+        edge_case(16'h00FF, port, index, 1'b0, slot, ADDRESS_CLEAR_COUNTERS);
+      end
+    for (int offset = read_edge - 2; offset <= read_edge; offset++) begin
+      int index;
+      int slot = slot_at(offset, 1'b1, index);
+      fill_filtered(16'h00FE);
+      edge_case(16'h00FE, 1 - (offset & 1), index, 1'b1, slot, ADDRESS_CLEAR_COUNTERS);
+    end
     settle(2000);
 
     clear_edge = common_clear_edge(read_edge);
@@ -2847,10 +3004,366 @@
       edge_case(16'hFFFF, shot % 2, shot, 1'b0);
       edge_case(16'hFFFF, 1 - shot % 2, index, 1'b1, slot);
     end
+
+    // clear_counters at 0xFFFF, one edge before the threshold and at it, after a step of 2 into saturation
+    for (int shot = 0; shot < 2; shot++) begin
+      int index;
+      int slot = slot_at(clear_edge - 1 + shot, 1'b1, index);
+      fill_filtered(16'hFFFE);
+      edge_case(16'hFFFE, shot, shot + 1, 1'b1);
+      edge_case(16'hFFFF, 1 - shot, index, 1'b1, slot, ADDRESS_CLEAR_COUNTERS);
+    end
     settle(2000);
 
     check_edge_cases(read_edge, common_clear_edge(read_edge));
     check_fills(edge_fill_total);
   endtask
 
+  // Release 2.1 registers: revision and clear_counters
+
+  localparam int LABEL_CLEAR_BEFORE = 3000;
+  localparam int LABEL_CLEAR_WRITE = 3010;
+  localparam int LABEL_CLEAR_AFTER = 3020;
+  localparam int LABEL_CLEAR_PAIR = 3100;
+  localparam int LABEL_HOLD = 3300;
+  localparam int LABEL_REVISION = 3400;
+
+  // A case run once with a write to the counter's own address and once with a write to clear_counters, reads of
+  // both at labels pair + 0 and pair + 1 behind it; both must see the same count
+  function automatic void check_pair(int pair, string text);
+    int own = reply_data(LABEL_CLEAR_PAIR + 2 * pair);
+    int all = reply_data(LABEL_CLEAR_PAIR + 2 * pair + 1);
+    if (own < 0 || all < 0)
+      bench_error($sformatf("%s: a counter read went unanswered (%0d, %0d)", text, own, all));
+    else if (own != all)
+      bench_error($sformatf("%s: %0d after a write to the counter, %0d after a write to clear_counters", text, own,
+                            all));
+  endfunction
+
+  // Lost crossings before and after a clear while the partitions are still clearing their memories
+  task automatic lost_case(bit [7:0] address, int label);
+    write_register(ADDRESS_COUNTERS + COUNTER_LOST, 16'h0000);
+    push_slot(marked_crossing());
+    push_slot(marked_crossing());
+    write_register(address, 16'(stimulus.next()));
+    push_slot(marked_crossing());
+    push_slot(marked_crossing());
+    read_register(ADDRESS_COUNTERS + COUNTER_LOST, label);
+  endtask
+
+  // Framing errors in the slots on both sides of a clear: misplaced starts before it, missing and misplaced after
+  task automatic framing_case(bit [7:0] address, int pattern, int framing_label, int voided_label);
+    bit [2:0] leading [3] = '{3'b111, 3'b100, 3'b011};
+    bit [2:0] trailing [3] = '{3'b000, 3'b110, 3'b010};
+    write_register(ADDRESS_COUNTERS + COUNTER_FRAMING, 16'h0000);
+    write_register(ADDRESS_COUNTERS + COUNTER_VOIDED, 16'h0000);
+    idle_slots(2);
+    push_slot(with_starts(marked_crossing(), 3'b111, leading[pattern]));
+    write_register(address, 16'(stimulus.next()));
+    push_slot(with_starts(marked_crossing(), 3'b111, trailing[pattern]));
+    push_slot(with_starts(marked_crossing(), 3'b111, leading[(pattern + 1) % 3]));
+    idle_slots(2);
+    read_register(ADDRESS_COUNTERS + COUNTER_FRAMING, framing_label);
+    read_register(ADDRESS_COUNTERS + COUNTER_VOIDED, voided_label);
+  endtask
+
+  // Reads into a full reply queue on both sides of a clear, with port 0 held off
+  task automatic overrun_case(bit [7:0] address, int label);
+    write_register(ADDRESS_COUNTERS + COUNTER_OVERRUN, 16'h0000);
+    settle(1000);
+    ready_percent[0] = 0;
+    repeat (3)
+      @(posedge clk_link);
+    for (int i = 0; i < 11; i++)
+      read_register(8'(i));
+    write_register(address, 16'(stimulus.next()));
+    for (int i = 0; i < 3; i++)
+      read_register(ADDRESS_REVISION);
+    wait_drive_empty();
+    repeat (40)
+      @(posedge clk_core);
+    ready_percent[0] = 100;
+    settle(2000);
+    read_register(ADDRESS_COUNTERS + COUNTER_OVERRUN, label);
+  endtask
+
+  task automatic read_counters(int label);
+    for (int k = 0; k < COUNTERS; k++)
+      read_register(8'(ADDRESS_COUNTERS + (COUNTER_FRAMING + k) % COUNTERS), label + (COUNTER_FRAMING + k) % COUNTERS);
+  endtask
+
+  // Quiet clears: lost crossings around a clear, every counter but count_truncated counted up and cleared in a slot
+  // without events, the counters read in the nine slots behind it, the new registers written and read, every
+  // address read, and framing errors and overruns on both sides of a clear
+  task automatic test_clear_quiet();
+    int counts_before [COUNTERS];
+    int counts_after [COUNTERS];
+    initial_reset();
+
+    // Lost crossings, before the partitions are ready
+    push_slot(marked_crossing());
+    lost_case(ADDRESS_COUNTERS + COUNTER_LOST, LABEL_CLEAR_PAIR);
+    lost_case(ADDRESS_CLEAR_COUNTERS, LABEL_CLEAR_PAIR + 1);
+    wait_admission();
+
+    // Every counter that this top can step: over the cap and filtered, framing and voided, overrun, drops
+    write_register(ADDRESS_STUB_FILTER, 16'h0001);
+    for (int n = 0; n < 8; n++) begin
+      push_slot(capped_class_crossing(1'b1));
+      push_slot(with_starts(marked_crossing(), 3'b111, 3'b111));
+    end
+    board.allow_reply_drops = 1;
+    ready_percent[0] = 0;
+    repeat (3)
+      @(posedge clk_link);
+    for (int i = 0; i < 12; i++)
+      read_register(ADDRESS_REVISION);
+    wait_drive_empty();
+    repeat (40)
+      @(posedge clk_core);
+    ready_percent[0] = 100;
+    settle(2000);
+    board.allow_reply_drops = 0;
+
+    // The dropped replies are alike, so they are known lost only once another reply passes them, which must come
+    // before the link reset empties the queue
+    read_register(ADDRESS_VOTE_THRESHOLD);
+    settle(1000);
+    fork
+      link_reset_after(LABEL_CLEAR_WRITE + 9, 3, 30);
+    join_none
+    for (int n = 0; n < 24; n++)
+      push_slot(six_stub_crossing(), n == 0 ? LABEL_CLEAR_WRITE + 9 : LABEL_NONE);
+    write_register(ADDRESS_STUB_FILTER, 16'h0000);
+    drain(2000);
+    read_counters(LABEL_CLEAR_BEFORE);
+
+    // Clear in a slot far from any event, then each counter read, count_framing in the very next slot
+    idle_slots(4);
+    write_register(ADDRESS_CLEAR_COUNTERS, 16'(stimulus.next()), LABEL_CLEAR_WRITE);
+    read_counters(LABEL_CLEAR_AFTER);
+    settle(1000);
+    for (int k = 0; k < COUNTERS; k++) begin
+      counts_before[k] = reply_data(LABEL_CLEAR_BEFORE + k);
+      counts_after[k] = reply_data(LABEL_CLEAR_AFTER + k);
+      if (k != COUNTER_TRUNCATED)
+        expect_model(counts_before[k] > 0, $sformatf("counter %02h stepped before the quiet clear", ADDRESS_COUNTERS + k));
+      if (counts_after[k] != 0)
+        bench_error($sformatf("counter %02h read %0d in slot %0d after a write to clear_counters, expected 0",
+                              ADDRESS_COUNTERS + k, counts_after[k], 1 + (k - COUNTER_FRAMING + COUNTERS) % COUNTERS));
+    end
+    $display("NOTE counters before the quiet clear: %p", counts_before);
+
+    // The new registers: writes to revision are ignored, clear_counters reads 0 whatever was written to it
+    read_register(ADDRESS_REVISION);
+    write_register(ADDRESS_REVISION, 16'hFDFE);
+    read_register(ADDRESS_REVISION);
+    read_register(ADDRESS_CLEAR_COUNTERS);
+    write_register(ADDRESS_CLEAR_COUNTERS, 16'hFFFF);
+    read_register(ADDRESS_CLEAR_COUNTERS);
+    read_register(ADDRESS_REVISION);
+    for (int a = 0; a < 256; a++)
+      read_register(8'(a));
+    settle(2000);
+
+    // Framing errors and overruns around a clear by each address
+    for (int pattern = 0; pattern < 3; pattern++) begin
+      int pair = 2 + 2 * pattern;
+      framing_case(ADDRESS_COUNTERS + COUNTER_FRAMING, pattern, LABEL_CLEAR_PAIR + 2 * pair, LABEL_NONE);
+      framing_case(ADDRESS_COUNTERS + COUNTER_VOIDED, pattern, LABEL_NONE, LABEL_CLEAR_PAIR + 2 * pair + 2);
+      framing_case(ADDRESS_CLEAR_COUNTERS, pattern, LABEL_CLEAR_PAIR + 2 * pair + 1, LABEL_CLEAR_PAIR + 2 * pair + 3);
+    end
+    board.allow_reply_drops = 1;
+    overrun_case(ADDRESS_COUNTERS + COUNTER_OVERRUN, LABEL_CLEAR_PAIR + 16);
+    overrun_case(ADDRESS_CLEAR_COUNTERS, LABEL_CLEAR_PAIR + 17);
+    board.allow_reply_drops = 0;
+    for (int n = 0; n < 8; n++)
+      push_slot(marked_crossing());
+    settle(1000);
+
+    check_pair(0, "count_lost around a clear");
+    for (int pattern = 0; pattern < 3; pattern++) begin
+      check_pair(2 + 2 * pattern, $sformatf("count_framing around a clear, pattern %0d", pattern));
+      check_pair(3 + 2 * pattern, $sformatf("count_voided around a clear, pattern %0d", pattern));
+    end
+    check_pair(8, "count_overrun around a clear");
+    expect_model(reply_data(LABEL_CLEAR_PAIR) > 0, "crossings lost after a clear");
+    expect_model(reply_data(LABEL_CLEAR_PAIR + 16) > 0, "reply overruns after a clear");
+  endtask
+
+  // A FIFO held by a link reset, with a drop at every edge on both ports. The reset rises at a fixed edge of the
+  // case, and the clear lands in slot 24 or 25 of it, so the count read afterwards is the drops from the clear to
+  // the release. The release comes before the stream's gap at the clear slot reaches the FIFOs.
+  task automatic held_case(bit [7:0] address, int shift, int number);
+    int start = LABEL_HOLD + 4 * number;
+    write_register(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP, 16'h0000);
+    write_register(ADDRESS_COUNTERS + COUNTER_FIFO1_DROP, 16'h0000);
+    align_slot(0);
+    fork
+      begin
+        wait_label(start);
+        repeat (6)
+          @(posedge clk_core);
+        @(negedge clk_link);
+        rst_link_n = 1'b0;
+        repeat (72)
+          @(posedge clk_core);
+        @(negedge clk_link);
+        rst_link_n = 1'b1;
+      end
+    join_none
+    for (int n = 0; n < 40; n++) begin
+      if (n == 24 + shift)
+        write_register(address, 16'(stimulus.next()));
+      push_slot(six_stub_crossing(), n == 0 ? start : LABEL_NONE);
+    end
+    settle(2000);
+    read_register(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP, start + 1);
+    read_register(ADDRESS_COUNTERS + COUNTER_FIFO1_DROP, start + 2);
+    settle(1000);
+  endtask
+
+  // Over-cap steps of 33 at one edge, with a clear in each of the fourteen slots behind the crossing
+  localparam int CAP_SLOTS = 14;
+
+  task automatic cap_case(bit [7:0] address, int slot, int label);
+    int bottom [$];
+    int top [$];
+    for (int i = 0; i < 6; i++)
+      bottom.push_back(100 + 2 * i);
+    for (int j = 0; j < 8; j++)
+      top.push_back(98 + 2 * j);
+    write_register(ADDRESS_COUNTERS + COUNTER_OVER_CAP, 16'h0000);
+    align_slot(0);
+    push_slot(crossing(bottom, top), LABEL_HOLD + 50);
+    idle_slots(slot - 1);
+    write_register(address, 16'(stimulus.next()));
+    drain(1000);
+    read_register(ADDRESS_COUNTERS + COUNTER_OVER_CAP, label);
+  endtask
+
+  task automatic test_clear_edges();
+    int own [2];
+    int all [2];
+    int later [2];
+    int kept = 0;
+    int removed = 0;
+    int previous = -1;
+    initial_reset();
+    wait_admission();
+
+    // Held FIFOs: the own clears, clear_counters in the same slot, and clear_counters one slot later
+    held_case(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP, 0, 0);
+    held_case(ADDRESS_COUNTERS + COUNTER_FIFO1_DROP, 0, 1);
+    held_case(ADDRESS_CLEAR_COUNTERS, 0, 2);
+    held_case(ADDRESS_CLEAR_COUNTERS, 1, 3);
+    own[0] = reply_data(LABEL_HOLD + 1);
+    own[1] = reply_data(LABEL_HOLD + 4 + 2);
+    for (int p = 0; p < 2; p++) begin
+      all[p] = reply_data(LABEL_HOLD + 8 + 1 + p);
+      later[p] = reply_data(LABEL_HOLD + 12 + 1 + p);
+    end
+    $display("NOTE held FIFOs, drops after the clear: own %p, clear_counters %p, one slot later %p", own, all, later);
+    for (int p = 0; p < 2; p++) begin
+      expect_model(own[p] >= 6 && later[p] == own[p] - 3,
+                   $sformatf("a drop at every edge on port %0d around the clear (%0d, then %0d a slot later)", p,
+                             own[p], later[p]));
+      if (all[p] != own[p])
+        bench_error($sformatf("count_fifo%0d_drop read %0d after clear_counters in a held FIFO, %0d after its own clear",
+                              p, all[p], own[p]));
+    end
+
+    // Over the cap, a clear in each slot behind the crossing by each address
+    for (int slot = 1; slot <= CAP_SLOTS; slot++) begin
+      cap_case(ADDRESS_COUNTERS + COUNTER_OVER_CAP, slot, LABEL_HOLD + 200 + 2 * slot);
+      cap_case(ADDRESS_CLEAR_COUNTERS, slot, LABEL_HOLD + 200 + 2 * slot + 1);
+    end
+    settle(1000);
+    foreach (board.records[r])
+      if (board.records[r].label == LABEL_HOLD + 50 && in_test(this_test(), board.records[r].epoch))
+        expect_model(board.records[r].over_cap == 33, "33 stubs over the cap at one edge");
+    for (int slot = 1; slot <= CAP_SLOTS; slot++) begin
+      int value = reply_data(LABEL_HOLD + 200 + 2 * slot);
+      int value_all = reply_data(LABEL_HOLD + 200 + 2 * slot + 1);
+      if (value == 33)
+        kept++;
+      else if (value == 0)
+        removed++;
+      else
+        bench_error($sformatf("count_over_cap read %0d after its own clear in slot %0d behind the crossing", value,
+                              slot));
+      if (previous == 0 && value == 33)
+        bench_error($sformatf("count_over_cap: a clear in slot %0d kept the step that an earlier one removed", slot));
+      previous = value;
+      if (value_all != value)
+        bench_error($sformatf("count_over_cap read %0d after clear_counters in slot %0d behind the crossing, %0d after its own clear",
+                              value_all, slot, value));
+    end
+    expect_model(kept > 0 && removed > 0, "clears of count_over_cap on both sides of its step");
+  endtask
+
+  // Revision read into a full reply queue: with port 0 held off, nine replies wait and the last of them is the
+  // revision; the next reads are dropped and counted, and the nine leave in read order once port 0 takes words
+  task automatic test_revision();
+    int values [9];
+    initial_reset();
+    wait_admission();
+    for (int i = 0; i < 8; i++)
+      write_register(ADDRESS_MASK_TOP + 8'(i), 16'(16'h1111 * (i + 1)));
+    write_register(ADDRESS_COUNTERS + COUNTER_OVERRUN, 16'h0000);
+    settle(1000);
+
+    board.allow_reply_drops = 1;
+    ready_percent[0] = 0;
+    repeat (3)
+      @(posedge clk_link);
+    for (int i = 0; i < 8; i++) begin
+      read_register(ADDRESS_MASK_TOP + 8'(i), LABEL_REVISION + i);
+      idle_slots(3);
+    end
+    read_register(ADDRESS_REVISION, LABEL_REVISION + 8);
+    idle_slots(3);
+    read_register(ADDRESS_REVISION, LABEL_REVISION + 9);
+    read_register(ADDRESS_MASK_TOP + 1, LABEL_REVISION + 10);
+    wait_drive_empty();
+    repeat (40)
+      @(posedge clk_core);
+    ready_percent[0] = 100;
+    settle(2000);
+    board.allow_reply_drops = 0;
+    read_register(ADDRESS_COUNTERS + COUNTER_OVERRUN, LABEL_REVISION + 11);
+    read_register(ADDRESS_REVISION, LABEL_REVISION + 12);
+    for (int i = 0; i < 8; i++)
+      write_register(ADDRESS_MASK_TOP + 8'(i), 16'h0000);
+    settle(1000);
+
+    for (int i = 0; i < 9; i++) begin
+      int expected = i < 8 ? 16'h1111 * (i + 1) : REVISION;
+      values[i] = reply_data(LABEL_REVISION + i);
+      if (values[i] != expected)
+        bench_error($sformatf("reply %0d of nine waiting at a held port 0 read %0d, expected %0d", i + 1, values[i],
+                              expected));
+    end
+    if (reply_data(LABEL_REVISION + 9) >= 0 || reply_data(LABEL_REVISION + 10) >= 0)
+      bench_error("a read into the full reply queue was answered");
+    if (reply_data(LABEL_REVISION + 11) != 2)
+      bench_error($sformatf("count_overrun read %0d after two reads into the full reply queue, expected 2",
+                            reply_data(LABEL_REVISION + 11)));
+    if (reply_data(LABEL_REVISION + 12) != REVISION)
+      bench_error($sformatf("revision read %0d once the queue had drained", reply_data(LABEL_REVISION + 12)));
+
+    // Replies ahead of waiting stubs on port 0, revision among them
+    ready_percent[0] = 0;
+    for (int n = 0; n < 30; n++) begin
+      push_slot(six_stub_crossing());
+      if (n % 6 == 5)
+        read_register(n % 12 == 5 ? ADDRESS_REVISION : ADDRESS_STUB_FILTER);
+    end
+    wait_drive_empty();
+    repeat (60)
+      @(posedge clk_core);
+    ready_percent[0] = 100;
+    settle(2000);
+  endtask
+
 endmodule
--- a/design.json
+++ b/design.json
@@ -68,11 +68,11 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=votes,filter_settings",
-      "+test=config,filter_order",
+      "+test=votes,filter_settings,clear_quiet",
+      "+test=config,filter_order,revision",
       "+test=truncation,filter_counter",
       "+test=fifo,filter_sustained",
-      "+test=core_reset,filter_resets",
+      "+test=core_reset,filter_resets,clear_edges",
       "+test=link_reset,filter_wrap",
       "+test=framing,filter_saturation",
       "+test=reset_traffic",

--- a/design.json
+++ b/design.json
@@ -68,11 +68,11 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=votes",
-      "+test=config",
-      "+test=truncation",
-      "+test=fifo",
-      "+test=core_reset",
+      "+test=votes,filter_settings",
+      "+test=config,filter_order",
+      "+test=truncation,filter_counter",
+      "+test=fifo,filter_sustained",
+      "+test=core_reset,filter_resets",
       "+test=link_reset",
       "+test=framing",
       "+test=reset_traffic",
diff -ruN pa/tb/stub_finder_tb.sv pb/tb/stub_finder_tb.sv
--- a/tb/stub_finder_tb.sv
+++ b/tb/stub_finder_tb.sv
@@ -25,6 +25,12 @@
   localparam int LABEL_REVIEW_CASE = 5;
   localparam int LABEL_REVIEW_READ = 6;
   localparam int LABEL_TRIGGER = 100;
+  localparam int LABEL_FILTER_SETTING = 1000;
+  localparam int LABEL_FILTER_CHECK = 1100;
+  localparam int LABEL_FILTER_WRITE = 1200;
+  localparam int LABEL_FILTER_PHASE = 1300;
+  localparam int LABEL_FILTER_READ = 1400;
+  localparam int LABEL_FILTER_LATENCY = 1500;
 
   localparam int SUSTAINED_SLOTS = 1100;
 
@@ -72,6 +78,9 @@
   );
 
   string test_name = "workload";
+  string test_names [$];
+  string current_test;
+  int test_epochs [$];
   int seed = 1;
   real core_period_ns = CORE_PERIOD_NS;
   stub_finder_model model;
@@ -123,6 +132,7 @@
     real link_phase_ns;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    split_tests(test_name);
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period_ns));
     stimulus = new(seed);
@@ -150,8 +160,8 @@
         forever #(LINK_PERIOD_NS / 2.0) clk_link = ~clk_link;
       end
       begin
-        #(WATCHDOG_NS);
-        bench_error($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
+        #(WATCHDOG_NS * test_names.size());
+        bench_error($sformatf("watchdog: test %s still running at %0.0f ns", current_test, $realtime));
         $display("BENCH FAIL");
         $finish;
       end
@@ -159,6 +169,17 @@
     run_test();
   end
 
+  // A run may chain several tests, separated by commas, which keeps the sign-off run count down
+  function automatic void split_tests(string text);
+    int start = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text[i] == ",") begin
+        test_names.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
   // Core side driver
 
   function automatic logic [63:0] idle_word();
@@ -611,6 +632,13 @@
       board.check_overdue(core_cycle, 1500);
   endtask
 
+  // Settle, then wait out the crossings in flight, whose filtered stubs no port shows
+  task automatic drain(int limit_cycles);
+    settle(limit_cycles);
+    repeat (LATENCY_LIMIT_CYCLES + RECEIVER_SLACK + 10)
+      @(posedge clk_core);
+  endtask
+
   function automatic void expect_model(bit condition, string text);
     if (!condition)
       bench_error($sformatf("stimulus did not reach its case: %s", text));
@@ -619,38 +647,95 @@
   // Tests
 
   task automatic run_test();
-    case (test_name)
-      "workload": test_workload();
-      "votes": test_votes();
-      "config": test_config();
-      "truncation": test_truncation();
-      "fifo": test_fifo();
-      "core_reset": test_core_reset();
-      "link_reset": test_link_reset();
-      "framing": test_framing();
-      "reset_traffic": test_reset_traffic();
-      "random": test_random();
-      default: bench_error($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (test_names[t]) begin
+      if (t > 0)
+        restart();
+      current_test = test_names[t];
+      test_epochs.push_back(t == 0 ? 0 : model.epoch);
+      if (t > 0)
+        $display("NOTE test %s starts at core cycle %0d", current_test, core_cycle);
+      case (current_test)
+        "workload": test_workload();
+        "votes": test_votes();
+        "config": test_config();
+        "truncation": test_truncation();
+        "fifo": test_fifo();
+        "core_reset": test_core_reset();
+        "link_reset": test_link_reset();
+        "framing": test_framing();
+        "reset_traffic": test_reset_traffic();
+        "random": test_random();
+        "filter_settings": test_filter_settings();
+        "filter_order": test_filter_order();
+        "filter_counter": test_filter_counter();
+        "filter_resets": test_filter_resets();
+        "filter_sustained": test_filter_sustained();
+        default: bench_error($sformatf("unknown test %s", current_test));
+      endcase
+      end_test();
+    end
     finish_run();
   endtask
 
-  task automatic finish_run();
+  // Both resets fall, as at power-up, and the next test starts with its own initial_reset
+  task automatic restart();
+    wait_drive_empty();
+    push_word(idle_word(), 1'b0);
+    wait_drive_empty();
+    @(negedge clk_link);
+    rst_link_n = 1'b0;
+    ready_percent[0] = 100;
+    ready_percent[1] = 100;
+    board.allow_stub_drops = '{1'b0, 1'b0};
+    board.allow_reply_drops = 0;
+    idle_noise = 0;
+    window_open = 0;
+    label_judged.delete();
+  endtask
+
+  task automatic end_test();
     ready_percent[0] = 100;
     ready_percent[1] = 100;
     settle(6000);
     for (int k = 0; k < COUNTERS; k++)
       read_register(8'(ADDRESS_COUNTERS + k));
     settle(2000);
-    board.finish();
-    if (board.expected_count(QUEUE_STUBS0) + board.expected_count(QUEUE_STUBS1) == 0)
-      bench_error("no stub was expected, so the run checked nothing");
-    if (board.observed_count(QUEUE_STUBS0) + board.observed_count(QUEUE_STUBS1) == 0)
-      bench_error("no stub was received, so the run checked nothing");
-    if (board.observed_count(QUEUE_REPLIES) < COUNTERS)
-      bench_error("the final counter reads were not all answered");
-    if (test_name == "workload")
+    board.close_segment();
+    if (current_test == "workload")
       report_workload();
+    if (current_test == "filter_sustained")
+      report_filter_sustained();
+  endtask
+
+  function automatic bit in_test(int t, int epoch);
+    return epoch >= test_epochs[t] && (t + 1 >= test_epochs.size() || epoch < test_epochs[t + 1]);
+  endfunction
+
+  task automatic finish_run();
+    board.finish();
+    foreach (test_names[t]) begin
+      int expected = 0;
+      int received = 0;
+      int replies = 0;
+      string suffix = test_names.size() > 1 ? $sformatf(" in test %s", test_names[t]) : "";
+      foreach (board.items[i]) begin
+        port_item item = board.items[i];
+        if (!in_test(t, item.record.epoch))
+          continue;
+        if (item.reply && item.state == ITEM_OBSERVED)
+          replies++;
+        if (!item.reply && item.state != ITEM_EXPIRED && board.admitted(item.record) != 0)
+          expected++;
+        if (!item.reply && item.state == ITEM_OBSERVED)
+          received++;
+      end
+      if (expected == 0)
+        bench_error({"no stub was expected, so the run checked nothing", suffix});
+      if (received == 0)
+        bench_error({"no stub was received, so the run checked nothing", suffix});
+      if (replies < COUNTERS)
+        bench_error({"the final counter reads were not all answered", suffix});
+    end
     $display("NOTE %0d core cycles, %0d errors", core_cycle, error_count);
     if (error_count == 0)
       $display("BENCH PASS");
@@ -703,7 +788,7 @@
     foreach (board.records[r]) begin
       slot_record record = board.records[r];
       if (record.label >= LABEL_SUSTAINED && record.label <= LABEL_WINDOW_CLOSE) begin
-        expected_stubs += record.stubs.size() + record.over_cap;
+        expected_stubs += record.stubs.size() + record.filtered.size() + record.over_cap;
         sustained_crossings++;
       end
     end
@@ -1095,7 +1180,12 @@
       return 8'(stimulus.range(32, 48));
     if (choice < 9)
       return 8'(ADDRESS_COUNTERS + stimulus.range(0, COUNTERS - 1));
-    return 8'(stimulus.range(49, 255));
+    begin
+      bit [7:0] address = 8'(stimulus.range(49, 255));
+      if (!counters && is_counter_address(address))
+        address = ADDRESS_STUB_FILTER;
+      return address;
+    end
   endfunction
 
   // Nine top clusters: the last one in bus order pairs with its own bottom
@@ -1199,6 +1289,7 @@
       write_register(ADDRESS_REGION_LIMIT + 8'(r), REGION_LIMIT_RESET);
     end
     write_register(ADDRESS_VOTE_THRESHOLD, 16'h0001);
+    write_register(ADDRESS_STUB_FILTER, 16'h0000);
     for (int n = 0; n < 360; n++) begin
       push_slot(config_traffic_crossing());
       if (n % 3 == 1)
@@ -1831,4 +1922,614 @@
     settle(3000);
   endtask
 
+  // Stub filter
+
+  // Bend of a lone pair that gets the class under the reset limits (tight 2, loose 5) and a zero offset
+  function automatic int bend_of_class(int momentum);
+    case (momentum)
+      2: return stimulus.range(-2, 2);
+      1: return stimulus.chance(50) ? stimulus.range(3, 5) : -stimulus.range(3, 5);
+      default: return stimulus.chance(50) ? stimulus.range(6, 7) : -stimulus.range(6, 8);
+    endcase
+  endfunction
+
+  // Lone pairs 18 half-strips apart in ascending position, one stub each, in the classes given
+  function automatic slot_t class_crossing(int classes [$]);
+    int bottom [$];
+    int top [$];
+    int base = stimulus.range(8, 504 - 18 * (classes.size() - 1));
+    foreach (classes[i]) begin
+      bottom.push_back(base + 18 * i);
+      top.push_back(base + 18 * i + bend_of_class(classes[i]));
+    end
+    return crossing(bottom, top);
+  endfunction
+
+  function automatic slot_t three_class_crossing();
+    int classes [$] = {0, 1, 2};
+    for (int k = 2; k > 0; k--) begin
+      int other = stimulus.range(0, k);
+      int swap = classes[k];
+      classes[k] = classes[other];
+      classes[other] = swap;
+    end
+    return class_crossing(classes);
+  endfunction
+
+  // Nine stubs: six sent and three over the cap. The low-class first variant has two class 0 stubs (bins 0 and 15)
+  // on each of the first three bottoms and one class 2 stub on each of the last three, so that a filter acting
+  // ahead of the cap would let class 2 stubs through.
+  function automatic slot_t capped_class_crossing(bit low_first);
+    int bottom [$];
+    int top [$];
+    int base = stimulus.range(8, 504 - 18 * 5);
+    for (int i = 0; i < 6; i++)
+      bottom.push_back(base + 18 * i);
+    for (int i = 0; i < 3; i++) begin
+      if (low_first) begin
+        top.push_back(bottom[i] - 8);
+        top.push_back(bottom[i] + 7);
+        top.push_back(bottom[3 + i] + stimulus.range(-2, 2));
+      end else begin
+        top.push_back(bottom[i] - 2);
+        top.push_back(bottom[i] + 2);
+        top.push_back(bottom[3 + i] + (stimulus.chance(50) ? 7 : -8));
+      end
+    end
+    return crossing(bottom, top);
+  endfunction
+
+  function automatic bit stub_filter_write(slot_record record);
+    return record.kind == SLOT_WRITE && record.address == ADDRESS_STUB_FILTER;
+  endfunction
+
+  // Whether a crossing holds a stub that settings a and b treat differently
+  function automatic bit filter_tells(slot_record record, bit [1:0] a, bit [1:0] b);
+    bit [1:0] low = a < b ? a : b;
+    bit [1:0] high = a < b ? b : a;
+    if (record == null || record.kind != SLOT_CLUSTERS)
+      return 0;
+    foreach (record.stubs[i])
+      if (stub_class(record.stubs[i]) >= low && stub_class(record.stubs[i]) < high)
+        return 1;
+    foreach (record.filtered[i])
+      if (stub_class(record.filtered[i]) >= low && stub_class(record.filtered[i]) < high)
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic int this_test();
+    return test_epochs.size() - 1;
+  endfunction
+
+  // Data of the reply to the read with this label, or -1 if it never came
+  function automatic int reply_data(int label);
+    foreach (board.items[i]) begin
+      port_item item = board.items[i];
+      if (item.reply && item.record.label == label && in_test(this_test(), item.record.epoch))
+        return item.state == ITEM_OBSERVED ? int'(item.observed_data) : -1;
+    end
+    return -1;
+  endfunction
+
+  // Pads the word stream so that the next pushed slot has a number equal to residue modulo 4
+  task automatic align_slot(int residue);
+    int skip;
+    longint next_number;
+    wait_drive_empty();
+    @(negedge clk_core);
+    expect_model(model.locked, "slot numbering known before alignment");
+    skip = (3 - (model.word_index + 1) % 3) % 3;
+    while (drive_queue.size() > skip)
+      void'(drive_queue.pop_back());
+    while (drive_queue.size() < skip)
+      drive_queue.push_back('{word: idle_word(), reset_n: 1'b1, label: 16'd0});
+    next_number = model.slot_number + 1;
+    for (longint n = next_number; n % 4 != residue; n++)
+      for (int w = 0; w < 3; w++)
+        drive_queue.push_back('{word: idle_word(), reset_n: 1'b1, label: 16'd0});
+  endtask
+
+  // Link reset whose release comes in the core cycle before the first word of the given slots. They go into the
+  // stream at the next slot boundary, ahead of the queued traffic.
+  task automatic link_reset_before(int label, int delay_cycles, int held_link_cycles, slot_t slots [$],
+                                   int slot_label);
+    int skip;
+    wait_label(label);
+    repeat (delay_cycles)
+      @(posedge clk_core);
+    @(negedge clk_link);
+    rst_link_n = 1'b0;
+    repeat (held_link_cycles)
+      @(negedge clk_link);
+    @(negedge clk_core);
+    skip = (3 - (model.word_index + 1) % 3) % 3;
+    while (drive_queue.size() < skip)
+      drive_queue.push_back('{word: idle_word(), reset_n: 1'b1, label: 16'd0});
+    foreach (slots[s])
+      for (int w = 0; w < 3; w++)
+        drive_queue.insert(skip + 3 * s + w, '{word: slots[s][w], reset_n: 1'b1, label: 16'(slot_label)});
+    repeat (skip + 1)
+      @(negedge clk_core);
+    rst_link_n = 1'b1;
+    link_release_cycles[slot_label] = core_cycle;
+  endtask
+
+  // The first word of the slots put behind a link reset must be sampled at the first core edge after its release
+  function automatic void check_after_release(int slot_label);
+    foreach (board.records[r]) begin
+      slot_record record = board.records[r];
+      if (record.label != slot_label || !in_test(this_test(), record.epoch))
+        continue;
+      if (!link_release_cycles.exists(slot_label) || record.first_cycle != link_release_cycles[slot_label] + 1)
+        bench_error($sformatf("%s did not start at the first core edge after the link reset", record.describe()));
+      return;
+    end
+    expect_model(0, "register access after a link reset");
+  endfunction
+
+  // Each setting in turn with its counters, upper bits written and ignored
+  task automatic test_filter_settings();
+    int settings [5] = '{0, 1, 2, 3, 0};
+    int kept [5];
+    int filtered [5];
+    int cap_cases [5];
+    initial_reset();
+    wait_admission();
+    read_register(ADDRESS_STUB_FILTER);
+
+    foreach (settings[phase]) begin
+      int setting = settings[phase];
+      if (phase > 0)
+        write_register(ADDRESS_STUB_FILTER, {14'(stimulus.next()), 2'(setting)});
+      read_register(ADDRESS_STUB_FILTER);
+      write_register(ADDRESS_COUNTERS + COUNTER_FILTERED, 16'(stimulus.next()));
+      write_register(ADDRESS_COUNTERS + COUNTER_OVER_CAP, 16'h0000);
+
+      // Replies whose bits 3:2 hold a class below the setting, which must still be sent
+      write_register(ADDRESS_MASK_BOTTOM + 15, 16'(4 * (setting == 0 ? 3 : setting - 1)));
+      for (int n = 0; n < 48; n++) begin
+        slot_t slot;
+        case (n % 6)
+          0: slot = three_class_crossing();
+          1: begin
+            int bottoms = stimulus.range(2, 6);
+            int tops = stimulus.range(2, TOP_SLOTS);
+            slot = random_crossing(bottoms, tops, stimulus.range(4, 30));
+          end
+          2: slot = capped_class_crossing(1'b1);
+          3: slot = capped_class_crossing(1'b0);
+          4: slot = isolated_crossing(6, 0);
+          default: slot = random_crossing(6, TOP_SLOTS, 24);
+        endcase
+        push_slot(slot, LABEL_FILTER_SETTING + phase);
+        if (n % 16 == 9) begin
+          read_register(ADDRESS_MASK_BOTTOM + 15);
+          read_register(ADDRESS_STUB_FILTER);
+        end
+      end
+      drain(1500);
+      read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
+      read_register(ADDRESS_COUNTERS + COUNTER_OVER_CAP);
+      read_register(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP);
+      read_register(ADDRESS_COUNTERS + COUNTER_FIFO1_DROP);
+      read_register(ADDRESS_STUB_FILTER);
+      write_register(ADDRESS_MASK_BOTTOM + 15, 16'h0000);
+    end
+    drain(1000);
+
+    foreach (board.records[r]) begin
+      slot_record record = board.records[r];
+      int phase = record.label - LABEL_FILTER_SETTING;
+      if (!in_test(this_test(), record.epoch) || record.kind != SLOT_CLUSTERS || phase < 0 || phase >= 5)
+        continue;
+      kept[phase] += record.stubs.size();
+      filtered[phase] += record.filtered.size();
+      if (record.over_cap == 3 && record.filtered.size() == 6)
+        cap_cases[phase]++;
+    end
+    foreach (settings[phase]) begin
+      $display("NOTE filter setting %0d: %0d stubs kept, %0d filtered", settings[phase], kept[phase],
+               filtered[phase]);
+      expect_model(settings[phase] == 3 || kept[phase] > 0, $sformatf("stubs kept at setting %0d", settings[phase]));
+      expect_model(settings[phase] == 0 || filtered[phase] > 0,
+                   $sformatf("stubs filtered at setting %0d", settings[phase]));
+      expect_model(settings[phase] == 0 || cap_cases[phase] > 0,
+                   $sformatf("six stubs filtered ahead of three over the cap at setting %0d", settings[phase]));
+    end
+  endtask
+
+  // Filter writes in traffic, each of which must apply from the next crossing on
+  task automatic test_filter_order();
+    int changes [12] = '{1, 0, 2, 0, 3, 1, 2, 1, 3, 2, 3, 0};
+    int phases [8];
+    int consecutive = 0;
+    int voided = 0;
+    slot_record by_number [longint];
+    initial_reset();
+    wait_admission();
+
+    // Every change between two settings, after one to seven crossings, with a read of the filter now and then
+    for (int round = 0; round < 3; round++) begin
+      foreach (changes[i]) begin
+        int gap = 1 + (i + 5 * round) % 7;
+        for (int n = 0; n < gap; n++)
+          push_slot(three_class_crossing());
+        write_register(ADDRESS_STUB_FILTER, {14'(stimulus.next()), 2'(changes[i])}, LABEL_FILTER_WRITE);
+        if (i % 4 == 3)
+          read_register(ADDRESS_STUB_FILTER);
+      end
+    end
+
+    // Writes in consecutive slots, of which only the last before a crossing counts
+    for (int i = 0; i < 8; i++) begin
+      push_slot(three_class_crossing());
+      write_register(ADDRESS_STUB_FILTER, 16'(stimulus.range(0, 3)), LABEL_FILTER_WRITE);
+      write_register(ADDRESS_STUB_FILTER, 16'(stimulus.range(0, 3)), LABEL_FILTER_WRITE);
+      push_slot(three_class_crossing());
+      write_register(ADDRESS_STUB_FILTER, 16'(stimulus.range(0, 3)), LABEL_FILTER_WRITE);
+      read_register(ADDRESS_STUB_FILTER);
+      write_register(ADDRESS_STUB_FILTER, 16'(stimulus.range(0, 3)), LABEL_FILTER_WRITE);
+      write_register(ADDRESS_STUB_FILTER, 16'(stimulus.range(0, 3)), LABEL_FILTER_WRITE);
+      push_slot(three_class_crossing());
+    end
+
+    // A filter write in a voided slot changes nothing
+    for (int i = 0; i < 4; i++) begin
+      slot_t slot = config_slot(PACKET_WRITE, ADDRESS_STUB_FILTER, 16'(3 - i));
+      push_slot(three_class_crossing());
+      push_slot(with_starts(slot, 3'b111, i % 2 == 0 ? 3'b011 : 3'b000), LABEL_FILTER_WRITE);
+      push_slot(three_class_crossing());
+      read_register(ADDRESS_STUB_FILTER);
+    end
+
+    // New class limits and a new filter in consecutive slots: every crossing is classified and filtered with its own
+    for (int i = 0; i < 12; i++) begin
+      int region = stimulus.range(0, REGIONS - 1);
+      int loose = stimulus.range(0, 9);
+      int tight = stimulus.range(0, 5);
+      push_slot(three_class_crossing());
+      write_register(ADDRESS_REGION_LIMIT + 8'(region), {3'd0, 5'(loose), 3'd0, 5'(tight)});
+      write_register(ADDRESS_STUB_FILTER, 16'(stimulus.range(0, 3)), LABEL_FILTER_WRITE);
+      for (int n = 0; n < 3; n++) begin
+        int bottoms = stimulus.range(2, 6);
+        int tops = stimulus.range(2, TOP_SLOTS);
+        push_slot(random_crossing(bottoms, tops, 40));
+      end
+    end
+    for (int r = 0; r < REGIONS; r++)
+      write_register(ADDRESS_REGION_LIMIT + 8'(r), REGION_LIMIT_RESET);
+    write_register(ADDRESS_STUB_FILTER, 16'h0001);
+    for (int n = 0; n < 8; n++)
+      push_slot(three_class_crossing());
+    drain(1500);
+    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
+    drain(1000);
+
+    // Reach: a write between two crossings that the old and new settings treat differently, in every slot number
+    // modulo 8, so at each phase of the four partitions and their two events
+    foreach (board.records[r])
+      if (in_test(this_test(), board.records[r].epoch))
+        by_number[board.records[r].number] = board.records[r];
+    foreach (by_number[number]) begin
+      slot_record record = by_number[number];
+      slot_record earlier = by_number.exists(number - 1) ? by_number[number - 1] : null;
+      slot_record later = by_number.exists(number + 1) ? by_number[number + 1] : null;
+      if (record.label != LABEL_FILTER_WRITE)
+        continue;
+      if (record.kind == SLOT_VOIDED && earlier != null && later != null && earlier.kind == SLOT_CLUSTERS &&
+          later.kind == SLOT_CLUSTERS && earlier.stub_filter == later.stub_filter)
+        voided++;
+      if (!stub_filter_write(record) || earlier == null || later == null)
+        continue;
+      if (stub_filter_write(later) || stub_filter_write(earlier))
+        consecutive++;
+      if (earlier.kind == SLOT_CLUSTERS && later.kind == SLOT_CLUSTERS && later.stub_filter == record.data[1:0] &&
+          earlier.stub_filter != later.stub_filter && filter_tells(earlier, earlier.stub_filter, later.stub_filter) &&
+          filter_tells(later, earlier.stub_filter, later.stub_filter))
+        phases[number % 8]++;
+    end
+    $display("NOTE filter writes between telling crossings by slot number modulo 8: %p, %0d in consecutive slots",
+             phases, consecutive);
+    foreach (phases[p])
+      expect_model(phases[p] > 0, $sformatf("filter change between telling crossings in a slot %0d modulo 8", p));
+    expect_model(consecutive >= 16, "filter writes in consecutive slots");
+    expect_model(voided == 4, "filter writes in voided slots between crossings");
+  endtask
+
+  // The counter up to and past saturation, with steps of two, cleared by writes
+  localparam int SATURATION_CROSSINGS = 10_900;
+
+  task automatic test_filter_counter();
+    longint sums [4];
+    int values [4];
+    initial_reset();
+    wait_admission();
+    read_register(ADDRESS_STUB_FILTER);
+    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
+    write_register(ADDRESS_STUB_FILTER, 16'hFFFF);
+    read_register(ADDRESS_STUB_FILTER);
+    write_register(ADDRESS_COUNTERS + COUNTER_FILTERED, 16'h1234);
+    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
+
+    // Six stubs in every slot, so both ports filter at most edges; reads in traffic
+    for (int n = 0; n < SATURATION_CROSSINGS; n++) begin
+      push_slot(isolated_crossing(6, 0), LABEL_FILTER_PHASE);
+      if (n % 2000 == 1000)
+        read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
+    end
+    drain(1000);
+    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED, LABEL_FILTER_READ);
+
+    // Over the top, then on at saturation
+    for (int n = 0; n < 30; n++) begin
+      push_slot(isolated_crossing(6, 0), LABEL_FILTER_PHASE + 1);
+      if (n == 15)
+        read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
+    end
+    drain(1000);
+    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED, LABEL_FILTER_READ + 1);
+    for (int n = 0; n < 20; n++)
+      push_slot(isolated_crossing(6, 0), LABEL_FILTER_PHASE + 2);
+    drain(1000);
+    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED, LABEL_FILTER_READ + 2);
+
+    // Cleared by a write of any value, when quiet and in traffic
+    write_register(ADDRESS_COUNTERS + COUNTER_FILTERED, 16'hFFFF);
+    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED, LABEL_FILTER_READ + 3);
+    for (int n = 0; n < 10; n++)
+      push_slot(isolated_crossing(6, 0));
+    drain(1000);
+    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
+    for (int n = 0; n < 40; n++) begin
+      push_slot(isolated_crossing(6, 0));
+      if (n == 20)
+        write_register(ADDRESS_COUNTERS + COUNTER_FILTERED, 16'h0000);
+      if (n % 8 == 3)
+        read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
+    end
+    drain(1000);
+    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
+
+    // Lower settings with the counter running on
+    write_register(ADDRESS_STUB_FILTER, 16'h0002);
+    read_register(ADDRESS_STUB_FILTER);
+    for (int n = 0; n < 30; n++)
+      push_slot(three_class_crossing());
+    write_register(ADDRESS_STUB_FILTER, 16'h0000);
+    read_register(ADDRESS_STUB_FILTER);
+    for (int n = 0; n < 10; n++)
+      push_slot(three_class_crossing());
+    drain(1000);
+    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
+
+    // The model's sums at the three reads, which must fall below, above and above saturation
+    foreach (board.records[r]) begin
+      slot_record record = board.records[r];
+      int stage = record.label - LABEL_FILTER_PHASE;
+      if (!in_test(this_test(), record.epoch) || record.kind != SLOT_CLUSTERS || stage < 0 || stage > 2)
+        continue;
+      for (int k = stage; k < 3; k++)
+        sums[k] += record.filtered.size();
+    end
+    for (int k = 0; k < 4; k++)
+      values[k] = reply_data(LABEL_FILTER_READ + k);
+    $display("NOTE filtered counter read %0d, %0d, %0d and %0d after a clear, model sums %0d, %0d, %0d", values[0],
+             values[1], values[2], values[3], sums[0], sums[1], sums[2]);
+    expect_model(sums[0] > 65_000 && sums[0] < 65_535, "filtered counter just below saturation");
+    expect_model(sums[1] > 65_535, "filtered counter past saturation");
+    if (values[0] != int'(sums[0]))
+      bench_error($sformatf("count_filtered read %0d below saturation, expected %0d", values[0], sums[0]));
+    if (values[1] != 65_535 || values[2] != 65_535)
+      bench_error($sformatf("count_filtered read %0d and %0d past saturation, expected 65535", values[1], values[2]));
+    if (values[3] != 0)
+      bench_error($sformatf("count_filtered read %0d after a clearing write, expected 0", values[3]));
+  endtask
+
+  // Each reset alone in traffic with the filter set, and a register access in the first slot after it
+  task automatic test_filter_resets();
+    slot_t after_first [$];
+    slot_t after_second [$];
+    initial_reset();
+    wait_admission();
+
+    // Core reset, then a filter write in the first slot after release
+    write_register(ADDRESS_STUB_FILTER, 16'h0002);
+    for (int n = 0; n < 40; n++)
+      push_slot(n % 2 == 0 ? three_class_crossing() : isolated_crossing(6, 0));
+    core_reset_pulse(20);
+    write_register(ADDRESS_STUB_FILTER, 16'h0001);
+    read_register(ADDRESS_STUB_FILTER);
+    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
+    for (int n = 0; n < 130; n++) begin
+      push_slot(three_class_crossing());
+      if (n % 32 == 7)
+        read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
+    end
+    drain(1500);
+    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
+    read_register(ADDRESS_COUNTERS + COUNTER_LOST);
+
+    // Core reset with the filter at 3, then reads of the filter and its counter in the first slots after release
+    write_register(ADDRESS_STUB_FILTER, 16'h0003);
+    for (int n = 0; n < 30; n++)
+      push_slot(isolated_crossing(6, 0));
+    core_reset_pulse(12);
+    read_register(ADDRESS_STUB_FILTER);
+    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
+    for (int n = 0; n < 110; n++)
+      push_slot(three_class_crossing());
+    drain(1500);
+    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
+
+    // A long link reset in traffic with the filter at 2, then a filter write and its read-back. Filtered stubs
+    // count as filtered also while the FIFO write sides are held, which the quiet read after it shows.
+    write_register(ADDRESS_STUB_FILTER, 16'h0002);
+    write_register(ADDRESS_COUNTERS + COUNTER_FILTERED, 16'h0000);
+    idle_slots(2);
+    after_first.push_back(config_slot(PACKET_WRITE, ADDRESS_STUB_FILTER, 16'h0001));
+    after_first.push_back(config_slot(PACKET_READ, ADDRESS_STUB_FILTER, 16'h0000));
+    fork
+      link_reset_before(LABEL_FILTER_CHECK, 3, 30, after_first, LABEL_FILTER_CHECK + 1);
+    join_none
+    for (int n = 0; n < 100; n++)
+      push_slot(n % 2 == 0 ? three_class_crossing() : isolated_crossing(6, 0),
+                n == 40 ? LABEL_FILTER_CHECK : LABEL_NONE);
+    drain(2000);
+    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
+    read_register(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP);
+    read_register(ADDRESS_COUNTERS + COUNTER_FIFO1_DROP);
+    read_register(ADDRESS_STUB_FILTER);
+
+    // A short one, then a counter read, a clearing write and a filter write in the slots right behind it
+    after_second.push_back(config_slot(PACKET_READ, ADDRESS_COUNTERS + COUNTER_FILTERED, 16'h0000));
+    after_second.push_back(config_slot(PACKET_WRITE, ADDRESS_COUNTERS + COUNTER_FILTERED, 16'h0000));
+    after_second.push_back(config_slot(PACKET_WRITE, ADDRESS_STUB_FILTER, 16'h0003));
+    fork
+      link_reset_before(LABEL_FILTER_CHECK + 2, 5, 4, after_second, LABEL_FILTER_CHECK + 3);
+    join_none
+    for (int n = 0; n < 100; n++)
+      push_slot(n % 2 == 0 ? three_class_crossing() : isolated_crossing(6, 0),
+                n == 40 ? LABEL_FILTER_CHECK + 2 : LABEL_NONE);
+    drain(2000);
+    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
+    read_register(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP);
+    read_register(ADDRESS_COUNTERS + COUNTER_FIFO1_DROP);
+    read_register(ADDRESS_STUB_FILTER);
+
+    // Cleared when quiet, then counted exactly again
+    write_register(ADDRESS_COUNTERS + COUNTER_FILTERED, 16'h0000);
+    write_register(ADDRESS_STUB_FILTER, 16'h0001);
+    idle_slots(2);
+    for (int n = 0; n < 8; n++)
+      push_slot(three_class_crossing());
+    drain(1000);
+    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
+    write_register(ADDRESS_STUB_FILTER, 16'h0000);
+    drain(1000);
+
+    check_after_release(LABEL_FILTER_CHECK + 1);
+    check_after_release(LABEL_FILTER_CHECK + 3);
+  endtask
+
+  // Sustained load above the ports' rate, the same crossings at settings 0 and 2
+  localparam int SUSTAINED_FILTER_SLOTS = 900;
+
+  int sustained_settings [2] = '{0, 2};
+  longint link_release_cycles [int];
+
+  task automatic test_filter_sustained();
+    slot_t workload [$];
+    board.allow_stub_drops = '{1'b1, 1'b1};
+    initial_reset();
+    wait_admission();
+    for (int n = 0; n < SUSTAINED_FILTER_SLOTS; n++)
+      workload.push_back(random_crossing(6, TOP_SLOTS, 24));
+
+    foreach (sustained_settings[phase]) begin
+      write_register(ADDRESS_STUB_FILTER, 16'(sustained_settings[phase]));
+      align_slot(0);
+      foreach (workload[n])
+        push_slot(workload[n], LABEL_FILTER_PHASE + phase);
+      drain(4000);
+      read_register(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP, LABEL_FILTER_READ + 4 * phase);
+      read_register(ADDRESS_COUNTERS + COUNTER_FIFO1_DROP, LABEL_FILTER_READ + 4 * phase + 1);
+      read_register(ADDRESS_COUNTERS + COUNTER_FILTERED, LABEL_FILTER_READ + 4 * phase + 2);
+      write_register(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP, 16'h0000);
+      write_register(ADDRESS_COUNTERS + COUNTER_FIFO1_DROP, 16'h0000);
+      write_register(ADDRESS_COUNTERS + COUNTER_FILTERED, 16'h0000);
+    end
+
+    // Latency of the kept stubs at setting 2, from empty FIFOs
+    align_slot(0);
+    for (int n = 0; n < 64; n++) begin
+      if (n % 4 < 2)
+        push_slot(worst_crossing(), LABEL_FILTER_LATENCY);
+      else
+        push_slot(idle_slot());
+    end
+  endtask
+
+  task automatic report_filter_sustained();
+    int drops [2];
+    int high_drops [2];
+    int sent [2];
+    int counted [2];
+    int filtered = 0;
+    int stubs = 0;
+    int crossings = 0;
+    int high_stubs = 0;
+    real worst_latency = 0.0;
+    int port_bound;
+
+    foreach (board.records[r]) begin
+      slot_record record = board.records[r];
+      if (!in_test(this_test(), record.epoch) || record.kind != SLOT_CLUSTERS)
+        continue;
+      if (record.label == LABEL_FILTER_PHASE + 1)
+        filtered += record.filtered.size();
+      if (record.label == LABEL_FILTER_PHASE) begin
+        crossings++;
+        stubs += record.stubs.size();
+        foreach (record.stubs[i])
+          if (stub_class(record.stubs[i]) >= 2)
+            high_stubs++;
+      end
+    end
+    foreach (board.items[i]) begin
+      port_item item = board.items[i];
+      int phase = item.record.label - LABEL_FILTER_PHASE;
+      if (item.reply || !in_test(this_test(), item.record.epoch))
+        continue;
+      if (item.record.label == LABEL_FILTER_LATENCY) begin
+        real latency = (item.appear_time - item.record.first_time) / core_period_ns;
+        if (item.state != ITEM_OBSERVED)
+          bench_error($sformatf("latency crossing at filter setting 2 lost %s", item.describe()));
+        else if (latency > worst_latency)
+          worst_latency = latency;
+      end
+      if (phase < 0 || phase > 1)
+        continue;
+      if (item.state == ITEM_OBSERVED)
+        sent[phase]++;
+      if (item.state == ITEM_MISSING) begin
+        drops[phase]++;
+        if (stub_class(item.word) >= 2)
+          high_drops[phase]++;
+      end
+    end
+    for (int phase = 0; phase < 2; phase++) begin
+      int fifo0 = reply_data(LABEL_FILTER_READ + 4 * phase);
+      int fifo1 = reply_data(LABEL_FILTER_READ + 4 * phase + 1);
+      counted[phase] = fifo0 < 0 || fifo1 < 0 ? -1 : fifo0 + fifo1;
+      if (counted[phase] != drops[phase])
+        bench_error($sformatf("drop counters read %0d at setting %0d, %0d stubs missing", counted[phase],
+                              sustained_settings[phase], drops[phase]));
+    end
+    if (reply_data(LABEL_FILTER_READ + 6) != filtered)
+      bench_error($sformatf("count_filtered read %0d at setting 2, the model filtered %0d",
+                            reply_data(LABEL_FILTER_READ + 6), filtered));
+    $display("NOTE sustained load: %0d crossings, %.2f stubs sent each after the cap, %.2f of class 2", crossings,
+             real'(stubs) / real'(crossings), real'(high_stubs) / real'(crossings));
+    $display("NOTE sustained load: setting 0 sent %0d, dropped %0d; setting 2 sent %0d, dropped %0d, filtered %0d",
+             sent[0], drops[0], sent[1], drops[1], filtered);
+    port_bound = int'($ceil(worst_latency - real'(FIFO_TO_PORT_LINK_PERIODS) * LINK_PERIOD_NS / core_period_ns -
+                            1.0e-6));
+    $display("NOTE sustained load: first word to last kept stub at the port %.2f core cycles, FIFO bound %0d",
+             worst_latency, port_bound);
+    if (worst_latency == 0.0)
+      bench_error("sustained load: no latency crossing kept a stub at setting 2");
+    if (port_bound > LATENCY_LIMIT_CYCLES)
+      bench_error($sformatf("FIFO latency bound from the ports %0d core cycles at setting 2, over the limit of %0d",
+                            port_bound, LATENCY_LIMIT_CYCLES));
+    $display("FIGURE filtered_stubs %0d", filtered);
+    $display("FIGURE fifo_drops_setting0 %0d", counted[0]);
+    $display("FIGURE fifo_drops_setting2 %0d", counted[1]);
+    $display("FIGURE high_class_drops_setting0 %0d", high_drops[0]);
+    $display("FIGURE high_class_drops_setting2 %0d", high_drops[1]);
+    if (!(high_drops[1] < high_drops[0]))
+      bench_error($sformatf("sustained load: %0d class 2 stubs dropped at setting 2 against %0d at setting 0",
+                            high_drops[1], high_drops[0]));
+  endtask
+
 endmodule
diff -ruN pa/tb/stub_model.sv pb/tb/stub_model.sv
--- a/tb/stub_model.sv
+++ b/tb/stub_model.sv
@@ -29,6 +29,7 @@
   localparam bit [7:0] ADDRESS_REGION_OFFSET = 8'h20;
   localparam bit [7:0] ADDRESS_REGION_LIMIT = 8'h28;
   localparam bit [7:0] ADDRESS_VOTE_THRESHOLD = 8'h30;
+  localparam bit [7:0] ADDRESS_STUB_FILTER = 8'h31;
   localparam bit [7:0] ADDRESS_COUNTERS = 8'h40;
 
   localparam int COUNTER_TRUNCATED = 0;
@@ -39,7 +40,8 @@
   localparam int COUNTER_VOIDED = 5;
   localparam int COUNTER_LOST = 6;
   localparam int COUNTER_OVERRUN = 7;
-  localparam int COUNTERS = 8;
+  localparam int COUNTER_FILTERED = 8;
+  localparam int COUNTERS = 9;
 
   localparam bit [15:0] REGION_LIMIT_RESET = 16'h0502;
   localparam bit [15:0] REGION_LIMIT_BITS = 16'h1F1F;
@@ -122,6 +124,10 @@
                      $signed(word[9:4]), word[3:2], word[1:0]);
   endfunction
 
+  function automatic bit [1:0] stub_class(bit [31:0] word);
+    return word[3:2];
+  endfunction
+
   // Small generator with a fixed sequence, so that every simulator sees the same stimulus
   class model_random;
     bit [63:0] state;
@@ -159,6 +165,7 @@
     bit [4:0] region_offset [REGIONS];
     bit [15:0] region_limit [REGIONS];
     bit [1:0] vote_threshold;
+    bit [1:0] stub_filter;
 
     function new();
       reset();
@@ -174,6 +181,7 @@
         region_limit[r] = REGION_LIMIT_RESET;
       end
       vote_threshold = 2'd1;
+      stub_filter = 2'd0;
     endfunction
 
     function void write(bit [7:0] address, bit [15:0] data);
@@ -187,6 +195,8 @@
         region_limit[address[2:0]] = data & REGION_LIMIT_BITS;
       else if (address == ADDRESS_VOTE_THRESHOLD)
         vote_threshold = data[1:0];
+      else if (address == ADDRESS_STUB_FILTER)
+        stub_filter = data[1:0];
     endfunction
 
     // Counters are kept by the scoreboard, which knows when they count
@@ -201,6 +211,8 @@
         return region_limit[address[2:0]];
       if (address == ADDRESS_VOTE_THRESHOLD)
         return {14'd0, vote_threshold};
+      if (address == ADDRESS_STUB_FILTER)
+        return {14'd0, stub_filter};
       return 16'h0000;
     endfunction
 
@@ -316,6 +328,8 @@
     int truncated;
     int over_cap;
     bit [31:0] stubs [$];
+    bit [1:0] stub_filter;
+    bit [31:0] filtered [$];
 
     bit [7:0] address;
     bit [15:0] data;
@@ -482,8 +496,23 @@
           end
         end
       end
-      if (record.admission != ADMIT_NO)
+      if (record.admission != ADMIT_NO) begin
         find_stubs(bottom, top, settings, record.tag, record.stubs, record.over_cap);
+        apply_filter(record);
+      end
+    endfunction
+
+    // The filter takes the six stubs left by the cap, with the setting of the crossing's own slot
+    function void apply_filter(slot_record record);
+      bit [31:0] kept [$];
+      record.stub_filter = settings.stub_filter;
+      foreach (record.stubs[i]) begin
+        if (stub_class(record.stubs[i]) < record.stub_filter)
+          record.filtered.push_back(record.stubs[i]);
+        else
+          kept.push_back(record.stubs[i]);
+      end
+      record.stubs = kept;
     endfunction
 
     function void write(slot_record record);
diff -ruN pa/tb/stub_scoreboard.sv pb/tb/stub_scoreboard.sv
--- a/tb/stub_scoreboard.sv
+++ b/tb/stub_scoreboard.sv
@@ -429,6 +429,12 @@
       events.push_back(entry);
     endfunction
 
+    // End of one test of a chained run, before the resets that start the next: what has not arrived by now never
+    // will, and must not be swept away as expired by those resets
+    function void close_segment();
+      sweep(SWEEP_ALL, 0, ITEM_MISSING);
+    endfunction
+
     // End of the run: what never arrived, and every counter read against the events around it
     function void finish();
       counter_event events [$];
@@ -487,9 +493,12 @@
           push_event(events, COUNTER_TRUNCATED, record, record.truncated, record.judge_cycle, receiver_end, 1);
           if (state != 1)
             push_event(events, COUNTER_LOST, record, 1, record.judge_cycle, receiver_end, state == 0);
-          if (state != 0)
+          if (state != 0) begin
             push_event(events, COUNTER_OVER_CAP, record, record.over_cap, record.judge_cycle, partition_end,
                        state == 1);
+            push_event(events, COUNTER_FILTERED, record, record.filtered.size(), record.judge_cycle, partition_end,
+                       state == 1);
+          end
         end
       end
 

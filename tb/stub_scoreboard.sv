// Port scoreboard and counter accounting for the stub finder testbench

package stub_scoreboard_pkg;

  import stub_finder_pkg::TOP_SLOTS;
  import stub_model_pkg::*;

  // The specification's latency limit, first word to the last FIFO write
  localparam int LATENCY_LIMIT = 40;

  // Cycles from a slot's third word until its counters have counted and its packet has executed,
  // an allowance for a short pipeline
  localparam int RECEIVER_SLACK = 6;

  // Core cycles for a link reset to reach the FIFO write side, and for its release to return
  localparam int LINK_ASSERT_SLACK = 4;
  localparam int LINK_RELEASE_SLACK = 16;

  // A reply older than this at the moment port 0 loads a stub must have gone first
  localparam int REPLY_PRIORITY_CYCLES = 20;

  localparam int QUEUE_STUBS0 = 0;
  localparam int QUEUE_STUBS1 = 1;
  localparam int QUEUE_REPLIES = 2;

  int error_count;
  int error_print_limit = 40;

  function automatic void bench_error(string text);
    error_count++;
    if (error_count <= error_print_limit)
      $display("BENCH ERROR %s", text);
    if (error_count == error_print_limit)
      $display("BENCH ERROR (further errors are counted, not printed)");
  endfunction

  function automatic string slot_list(longint slots [$]);
    string text = "";
    foreach (slots[i])
      text = {text, i > 0 ? " " : "", slots[i] == 64'h7FFF_FFFF_FFFF_FFFF ? "none" : $sformatf("%0d", slots[i])};
    return text;
  endfunction

  typedef enum int {
    ITEM_PENDING,
    ITEM_OBSERVED,
    ITEM_MISSING,
    ITEM_EXPIRED
  } item_state_e;

  // Which pending words a reset or the end of a run takes away
  typedef enum int {
    SWEEP_OLDER_EPOCH,
    SWEEP_WRITTEN_BEFORE,
    SWEEP_ALL
  } sweep_e;

  // Fate of a missing word for the drop counters
  typedef enum int {
    DROP_NONE,
    DROP_CERTAIN,
    DROP_POSSIBLE
  } drop_e;

  class port_item;
    slot_record record;
    bit [31:0] word;
    bit reply;
    int queue;
    int index;
    item_state_e state;
    real appear_time;
    longint appear_cycle;
    bit [15:0] observed_data;
    bit certain;
    bit reported;
    bit drop_allowed;
    longint write_earliest;
    longint write_latest;

    function string describe();
      return $sformatf("%s of %s", stub_text(word), record.describe());
    endfunction
  endclass

  // Queues are reached through a handle, never through an indexed array of queues, which one
  // simulator mishandles on push_back
  class item_queue;
    port_item entries [$];
    int gaps [$];
    int observed;
  endclass

  class link_reset_window;
    longint assert_cycle;
    longint release_cycle;
  endclass

  class counter_event;
    int counter;
    int epoch;
    int amount;
    longint earliest;
    longint latest;
    bit certain;
  endclass

  class scoreboard;
    stub_finder_model model;
    item_queue pending [3];
    port_item items [$];
    slot_record records [$];
    link_reset_window link_resets [$];
    bit link_held;
    bit trace;
    int priority_checks;
    bit allow_stub_drops [2];
    bit allow_reply_drops;
    longint admission_low [int];
    longint admission_high [int];
    bit admission_unresolved [int];

    function new(stub_finder_model model);
      this.model = model;
      for (int q = 0; q < 3; q++)
        pending[q] = new();
    endfunction

    function item_queue queue_of(int queue);
      return pending[queue];
    endfunction

    function int pending_count();
      int count = 0;
      for (int q = 0; q < 3; q++) begin
        item_queue target = queue_of(q);
        count += target.entries.size();
      end
      return count;
    endfunction

    function int observed_count(int queue);
      item_queue target = queue_of(queue);
      return target.observed;
    endfunction

    function int first_gap_after(int queue, int mark);
      item_queue target = queue_of(queue);
      foreach (target.gaps[g])
        if (target.gaps[g] >= mark)
          return target.gaps[g];
      return -1;
    endfunction

    function void sweep(sweep_e mode, longint value, item_state_e state);
      for (int q = 0; q < 3; q++) begin
        item_queue target = queue_of(q);
        port_item kept [$];
        foreach (target.entries[i]) begin
          port_item item = target.entries[i];
          bit remove = mode == SWEEP_ALL || (mode == SWEEP_OLDER_EPOCH && item.record.epoch < value) ||
                       (mode == SWEEP_WRITTEN_BEFORE && item.write_latest < value);
          if (remove)
            item.state = state;
          else
            kept.push_back(item);
        end
        target.entries = kept;
      end
    endfunction

    // Words that the model expects from a judged slot
    function void add_record(slot_record record, longint now_cycle);
      records.push_back(record);
      if (record.kind == SLOT_CLUSTERS) begin
        foreach (record.stubs[i]) begin
          port_item item = new();
          item.record = record;
          item.word = record.stubs[i];
          item.queue = int'(record.tag[0]);
          item.index = i;
          item.write_earliest = record.judge_cycle;
          item.write_latest = record.first_cycle + LATENCY_LIMIT;
          add_item(item);
        end
      end else if (record.kind == SLOT_READ) begin
        port_item item = new();
        item.record = record;
        item.word = record.reply;
        item.reply = 1;
        item.queue = QUEUE_REPLIES;
        item.write_earliest = record.judge_cycle;
        item.write_latest = record.judge_cycle + RECEIVER_SLACK;
        item.certain = queue_of(QUEUE_REPLIES).entries.size() < 7 && !link_held && !recent_link_reset(now_cycle);
        add_item(item);
      end
    endfunction

    function void add_item(port_item item);
      item_queue target = queue_of(item.queue);
      item.state = ITEM_PENDING;
      item.drop_allowed = item.reply ? allow_reply_drops : allow_stub_drops[item.queue];
      items.push_back(item);
      target.entries.push_back(item);
    endfunction

    function bit recent_link_reset(longint now_cycle);
      foreach (link_resets[i])
        if (link_resets[i].release_cycle + 200 > now_cycle)
          return 1;
      return 0;
    endfunction

    function bit word_matches(port_item item, bit [31:0] word);
      if (item.reply && item.record.counter_access)
        return word[31:16] == item.word[31:16];
      return word == item.word;
    endfunction

    // A word taken at a port. Earlier expected words that it passes over are missing.
    function port_item observe(int port, bit [31:0] word, real appear_time, longint appear_cycle);
      item_queue target = queue_of(word[31] ? QUEUE_REPLIES : port);
      int found = -1;
      port_item item;
      if (word[31] && port != 0) begin
        bench_error($sformatf("port %0d sent a reply word %08h", port, word));
        return null;
      end
      foreach (target.entries[i]) begin
        if (word_matches(target.entries[i], word)) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        string head = target.entries.size() > 0 ? target.entries[0].describe() : "nothing";
        bench_error($sformatf("port %0d sent unexpected %s (%08h), next expected %s", port, stub_text(word),
                              word, head));
        return null;
      end
      if (found > 0)
        target.gaps.push_back(target.observed);
      for (int i = 0; i < found; i++) begin
        target.entries[i].state = ITEM_MISSING;
        if (trace)
          $display("TRACE cycle %0d port %0d passed over %s", appear_cycle, port, target.entries[i].describe());
      end
      if (trace)
        $display("TRACE cycle %0d port %0d took %s", appear_cycle, port, target.entries[found].describe());
      item = target.entries[found];
      for (int i = 0; i <= found; i++)
        void'(target.entries.pop_front());
      item.state = ITEM_OBSERVED;
      item.appear_time = appear_time;
      item.appear_cycle = appear_cycle;
      item.observed_data = word[15:0];
      target.observed++;
      return item;
    endfunction

    // A core reset empties everything in flight
    function void expire_epoch(int epoch);
      sweep(SWEEP_OLDER_EPOCH, longint'(epoch), ITEM_EXPIRED);
    endfunction

    // A link reset empties the FIFOs and the reply queue: words written before it can't leave later
    function void link_reset_assert(longint cycle);
      link_reset_window window = new();
      window.assert_cycle = cycle;
      window.release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      link_resets.push_back(window);
      link_held = 1;
      sweep(SWEEP_WRITTEN_BEFORE, cycle, ITEM_EXPIRED);
    endfunction

    // Nothing that reached the write side before the release can leave after it
    function void link_reset_release(longint cycle);
      if (link_resets.size() > 0)
        link_resets[$].release_cycle = cycle;
      link_held = 0;
      sweep(SWEEP_WRITTEN_BEFORE, cycle, ITEM_MISSING);
    endfunction

    // Words long overdue on a port that may not drop are reported at once
    function void check_overdue(longint now_cycle, int age);
      for (int q = 0; q < 3; q++) begin
        item_queue target = queue_of(q);
        port_item kept [$];
        foreach (target.entries[i]) begin
          port_item item = target.entries[i];
          if (!item.drop_allowed && item.write_latest + age < now_cycle &&
              link_overlap(item.write_earliest, item.write_latest) == 0) begin
            bench_error($sformatf("never received %s by cycle %0d", item.describe(), now_cycle));
            item.state = ITEM_MISSING;
            item.reported = 1;
          end else begin
            kept.push_back(item);
          end
        end
        target.entries = kept;
      end
    endfunction

    // Place of a write window against the link resets: 0 clear of them, 1 certainly held, 2 either
    function int link_overlap(longint earliest, longint latest);
      int result = 0;
      foreach (link_resets[i]) begin
        longint held_from = link_resets[i].assert_cycle + LINK_ASSERT_SLACK;
        longint held_to = link_resets[i].release_cycle;
        if (latest < link_resets[i].assert_cycle)
          continue;
        if (earliest > link_resets[i].release_cycle + LINK_RELEASE_SLACK)
          continue;
        if (earliest > held_from && latest < held_to) begin
          if (result == 0)
            result = 1;
        end else begin
          result = 2;
        end
      end
      return result;
    endfunction

    // Reply to a waiting read must leave before the next stub that port 0 loads
    function void check_reply_priority(longint appear_cycle, bit [31:0] word);
      item_queue target = queue_of(QUEUE_REPLIES);
      if (target.entries.size() == 0)
        return;
      if (!target.entries[0].certain)
        return;
      foreach (link_resets[i])
        if (link_resets[i].assert_cycle <= appear_cycle &&
            link_resets[i].release_cycle + LINK_RELEASE_SLACK >= target.entries[0].record.judge_cycle)
          return;
      priority_checks++;
      if (target.entries[0].record.judge_cycle + REPLY_PRIORITY_CYCLES < appear_cycle)
        bench_error($sformatf("port 0 loaded %s at cycle %0d ahead of the waiting %s", stub_text(word),
                              appear_cycle, target.entries[0].describe()));
    endfunction

    // Admission after each core reset: 1 admitted, 0 lost, -1 not decided by the observations
    function int admitted(slot_record record);
      if (record.admission == ADMIT_YES)
        return 1;
      if (record.admission == ADMIT_NO)
        return 0;
      if (admission_unresolved[record.epoch])
        return -1;
      if (record.number >= admission_high[record.epoch])
        return 1;
      if (record.number < admission_low[record.epoch])
        return 0;
      return -1;
    endfunction

    function void resolve_admission();
      int epochs [int];
      foreach (records[r])
        if (records[r].admission == ADMIT_MAYBE)
          epochs[records[r].epoch] = 1;
      foreach (epochs[epoch]) begin
        longint candidates [$];
        longint consistent [$];
        bit closed = 0;
        foreach (records[r]) begin
          if (records[r].epoch == epoch && records[r].admission_candidate)
            candidates.push_back(records[r].number);
          if (records[r].epoch == epoch && records[r].admission_last_candidate)
            closed = 1;
        end
        if (!closed)
          candidates.push_back(64'h7FFF_FFFF_FFFF_FFFF);
        foreach (candidates[c]) begin
          bit ok = 1;
          foreach (items[i]) begin
            slot_record record = items[i].record;
            if (record.epoch != epoch || record.admission != ADMIT_MAYBE || items[i].reply)
              continue;
            if (record.number < candidates[c] && items[i].state == ITEM_OBSERVED)
              ok = 0;
            if (record.number >= candidates[c] && items[i].state == ITEM_MISSING && !items[i].drop_allowed)
              ok = 0;
          end
          if (ok)
            consistent.push_back(candidates[c]);
        end
        if (consistent.size() == 0) begin
          bench_error($sformatf("after core reset %0d the admitted crossings fit no first admitted slot (candidates %s)",
                                epoch, slot_list(candidates)));
          admission_unresolved[epoch] = 1;
        end else begin
          admission_unresolved[epoch] = 0;
          admission_low[epoch] = consistent[0];
          admission_high[epoch] = consistent[$];
          $display("NOTE after core reset %0d the first admitted slot is %s (candidates %s)", epoch,
                   slot_list(consistent), slot_list(candidates));
        end
      end
    endfunction

    // Whether a missing word should have been counted as a drop
    function drop_e missing_fate(port_item item);
      int overlap = link_overlap(item.write_earliest, item.write_latest);
      if (!item.reply) begin
        int state = admitted(item.record);
        if (state == 0)
          return DROP_NONE;
        if (state < 0)
          return DROP_POSSIBLE;
      end
      if (overlap == 2)
        return DROP_POSSIBLE;
      return DROP_CERTAIN;
    endfunction

    function void push_event(ref counter_event events [$], input int counter, input slot_record record,
                             input int amount, input longint earliest, input longint latest,
                             input bit certain);
      counter_event entry;
      if (amount == 0)
        return;
      entry = new();
      entry.counter = counter;
      entry.epoch = record.epoch;
      entry.amount = amount;
      entry.earliest = earliest;
      entry.latest = latest;
      entry.certain = certain;
      events.push_back(entry);
    endfunction

    // End of one test of a chained run, before the resets that start the next: what has not arrived by now never
    // will, and must not be swept away as expired by those resets
    function void close_segment();
      sweep(SWEEP_ALL, 0, ITEM_MISSING);
    endfunction

    // End of the run: what never arrived, and every counter read against the events around it
    function void finish();
      counter_event events [$];
      int missing [3];
      int dropped_certain [3];
      int dropped_possible [3];

      sweep(SWEEP_ALL, 0, ITEM_MISSING);
      resolve_admission();

      // Words seen or lost
      foreach (items[i]) begin
        port_item item = items[i];
        int overlap = link_overlap(item.write_earliest, item.write_latest);
        if (item.state == ITEM_OBSERVED && overlap == 1)
          bench_error($sformatf("port sent %s although it reached the port while the link side was held",
                                item.describe()));
        if (item.state == ITEM_OBSERVED && !item.reply && admitted(item.record) == 0)
          bench_error($sformatf("port sent %s of a crossing that was not admitted", item.describe()));
        if (item.state != ITEM_MISSING)
          continue;
        case (missing_fate(item))
          DROP_CERTAIN: begin
            missing[item.queue]++;
            dropped_certain[item.queue]++;
            if (overlap == 0 && !item.reported && !item.drop_allowed)
              bench_error($sformatf("never received %s", item.describe()));
            push_event(events, item.reply ? COUNTER_OVERRUN : COUNTER_FIFO0_DROP + item.queue, item.record, 1,
                       item.write_earliest, item.write_latest + RECEIVER_SLACK, 1);
          end
          DROP_POSSIBLE: begin
            dropped_possible[item.queue]++;
            push_event(events, item.reply ? COUNTER_OVERRUN : COUNTER_FIFO0_DROP + item.queue, item.record, 1,
                       item.write_earliest, item.write_latest + RECEIVER_SLACK, 0);
          end
          default: ;
        endcase
      end
      $display("NOTE %0d stubs loaded on port 0 while a reply was pending", priority_checks);
      for (int q = 0; q < 3; q++)
        $display("NOTE %s: %0d expected, %0d received, %0d dropped, %0d possibly dropped",
                 q == QUEUE_REPLIES ? "replies" : $sformatf("port %0d stubs", q), expected_count(q),
                 observed_count(q), dropped_certain[q], dropped_possible[q]);

      // Events at the receiver and the partitions
      foreach (records[r]) begin
        slot_record record = records[r];
        longint receiver_end = record.judge_cycle + RECEIVER_SLACK;
        longint partition_end = record.first_cycle + LATENCY_LIMIT + RECEIVER_SLACK;
        if (record.kind == SLOT_VOIDED) begin
          push_event(events, COUNTER_FRAMING, record, record.framing_errors, record.judge_cycle, receiver_end, 1);
          push_event(events, COUNTER_VOIDED, record, 1, record.judge_cycle, receiver_end, 1);
        end
        if (record.kind == SLOT_CLUSTERS) begin
          int state = admitted(record);
          push_event(events, COUNTER_TRUNCATED, record, record.truncated, record.judge_cycle, receiver_end, 1);
          if (state != 1)
            push_event(events, COUNTER_LOST, record, 1, record.judge_cycle, receiver_end, state == 0);
          if (state != 0) begin
            push_event(events, COUNTER_OVER_CAP, record, record.over_cap, record.judge_cycle, partition_end,
                       state == 1);
            push_event(events, COUNTER_FILTERED, record, record.filtered.size(), record.judge_cycle, partition_end,
                       state == 1);
          end
        end
      end

      // Counter reads
      foreach (items[i]) begin
        if (items[i].reply && items[i].record.counter_access && items[i].state == ITEM_OBSERVED)
          check_counter_read(items[i], events);
      end
    endfunction

    // Words expected at a port, leaving out those of crossings that were not admitted
    function int expected_count(int queue);
      int count = 0;
      foreach (items[i])
        if (items[i].queue == queue && items[i].state != ITEM_EXPIRED && (items[i].reply || admitted(items[i].record) != 0))
          count++;
      return count;
    endfunction

    function void check_counter_read(port_item item, const ref counter_event events [$]);
      slot_record read = item.record;
      int counter = int'(read.address - ADDRESS_COUNTERS);
      slot_record clear = null;
      longint low = 0;
      longint high = 0;
      longint read_from = read.judge_cycle;
      longint read_to = read.judge_cycle + RECEIVER_SLACK;
      foreach (records[r]) begin
        slot_record record = records[r];
        if (record.epoch == read.epoch && record.number < read.number && record.kind == SLOT_WRITE &&
            clears_counter(record.address, read.address))
          clear = record;
      end
      foreach (events[e]) begin
        counter_event entry = events[e];
        bit after_clear_surely = clear == null || entry.earliest > clear.judge_cycle + RECEIVER_SLACK;
        bit after_clear_maybe = clear == null || entry.latest >= clear.judge_cycle;
        if (entry.counter != counter || entry.epoch != read.epoch)
          continue;
        if (entry.certain && after_clear_surely && entry.latest < read_from)
          low += entry.amount;
        if (after_clear_maybe && entry.earliest <= read_to)
          high += entry.amount;
      end
      if (low > 16'hFFFF)
        low = 16'hFFFF;
      if (high > 16'hFFFF)
        high = 16'hFFFF;
      if (trace)
        $display("TRACE counter %02h read in %s: %0d, expected %0d to %0d", read.address, read.describe(),
                 item.observed_data, low, high);
      if (item.observed_data < low || item.observed_data > high)
        bench_error($sformatf("read of counter %02h in %s returned %0d, expected %0d to %0d", read.address,
                              read.describe(), item.observed_data, low, high));
    endfunction
  endclass

endpackage

`timescale 1ns / 1ps

// Self-checking top-level testbench of the stub finder

module stub_finder_tb;

  import stub_finder_pkg::TOP_SLOTS;
  import stub_model_pkg::*;
  import stub_scoreboard_pkg::*;

  localparam real CORE_PERIOD_NS = 8.3167;
  localparam real LINK_PERIOD_NS = 12.475;

  // A stub written into an empty FIFO reaches its port no earlier than this many link periods later
  localparam int FIFO_TO_PORT_LINK_PERIODS = 5;
  localparam int LATENCY_LIMIT_CYCLES = 40;
  localparam real WATCHDOG_NS = 2_000_000.0;

  // Testbench marks carried with the words into the model's records
  localparam int LABEL_NONE = 0;
  localparam int LABEL_LATENCY = 1;
  localparam int LABEL_SUSTAINED = 2;
  localparam int LABEL_WINDOW_OPEN = 3;
  localparam int LABEL_WINDOW_CLOSE = 4;
  localparam int LABEL_REVIEW_CASE = 5;
  localparam int LABEL_REVIEW_READ = 6;
  localparam int LABEL_TRIGGER = 100;
  localparam int LABEL_FILTER_SETTING = 1000;
  localparam int LABEL_FILTER_CHECK = 1100;
  localparam int LABEL_FILTER_WRITE = 1200;
  localparam int LABEL_FILTER_PHASE = 1300;
  localparam int LABEL_FILTER_READ = 1400;
  localparam int LABEL_FILTER_LATENCY = 1500;

  localparam int SUSTAINED_SLOTS = 1100;

  typedef logic [2:0][63:0] slot_t;

  typedef struct packed {
    logic [63:0] word;
    logic reset_n;
    logic [15:0] label;
  } drive_entry_t;

  // Design ports
  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_link_n = 1'b1;
  logic [63:0] cluster_in = '0;
  logic [31:0] stub0_data;
  logic stub0_valid;
  logic stub0_ready = 1'b0;
  logic [31:0] stub1_data;
  logic stub1_valid;
  logic stub1_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  stub_finder dut (
    .clk_core(clk_core),
    .clk_link(clk_link),
    .rst_core_n(rst_core_n),
    .rst_link_n(rst_link_n),
    .cluster_in(cluster_in),
    .stub0_data(stub0_data),
    .stub0_valid(stub0_valid),
    .stub0_ready(stub0_ready),
    .stub1_data(stub1_data),
    .stub1_valid(stub1_valid),
    .stub1_ready(stub1_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "workload";
  string test_names [$];
  string current_test;
  int test_epochs [$];
  int seed = 1;
  real core_period_ns = CORE_PERIOD_NS;
  stub_finder_model model;
  scoreboard board;
  model_random stimulus;
  model_random noise;
  model_random link_random;

  // Core side: one entry per core cycle, its word sampled at the next edge and its reset level
  // applied at the falling edge in between
  drive_entry_t drive_queue [$];
  logic drive_reset_n = 1'b0;
  logic [15:0] drive_label = '0;
  bit idle_noise;
  longint core_cycle;
  int release_count;
  longint label_judged [int];

  // Link side
  int ready_percent [2] = '{100, 100};
  longint link_cycle;
  real last_link_rise = -1.0;
  real last_core_rise = -1.0;
  int core_held_edges;
  int core_released_edges = 99;
  int link_release_edges = 99;
  bit reset_seen;
  bit checks_on;
  logic previous_valid [2];
  logic previous_ready [2];
  logic [31:0] previous_data [2];
  real change_time [2];
  longint change_cycle [2];
  real take_time [2];
  longint take_cycle [2];
  longint last_transfer_cycle;
  int last_tag [2] = '{-1, -1};
  slot_record last_record [2];
  int expiry_epochs [$];
  longint expiry_link_cycles [$];
  bit window_open;
  int window_edges;
  int window_idle_edges [2];
  bit link_lock_requested;
  longint trace_from = 0;
  longint trace_to = 64'h7FFF_FFFF_FFFF_FFFF;

  // Clocks and run settings

  initial begin
    real link_phase_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    split_tests(test_name);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    stimulus = new(seed);
    noise = new(seed * 7 + 3);
    link_random = new(seed * 13 + 5);
    model = new();
    board = new(model);
    board.trace = $test$plusargs("trace");
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    link_phase_ns = real'(link_random.range(0, 999)) * LINK_PERIOD_NS / 1000.0;
    $display("NOTE test %s seed %0d core period %.4f ns link period %.3f ns link phase %.3f ns", test_name, seed,
             core_period_ns, LINK_PERIOD_NS, link_phase_ns);
    fork
      // Both resets fall 1 ns in, before any clock edge, so that a flip-flop that starts in an arbitrary state sees
      // the edge of its asynchronous reset instead of waiting for a clock edge to notice a level
      begin
        #1;
        rst_core_n = 1'b0;
        rst_link_n = 1'b0;
      end
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(link_phase_ns);
        forever begin
          #(LINK_PERIOD_NS / 2.0) clk_link = ~clk_link;
          // A phase lock stretches this low phase, so no link period is ever shorter than its own
          if (!clk_link && link_lock_requested) begin
            @(posedge clk_core);
            #(core_period_ns / 2.0);
            link_lock_requested = 0;
          end
        end
      end
      begin
        #(WATCHDOG_NS * test_names.size());
        bench_error($sformatf("watchdog: test %s still running at %0.0f ns", current_test, $realtime));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    run_test();
  end

  // A run may chain several tests, separated by commas, which keeps the sign-off run count down
  function automatic void split_tests(string text);
    int start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        test_names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Core side driver

  function automatic logic [63:0] idle_word();
    logic [63:0] word = '0;
    if (idle_noise) begin
      word = noise.next();
      word[60] = 1'b0;
    end
    return word;
  endfunction

  always @(posedge clk_core) begin
    drive_entry_t entry;
    if (drive_queue.size() == 0)
      for (int i = 0; i < 3; i++)
        drive_queue.push_back('{word: idle_word(), reset_n: drive_reset_n, label: 16'd0});
    entry = drive_queue.pop_front();
    cluster_in <= entry.word;
    drive_label <= entry.label;
    drive_reset_n <= entry.reset_n;
  end

  // Keep the stream's level off rst_core_n while a timed core reset drives it, or the next falling core edge would
  // end the pulse
  bit core_reset_timed;

  always @(negedge clk_core)
    if (!core_reset_timed)
      rst_core_n = drive_reset_n;

  // Model feed: the core logic runs from the second edge after the reset rises
  always @(posedge clk_core) begin
    core_cycle++;
    last_core_rise = $realtime;
    if (model != null) begin
      if (!rst_core_n)
        release_count = 0;
      else if (release_count < 3)
        release_count++;
      if (rst_core_n && release_count == 2)
        model.release_core(core_cycle);
      if (rst_core_n && release_count == 3) begin
        model.sample(core_cycle, $realtime, cluster_in, int'(drive_label));
        while (model.records.size() > 0) begin
          slot_record record;
          record = model.records.pop_front();
          board.add_record(record, core_cycle);
          if (record.label != LABEL_NONE)
            label_judged[record.label] = core_cycle;
          if (record.label == LABEL_WINDOW_OPEN)
            window_open = 1;
          if (record.label == LABEL_WINDOW_CLOSE)
            window_open = 0;
        end
      end
    end
  end

  // Restart the release count here as well, since a short pulse may fall between two core edges and none samples it
  always @(negedge rst_core_n) begin
    reset_seen = 1;
    core_released_edges = 0;
    release_count = 0;
    if (model != null) begin
      $display("NOTE core reset asserted at core cycle %0d", core_cycle);
      model.core_reset();
      expiry_epochs.push_back(model.epoch);
      expiry_link_cycles.push_back(link_cycle + 3);
    end
  end

  // Link side: ready, port checks and transfers

  always @(negedge rst_link_n) begin
    reset_seen = 1;
    if (board != null) begin
      board.link_reset_assert(core_cycle);
      $display("NOTE link reset asserted at core cycle %0d", core_cycle);
    end
  end

  always @(posedge rst_link_n) begin
    link_release_edges = 0;
    if (board != null) begin
      board.link_reset_release(core_cycle);
      $display("NOTE link reset released at core cycle %0d", core_cycle);
    end
  end

  always @(negedge clk_link) begin
    while (expiry_epochs.size() > 0 && expiry_link_cycles[0] <= link_cycle) begin
      board.expire_epoch(expiry_epochs[0]);
      last_tag = '{-1, -1};
      void'(expiry_epochs.pop_front());
      void'(expiry_link_cycles.pop_front());
    end
  end

  always @(posedge clk_link) begin
    logic valid [2];
    logic ready [2];
    logic [31:0] data [2];
    bit exempt;
    link_cycle++;
    last_link_rise = $realtime;
    valid[0] = stub0_valid;
    valid[1] = stub1_valid;
    ready[0] = stub0_ready;
    ready[1] = stub1_ready;
    data[0] = stub0_data;
    data[1] = stub1_data;
    if (!rst_core_n) begin
      core_held_edges++;
      core_released_edges = 0;
    end else begin
      core_held_edges = 0;
      if (core_released_edges < 99)
        core_released_edges++;
    end
    if (rst_link_n && link_release_edges < 99)
      link_release_edges++;
    // The core reset reaches the ports through a link-domain synchronizer, so it may clear them a
    // few link edges after a short pulse has already ended
    exempt = reset_seen || !rst_core_n || !rst_link_n || core_released_edges < 4;
    reset_seen = 0;
    if (board != null && board.trace && core_cycle >= trace_from && core_cycle <= trace_to)
      $display("TRACE cycle %0d link %0d: port 0 valid %b ready %b data %08h, port 1 valid %b ready %b data %08h",
               core_cycle, link_cycle, valid[0], ready[0], data[0], valid[1], ready[1], data[1]);
    if (checks_on) begin
      if (window_open)
        window_edges++;
      for (int p = 0; p < 2; p++)
        check_port(p, valid[p], ready[p], data[p], exempt);
    end
    for (int p = 0; p < 2; p++) begin
      previous_valid[p] = valid[p];
      previous_ready[p] = ready[p];
      previous_data[p] = data[p];
    end
    if (link_random != null) begin
      stub0_ready <= link_random.chance(ready_percent[0]);
      stub1_ready <= link_random.chance(ready_percent[1]);
    end
  end

  function automatic void check_port(int p, logic valid, logic ready, logic [31:0] data, bit exempt);
    if ($isunknown(valid) || (valid === 1'b1 && $isunknown(data)))
      bench_error($sformatf("port %0d valid or data unknown at link cycle %0d", p, link_cycle));
    if (!rst_link_n && valid === 1'b1)
      bench_error($sformatf("port %0d valid during the link reset at link cycle %0d", p, link_cycle));
    if (core_held_edges >= 4 && valid === 1'b1)
      bench_error($sformatf("port %0d valid while the core is held in reset at link cycle %0d", p, link_cycle));
    if (link_release_edges >= 1 && link_release_edges <= 3 && valid === 1'b1)
      bench_error($sformatf("port %0d valid %0d link edges after the link reset rose", p, link_release_edges));
    if (previous_valid[p] === 1'b1 && previous_ready[p] !== 1'b1 && !exempt) begin
      if (valid !== 1'b1)
        bench_error($sformatf("port %0d dropped valid before its word %08h was taken, link cycle %0d", p,
                              previous_data[p], link_cycle));
      else if (data !== previous_data[p])
        bench_error($sformatf("port %0d changed its waiting word %08h to %08h, link cycle %0d", p,
                              previous_data[p], data, link_cycle));
    end
    if (valid === 1'b1 && ready === 1'b1)
      take(p, data);
    else if (window_open && valid !== 1'b1)
      window_idle_edges[p]++;
  endfunction

  function automatic void take(int p, logic [31:0] data);
    real appear_time = change_time[p] > take_time[p] ? change_time[p] : take_time[p];
    longint appear_cycle = change_time[p] > take_time[p] ? change_cycle[p] : take_cycle[p];
    port_item item;
    if (p == 0 && !data[31])
      board.check_reply_priority(appear_cycle, data);
    item = board.observe(p, data, appear_time, appear_cycle);
    if (!data[31])
      check_order(p, data, item);
    take_time[p] = $realtime;
    take_cycle[p] = core_cycle;
    last_transfer_cycle = core_cycle;
  endfunction

  // Each port in crossing order, and a tag never shared by two crossings
  function automatic void check_order(int p, logic [31:0] data, port_item item);
    int tag = int'(stub_tag(data));
    if (tag % 2 != p)
      bench_error($sformatf("port %0d sent %s, whose tag belongs to the other port", p, stub_text(data)));
    if (last_tag[p] >= 0 && tag != last_tag[p] && (tag - last_tag[p] + TAG_MODULO) % TAG_MODULO >= TAG_MODULO / 2)
      bench_error($sformatf("port %0d sent tag %0d after tag %0d", p, tag, last_tag[p]));
    if (item != null && last_record[p] != null && tag == last_tag[p] && item.record != last_record[p])
      bench_error($sformatf("port %0d sent tag %0d for two crossings (%s and %s)", p, tag,
                            last_record[p].describe(), item.record.describe()));
    last_tag[p] = tag;
    if (item != null)
      last_record[p] = item.record;
  endfunction

  // Outputs may change only at a link edge, or when the link reset clears them
  function automatic void port_changed(int p);
    change_time[p] = $realtime;
    change_cycle[p] = core_cycle;
    if (checks_on && rst_link_n === 1'b1 && $realtime != last_link_rise)
      bench_error($sformatf("port %0d valid or data changed at %.3f ns, between link edges (last edge %.3f ns)", p,
                            $realtime, last_link_rise));
  endfunction

  always @(stub0_valid or stub0_data)
    port_changed(0);

  always @(stub1_valid or stub1_data)
    port_changed(1);

  // Stimulus

  function automatic int clamp_position(int position);
    return position < 0 ? 0 : position >= POSITIONS ? POSITIONS - 1 : position;
  endfunction

  function automatic bit [11:0] cluster(int position, int width = 0);
    if (width == 0)
      width = stimulus.range(1, 7);
    return {9'(clamp_position(position)), 3'(width)};
  endfunction

  // Empty fields carry a random position, which must be ignored
  function automatic bit [11:0] empty_field();
    return {9'(stimulus.range(0, POSITIONS - 1)), 3'd0};
  endfunction

  function automatic bit [11:0] field_at(bit [11:0] fields [$], int index);
    return index < fields.size() ? fields[index] : empty_field();
  endfunction

  function automatic slot_t fields_slot(bit [11:0] bottom [$], bit [11:0] top [$]);
    slot_t slot;
    for (int w = 0; w < 3; w++) begin
      logic [63:0] word = '0;
      word[63:62] = w == 0 ? PACKET_CLUSTERS : 2'(stimulus.range(0, 3));
      word[61] = w == 0;
      word[60] = 1'b1;
      word[59:48] = field_at(bottom, 2 * w);
      word[47:36] = field_at(bottom, 2 * w + 1);
      word[35:24] = field_at(top, 3 * w);
      word[23:12] = field_at(top, 3 * w + 1);
      word[11:0] = field_at(top, 3 * w + 2);
      slot[w] = word;
    end
    return slot;
  endfunction

  // Clusters spread over random fields of the slot
  function automatic slot_t crossing(int bottom [$], int top [$]);
    bit [11:0] bottom_fields [$];
    bit [11:0] top_fields [$];
    for (int i = 0; i < 6; i++)
      bottom_fields.push_back(empty_field());
    for (int i = 0; i < 9; i++)
      top_fields.push_back(empty_field());
    foreach (bottom[i])
      place(bottom_fields, cluster(bottom[i]), 6);
    if (top.size() <= TOP_SLOTS) begin
      foreach (top[i])
        place(top_fields, cluster(top[i]), 9);
    end else begin
      foreach (top[i])
        if (i < 9)
          top_fields[i] = cluster(top[i]);
    end
    return fields_slot(bottom_fields, top_fields);
  endfunction

  function automatic void place(ref bit [11:0] fields [$], input bit [11:0] field, input int count);
    int start = stimulus.range(0, count - 1);
    for (int k = 0; k < count; k++) begin
      int index = (start + k) % count;
      if (fields[index][2:0] == 3'd0) begin
        fields[index] = field;
        return;
      end
    end
  endfunction

  function automatic slot_t random_crossing(int bottoms, int tops, int spread);
    int bottom [$];
    int top [$];
    int center = stimulus.range(0, POSITIONS - 1);
    for (int i = 0; i < bottoms; i++)
      bottom.push_back(clamp_position(center + stimulus.range(-spread, spread)));
    for (int j = 0; j < tops; j++) begin
      int base = bottoms > 0 ? bottom[stimulus.range(0, bottoms - 1)] : center;
      top.push_back(clamp_position(base + stimulus.range(-9, 8)));
    end
    return crossing(bottom, top);
  endfunction

  // Bottom clusters spaced so that no top reaches a second bottom, each with its own top
  function automatic slot_t isolated_crossing(int pairs, bit even_only);
    int bottom [$];
    int top [$];
    int base = stimulus.range(0, POSITIONS - 1 - 18 * pairs);
    for (int i = 0; i < pairs; i++) begin
      int position = base + 18 * i;
      if (even_only)
        position = position & ~1;
      bottom.push_back(position);
      top.push_back(clamp_position(position + stimulus.range(-8, 7)));
    end
    return crossing(bottom, top);
  endfunction

  // At least one stub, plus a little random company
  function automatic slot_t marked_crossing();
    int bottom [$];
    int top [$];
    int position = stimulus.range(0, 300);
    int company;
    bottom.push_back(position);
    top.push_back(position + stimulus.range(-8, 7));
    company = stimulus.range(0, 3);
    for (int i = 0; i < company; i++) begin
      int other = stimulus.range(340, POSITIONS - 1);
      bottom.push_back(other);
      top.push_back(clamp_position(other + stimulus.range(-9, 8)));
    end
    return crossing(bottom, top);
  endfunction

  // Six bottom clusters of one parity and TOP_SLOTS tops, the partition's worst crossing
  function automatic slot_t worst_crossing();
    int bottom [$];
    int top [$];
    int base = stimulus.range(0, POSITIONS - 1 - 18 * 6);
    for (int i = 0; i < 6; i++) begin
      int position = (base + 18 * i) & ~1;
      bottom.push_back(position);
      top.push_back(clamp_position(position + stimulus.range(-8, 7)));
    end
    for (int j = 6; j < TOP_SLOTS; j++)
      top.push_back(clamp_position(bottom[j - 6] + stimulus.range(-8, 7)));
    return crossing(bottom, top);
  endfunction

  function automatic slot_t config_slot(bit [1:0] packet, bit [7:0] address, bit [15:0] data);
    slot_t slot;
    slot[0] = {packet, 1'b1, 1'b1, 36'(stimulus.next()), address, data};
    for (int w = 1; w < 3; w++) begin
      logic [63:0] word = stimulus.next();
      word[61] = 1'b0;
      slot[w] = word;
    end
    return slot;
  endfunction

  function automatic slot_t idle_slot();
    slot_t slot;
    for (int w = 0; w < 3; w++)
      slot[w] = idle_word();
    return slot;
  endfunction

  function automatic logic [63:0] garbage_word();
    return noise.next();
  endfunction

  task automatic push_word(logic [63:0] word, logic reset_n = 1'b1, int label = LABEL_NONE);
    drive_queue.push_back('{word: word, reset_n: reset_n, label: 16'(label)});
  endtask

  task automatic push_slot(slot_t slot, int label = LABEL_NONE);
    for (int w = 0; w < 3; w++)
      push_word(slot[w], 1'b1, label);
    while (drive_queue.size() > 45)
      @(posedge clk_core);
  endtask

  task automatic idle_slots(int count);
    repeat (count)
      push_slot(idle_slot());
  endtask

  task automatic write_register(bit [7:0] address, bit [15:0] data, int label = LABEL_NONE);
    push_slot(config_slot(PACKET_WRITE, address, data), label);
  endtask

  task automatic read_register(bit [7:0] address, int label = LABEL_NONE);
    push_slot(config_slot(PACKET_READ, address, 16'(stimulus.next())), label);
  endtask

  task automatic wait_drive_empty();
    while (drive_queue.size() > 0)
      @(posedge clk_core);
    repeat (4)
      @(posedge clk_core);
  endtask

  task automatic wait_label(int label);
    while (!label_judged.exists(label))
      @(posedge clk_core);
  endtask

  // Resets

  task automatic initial_reset();
    repeat (8)
      @(posedge clk_link);
    checks_on = 1;
    @(negedge clk_link);
    rst_link_n = 1'b1;
    repeat (4)
      @(posedge clk_core);
    push_word(idle_word());
    push_word(idle_word());
  endtask

  // Wait until the partitions are surely ready before the first start
  task automatic wait_admission();
    repeat (300)
      push_word(idle_word());
  endtask

  // Core reset through the word stream: the next pushed slot starts in the first cycle after release
  task automatic core_reset_pulse(int held_cycles);
    for (int i = 0; i < held_cycles; i++)
      push_word(garbage_word(), 1'b0);
    push_word(idle_word());
    push_word(idle_word());
  endtask

  task automatic link_reset_pulse(int held_link_cycles);
    @(negedge clk_link);
    rst_link_n = 1'b0;
    repeat (held_link_cycles)
      @(negedge clk_link);
    rst_link_n = 1'b1;
  endtask

  // Link rising edges then fall a quarter core period after a core rising edge, and a quarter before one a link
  // period later. At the nominal periods (2:3) that phase holds to 0.1 ps in three core cycles.
  task automatic lock_link_phase();
    link_lock_requested = 1;
    wait (!link_lock_requested);
    @(posedge clk_link);
    $display("NOTE link phase locked: link edge at %.3f ns, %.3f ns after the core edge of cycle %0d", $realtime,
             $realtime - last_core_rise, core_cycle);
  endtask

  task automatic link_reset_after(int label, int delay_cycles, int held_link_cycles);
    wait_label(label);
    repeat (delay_cycles)
      @(posedge clk_core);
    link_reset_pulse(held_link_cycles);
  endtask

  // Timed core resets
  localparam real PULSE_AFTER_LINK_NS = 0.2;
  localparam real PULSE_BEFORE_CORE_NS = 0.4;
  localparam real PULSE_MINIMUM_WIDTH_NS = 0.5;
  localparam real RELEASE_MARGIN_NS = 0.5;
  localparam real SPAN_NS = 0.5;
  localparam real QUIET_WINDOW_NS = 2500.0;

  real timed_reset_fall;
  real timed_reset_rise;

  // rst_core_n falls just after a link edge and rises just before the next core edge, so the core side's
  // synchronized reset is high again before the next link edge. That needs a core edge early in the link period,
  // which some phases never give, so lock the phase first: every second link edge then has one a quarter core
  // period behind it.
  task automatic core_pulse_between_link_edges();
    real link_edge;
    real core_edge;
    real fall;
    real rise;
    real release_edge;
    longint fall_cycle;
    int tries = 0;
    bit fits;

    // Link edge with room
    lock_link_phase();
    do begin
      @(posedge clk_link);
      link_edge = $realtime;
      core_edge = last_core_rise + core_period_ns;
      while (core_edge <= link_edge)
        core_edge += core_period_ns;
      fits = core_edge - link_edge >= PULSE_AFTER_LINK_NS + PULSE_MINIMUM_WIDTH_NS + PULSE_BEFORE_CORE_NS &&
             core_edge + core_period_ns <= link_edge + LINK_PERIOD_NS - RELEASE_MARGIN_NS;
      tries++;
    end while (!fits && tries < 4);
    expect_model(fits, "a link edge with room for a short core reset");

    // Pulse
    #(PULSE_AFTER_LINK_NS);
    fall = $realtime;
    fall_cycle = core_cycle;
    core_reset_timed = 1;
    rst_core_n = 1'b0;
    #(core_edge - PULSE_BEFORE_CORE_NS - fall);
    rst_core_n = 1'b1;
    core_reset_timed = 0;
    rise = $realtime;
    timed_reset_fall = fall;
    timed_reset_rise = rise;
    expect_model(core_cycle == fall_cycle, "no core edge samples the short core reset low");

    // Core side release
    repeat (2)
      @(posedge clk_core);
    release_edge = $realtime;
    expect_model(last_link_rise == link_edge, "core side released before the next link edge");
    @(posedge clk_link);
    $display("NOTE short core reset: link edge at %.3f ns, rst_core_n low from %.3f to %.3f ns (%.3f ns wide)",
             link_edge, fall, rise, rise - fall);
    $display("NOTE short core reset: core edges at %.3f and %.3f ns, the next link edge at %.3f ns", core_edge,
             release_edge, $realtime);
  endtask

  // Pulse over one link edge
  task automatic core_pulse_over_link_edge();
    real fall;
    real link_edge;
    real rise;
    longint fall_link_cycle;
    longint fall_core_cycle;

    lock_link_phase();
    #(LINK_PERIOD_NS - SPAN_NS);
    fall = $realtime;
    fall_link_cycle = link_cycle;
    fall_core_cycle = core_cycle;
    core_reset_timed = 1;
    rst_core_n = 1'b0;
    @(posedge clk_link);
    link_edge = $realtime;
    #(SPAN_NS);
    rst_core_n = 1'b1;
    core_reset_timed = 0;
    rise = $realtime;
    timed_reset_fall = fall;
    timed_reset_rise = rise;
    expect_model(link_cycle == fall_link_cycle + 1, "one link edge inside the short core reset");
    $display("NOTE core reset over one link edge: rst_core_n low from %.3f to %.3f ns (%.3f ns wide)", fall, rise,
             rise - fall);
    $display("NOTE core reset over one link edge: link edge at %.3f ns, %0d core edges inside", link_edge,
             core_cycle - fall_core_cycle);
  endtask

  // Quiet ports after a timed reset
  task automatic expect_quiet_ports(string name);
    real start = $realtime;
    int transfers [2] = '{0, 0};
    int rises [2] = '{0, 0};
    logic was_valid [2] = '{1'b0, 1'b0};

    // Port samples
    while (timed_reset_rise < start || $realtime < timed_reset_rise + QUIET_WINDOW_NS) begin
      @(posedge clk_link);
      for (int p = 0; p < 2; p++) begin
        logic valid = p == 0 ? stub0_valid : stub1_valid;
        logic ready = p == 0 ? stub0_ready : stub1_ready;
        logic [31:0] data = p == 0 ? stub0_data : stub1_data;
        if (valid === 1'b1 && transfers[p] == 0 && rises[p] == 0) begin
          if (timed_reset_fall < start)
            bench_error($sformatf("port %0d raised valid with %08h at %.3f ns, before the %s", p, data, $realtime,
                                  name));
          else
            bench_error($sformatf("port %0d raised valid with %08h at %.3f ns, %.3f ns after the %s fell", p, data,
                                  $realtime, $realtime - timed_reset_fall, name));
        end
        if (valid === 1'b1 && was_valid[p] !== 1'b1)
          rises[p]++;
        if (valid === 1'b1 && ready === 1'b1)
          transfers[p]++;
        was_valid[p] = valid;
      end
    end

    // Verdict
    $display("NOTE %s: ports 0 and 1 sent %0d and %0d words and raised valid %0d and %0d times from %.3f to %.3f ns",
             name, transfers[0], transfers[1], rises[0], rises[1], start, $realtime);
    for (int p = 0; p < 2; p++)
      if (transfers[p] != 0 || rises[p] != 0)
        bench_error($sformatf("port %0d sent %0d words and raised valid %0d times within %.0f ns after the %s", p,
                              transfers[p], rises[p], QUIET_WINDOW_NS, name));
  endtask

  // Idle until every expected word has left or nothing has moved for a while
  task automatic settle(int limit_cycles);
    longint start;
    wait_drive_empty();
    start = core_cycle;
    last_transfer_cycle = core_cycle;
    while (core_cycle - start < limit_cycles) begin
      if (board.pending_count() == 0)
        break;
      if (core_cycle - last_transfer_cycle > 400)
        break;
      @(posedge clk_core);
    end
    if (ready_percent[0] == 100 && ready_percent[1] == 100)
      board.check_overdue(core_cycle, 1500);
  endtask

  // Settle, then wait out the crossings in flight, whose filtered stubs no port shows
  task automatic drain(int limit_cycles);
    settle(limit_cycles);
    repeat (LATENCY_LIMIT_CYCLES + RECEIVER_SLACK + 10)
      @(posedge clk_core);
  endtask

  function automatic void expect_model(bit condition, string text);
    if (!condition)
      bench_error($sformatf("stimulus did not reach its case: %s", text));
  endfunction

  // Tests

  // Each test runs in a process of its own, started by run_test in its turn. The simulator then compiles each test as
  // a routine of its own, because one process that held them all took the compiler over half an hour.
  int current_index = -1;
  int test_turn = 0;
  int test_finished = 0;

  initial forever begin
    wait (test_turn > test_finished && current_index == 0);
    test_workload();
    test_finished = test_turn;
  end

  initial forever begin
    wait (test_turn > test_finished && current_index == 1);
    test_votes();
    test_finished = test_turn;
  end

  initial forever begin
    wait (test_turn > test_finished && current_index == 2);
    test_config();
    test_finished = test_turn;
  end

  initial forever begin
    wait (test_turn > test_finished && current_index == 3);
    test_truncation();
    test_finished = test_turn;
  end

  initial forever begin
    wait (test_turn > test_finished && current_index == 4);
    test_fifo();
    test_finished = test_turn;
  end

  initial forever begin
    wait (test_turn > test_finished && current_index == 5);
    test_core_reset();
    test_finished = test_turn;
  end

  initial forever begin
    wait (test_turn > test_finished && current_index == 6);
    test_link_reset();
    test_finished = test_turn;
  end

  initial forever begin
    wait (test_turn > test_finished && current_index == 7);
    test_framing();
    test_finished = test_turn;
  end

  initial forever begin
    wait (test_turn > test_finished && current_index == 8);
    test_reset_traffic();
    test_finished = test_turn;
  end

  initial forever begin
    wait (test_turn > test_finished && current_index == 9);
    test_random();
    test_finished = test_turn;
  end

  initial forever begin
    wait (test_turn > test_finished && current_index == 10);
    test_filter_settings();
    test_finished = test_turn;
  end

  initial forever begin
    wait (test_turn > test_finished && current_index == 11);
    test_filter_order();
    test_finished = test_turn;
  end

  initial forever begin
    wait (test_turn > test_finished && current_index == 12);
    test_filter_counter();
    test_finished = test_turn;
  end

  initial forever begin
    wait (test_turn > test_finished && current_index == 13);
    test_filter_resets();
    test_finished = test_turn;
  end

  initial forever begin
    wait (test_turn > test_finished && current_index == 14);
    test_filter_sustained();
    test_finished = test_turn;
  end

  initial forever begin
    wait (test_turn > test_finished && current_index == 15);
    test_filter_wrap();
    test_finished = test_turn;
  end

  initial forever begin
    wait (test_turn > test_finished && current_index == 16);
    test_filter_saturation();
    test_finished = test_turn;
  end

  initial forever begin
    wait (test_turn > test_finished && current_index == 17);
    test_clear_quiet();
    test_finished = test_turn;
  end

  initial forever begin
    wait (test_turn > test_finished && current_index == 18);
    test_clear_edges();
    test_finished = test_turn;
  end

  initial forever begin
    wait (test_turn > test_finished && current_index == 19);
    test_revision();
    test_finished = test_turn;
  end

  task automatic run_test();
    foreach (test_names[t]) begin
      if (t > 0)
        restart();
      current_test = test_names[t];
      test_epochs.push_back(t == 0 ? 0 : model.epoch);
      if (t > 0)
        $display("NOTE test %s starts at core cycle %0d", current_test, core_cycle);
      case (current_test)
        "workload": current_index = 0;
        "votes": current_index = 1;
        "config": current_index = 2;
        "truncation": current_index = 3;
        "fifo": current_index = 4;
        "core_reset": current_index = 5;
        "link_reset": current_index = 6;
        "framing": current_index = 7;
        "reset_traffic": current_index = 8;
        "random": current_index = 9;
        "filter_settings": current_index = 10;
        "filter_order": current_index = 11;
        "filter_counter": current_index = 12;
        "filter_resets": current_index = 13;
        "filter_sustained": current_index = 14;
        "filter_wrap": current_index = 15;
        "filter_saturation": current_index = 16;
        "clear_quiet": current_index = 17;
        "clear_edges": current_index = 18;
        "revision": current_index = 19;
        default: current_index = -1;
      endcase
      if (current_index < 0)
        bench_error($sformatf("unknown test %s", current_test));
      else begin
        test_turn++;
        wait (test_finished == test_turn);
      end
      end_test();
    end
    finish_run();
  endtask

  // Both resets fall, as at power-up, and the next test starts with its own initial_reset
  task automatic restart();
    wait_drive_empty();
    push_word(idle_word(), 1'b0);
    wait_drive_empty();
    @(negedge clk_link);
    rst_link_n = 1'b0;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    board.allow_stub_drops = '{1'b0, 1'b0};
    board.allow_reply_drops = 0;
    idle_noise = 0;
    window_open = 0;
    label_judged.delete();
  endtask

  task automatic end_test();
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    settle(6000);
    for (int k = 0; k < COUNTERS; k++)
      read_register(8'(ADDRESS_COUNTERS + k));
    settle(2000);
    board.close_segment();
    if (current_test == "workload")
      report_workload();
    if (current_test == "filter_sustained")
      report_filter_sustained();
  endtask

  function automatic bit in_test(int t, int epoch);
    return epoch >= test_epochs[t] && (t + 1 >= test_epochs.size() || epoch < test_epochs[t + 1]);
  endfunction

  task automatic finish_run();
    board.finish();
    foreach (test_names[t]) begin
      int expected = 0;
      int received = 0;
      int replies = 0;
      string suffix = test_names.size() > 1 ? $sformatf(" in test %s", test_names[t]) : "";
      foreach (board.items[i]) begin
        port_item item = board.items[i];
        if (!in_test(t, item.record.epoch))
          continue;
        if (item.reply && item.state == ITEM_OBSERVED)
          replies++;
        if (!item.reply && item.state != ITEM_EXPIRED && board.admitted(item.record) != 0)
          expected++;
        if (!item.reply && item.state == ITEM_OBSERVED)
          received++;
      end
      if (expected == 0)
        bench_error({"no stub was expected, so the run checked nothing", suffix});
      if (received == 0)
        bench_error({"no stub was received, so the run checked nothing", suffix});
      if (replies < COUNTERS)
        bench_error({"the final counter reads were not all answered", suffix});
    end
    $display("NOTE %0d core cycles, %0d errors", core_cycle, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Power phases of the workload run, in slots. Each phase settles for POWER_SETTLE_SLOTS before its window, and
  // every length is a whole number of eight slots, so that both halves of a window give each partition the same
  // number of crossings.
  localparam int SUSTAINED_BOTTOMS = 6;
  localparam int POWER_SETTLE_SLOTS = 16;
  localparam int POWER_IDLE_SLOTS = 96;
  localparam int POWER_PARTIAL_SLOTS = 256;
  localparam int POWER_SUSTAINED_FROM = 604;
  localparam int POWER_WAIT_LIMIT_CYCLES = 60;

  // A port sends four stubs a crossing, so a phase with more backlogs its FIFOs
  localparam int PORT_STUBS_PER_CROSSING = 4;
  localparam int LABEL_POWER_IDLE = 4000;
  localparam int LABEL_POWER_QUARTER = 4001;
  localparam int LABEL_POWER_HALF = 4002;

  typedef struct {
    real from_ns;
    real middle_ns;
    real to_ns;
  } power_window_t;

  // A good cluster slot with every field empty
  function automatic slot_t empty_crossing();
    slot_t slot;
    for (int w = 0; w < 3; w++)
      slot[w] = {PACKET_CLUSTERS, w == 0, 1'b1, 60'd0};
    return slot;
  endfunction

  // A group's part of a sustained count divided by parts, rounded so that every parts consecutive groups hold the
  // count exactly
  function automatic int group_share(int total, int parts, int group);
    return (group + 1) * total / parts - group * total / parts;
  endfunction

  // Bottom clusters 18 half-strips apart, so that a top pairs with its own bottom alone, and the tops dealt to the
  // bottoms in turn, each at least two bins from the last top of its bottom. Every top then makes exactly one vote
  // and one stub, which keeps the work of a partial load the same in every crossing. Takes at most three tops for
  // each bottom.
  function automatic slot_t paired_crossing(int bottoms, int tops);
    int bottom [$];
    int top [$];
    int base = stimulus.range(8, POSITIONS - 8 - 18 * bottoms);
    for (int i = 0; i < bottoms; i++)
      bottom.push_back(base + 18 * i);
    for (int j = 0; j < tops; j++)
      top.push_back(bottom[j % bottoms] - 8 + 5 * (j / bottoms) + stimulus.range(0, 3));
    return crossing(bottom, top);
  endfunction

  // One crossing drawn for each group of four slots and sent to all four partitions; parts 0 sends empty crossings
  task automatic power_phase(int label, int parts, int slots);
    for (int group = 0; group < slots / 4; group++) begin
      slot_t slot = empty_crossing();
      if (parts > 0)
        slot = paired_crossing(group_share(SUSTAINED_BOTTOMS, parts, group), group_share(TOP_SLOTS, parts, group));
      repeat (4)
        push_slot(slot, label);
    end
  endtask

  // Workload: the latency of lone crossings, the power phases at rising load, and sustained full load at one
  // crossing per slot
  task automatic test_workload();
    model_random latency_and_sustained;
    board.allow_stub_drops = '{1'b1, 1'b1};
    initial_reset();
    wait_admission();

    // Two worst-case crossings in every four slots, so each port is idle when its crossing arrives
    for (int n = 0; n < 64; n++) begin
      if (n % 4 < 2)
        push_slot(worst_crossing(), LABEL_LATENCY);
      else
        push_slot(idle_slot());
    end
    idle_slots(12);

    // The power phases draw from a stream of their own, so the latency and sustained crossings keep their draws
    latency_and_sustained = stimulus;
    stimulus = new(seed * 17 + 11);
    power_phase(LABEL_POWER_IDLE, 0, POWER_SETTLE_SLOTS + POWER_IDLE_SLOTS);
    power_phase(LABEL_POWER_QUARTER, 4, POWER_SETTLE_SLOTS + POWER_PARTIAL_SLOTS);
    power_phase(LABEL_POWER_HALF, 2, POWER_SETTLE_SLOTS + POWER_PARTIAL_SLOTS);
    stimulus = latency_and_sustained;

    for (int n = 0; n < SUSTAINED_SLOTS; n++) begin
      int label = n == 100 ? LABEL_WINDOW_OPEN : n == SUSTAINED_SLOTS - 1 ? LABEL_WINDOW_CLOSE : LABEL_SUSTAINED;
      push_slot(random_crossing(SUSTAINED_BOTTOMS, TOP_SLOTS, 24), label);
    end
  endtask

  // The latency limit applies up to the FIFO write, which the ports do not show and the design's own check
  // measures. A stub appears at its port at least five link periods after its write, so the time to the last
  // stub's appearance less those periods bounds the FIFO latency from above, in netlist runs too.
  task automatic report_workload();
    real worst_latency = 0.0;
    real worst_first_latency = 0.0;
    int port_bound;
    real first_completion = -1.0;
    real last_completion = -1.0;
    longint first_number = 0;
    longint last_number = 0;
    real completion [longint];
    int records_seen [longint];
    int expected_stubs = 0;
    int sustained_crossings = 0;
    longint first_drop [2] = '{-1, -1};
    int dropped = 0;
    longint steady_from;
    real interval;
    power_window_t window;

    foreach (board.records[r]) begin
      slot_record record = board.records[r];
      if (record.label >= LABEL_SUSTAINED && record.label <= LABEL_WINDOW_CLOSE) begin
        expected_stubs += record.stubs.size() + record.filtered.size() + record.over_cap;
        sustained_crossings++;
      end
    end
    foreach (board.items[i]) begin
      port_item item = board.items[i];
      int label = item.record.label;
      if (item.reply)
        continue;
      if (label == LABEL_LATENCY) begin
        real latency = (item.appear_time - item.record.first_time) / core_period_ns;
        if (item.state != ITEM_OBSERVED)
          bench_error($sformatf("latency crossing lost %s", item.describe()));
        else if (latency > worst_latency)
          worst_latency = latency;
        if (item.state == ITEM_OBSERVED && item.index == 0 && latency > worst_first_latency)
          worst_first_latency = latency;
      end
      if (label >= LABEL_SUSTAINED && label <= LABEL_WINDOW_CLOSE && item.state == ITEM_OBSERVED) begin
        if (!completion.exists(item.record.number) || completion[item.record.number] < item.appear_time)
          completion[item.record.number] = item.appear_time;
      end
    end
    // Completions are timed once both FIFOs are full, when a stub waits a constant time in them
    foreach (board.items[i]) begin
      port_item item = board.items[i];
      if (!item.reply && item.state == ITEM_MISSING)
        dropped++;
      if (!item.reply && item.state == ITEM_MISSING && item.record.label >= LABEL_SUSTAINED &&
          item.record.label <= LABEL_WINDOW_CLOSE && first_drop[item.queue] < 0)
        first_drop[item.queue] = item.record.number;
    end
    if (first_drop[0] < 0 || first_drop[1] < 0) begin
      bench_error("workload never filled both FIFOs, so the steady state was not reached");
      return;
    end
    steady_from = (first_drop[0] > first_drop[1] ? first_drop[0] : first_drop[1]) + 20;
    foreach (completion[number]) begin
      if (number < steady_from)
        continue;
      if (first_completion < 0.0) begin
        first_completion = completion[number];
        first_number = number;
      end
      last_completion = completion[number];
      last_number = number;
    end
    if (worst_latency == 0.0 || last_number - first_number < 300) begin
      bench_error($sformatf("workload figures could not be measured (steady state from slot %0d to %0d)",
                            first_number, last_number));
      return;
    end
    $display("NOTE workload: throughput timed over slots %0d to %0d at the ports", first_number, last_number);
    $display("NOTE workload: %0d sustained crossings with %0.2f stubs each before the cap, %0d completed at the ports",
             sustained_crossings, real'(expected_stubs) / real'(sustained_crossings), completion.num());
    $display("NOTE workload: link cycles with no word while backlogged, port 0 %0d, port 1 %0d, of %0d",
             window_idle_edges[0], window_idle_edges[1], window_edges);
    if (window_edges < 1000)
      bench_error("workload backlog window too short to judge the port rate");
    for (int p = 0; p < 2; p++)
      if (window_idle_edges[p] != 0)
        bench_error($sformatf("port %0d left %0d link cycles empty while its FIFO was backlogged", p,
                              window_idle_edges[p]));
    interval = (last_completion - first_completion) / core_period_ns / real'(last_number - first_number);
    $display("NOTE workload: %.4f core cycles between completed crossings", interval);
    $display("NOTE workload: first word to first stub at the port %.2f, to last stub %.2f core cycles",
             worst_first_latency, worst_latency);
    worst_latency -= real'(FIFO_TO_PORT_LINK_PERIODS) * LINK_PERIOD_NS / core_period_ns;
    port_bound = int'($ceil(worst_latency - 1.0e-6));
    if (port_bound > LATENCY_LIMIT_CYCLES)
      bench_error($sformatf("FIFO latency bound from the ports %0d core cycles, over the limit of %0d", port_bound,
                            LATENCY_LIMIT_CYCLES));
    $display("FIGURE crossing_cycles %.1f", interval);
    $display("FIGURE port_latency_cycles %0d", port_bound);

    // Stubs lost at the full FIFOs, which the final counter reads have already matched
    $display("FIGURE drops %0d", dropped);

    // Power windows, each printed with its middle so that its halves can be compared
    window = power_window("idle", LABEL_POWER_IDLE, POWER_SETTLE_SLOTS, POWER_SETTLE_SLOTS + POWER_IDLE_SLOTS, 0);
    $display("FIGURE power_idle_from_ns %.3f", window.from_ns);
    $display("FIGURE power_idle_middle_ns %.3f", window.middle_ns);
    $display("FIGURE power_idle_to_ns %.3f", window.to_ns);
    window = power_window("quarter", LABEL_POWER_QUARTER, POWER_SETTLE_SLOTS, POWER_SETTLE_SLOTS + POWER_PARTIAL_SLOTS,
                          0);
    $display("FIGURE power_quarter_from_ns %.3f", window.from_ns);
    $display("FIGURE power_quarter_middle_ns %.3f", window.middle_ns);
    $display("FIGURE power_quarter_to_ns %.3f", window.to_ns);
    window = power_window("half", LABEL_POWER_HALF, POWER_SETTLE_SLOTS, POWER_SETTLE_SLOTS + POWER_PARTIAL_SLOTS,
                          TOP_SLOTS > 2 * PORT_STUBS_PER_CROSSING);
    $display("FIGURE power_half_from_ns %.3f", window.from_ns);
    $display("FIGURE power_half_middle_ns %.3f", window.middle_ns);
    $display("FIGURE power_half_to_ns %.3f", window.to_ns);
    window = power_window("sustained", LABEL_SUSTAINED, POWER_SUSTAINED_FROM, SUSTAINED_SLOTS, 1, steady_from);
    $display("FIGURE power_sustained_from_ns %.3f", window.from_ns);
    $display("FIGURE power_sustained_middle_ns %.3f", window.middle_ns);
    $display("FIGURE power_sustained_to_ns %.3f", window.to_ns);
  endtask

  function automatic int cluster_count(slot_record record);
    int count = 0;
    foreach (record.words[w]) begin
      if (!word_valid(record.words[w]))
        continue;
      for (int f = 0; f < 5; f++)
        if (record.words[w][12 * f +: 3] != 3'd0)
          count++;
    end
    return count;
  endfunction

  function automatic void check_port_busy(string prefix, int port, real times [$], power_window_t window);
    real previous = window.from_ns;
    times.sort();
    times.push_back(window.to_ns);
    foreach (times[k]) begin
      if (times[k] - previous > LINK_PERIOD_NS + 0.01) begin
        bench_error($sformatf("%s: port %0d sent nothing from %.3f to %.3f ns", prefix, port, previous, times[k]));
        return;
      end
      previous = times[k];
    end
  endfunction

  // Times of a power window, for the sign-off power check. A window runs over whole slots of one phase, from
  // a slot whose number is a multiple of 4, and its bounds lie a quarter of a core period before a rising edge, so
  // that no core edge sits on them. Below the port rate, a window starts once the ports have sent every stub of the
  // phases before it, and no stub waits behind a backlog. Above it, both ports send in every link cycle of the
  // window, and at full load both FIFOs are full before it starts. Only the sustained load may drop stubs.
  function automatic power_window_t power_window(string name, int label, int from_offset, int to_offset,
                                                bit backlogged, longint full_from = 0);
    real first_time [longint];
    bit in_window_phase [longint];
    longint phase_first = -1;
    longint from_number;
    longint to_number;
    longint middle_number;
    power_window_t window = '{from_ns: 0.0, middle_ns: 0.0, to_ns: 0.0};
    real last_before = 0.0;
    real worst_wait = 0.0;
    real sent_port0 [$];
    real sent_port1 [$];
    int clusters = 0;
    int stubs = 0;
    int lost = 0;
    bit sustained = label == LABEL_SUSTAINED;
    string prefix = $sformatf("power window %s", name);

    foreach (board.records[r]) begin
      slot_record record = board.records[r];
      bit in_phase = sustained ? record.label >= LABEL_SUSTAINED && record.label <= LABEL_WINDOW_CLOSE :
                                 record.label == label;
      first_time[record.number] = record.first_time;
      in_window_phase[record.number] = in_phase;
      if (in_phase && phase_first < 0)
        phase_first = record.number;
    end
    if (phase_first < 0) begin
      bench_error({prefix, ": its phase never reached the model"});
      return window;
    end
    from_number = phase_first + from_offset;
    to_number = phase_first + to_offset;
    middle_number = (from_number + to_number) / 2;
    if (from_number % 4 != 0 || (to_number - from_number) % 8 != 0)
      bench_error($sformatf("%s: slots %0d to %0d do not split into whole groups of four crossings", prefix,
                            from_number, to_number));
    for (longint n = from_number; n <= to_number; n++)
      if (!first_time.exists(n) || (n < to_number && !in_window_phase[n])) begin
        bench_error($sformatf("%s: slot %0d is missing or outside its phase", prefix, n));
        return window;
      end
    if (in_window_phase[to_number])
      bench_error($sformatf("%s: its phase goes on after slot %0d", prefix, to_number));
    window.from_ns = first_time[from_number] - core_period_ns / 4.0;
    window.middle_ns = first_time[middle_number] - core_period_ns / 4.0;
    window.to_ns = first_time[to_number] - core_period_ns / 4.0;

    foreach (board.records[r]) begin
      slot_record record = board.records[r];
      if (record.number >= from_number && record.number < to_number) begin
        clusters += cluster_count(record);
        stubs += record.stubs.size();
      end
    end
    foreach (board.items[i]) begin
      port_item item = board.items[i];
      if (item.reply)
        continue;
      if (item.record.number < phase_first && item.state == ITEM_OBSERVED && item.appear_time > last_before)
        last_before = item.appear_time;
      if (in_window_phase[item.record.number] && item.state == ITEM_MISSING)
        lost++;
      if (item.state != ITEM_OBSERVED)
        continue;
      if (item.appear_time >= window.from_ns && item.appear_time < window.to_ns && item.queue == 0)
        sent_port0.push_back(item.appear_time);
      if (item.appear_time >= window.from_ns && item.appear_time < window.to_ns && item.queue == 1)
        sent_port1.push_back(item.appear_time);
      if (item.record.number >= from_number && item.record.number < to_number &&
          item.appear_time - item.record.first_time > worst_wait)
        worst_wait = item.appear_time - item.record.first_time;
    end
    if (sustained && full_from > from_number)
      bench_error($sformatf("%s: starts at slot %0d, before both FIFOs are full from slot %0d", prefix,
                            from_number, full_from));
    if (!sustained && lost > 0)
      bench_error($sformatf("%s: %0d stubs of its phase were dropped", prefix, lost));
    if (backlogged) begin
      check_port_busy(prefix, 0, sent_port0, window);
      check_port_busy(prefix, 1, sent_port1, window);
    end else begin
      if (last_before >= window.from_ns)
        bench_error($sformatf("%s: starts at %.3f ns, while the ports send stubs of earlier phases until %.3f ns",
                              prefix, window.from_ns, last_before));
      if (worst_wait / core_period_ns > POWER_WAIT_LIMIT_CYCLES)
        bench_error($sformatf("%s: a stub reached its port %.1f core cycles after its crossing, over %0d", prefix,
                              worst_wait / core_period_ns, POWER_WAIT_LIMIT_CYCLES));
    end

    $display("NOTE workload: %s over slots %0d to %0d, %.2f clusters and %.2f stubs a crossing", prefix, from_number,
             to_number - 1, real'(clusters) / real'(to_number - from_number),
             real'(stubs) / real'(to_number - from_number));
    $display("NOTE workload: %s sent %0d and %0d stubs on ports 0 and 1, each within %.1f core cycles of its crossing",
             prefix, sent_port0.size(), sent_port1.size(), worst_wait / core_period_ns);
    return window;
  endfunction

  // Review case S5 in the model, at the port and in the over-cap counter. Below TOP_SLOTS = 8 the crossing loses
  // tops to truncation, and the counter is held to the model's smaller count.
  function automatic void check_review_case();
    int crossings = 0;
    int reads = 0;
    int over_cap = 33;
    foreach (board.records[r]) begin
      slot_record record = board.records[r];
      if (record.label != LABEL_REVIEW_CASE || record.kind != SLOT_CLUSTERS)
        continue;
      crossings++;
      if (TOP_SLOTS < 8)
        over_cap = record.over_cap;
      expect_model(record.stubs.size() == 6 && record.over_cap == over_cap && over_cap > 0,
                   $sformatf("review case S5 gives %0d stubs sent and %0d over the cap, expected 6 and %0d",
                             record.stubs.size(), record.over_cap, over_cap));
    end
    foreach (board.items[i]) begin
      port_item item = board.items[i];
      if (!item.reply && item.record.label == LABEL_REVIEW_CASE && item.state != ITEM_OBSERVED)
        bench_error($sformatf("review case S5 lost %s", item.describe()));
      if (item.reply && item.record.label == LABEL_REVIEW_READ && item.state == ITEM_OBSERVED) begin
        reads++;
        if (item.observed_data != 16'(over_cap))
          bench_error($sformatf("review case S5: count_over_cap read %0d, expected %0d", item.observed_data, over_cap));
      end
    end
    if (crossings != 1 || reads != 1)
      bench_error($sformatf("review case S5 ran %0d crossings and %0d counter reads, expected one of each", crossings,
                            reads));
  endfunction

  // Votes, saturation, bends, widths, ties and the stub cap
  task automatic test_votes();
    int bottom [$];
    int top [$];
    bit [11:0] bottom_fields [$];
    bit [11:0] top_fields [$];
    int width_pairs [5][2] = '{'{1, 1}, '{2, 3}, '{3, 5}, '{7, 7}, '{5, 1}};
    int bends [$];
    int saturated = 0;
    int capped = 0;
    int edges = 0;

    initial_reset();
    wait_admission();

    // Two bottoms at one position, at 2a and 2a+1, and both twice
    for (int i = 0; i < 8; i++) begin
      int p = stimulus.range(8, 500);
      int a = 2 * stimulus.range(4, 250);
      bottom = {p, p};
      top = {p + stimulus.range(-8, 7)};
      push_slot(crossing(bottom, top));
      bottom = {a, a + 1};
      top = {a + 2, a + 9};
      push_slot(crossing(bottom, top));
      bottom = {a, a + 1, a, a + 1};
      top = {};
      top.push_back(a + stimulus.range(-6, 6));
      top.push_back(a + stimulus.range(-6, 6));
      push_slot(crossing(bottom, top));
    end

    // Saturation at three votes
    for (int votes = 2; votes <= 6; votes++) begin
      int p = stimulus.range(8, 500);
      bottom = {};
      top = {p + stimulus.range(-8, 7)};
      for (int i = 0; i < votes; i++)
        bottom.push_back(p);
      push_slot(crossing(bottom, top));
      bottom = {p, p};
      top = {p + 1, p + 1};
      push_slot(crossing(bottom, top));
    end

    // One word in consecutive crossings of every partition, saturated every fourth time
    for (int round = 0; round < 2; round++) begin
      int p = stimulus.range(8, 500);
      for (int n = 0; n < 16; n++) begin
        if (n % 4 == round)
          bottom = {p, p, p, p};
        else
          bottom = {p};
        top = {p + 3};
        push_slot(crossing(bottom, top));
      end
    end

    // Every bend in and next to the window, with several widths
    for (int b = -9; b <= 8; b++)
      bends.push_back(b);
    foreach (width_pairs[w]) begin
      for (int i = 0; i < bends.size(); i += 6) begin
        int base = stimulus.range(9, POSITIONS - 10 - 18 * 6);
        bottom_fields = {};
        top_fields = {};
        for (int k = 0; k < 6 && i + k < bends.size(); k++) begin
          bottom_fields.push_back(cluster(base + 18 * k, width_pairs[w][0]));
          top_fields.push_back(cluster(base + 18 * k + bends[i + k], width_pairs[w][1]));
        end
        push_slot(fields_slot(bottom_fields, top_fields));
      end
    end

    // Edges of the position range and of the regions
    bottom = {0, 511};
    top = {0, 7, 503, 511};
    push_slot(crossing(bottom, top));
    bottom = {1, 510};
    top = {0, 8, 502, 511};
    push_slot(crossing(bottom, top));
    for (int r = 1; r < REGIONS; r++) begin
      bottom = {64 * r - 1, 64 * r};
      top = {64 * r + 4};
      top.push_back(64 * r - 1 + stimulus.range(-8, 7));
      push_slot(crossing(bottom, top));
    end

    // Plateaus and ties
    for (int i = 0; i < 6; i++) begin
      int p = stimulus.range(10, 490);
      int q = p + stimulus.range(-6, 4);
      bottom = {p};
      top = {q, q + 1};
      push_slot(crossing(bottom, top));
      bottom = {p};
      top = {q, q + 1, q + 2};
      push_slot(crossing(bottom, top));
      bottom = {p, p + 1};
      top = {q};
      push_slot(crossing(bottom, top));
      bottom = {p, p + 1};
      top = {q, q + 1};
      push_slot(crossing(bottom, top));
      bottom = {p, p + 1, p + 2};
      top = {q};
      push_slot(crossing(bottom, top));
      bottom = {p, p};
      top = {q, q + 1};
      push_slot(crossing(bottom, top));
      bottom = {p, p, p + 1};
      top = {q};
      push_slot(crossing(bottom, top));
      bottom = {p, p + 1, p + 1};
      top = {q};
      push_slot(crossing(bottom, top));
      bottom = {p, p + 2};
      top = {q, q + 2};
      push_slot(crossing(bottom, top));
    end

    // Bottom clusters of one parity in descending bus order, then mixed parities in shuffled order, so that each
    // touched list must sort its inserts and may fill up. Eight slots in a row reach both events of every
    // partition.
    for (int order = 0; order < 3; order++) begin
      for (int n = 0; n < 8; n++) begin
        int base = stimulus.range(9, POSITIONS - 10 - 18 * 6) & ~1;
        int rank [6] = '{5, 4, 3, 2, 1, 0};
        if (order == 2) begin
          for (int k = 5; k > 0; k--) begin
            int other = stimulus.range(0, k);
            int swap = rank[k];
            rank[k] = rank[other];
            rank[other] = swap;
          end
        end
        bottom_fields = {};
        top_fields = {};
        for (int k = 0; k < 6; k++) begin
          int parity = order == 2 ? stimulus.range(0, 1) : order;
          int position = base + 18 * rank[k] + parity;
          bottom_fields.push_back(cluster(position));
          top_fields.push_back(cluster(position + stimulus.range(-8, 7)));
        end
        push_slot(fields_slot(bottom_fields, top_fields));
      end
    end

    // Dense crossings with many overlapping footprints
    for (int n = 0; n < 120; n++) begin
      int bottoms = stimulus.range(1, 6);
      int tops = stimulus.range(1, TOP_SLOTS);
      push_slot(random_crossing(bottoms, tops, stimulus.range(1, 4)));
    end

    // More than six stubs
    for (int n = 0; n < 10; n++) begin
      int base = stimulus.range(9, 300);
      bottom = {base, base + 40, base + 80};
      top = {base - 8, base - 5, base - 2, base + 1, base + 4, base + 40 - 6, base + 40 - 1, base + 40 + 4};
      push_slot(crossing(bottom, top));
      push_slot(isolated_crossing(6, 0));
    end

    // Vote threshold
    for (int i = 0; i < 4; i++) begin
      write_register(ADDRESS_VOTE_THRESHOLD, 16'(i == 3 ? 1 : (i + 2) % 4));
      for (int n = 0; n < 16; n++)
        push_slot(random_crossing(6, TOP_SLOTS, 3));
    end

    // Review case S5. Six bottoms at 100 to 110 and eight tops at 98 to 112, every second half-strip, give 39 lone
    // votes, of which six are sent and 33 counted over the cap.
    write_register(ADDRESS_VOTE_THRESHOLD, 16'h0001);
    settle(1000);
    write_register(ADDRESS_COUNTERS + COUNTER_OVER_CAP, 16'h0000);
    bottom = {};
    top = {};
    for (int i = 0; i < 6; i++)
      bottom.push_back(100 + 2 * i);
    for (int j = 0; j < 8; j++)
      top.push_back(98 + 2 * j);
    push_slot(crossing(bottom, top), LABEL_REVIEW_CASE);
    settle(1000);
    read_register(ADDRESS_COUNTERS + COUNTER_OVER_CAP, LABEL_REVIEW_READ);
    settle(1000);
    check_review_case();

    settle(3000);
    foreach (board.records[r]) begin
      for (int s = 0; s < board.records[r].stubs.size(); s++) begin
        if (board.records[r].stubs[s][1:0] == 2'd3)
          saturated++;
        if (stub_position(board.records[r].stubs[s]) == 0 || stub_position(board.records[r].stubs[s]) == 511)
          edges++;
      end
      if (board.records[r].over_cap > 0)
        capped++;
    end
    expect_model(saturated > 0, "saturated stubs");
    expect_model(capped > 0, "crossings over the stub cap");
    expect_model(edges > 0, "stubs at the ends of the position range");
  endtask

  function automatic bit [15:0] random_register_value(bit [7:0] address);
    if (address < ADDRESS_REGION_OFFSET)
      return 16'(stimulus.next()) & 16'(stimulus.next());
    if (address == ADDRESS_VOTE_THRESHOLD) begin
      bit [15:0] value = 16'(stimulus.next());
      value[1:0] = 2'(stimulus.range(1, 2));
      return value;
    end
    return 16'(stimulus.next());
  endfunction

  // Hot mask registers that the configuration traffic lands in
  function automatic int hot_position();
    int hot [4] = '{2, 5, 9, 14};
    int register = hot[stimulus.range(0, 3)];
    return 32 * register + stimulus.range(0, 31);
  endfunction

  function automatic slot_t config_traffic_crossing();
    int bottom [$];
    int top [$];
    for (int i = 0; i < 4; i++) begin
      int position = hot_position();
      bottom.push_back(position);
      top.push_back(clamp_position(position + stimulus.range(-8, 7)));
    end
    bottom.push_back(bottom[0]);
    bottom.push_back(bottom[stimulus.range(0, 1)]);
    top.push_back(clamp_position(bottom[1] + stimulus.range(-8, 7)));
    return crossing(bottom, top);
  endfunction

  task automatic random_config_write();
    int choice = stimulus.range(0, 5);
    bit [7:0] address;
    bit [15:0] data;
    case (choice)
      0: begin
        address = ADDRESS_REGION_OFFSET + 8'(stimulus.range(0, 7));
        data = 16'(stimulus.next());
      end
      1: begin
        address = ADDRESS_REGION_LIMIT + 8'(stimulus.range(0, 7));
        data = 16'(stimulus.next());
        data[12:8] = 5'(stimulus.range(0, 12));
        data[4:0] = 5'(stimulus.range(0, 7));
      end
      2: begin
        address = ADDRESS_VOTE_THRESHOLD;
        data = 16'(stimulus.range(0, 3));
      end
      3: begin
        int hot [4] = '{2, 5, 9, 14};
        address = ADDRESS_MASK_BOTTOM + 8'(hot[stimulus.range(0, 3)]);
        data = stimulus.chance(50) ? 16'h0000 : 16'(stimulus.next());
      end
      4: begin
        int hot [4] = '{2, 5, 9, 14};
        address = ADDRESS_MASK_TOP + 8'(hot[stimulus.range(0, 3)]);
        data = stimulus.chance(50) ? 16'h0000 : 16'(stimulus.next());
      end
      default: begin
        address = ADDRESS_VOTE_THRESHOLD;
        data = 16'd1;
      end
    endcase
    write_register(address, data);
  endtask

  // Counter replies carry data that the model only bounds, so where replies may be lost the
  // stimulus reads other registers, and each reply is matched to its own read
  function automatic bit [7:0] random_mapped_address(bit counters = 1'b1);
    int choice = stimulus.range(0, 9);
    if (!counters && choice >= 7 && choice < 9)
      choice = 2;
    if (choice < 3)
      return 8'(stimulus.range(0, 31));
    if (choice < 7)
      return 8'(stimulus.range(32, 48));
    if (choice < 9)
      return 8'(ADDRESS_COUNTERS + stimulus.range(0, COUNTERS - 1));
    begin
      bit [7:0] address = 8'(stimulus.range(49, 255));
      if (!counters && is_counter_address(address))
        address = ADDRESS_STUB_FILTER;
      return address;
    end
  endfunction

  // Nine top clusters: the last one in bus order pairs with its own bottom
  function automatic slot_t nine_top_crossing();
    bit [11:0] bottom_fields [$];
    bit [11:0] top_fields [$];
    int a = stimulus.range(8, 120);
    int b = stimulus.range(400, 503);
    bottom_fields.push_back(cluster(a));
    bottom_fields.push_back(cluster(b));
    for (int j = 0; j < 9; j++) begin
      if (j == 8)
        top_fields.push_back(cluster(b + stimulus.range(-8, 7)));
      else if (j < 4)
        top_fields.push_back(cluster(a - 8 + 4 * j));
      else
        top_fields.push_back(cluster(200 + 16 * j + stimulus.range(0, 7)));
    end
    return fields_slot(bottom_fields, top_fields);
  endfunction

  // Block read while port 0 is held off: eight replies wait, the rest overrun
  task automatic block_read_held_off();
    int mark = board.observed_count(QUEUE_REPLIES);
    bit allowed = board.allow_reply_drops;
    board.allow_reply_drops = 1;
    ready_percent[0] = 0;
    repeat (3)
      @(posedge clk_link);
    for (int i = 0; i < 20; i++)
      read_register(random_mapped_address(1'b0));
    wait_drive_empty();
    repeat (40)
      @(posedge clk_core);
    ready_percent[0] = 100;
    settle(2000);
    board.allow_reply_drops = allowed;
    read_register(ADDRESS_COUNTERS + COUNTER_OVERRUN);
    settle(1000);
    begin
      int gap = board.first_gap_after(QUEUE_REPLIES, mark);
      if (gap < 0)
        expect_model(0, "reply overrun under backpressure");
      else if (gap - mark < 8)
        bench_error($sformatf("reply queue kept only %0d replies under backpressure", gap - mark));
      else
        $display("NOTE port 0 delivered %0d replies in order before the first overrun", gap - mark);
    end
  endtask

  // Register access, read-back under backpressure and configuration in crossing order
  task automatic test_config();
    initial_reset();
    wait_admission();

    // Reset values, read back to back
    for (int a = 0; a < 8'h50; a++)
      read_register(8'(a));
    read_register(8'h7F);
    read_register(8'h80);
    read_register(8'hA5);
    read_register(8'hFF);

    // Every register written, unused addresses too, then read back to back
    for (int a = 0; a < 8'h50; a++)
      write_register(8'(a), 16'(stimulus.next()));
    write_register(8'hFF, 16'hFFFF);
    write_register(8'h80, 16'h1234);
    for (int a = 0; a < 8'h50; a++)
      read_register(8'(a));
    read_register(8'h80);
    read_register(8'hFF);

    // A write followed by a read of the same register in the next slot
    for (int i = 0; i < 32; i++) begin
      bit [7:0] address = random_mapped_address();
      write_register(address, random_register_value(address));
      read_register(address);
    end
    settle(2000);

    block_read_held_off();

    // Block read with random backpressure
    board.allow_reply_drops = 1;
    ready_percent[0] = 40;
    for (int i = 0; i < 40; i++)
      read_register(random_mapped_address(1'b0));
    ready_percent[0] = 100;
    settle(2000);
    board.allow_reply_drops = 0;
    read_register(ADDRESS_COUNTERS + COUNTER_OVERRUN);
    write_register(ADDRESS_COUNTERS + COUNTER_OVERRUN, 16'hFFFF);
    read_register(ADDRESS_COUNTERS + COUNTER_OVERRUN);

    // Back to working values, then writes during traffic
    for (int k = 0; k < 32; k++)
      write_register(8'(k), 16'h0000);
    for (int r = 0; r < REGIONS; r++) begin
      write_register(ADDRESS_REGION_OFFSET + 8'(r), 16'h0000);
      write_register(ADDRESS_REGION_LIMIT + 8'(r), REGION_LIMIT_RESET);
    end
    write_register(ADDRESS_VOTE_THRESHOLD, 16'h0001);
    write_register(ADDRESS_STUB_FILTER, 16'h0000);
    for (int n = 0; n < 360; n++) begin
      push_slot(config_traffic_crossing());
      if (n % 3 == 1)
        random_config_write();
      if (n % 7 == 3)
        read_register(random_mapped_address());
      if (n % 11 == 5) begin
        bit [7:0] address = 8'(stimulus.range(0, 48));
        write_register(address, random_register_value(address));
        read_register(address);
      end
    end
    write_register(ADDRESS_VOTE_THRESHOLD, 16'h0001);
    for (int k = 0; k < 32; k++)
      write_register(8'(k), 16'h0000);

    // Counters cleared by a write, when quiet and during traffic
    for (int n = 0; n < 12; n++)
      push_slot(nine_top_crossing());
    settle(1000);
    read_register(ADDRESS_COUNTERS + COUNTER_TRUNCATED);
    write_register(ADDRESS_COUNTERS + COUNTER_TRUNCATED, 16'(stimulus.next()));
    read_register(ADDRESS_COUNTERS + COUNTER_TRUNCATED);
    for (int n = 0; n < 40; n++) begin
      push_slot(nine_top_crossing());
      if (n == 20)
        write_register(ADDRESS_COUNTERS + COUNTER_TRUNCATED, 16'h0000);
      if (n % 5 == 2)
        read_register(ADDRESS_COUNTERS + COUNTER_TRUNCATED);
    end
    settle(1000);
    read_register(ADDRESS_COUNTERS + COUNTER_TRUNCATED);
    read_register(ADDRESS_COUNTERS + COUNTER_OVER_CAP);
    for (int k = 0; k < COUNTERS; k++)
      write_register(8'(ADDRESS_COUNTERS + k), 16'(stimulus.next()));
    for (int k = 0; k < COUNTERS; k++)
      read_register(8'(ADDRESS_COUNTERS + k));
  endtask

  // Truncation of top clusters beyond TOP_SLOTS, with masks, and stubs beyond the cap
  task automatic test_truncation();
    int bottom [$];
    int top [$];
    int truncated = 0;
    int capped = 0;
    initial_reset();
    wait_admission();

    for (int n = 0; n < 24; n++)
      push_slot(nine_top_crossing());
    settle(1000);
    read_register(ADDRESS_COUNTERS + COUNTER_TRUNCATED);

    // A masked top among the first ones lets the last one in
    for (int n = 0; n < 12; n++) begin
      slot_t slot = nine_top_crossing();
      int strip = int'(slot[1][35:28]);
      write_register(ADDRESS_MASK_TOP + 8'(strip / 16), 16'(1 << (strip % 16)));
      push_slot(slot);
      write_register(ADDRESS_MASK_TOP + 8'(strip / 16), 16'h0000);
      push_slot(slot);
    end

    // Empty fields first, then nine tops spread over the words
    for (int n = 0; n < 12; n++) begin
      bit [11:0] bottom_fields [$];
      bit [11:0] top_fields [$];
      int a = stimulus.range(20, 480);
      bottom_fields.push_back(cluster(a));
      bottom_fields.push_back(empty_field());
      bottom_fields.push_back(cluster(a + stimulus.range(-3, 3)));
      for (int j = 0; j < 9; j++)
        top_fields.push_back(j < 2 && n % 2 == 0 ? empty_field() : cluster(a + stimulus.range(-9, 8)));
      push_slot(fields_slot(bottom_fields, top_fields));
    end

    // Random crossings with every top field in use
    for (int n = 0; n < 40; n++) begin
      int center = stimulus.range(0, 511);
      bottom = {};
      top = {};
      for (int i = 0; i < 6; i++)
        bottom.push_back(clamp_position(center + stimulus.range(-20, 20)));
      for (int j = 0; j < 9; j++) begin
        int base = bottom[stimulus.range(0, 5)];
        top.push_back(clamp_position(base + stimulus.range(-9, 8)));
      end
      push_slot(crossing(bottom, top));
    end

    // Seven to twelve stubs
    for (int n = 0; n < 16; n++) begin
      int base = stimulus.range(9, 300);
      bottom = {base, base + 40, base + 80};
      top = {base - 8, base - 5, base - 2, base + 1, base + 4, base + 40 - 6, base + 40 - 1, base + 80 + 4};
      push_slot(crossing(bottom, top));
      bottom = {};
      top = {};
      for (int i = 0; i < 6; i++) begin
        bottom.push_back(base + 18 * i);
        top.push_back(base + 18 * i + stimulus.range(-8, 7));
      end
      push_slot(crossing(bottom, top));
    end
    settle(1000);
    read_register(ADDRESS_COUNTERS + COUNTER_TRUNCATED);
    read_register(ADDRESS_COUNTERS + COUNTER_OVER_CAP);
    write_register(ADDRESS_COUNTERS + COUNTER_OVER_CAP, 16'h5A5A);
    read_register(ADDRESS_COUNTERS + COUNTER_OVER_CAP);
    read_register(ADDRESS_COUNTERS + COUNTER_TRUNCATED);
    for (int n = 0; n < 8; n++)
      push_slot(nine_top_crossing());
    settle(1000);

    foreach (board.records[r]) begin
      truncated += board.records[r].truncated;
      capped += board.records[r].over_cap;
    end
    expect_model(TOP_SLOTS >= 9 || truncated > 0, "truncated top clusters");
    expect_model(capped > 0, "stubs over the cap");
  endtask

  function automatic slot_t six_stub_crossing();
    return isolated_crossing(6, 0);
  endfunction

  // FIFO full under link backpressure, drops, and the oldest stub
  task automatic test_fifo();
    int mark;
    board.allow_stub_drops = '{1'b1, 1'b1};
    initial_reset();
    wait_admission();

    // Port 1 held off while both ports receive six stubs per crossing
    ready_percent[1] = 0;
    repeat (3)
      @(posedge clk_link);
    mark = board.observed_count(QUEUE_STUBS1);
    for (int n = 0; n < 400; n++)
      push_slot(six_stub_crossing());
    wait_drive_empty();
    repeat (60)
      @(posedge clk_core);
    ready_percent[1] = 100;
    settle(3000);
    for (int n = 0; n < 4; n++)
      push_slot(six_stub_crossing());
    settle(1000);
    if (board.first_gap_after(QUEUE_STUBS1, mark) < 0) begin
      bench_error("port 1 lost nothing although its FIFO overflowed");
    end else begin
      int kept = board.first_gap_after(QUEUE_STUBS1, mark) - mark;
      $display("NOTE port 1 delivered %0d stubs in order before its first drop", kept);
      if (kept < 512 || kept > 516)
        bench_error($sformatf("port 1 kept %0d stubs while held off, expected the 512 of its FIFO and at most 4 more",
                              kept));
    end
    read_register(ADDRESS_COUNTERS + COUNTER_FIFO1_DROP);
    read_register(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP);

    // Random backpressure on both ports with sustained traffic
    ready_percent[0] = 60;
    ready_percent[1] = 35;
    for (int n = 0; n < 300; n++) begin
      push_slot(random_crossing(6, TOP_SLOTS, 24));
      if (n % 40 == 7)
        read_register(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP + 8'(n % 2));
    end
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    settle(3000);
    read_register(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP);
    read_register(ADDRESS_COUNTERS + COUNTER_FIFO1_DROP);
    write_register(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP, 16'h0000);
    write_register(ADDRESS_COUNTERS + COUNTER_FIFO1_DROP, 16'h0000);

    // Port 0 held off with stubs waiting: replies go ahead of them
    ready_percent[0] = 0;
    for (int n = 0; n < 40; n++) begin
      push_slot(six_stub_crossing());
      if (n % 10 == 9)
        read_register(8'(stimulus.range(0, 48)));
    end
    wait_drive_empty();
    repeat (60)
      @(posedge clk_core);
    ready_percent[0] = 100;
    settle(2000);
  endtask

  localparam bit [7:0] ADDRESS_UNMAPPED = 8'h88;

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    initial_reset();
    wait_admission();
    ready_percent[0] = 70;
    write_register(ADDRESS_REGION_OFFSET + 2, 16'h001D);
    write_register(ADDRESS_MASK_BOTTOM + 5, 16'h00F0);
    write_register(ADDRESS_VOTE_THRESHOLD, 16'h0001);
    for (int n = 0; n < 60; n++)
      push_slot(random_crossing(3, 4, 16));

    // A read just before the reset, then the reset with the bus still running
    read_register(ADDRESS_REGION_OFFSET + 2);
    read_register(ADDRESS_MASK_BOTTOM + 5);
    core_reset_pulse(20);

    // First slot after release: a write and its read-back, registers back at reset values
    write_register(ADDRESS_REGION_OFFSET + 3, 16'h0015);
    read_register(ADDRESS_REGION_OFFSET + 3);
    read_register(ADDRESS_REGION_OFFSET + 2);
    read_register(ADDRESS_MASK_BOTTOM + 5);
    read_register(ADDRESS_COUNTERS + COUNTER_LOST);

    // Crossings through the memory clear: lost until the first admitted slot, then in order
    for (int n = 0; n < 120; n++) begin
      push_slot(marked_crossing());
      if (n % 16 == 7)
        read_register(ADDRESS_COUNTERS + COUNTER_LOST);
    end
    settle(1500);
    read_register(ADDRESS_COUNTERS + COUNTER_LOST);

    // Reset while port 0 holds a waiting word, then a late first start
    ready_percent[0] = 0;
    for (int n = 0; n < 30; n++)
      push_slot(isolated_crossing(4, 0));
    core_reset_pulse(12);
    for (int i = 0; i < 50; i++)
      push_word(idle_word());
    ready_percent[0] = 100;
    read_register(ADDRESS_COUNTERS + COUNTER_LOST);
    for (int n = 0; n < 110; n++)
      push_slot(marked_crossing());
    settle(1500);

    // A short reset during a block read
    for (int i = 0; i < 6; i++)
      read_register(ADDRESS_REGION_LIMIT + 8'(i));
    core_reset_pulse(10);
    wait_admission();
    for (int n = 0; n < 20; n++)
      push_slot(isolated_crossing(3, 0));
    settle(1500);

    // Resets while votes wait in the memories, each between the last vote write and the first drain clear of
    // two crossings. The same words are voted again after admission and must count afresh.
    core_reset_pulse(8);
    wait_admission();
    reset_with_votes(0, 0, 0);
    reset_with_votes(2, 8, 34);
    settle(1500);

    // Test mode with both resets high, where bypassing the reset synchronizers must change nothing
    @(negedge clk_core);
    test_mode = 1'b1;
    for (int n = 0; n < 40; n++)
      push_slot(isolated_crossing(3, 0));
    settle(1500);
    @(negedge clk_core);
    test_mode = 1'b0;
    for (int n = 0; n < 8; n++)
      push_slot(isolated_crossing(3, 0));

    // Short core resets
    settle(1500);
    short_reset_case("short core reset after reads", 1'b1, 1'b0);
    short_reset_case("short core reset after stubs alone", 1'b0, 1'b0);
    short_reset_case("core reset over one link edge", 1'b1, 1'b1);
  endtask

  // Short core reset case
  task automatic short_reset_case(string name, bit with_reads, bit over_link_edge);
    int earlier [3];
    int carried [3];

    // Start from a long core reset, which empties both sides of every queue, so that the case counts its words from
    // there and is clear of whatever an earlier case left behind
    core_reset_pulse(8);
    wait_admission();

    // Words through every queue
    for (int q = 0; q < 3; q++)
      earlier[q] = board.observed_count(q);
    for (int n = 0; n < 12; n++) begin
      push_slot(isolated_crossing(3, 0));
      if (with_reads && n % 4 == 1)
        read_register(ADDRESS_UNMAPPED);
    end
    settle(1500);
    for (int q = 0; q < 3; q++)
      carried[q] = board.observed_count(q) - earlier[q];
    $display("NOTE %s: %0d and %0d stubs and %0d replies taken since the last reset", name, carried[QUEUE_STUBS0],
             carried[QUEUE_STUBS1], carried[QUEUE_REPLIES]);
    expect_model(board.pending_count() == 0, {name, ": every word gone"});
    expect_model(carried[QUEUE_STUBS0] > 0 && carried[QUEUE_STUBS1] > 0, {name, ": stubs through both FIFOs"});
    expect_model(!with_reads || carried[QUEUE_REPLIES] > 0, {name, ": replies through the reply queue"});

    // Timed reset, nothing behind it
    timed_reset_fall = -1.0;
    timed_reset_rise = -1.0;
    fork
      expect_quiet_ports(name);
      if (over_link_edge)
        core_pulse_over_link_edge();
      else
        core_pulse_between_link_edges();
    join

    // Traffic after the reset
    wait_admission();
    for (int n = 0; n < 16; n++) begin
      push_slot(isolated_crossing(3, 0));
      if (n % 8 == 3)
        read_register(ADDRESS_UNMAPPED);
      if (n % 8 == 6)
        read_register(ADDRESS_REGION_LIMIT + 8'(n / 8));
    end
    settle(1500);
  endtask

  // Bottom clusters in bus order from the first field
  function automatic slot_t ordered_crossing(int bottom [$], int top [$]);
    bit [11:0] bottom_fields [$];
    bit [11:0] top_fields [$];
    foreach (bottom[i])
      bottom_fields.push_back(cluster(bottom[i]));
    foreach (top[j])
      top_fields.push_back(cluster(top[j]));
    return fields_slot(bottom_fields, top_fields);
  endfunction

  // Crossings of one partition around a reset: the one caught by the reset, and the one that votes in the same
  // words after admission. Partition 2 also leaves its even touched list holding word 100, so that an entry kept
  // through the reset would push the last of the later crossing's words out of the drain.
  function automatic slot_t held_crossing(int partition, bit after_reset);
    int bottom [$];
    int top [$];
    case (partition % 4)
      0: begin
        bottom = {2, 3, 4, 5};
        top = {6};
      end
      1: begin
        bottom = {3, 4};
        top = {7};
      end
      2: begin
        if (after_reset) begin
          bottom = {2, 3, 4, 5, 300, 302};
          top = {6, 303};
        end else begin
          bottom = {2, 3, 4, 5, 200};
          top = {6, 202};
        end
      end
      default: begin
        bottom = {4, 3};
        top = {7};
      end
    endcase
    return ordered_crossing(bottom, top);
  endfunction

  // A partition writes a crossing's votes from T+5 to T+10, one bus field per edge, and its drain clears nothing
  // before T+12, where T is the fifth edge after the slot's first word is sampled. The reset falls 15 words after
  // the first held crossing's first word, at T+9.5 of that crossing and T+6.5 of the second, so both leave votes
  // behind. Counting from the first admitted slot 0, slot n goes to partition n mod 4 and votes in event
  // (n / 4) mod 2, so held slots 8j + first and 8j + first + 1 both use event 0. After admission the same words
  // are voted again in both events. Fillers are empty cluster slots, because idle words before the first start
  // open no slot.
  task automatic reset_with_votes(int first, int next_slot, int held_slot);
    bit [11:0] none [$];
    expect_model(held_slot % 8 == first && held_slot >= next_slot, "held crossings in event 0");
    for (int n = next_slot; n < held_slot; n++)
      push_slot(fields_slot(none, none));
    push_slot(held_crossing(first, 1'b0));
    push_slot(held_crossing(first + 1, 1'b0));
    for (int i = 0; i < 9; i++)
      push_word(idle_word());
    core_reset_pulse(8);
    wait_admission();
    for (int n = 0; n < 8; n++) begin
      if (n % 4 == first || n % 4 == first + 1)
        push_slot(held_crossing(n % 4, 1'b1));
      else
        push_slot(fields_slot(none, none));
    end
  endtask

  // Link reset alone in mid-traffic
  task automatic test_link_reset();
    int reads = 0;
    board.allow_stub_drops = '{1'b0, 1'b0};
    initial_reset();
    wait_admission();
    write_register(ADDRESS_MASK_TOP + 3, 16'hA5A5);

    // Reads walk through the registers so that every reply word differs from its neighbours
    for (int n = 0; n < 420; n++) begin
      int label = LABEL_NONE;
      if (n == 60 || n == 150 || n == 260 || n == 340)
        label = LABEL_TRIGGER + n;
      if (n % 9 == 4) begin
        read_register(8'(reads % 49));
        reads++;
      end
      push_slot(isolated_crossing(stimulus.range(2, 4), 0), label);

      // A read and a short link reset right behind it
      if (n == 60) begin
        read_register(ADDRESS_MASK_TOP + 3, LABEL_TRIGGER + 1);
        fork
          link_reset_after(LABEL_TRIGGER + 1, 2, 6);
        join_none
      end

      // Port 1 held off so that its FIFO holds words when the reset comes
      if (n == 150) begin
        fork
          begin
            wait_label(LABEL_TRIGGER + 150);
            ready_percent[1] = 0;
            repeat (60)
              @(posedge clk_core);
            link_reset_pulse(10);
            repeat (40)
              @(posedge clk_core);
            ready_percent[1] = 100;
          end
        join_none
      end

      // A long reset: whole crossings reach the held FIFOs and are counted
      if (n == 260)
        fork
          link_reset_after(LABEL_TRIGGER + 260, 5, 90);
        join_none

      // Reset while port 0 holds replies back
      if (n == 340) begin
        read_register(ADDRESS_REGION_LIMIT + 5);
        read_register(ADDRESS_MASK_TOP + 3);
        fork
          begin
            wait_label(LABEL_TRIGGER + 340);
            ready_percent[0] = 0;
            repeat (30)
              @(posedge clk_core);
            link_reset_pulse(4);
            ready_percent[0] = 100;
          end
        join_none
      end
    end
    settle(2000);
    read_register(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP);
    read_register(ADDRESS_COUNTERS + COUNTER_FIFO1_DROP);
    read_register(ADDRESS_COUNTERS + COUNTER_OVERRUN);
    settle(1000);

    // The reply queue still holds eight replies after the resets
    block_read_held_off();
  endtask

  function automatic slot_t with_starts(slot_t slot, bit [2:0] valid, bit [2:0] start);
    for (int w = 0; w < 3; w++) begin
      slot[w][60] = valid[w];
      slot[w][61] = start[w];
    end
    return slot;
  endfunction

  // Framing errors, voided slots and numbering
  task automatic test_framing();
    slot_t slot;
    initial_reset();

    // Valid words without start before the first start are ignored
    for (int i = 0; i < 7; i++) begin
      logic [63:0] word = garbage_word();
      word[61] = 1'b0;
      word[60] = 1'b1;
      push_word(word);
    end
    wait_admission();
    idle_noise = 1;

    // The first start fixes the phase, here one word into our slot, and later starts never move it
    slot = with_starts(marked_crossing(), 3'b110, 3'b010);
    push_slot(slot);
    slot = with_starts(marked_crossing(), 3'b111, 3'b000);
    push_word(slot[0]);
    for (int n = 0; n < 12; n++) begin
      push_slot(marked_crossing());
      if (n % 4 == 1)
        push_slot(with_starts(marked_crossing(), 3'b111, 3'b011));
    end

    for (int round = 0; round < 3; round++) begin
      // Stray start at offset 1, at offset 2, and at both
      push_slot(marked_crossing());
      push_slot(with_starts(marked_crossing(), 3'b111, 3'b011));
      push_slot(marked_crossing());
      push_slot(with_starts(marked_crossing(), 3'b111, 3'b101));
      push_slot(marked_crossing());
      push_slot(with_starts(marked_crossing(), 3'b111, 3'b111));
      push_slot(marked_crossing());

      // Missing start, alone and with a start in the second word
      push_slot(with_starts(marked_crossing(), 3'b111, 3'b000));
      push_slot(marked_crossing());
      push_slot(with_starts(marked_crossing(), 3'b111, 3'b010));
      push_slot(marked_crossing());

      // Partly valid slots
      push_slot(with_starts(marked_crossing(), 3'b010, 3'b000));
      push_slot(with_starts(marked_crossing(), 3'b100, 3'b100));
      push_slot(with_starts(marked_crossing(), 3'b110, 3'b110));
      push_slot(marked_crossing());

      // Start bits on words without valid do not count
      push_slot(with_starts(idle_slot(), 3'b000, 3'b111));
      push_slot(with_starts(marked_crossing(), 3'b011, 3'b101));
      push_slot(with_starts(marked_crossing(), 3'b101, 3'b001));
      push_slot(with_starts(isolated_crossing(6, 0), 3'b001, 3'b001));
      push_slot(marked_crossing());

      // Start held high for several cycles
      push_slot(with_starts(marked_crossing(), 3'b111, 3'b111));
      push_slot(with_starts(marked_crossing(), 3'b111, 3'b111));
      push_slot(with_starts(marked_crossing(), 3'b111, 3'b001));
      push_slot(with_starts(marked_crossing(), 3'b111, 3'b110));
      push_slot(with_starts(marked_crossing(), 3'b111, 3'b111));
      push_slot(marked_crossing());

      // Configuration packets in voided slots are discarded, with no reply
      slot = config_slot(PACKET_WRITE, ADDRESS_REGION_OFFSET + 8'(round), 16'h000F);
      push_slot(with_starts(slot, 3'b111, 3'b011));
      read_register(ADDRESS_REGION_OFFSET + 8'(round));
      slot = config_slot(PACKET_READ, ADDRESS_REGION_LIMIT, 16'h0000);
      push_slot(with_starts(slot, 3'b111, 3'b101));
      slot = config_slot(PACKET_WRITE, ADDRESS_VOTE_THRESHOLD, 16'h0003);
      push_slot(with_starts(slot, 3'b111, 3'b000));
      read_register(ADDRESS_VOTE_THRESHOLD);

      // A reserved packet type does nothing
      slot = config_slot(PACKET_RESERVED, ADDRESS_VOTE_THRESHOLD, 16'h0002);
      push_slot(slot);
      read_register(ADDRESS_VOTE_THRESHOLD);
      push_slot(marked_crossing());
      idle_slots(2);
      settle(600);
      read_register(ADDRESS_COUNTERS + COUNTER_FRAMING);
      read_register(ADDRESS_COUNTERS + COUNTER_VOIDED);
    end

    // Random framing over a stretch of traffic
    for (int n = 0; n < 150; n++) begin
      slot = marked_crossing();
      if (stimulus.chance(30)) begin
        bit [2:0] valid = 3'(stimulus.next());
        bit [2:0] start = 3'(stimulus.next());
        slot = with_starts(slot, valid, start);
      end
      push_slot(slot);
    end
    settle(1000);
    read_register(ADDRESS_COUNTERS + COUNTER_FRAMING);
    read_register(ADDRESS_COUNTERS + COUNTER_VOIDED);

    // Framing counter up to saturation, with three errors in every slot, then cleared
    write_register(ADDRESS_COUNTERS + COUNTER_FRAMING, 16'h0000);
    slot = with_starts(marked_crossing(), 3'b111, 3'b110);
    for (int n = 0; n < 21850; n++)
      push_slot(slot);
    read_register(ADDRESS_COUNTERS + COUNTER_FRAMING);
    read_register(ADDRESS_COUNTERS + COUNTER_VOIDED);
    write_register(ADDRESS_COUNTERS + COUNTER_FRAMING, 16'h0000);
    read_register(ADDRESS_COUNTERS + COUNTER_FRAMING);
    push_slot(slot);
    push_slot(marked_crossing());
    read_register(ADDRESS_COUNTERS + COUNTER_FRAMING);
  endtask

  // Core reset released while the bus runs, so that early crossings are lost until admission
  task automatic test_reset_traffic();
    initial_reset();
    for (int n = 0; n < 130; n++) begin
      push_slot(marked_crossing());
      if (n % 20 == 10)
        read_register(ADDRESS_COUNTERS + COUNTER_LOST);
    end
    settle(1000);
    read_register(ADDRESS_COUNTERS + COUNTER_LOST);

    ready_percent[0] = 60;
    ready_percent[1] = 80;
    for (int n = 0; n < 20; n++)
      push_slot(random_crossing(2, 3, 10));
    core_reset_pulse(16);
    for (int n = 0; n < 130; n++)
      push_slot(marked_crossing());
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    settle(1000);
    read_register(ADDRESS_COUNTERS + COUNTER_LOST);

    // The first start at each of twelve phases after the release, so that the partitions become ready in every
    // word of a slot and in slots of every number mod 4. Admission may open only at the first word of a slot whose
    // number is a multiple of 4, and every slot carries a stub, so a crossing admitted early or lost late shows.
    for (int phase = 0; phase < 12; phase++) begin
      core_reset_pulse(6);
      for (int i = 0; i < phase; i++)
        push_word(idle_word());
      for (int n = 0; n < 100; n++)
        push_slot(marked_crossing());
      settle(1000);
      read_register(ADDRESS_COUNTERS + COUNTER_LOST);
    end
  endtask

  // Random mixes of everything
  task automatic test_random();
    board.allow_stub_drops = '{1'b1, 1'b1};
    board.allow_reply_drops = 1;
    initial_reset();
    if (stimulus.chance(50))
      wait_admission();
    idle_noise = stimulus.chance(50);

    // The first start after a reset fixes the phase for good, so it comes from a well-formed slot
    push_slot(marked_crossing());

    for (int n = 0; n < 4000; n++) begin
      int choice = stimulus.range(0, 99);
      slot_t slot;
      if (choice < 55) begin
        int bottoms = stimulus.range(0, 6);
        int tops = stimulus.range(0, 9);
        slot = random_crossing(bottoms, tops, stimulus.range(2, 40));
      end else if (choice < 65) begin
        slot = idle_slot();
      end else if (choice < 74) begin
        bit [7:0] address = random_mapped_address();
        slot = config_slot(PACKET_WRITE, address, random_register_value(address));
      end else if (choice < 84) begin
        bit [7:0] address = random_mapped_address(ready_percent[0] == 100 && (n % 600 < 260 || n % 600 > 350));
        slot = config_slot(PACKET_READ, address, 16'(stimulus.next()));
      end else if (choice < 89) begin
        bit [2:0] valid;
        bit [2:0] start;
        slot = random_crossing(3, 4, 10);
        valid = 3'(stimulus.next());
        start = 3'(stimulus.next());
        slot = with_starts(slot, valid, start);
      end else if (choice < 90) begin
        bit [7:0] address = 8'(stimulus.next());
        slot = config_slot(PACKET_RESERVED, address, 16'(stimulus.next()));
      end else begin
        slot = isolated_crossing(stimulus.range(1, 6), 0);
      end
      push_slot(slot);

      if (n % 150 == 75) begin
        for (int p = 0; p < 2; p++) begin
          ready_percent[p] = 100;
          if (stimulus.chance(50))
            ready_percent[p] = stimulus.range(0, 100);
        end
      end
      if (n % 600 == 300) begin
        if (stimulus.chance(50)) begin
          fork
            link_reset_pulse(stimulus.range(1, 40));
          join_none
        end else begin
          core_reset_pulse(stimulus.range(4, 30));
          if (stimulus.chance(50))
            wait_admission();
          push_slot(marked_crossing());
        end
      end
    end
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    settle(3000);
  endtask

  // Stub filter

  // Bend of a lone pair that gets the class under the reset limits (tight 2, loose 5) and a zero offset
  function automatic int bend_of_class(int momentum);
    case (momentum)
      2: return stimulus.range(-2, 2);
      1: return stimulus.chance(50) ? stimulus.range(3, 5) : -stimulus.range(3, 5);
      default: return stimulus.chance(50) ? stimulus.range(6, 7) : -stimulus.range(6, 8);
    endcase
  endfunction

  // Lone pairs 18 half-strips apart in ascending position, one stub each, in the classes given
  function automatic slot_t class_crossing(int classes [$]);
    int bottom [$];
    int top [$];
    int base = stimulus.range(8, 504 - 18 * (classes.size() - 1));
    foreach (classes[i]) begin
      bottom.push_back(base + 18 * i);
      top.push_back(base + 18 * i + bend_of_class(classes[i]));
    end
    return crossing(bottom, top);
  endfunction

  function automatic slot_t three_class_crossing();
    int classes [$] = {0, 1, 2};
    for (int k = 2; k > 0; k--) begin
      int other = stimulus.range(0, k);
      int swap = classes[k];
      classes[k] = classes[other];
      classes[other] = swap;
    end
    return class_crossing(classes);
  endfunction

  // Nine stubs: six sent and three over the cap. The low-class first variant has two class 0 stubs (bins 0 and 15)
  // on each of the first three bottoms and one class 2 stub on each of the last three, so that a filter acting
  // ahead of the cap would let class 2 stubs through.
  function automatic slot_t capped_class_crossing(bit low_first);
    int bottom [$];
    int top [$];
    int base = stimulus.range(8, 504 - 18 * 5);
    for (int i = 0; i < 6; i++)
      bottom.push_back(base + 18 * i);
    for (int i = 0; i < 3; i++) begin
      if (low_first) begin
        top.push_back(bottom[i] - 8);
        top.push_back(bottom[i] + 7);
        top.push_back(bottom[3 + i] + stimulus.range(-2, 2));
      end else begin
        top.push_back(bottom[i] - 2);
        top.push_back(bottom[i] + 2);
        top.push_back(bottom[3 + i] + (stimulus.chance(50) ? 7 : -8));
      end
    end
    return crossing(bottom, top);
  endfunction

  function automatic bit stub_filter_write(slot_record record);
    return record.kind == SLOT_WRITE && record.address == ADDRESS_STUB_FILTER;
  endfunction

  // Whether a crossing holds a stub that settings a and b treat differently
  function automatic bit filter_tells(slot_record record, bit [1:0] a, bit [1:0] b);
    bit [1:0] low = a < b ? a : b;
    bit [1:0] high = a < b ? b : a;
    if (record == null || record.kind != SLOT_CLUSTERS)
      return 0;
    foreach (record.stubs[i])
      if (stub_class(record.stubs[i]) >= low && stub_class(record.stubs[i]) < high)
        return 1;
    foreach (record.filtered[i])
      if (stub_class(record.filtered[i]) >= low && stub_class(record.filtered[i]) < high)
        return 1;
    return 0;
  endfunction

  function automatic int this_test();
    return test_epochs.size() - 1;
  endfunction

  // Data of the reply to the read with this label, or -1 if it never came
  function automatic int reply_data(int label);
    foreach (board.items[i]) begin
      port_item item = board.items[i];
      if (item.reply && item.record.label == label && in_test(this_test(), item.record.epoch))
        return item.state == ITEM_OBSERVED ? int'(item.observed_data) : -1;
    end
    return -1;
  endfunction

  // Pads the word stream so that the next pushed slot has a number equal to residue modulo 4
  task automatic align_slot(int residue);
    int skip;
    longint next_number;
    wait_drive_empty();
    @(negedge clk_core);
    expect_model(model.locked, "slot numbering known before alignment");
    skip = (3 - (model.word_index + 1) % 3) % 3;
    while (drive_queue.size() > skip)
      void'(drive_queue.pop_back());
    while (drive_queue.size() < skip)
      drive_queue.push_back('{word: idle_word(), reset_n: 1'b1, label: 16'd0});
    next_number = model.slot_number + 1;
    for (longint n = next_number; n % 4 != residue; n++)
      for (int w = 0; w < 3; w++)
        drive_queue.push_back('{word: idle_word(), reset_n: 1'b1, label: 16'd0});
  endtask

  // Link reset whose release comes in the core cycle before the first word of the given slots. They go into the
  // stream at the next slot boundary, ahead of the queued traffic.
  task automatic link_reset_before(int label, int delay_cycles, int held_link_cycles, slot_t slots [$],
                                   int slot_label);
    int skip;
    wait_label(label);
    repeat (delay_cycles)
      @(posedge clk_core);
    @(negedge clk_link);
    rst_link_n = 1'b0;
    repeat (held_link_cycles)
      @(negedge clk_link);
    @(negedge clk_core);
    skip = (3 - (model.word_index + 1) % 3) % 3;
    while (drive_queue.size() < skip)
      drive_queue.push_back('{word: idle_word(), reset_n: 1'b1, label: 16'd0});
    foreach (slots[s])
      for (int w = 0; w < 3; w++)
        drive_queue.insert(skip + 3 * s + w, '{word: slots[s][w], reset_n: 1'b1, label: 16'(slot_label)});

    // Release 1 ps after the core edge that opens that cycle, not at its falling edge. The link side then takes the
    // release at a link edge before the middle of the first word's cycle, so the reply queue's write side is open
    // for the reply of a read in the first slot at any phase but a sliver of a few ps. Released at the falling
    // edge, that reply was dropped at about half the phases, which the specification allows but the scoreboard
    // does not expect.
    repeat (skip)
      @(negedge clk_core);
    @(posedge clk_core);
    #0.001;
    rst_link_n = 1'b1;
    link_release_cycles[slot_label] = core_cycle;
  endtask

  // The first word of the slots put behind a link reset must be sampled at the first core edge after its release
  function automatic void check_after_release(int slot_label);
    foreach (board.records[r]) begin
      slot_record record = board.records[r];
      if (record.label != slot_label || !in_test(this_test(), record.epoch))
        continue;
      if (!link_release_cycles.exists(slot_label) || record.first_cycle != link_release_cycles[slot_label] + 1)
        bench_error($sformatf("%s did not start at the first core edge after the link reset", record.describe()));
      return;
    end
    expect_model(0, "register access after a link reset");
  endfunction

  // Each setting in turn with its counters, upper bits written and ignored
  task automatic test_filter_settings();
    int settings [5] = '{0, 1, 2, 3, 0};
    int kept [5];
    int filtered [5];
    int cap_cases [5];
    initial_reset();
    wait_admission();
    read_register(ADDRESS_STUB_FILTER);

    foreach (settings[phase]) begin
      int setting = settings[phase];
      if (phase > 0)
        write_register(ADDRESS_STUB_FILTER, {14'(stimulus.next()), 2'(setting)});
      read_register(ADDRESS_STUB_FILTER);
      write_register(ADDRESS_COUNTERS + COUNTER_FILTERED, 16'(stimulus.next()));
      write_register(ADDRESS_COUNTERS + COUNTER_OVER_CAP, 16'h0000);

      // Replies whose bits 3:2 hold a class below the setting, which must still be sent
      write_register(ADDRESS_MASK_BOTTOM + 15, 16'(4 * (setting == 0 ? 3 : setting - 1)));
      for (int n = 0; n < 48; n++) begin
        slot_t slot;
        case (n % 6)
          0: slot = three_class_crossing();
          1: begin
            int bottoms = stimulus.range(2, 6);
            int tops = stimulus.range(2, TOP_SLOTS);
            slot = random_crossing(bottoms, tops, stimulus.range(4, 30));
          end
          2: slot = capped_class_crossing(1'b1);
          3: slot = capped_class_crossing(1'b0);
          4: slot = isolated_crossing(6, 0);
          default: slot = random_crossing(6, TOP_SLOTS, 24);
        endcase
        push_slot(slot, LABEL_FILTER_SETTING + phase);
        if (n % 16 == 9) begin
          read_register(ADDRESS_MASK_BOTTOM + 15);
          read_register(ADDRESS_STUB_FILTER);
        end
      end
      drain(1500);
      read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
      read_register(ADDRESS_COUNTERS + COUNTER_OVER_CAP);
      read_register(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP);
      read_register(ADDRESS_COUNTERS + COUNTER_FIFO1_DROP);
      read_register(ADDRESS_STUB_FILTER);
      write_register(ADDRESS_MASK_BOTTOM + 15, 16'h0000);
    end
    drain(1000);

    foreach (board.records[r]) begin
      slot_record record = board.records[r];
      int phase = record.label - LABEL_FILTER_SETTING;
      if (!in_test(this_test(), record.epoch) || record.kind != SLOT_CLUSTERS || phase < 0 || phase >= 5)
        continue;
      kept[phase] += record.stubs.size();
      filtered[phase] += record.filtered.size();
      if (record.over_cap == 3 && record.filtered.size() == 6)
        cap_cases[phase]++;
    end
    foreach (settings[phase]) begin
      $display("NOTE filter setting %0d: %0d stubs kept, %0d filtered", settings[phase], kept[phase],
               filtered[phase]);
      expect_model(settings[phase] == 3 || kept[phase] > 0, $sformatf("stubs kept at setting %0d", settings[phase]));
      expect_model(settings[phase] == 0 || filtered[phase] > 0,
                   $sformatf("stubs filtered at setting %0d", settings[phase]));
      expect_model(settings[phase] == 0 || TOP_SLOTS < 9 || cap_cases[phase] > 0,
                   $sformatf("six stubs filtered ahead of three over the cap at setting %0d", settings[phase]));
    end
  endtask

  // Filter writes in traffic, each of which must apply from the next crossing on
  task automatic test_filter_order();
    int changes [12] = '{1, 0, 2, 0, 3, 1, 2, 1, 3, 2, 3, 0};
    int phases [8];
    int consecutive = 0;
    int voided = 0;
    slot_record by_number [longint];
    initial_reset();
    wait_admission();

    // Every change between two settings, after one to seven crossings, with a read of the filter now and then
    for (int round = 0; round < 3; round++) begin
      foreach (changes[i]) begin
        int gap = 1 + (i + 5 * round) % 7;
        for (int n = 0; n < gap; n++)
          push_slot(three_class_crossing());
        write_register(ADDRESS_STUB_FILTER, {14'(stimulus.next()), 2'(changes[i])}, LABEL_FILTER_WRITE);
        if (i % 4 == 3)
          read_register(ADDRESS_STUB_FILTER);
      end
    end

    // Writes in consecutive slots, of which only the last before a crossing counts
    for (int i = 0; i < 8; i++) begin
      push_slot(three_class_crossing());
      write_register(ADDRESS_STUB_FILTER, 16'(stimulus.range(0, 3)), LABEL_FILTER_WRITE);
      write_register(ADDRESS_STUB_FILTER, 16'(stimulus.range(0, 3)), LABEL_FILTER_WRITE);
      push_slot(three_class_crossing());
      write_register(ADDRESS_STUB_FILTER, 16'(stimulus.range(0, 3)), LABEL_FILTER_WRITE);
      read_register(ADDRESS_STUB_FILTER);
      write_register(ADDRESS_STUB_FILTER, 16'(stimulus.range(0, 3)), LABEL_FILTER_WRITE);
      write_register(ADDRESS_STUB_FILTER, 16'(stimulus.range(0, 3)), LABEL_FILTER_WRITE);
      push_slot(three_class_crossing());
    end

    // A filter write in a voided slot changes nothing
    for (int i = 0; i < 4; i++) begin
      slot_t slot = config_slot(PACKET_WRITE, ADDRESS_STUB_FILTER, 16'(3 - i));
      push_slot(three_class_crossing());
      push_slot(with_starts(slot, 3'b111, i % 2 == 0 ? 3'b011 : 3'b000), LABEL_FILTER_WRITE);
      push_slot(three_class_crossing());
      read_register(ADDRESS_STUB_FILTER);
    end

    // New class limits and a new filter in consecutive slots: every crossing is classified and filtered with its own
    for (int i = 0; i < 12; i++) begin
      int region = stimulus.range(0, REGIONS - 1);
      int loose = stimulus.range(0, 9);
      int tight = stimulus.range(0, 5);
      push_slot(three_class_crossing());
      write_register(ADDRESS_REGION_LIMIT + 8'(region), {3'd0, 5'(loose), 3'd0, 5'(tight)});
      write_register(ADDRESS_STUB_FILTER, 16'(stimulus.range(0, 3)), LABEL_FILTER_WRITE);
      for (int n = 0; n < 3; n++) begin
        int bottoms = stimulus.range(2, 6);
        int tops = stimulus.range(2, TOP_SLOTS);
        push_slot(random_crossing(bottoms, tops, 40));
      end
    end
    for (int r = 0; r < REGIONS; r++)
      write_register(ADDRESS_REGION_LIMIT + 8'(r), REGION_LIMIT_RESET);
    write_register(ADDRESS_STUB_FILTER, 16'h0001);
    for (int n = 0; n < 8; n++)
      push_slot(three_class_crossing());
    drain(1500);
    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
    drain(1000);

    // Reach: a write between two crossings that the old and new settings treat differently, in every slot number
    // modulo 8, so at each phase of the four partitions and their two events
    foreach (board.records[r])
      if (in_test(this_test(), board.records[r].epoch))
        by_number[board.records[r].number] = board.records[r];
    foreach (by_number[number]) begin
      slot_record record = by_number[number];
      slot_record earlier = by_number.exists(number - 1) ? by_number[number - 1] : null;
      slot_record later = by_number.exists(number + 1) ? by_number[number + 1] : null;
      if (record.label != LABEL_FILTER_WRITE)
        continue;
      if (record.kind == SLOT_VOIDED && earlier != null && later != null && earlier.kind == SLOT_CLUSTERS &&
          later.kind == SLOT_CLUSTERS && earlier.stub_filter == later.stub_filter)
        voided++;
      if (!stub_filter_write(record) || earlier == null || later == null)
        continue;
      if (stub_filter_write(later) || stub_filter_write(earlier))
        consecutive++;
      if (earlier.kind == SLOT_CLUSTERS && later.kind == SLOT_CLUSTERS && later.stub_filter == record.data[1:0] &&
          earlier.stub_filter != later.stub_filter && filter_tells(earlier, earlier.stub_filter, later.stub_filter) &&
          filter_tells(later, earlier.stub_filter, later.stub_filter))
        phases[number % 8]++;
    end
    $display("NOTE filter writes between telling crossings by slot number modulo 8: %p, %0d in consecutive slots",
             phases, consecutive);
    foreach (phases[p])
      expect_model(phases[p] > 0, $sformatf("filter change between telling crossings in a slot %0d modulo 8", p));
    expect_model(consecutive >= 16, "filter writes in consecutive slots");
    expect_model(voided == 4, "filter writes in voided slots between crossings");
  endtask

  // The counter up to and past saturation, with steps of two, cleared by writes
  localparam int SATURATION_CROSSINGS = 10_900;

  task automatic test_filter_counter();
    longint sums [4];
    int values [4];
    initial_reset();
    wait_admission();
    read_register(ADDRESS_STUB_FILTER);
    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
    write_register(ADDRESS_STUB_FILTER, 16'hFFFF);
    read_register(ADDRESS_STUB_FILTER);
    write_register(ADDRESS_COUNTERS + COUNTER_FILTERED, 16'h1234);
    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);

    // Six stubs in every slot, so both ports filter at most edges; reads in traffic
    for (int n = 0; n < SATURATION_CROSSINGS; n++) begin
      push_slot(isolated_crossing(6, 0), LABEL_FILTER_PHASE);
      if (n % 2000 == 1000)
        read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
    end
    drain(1000);
    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED, LABEL_FILTER_READ);

    // Over the top, then on at saturation
    for (int n = 0; n < 30; n++) begin
      push_slot(isolated_crossing(6, 0), LABEL_FILTER_PHASE + 1);
      if (n == 15)
        read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
    end
    drain(1000);
    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED, LABEL_FILTER_READ + 1);
    for (int n = 0; n < 20; n++)
      push_slot(isolated_crossing(6, 0), LABEL_FILTER_PHASE + 2);
    drain(1000);
    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED, LABEL_FILTER_READ + 2);

    // Cleared by a write of any value, when quiet and in traffic
    write_register(ADDRESS_COUNTERS + COUNTER_FILTERED, 16'hFFFF);
    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED, LABEL_FILTER_READ + 3);
    for (int n = 0; n < 10; n++)
      push_slot(isolated_crossing(6, 0));
    drain(1000);
    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
    for (int n = 0; n < 40; n++) begin
      push_slot(isolated_crossing(6, 0));
      if (n == 20)
        write_register(ADDRESS_COUNTERS + COUNTER_FILTERED, 16'h0000);
      if (n % 8 == 3)
        read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
    end
    drain(1000);
    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);

    // Lower settings with the counter running on
    write_register(ADDRESS_STUB_FILTER, 16'h0002);
    read_register(ADDRESS_STUB_FILTER);
    for (int n = 0; n < 30; n++)
      push_slot(three_class_crossing());
    write_register(ADDRESS_STUB_FILTER, 16'h0000);
    read_register(ADDRESS_STUB_FILTER);
    for (int n = 0; n < 10; n++)
      push_slot(three_class_crossing());
    drain(1000);
    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);

    // The model's sums at the three reads, which must fall below, above and above saturation
    foreach (board.records[r]) begin
      slot_record record = board.records[r];
      int stage = record.label - LABEL_FILTER_PHASE;
      if (!in_test(this_test(), record.epoch) || record.kind != SLOT_CLUSTERS || stage < 0 || stage > 2)
        continue;
      for (int k = stage; k < 3; k++)
        sums[k] += record.filtered.size();
    end
    for (int k = 0; k < 4; k++)
      values[k] = reply_data(LABEL_FILTER_READ + k);
    $display("NOTE filtered counter read %0d, %0d, %0d and %0d after a clear, model sums %0d, %0d, %0d", values[0],
             values[1], values[2], values[3], sums[0], sums[1], sums[2]);
    expect_model(sums[0] > 65_000 && sums[0] < 65_535, "filtered counter just below saturation");
    expect_model(sums[1] > 65_535, "filtered counter past saturation");
    if (values[0] != int'(sums[0]))
      bench_error($sformatf("count_filtered read %0d below saturation, expected %0d", values[0], sums[0]));
    if (values[1] != 65_535 || values[2] != 65_535)
      bench_error($sformatf("count_filtered read %0d and %0d past saturation, expected 65535", values[1], values[2]));
    if (values[3] != 0)
      bench_error($sformatf("count_filtered read %0d after a clearing write, expected 0", values[3]));
  endtask

  // Each reset alone in traffic with the filter set, and a register access in the first slot after it
  task automatic test_filter_resets();
    slot_t after_first [$];
    slot_t after_second [$];
    initial_reset();
    wait_admission();

    // Core reset, then a filter write in the first slot after release
    write_register(ADDRESS_STUB_FILTER, 16'h0002);
    for (int n = 0; n < 40; n++)
      push_slot(n % 2 == 0 ? three_class_crossing() : isolated_crossing(6, 0));
    core_reset_pulse(20);
    write_register(ADDRESS_STUB_FILTER, 16'h0001);
    read_register(ADDRESS_STUB_FILTER);
    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
    for (int n = 0; n < 130; n++) begin
      push_slot(three_class_crossing());
      if (n % 32 == 7)
        read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
    end
    drain(1500);
    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
    read_register(ADDRESS_COUNTERS + COUNTER_LOST);

    // Core reset with the filter at 3, then reads of the filter and its counter in the first slots after release
    write_register(ADDRESS_STUB_FILTER, 16'h0003);
    for (int n = 0; n < 30; n++)
      push_slot(isolated_crossing(6, 0));
    core_reset_pulse(12);
    read_register(ADDRESS_STUB_FILTER);
    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
    for (int n = 0; n < 110; n++)
      push_slot(three_class_crossing());
    drain(1500);
    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);

    // A long link reset in traffic with the filter at 2, then a filter write and its read-back. Filtered stubs
    // count as filtered also while the FIFO write sides are held, which the quiet read after it shows.
    write_register(ADDRESS_STUB_FILTER, 16'h0002);
    write_register(ADDRESS_COUNTERS + COUNTER_FILTERED, 16'h0000);
    idle_slots(2);
    after_first.push_back(config_slot(PACKET_WRITE, ADDRESS_STUB_FILTER, 16'h0001));
    after_first.push_back(config_slot(PACKET_READ, ADDRESS_STUB_FILTER, 16'h0000));
    fork
      link_reset_before(LABEL_FILTER_CHECK, 3, 30, after_first, LABEL_FILTER_CHECK + 1);
    join_none
    for (int n = 0; n < 100; n++)
      push_slot(n % 2 == 0 ? three_class_crossing() : isolated_crossing(6, 0),
                n == 40 ? LABEL_FILTER_CHECK : LABEL_NONE);
    drain(2000);
    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
    read_register(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP);
    read_register(ADDRESS_COUNTERS + COUNTER_FIFO1_DROP);
    read_register(ADDRESS_STUB_FILTER);

    // A short one, then a counter read, a clearing write and a filter write in the slots right behind it
    after_second.push_back(config_slot(PACKET_READ, ADDRESS_COUNTERS + COUNTER_FILTERED, 16'h0000));
    after_second.push_back(config_slot(PACKET_WRITE, ADDRESS_COUNTERS + COUNTER_FILTERED, 16'h0000));
    after_second.push_back(config_slot(PACKET_WRITE, ADDRESS_STUB_FILTER, 16'h0003));
    fork
      link_reset_before(LABEL_FILTER_CHECK + 2, 5, 4, after_second, LABEL_FILTER_CHECK + 3);
    join_none
    for (int n = 0; n < 100; n++)
      push_slot(n % 2 == 0 ? three_class_crossing() : isolated_crossing(6, 0),
                n == 40 ? LABEL_FILTER_CHECK + 2 : LABEL_NONE);
    drain(2000);
    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
    read_register(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP);
    read_register(ADDRESS_COUNTERS + COUNTER_FIFO1_DROP);
    read_register(ADDRESS_STUB_FILTER);

    // Cleared when quiet, then counted exactly again
    write_register(ADDRESS_COUNTERS + COUNTER_FILTERED, 16'h0000);
    write_register(ADDRESS_STUB_FILTER, 16'h0001);
    idle_slots(2);
    for (int n = 0; n < 8; n++)
      push_slot(three_class_crossing());
    drain(1000);
    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED);
    write_register(ADDRESS_STUB_FILTER, 16'h0000);
    drain(1000);

    check_after_release(LABEL_FILTER_CHECK + 1);
    check_after_release(LABEL_FILTER_CHECK + 3);
  endtask

  // Sustained load above the ports' rate, the same crossings at settings 0 and 2
  localparam int SUSTAINED_FILTER_SLOTS = 900;

  int sustained_settings [2] = '{0, 2};
  longint link_release_cycles [int];

  task automatic test_filter_sustained();
    slot_t workload [$];
    board.allow_stub_drops = '{1'b1, 1'b1};
    initial_reset();
    wait_admission();
    for (int n = 0; n < SUSTAINED_FILTER_SLOTS; n++)
      workload.push_back(random_crossing(6, TOP_SLOTS, 24));

    foreach (sustained_settings[phase]) begin
      write_register(ADDRESS_STUB_FILTER, 16'(sustained_settings[phase]));
      align_slot(0);
      foreach (workload[n])
        push_slot(workload[n], LABEL_FILTER_PHASE + phase);
      drain(4000);
      read_register(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP, LABEL_FILTER_READ + 4 * phase);
      read_register(ADDRESS_COUNTERS + COUNTER_FIFO1_DROP, LABEL_FILTER_READ + 4 * phase + 1);
      read_register(ADDRESS_COUNTERS + COUNTER_FILTERED, LABEL_FILTER_READ + 4 * phase + 2);
      write_register(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP, 16'h0000);
      write_register(ADDRESS_COUNTERS + COUNTER_FIFO1_DROP, 16'h0000);
      write_register(ADDRESS_COUNTERS + COUNTER_FILTERED, 16'h0000);
    end

    // Latency of the kept stubs at setting 2, from empty FIFOs
    align_slot(0);
    for (int n = 0; n < 64; n++) begin
      if (n % 4 < 2)
        push_slot(worst_crossing(), LABEL_FILTER_LATENCY);
      else
        push_slot(idle_slot());
    end
  endtask

  task automatic report_filter_sustained();
    int drops [2];
    int high_drops [2];
    int sent [2];
    int counted [2];
    int filtered = 0;
    int stubs = 0;
    int crossings = 0;
    int high_stubs = 0;
    real worst_latency = 0.0;
    int port_bound;

    foreach (board.records[r]) begin
      slot_record record = board.records[r];
      if (!in_test(this_test(), record.epoch) || record.kind != SLOT_CLUSTERS)
        continue;
      if (record.label == LABEL_FILTER_PHASE + 1)
        filtered += record.filtered.size();
      if (record.label == LABEL_FILTER_PHASE) begin
        crossings++;
        stubs += record.stubs.size();
        foreach (record.stubs[i])
          if (stub_class(record.stubs[i]) >= 2)
            high_stubs++;
      end
    end
    foreach (board.items[i]) begin
      port_item item = board.items[i];
      int phase = item.record.label - LABEL_FILTER_PHASE;
      if (item.reply || !in_test(this_test(), item.record.epoch))
        continue;
      if (item.record.label == LABEL_FILTER_LATENCY) begin
        real latency = (item.appear_time - item.record.first_time) / core_period_ns;
        if (item.state != ITEM_OBSERVED)
          bench_error($sformatf("latency crossing at filter setting 2 lost %s", item.describe()));
        else if (latency > worst_latency)
          worst_latency = latency;
      end
      if (phase < 0 || phase > 1)
        continue;
      if (item.state == ITEM_OBSERVED)
        sent[phase]++;
      if (item.state == ITEM_MISSING) begin
        drops[phase]++;
        if (stub_class(item.word) >= 2)
          high_drops[phase]++;
      end
    end
    for (int phase = 0; phase < 2; phase++) begin
      int fifo0 = reply_data(LABEL_FILTER_READ + 4 * phase);
      int fifo1 = reply_data(LABEL_FILTER_READ + 4 * phase + 1);
      counted[phase] = fifo0 < 0 || fifo1 < 0 ? -1 : fifo0 + fifo1;
      if (counted[phase] != drops[phase])
        bench_error($sformatf("drop counters read %0d at setting %0d, %0d stubs missing", counted[phase],
                              sustained_settings[phase], drops[phase]));
    end
    if (reply_data(LABEL_FILTER_READ + 6) != filtered)
      bench_error($sformatf("count_filtered read %0d at setting 2, the model filtered %0d",
                            reply_data(LABEL_FILTER_READ + 6), filtered));
    $display("NOTE sustained load: %0d crossings, %.2f stubs sent each after the cap, %.2f of class 2", crossings,
             real'(stubs) / real'(crossings), real'(high_stubs) / real'(crossings));
    $display("NOTE sustained load: setting 0 sent %0d, dropped %0d; setting 2 sent %0d, dropped %0d, filtered %0d",
             sent[0], drops[0], sent[1], drops[1], filtered);
    port_bound = int'($ceil(worst_latency - real'(FIFO_TO_PORT_LINK_PERIODS) * LINK_PERIOD_NS / core_period_ns -
                            1.0e-6));
    $display("NOTE sustained load: first word to last kept stub at the port %.2f core cycles, FIFO bound %0d",
             worst_latency, port_bound);
    if (worst_latency == 0.0)
      bench_error("sustained load: no latency crossing kept a stub at setting 2");
    if (port_bound > LATENCY_LIMIT_CYCLES)
      bench_error($sformatf("FIFO latency bound from the ports %0d core cycles at setting 2, over the limit of %0d",
                            port_bound, LATENCY_LIMIT_CYCLES));
    $display("FIGURE filtered_stubs %0d", filtered);
    $display("FIGURE fifo_drops_setting0 %0d", counted[0]);
    $display("FIGURE fifo_drops_setting2 %0d", counted[1]);
    $display("FIGURE high_class_drops_setting0 %0d", high_drops[0]);
    $display("FIGURE high_class_drops_setting2 %0d", high_drops[1]);
    if (!(high_drops[1] < high_drops[0]))
      bench_error($sformatf("sustained load: %0d class 2 stubs dropped at setting 2 against %0d at setting 0",
                            high_drops[1], high_drops[0]));
  endtask

  // count_filtered at each edge around one step

  // A case is a step of the counter by one crossing's last stub, or by a stub of each port at one edge, with a
  // read of the counter in each of the slots behind it, one of which may be a clearing write instead. With the
  // step's stub at index j of its crossing, the packet in slot k behind the crossing executes 3k - j edges after
  // the step, up to a constant, so cases with j = 0, 1 and 2 place a read or a clear at every edge.
  localparam int LABEL_EDGE_FILL = 2000;
  localparam int LABEL_EDGE_STEP = 2001;
  localparam int LABEL_EDGE_READ = 10_000;
  localparam int EDGE_SLOTS = 16;
  localparam int EDGE_BASE_READ = 62;
  localparam int EDGE_FINAL_READ = 63;

  int edge_port [$];
  int edge_index [$];
  int edge_step [$];
  int edge_clear [$];
  int edge_base [$];
  int edge_first [$];
  bit [7:0] edge_clear_address [$];
  int edge_fill_total;

  function automatic void forget_edge_cases();
    edge_port.delete();
    edge_index.delete();
    edge_step.delete();
    edge_clear.delete();
    edge_base.delete();
    edge_first.delete();
    edge_clear_address.delete();
    edge_fill_total = 0;
  endfunction

  function automatic int edge_label(int number, int slot);
    return LABEL_EDGE_READ + 64 * number + slot;
  endfunction

  // Offset of the packet in slot k of a case from its step, in edges, less the common constant
  function automatic int edge_offset(int number, int slot);
    return 3 * slot - edge_index[number];
  endfunction

  // Clears the counter and brings it to the given count with class 0 stubs, six to a crossing. Two consecutive
  // crossings in every 256 also send a class 2 stub, one on each port, so that no port's tags jump by half the tag
  // range.
  task automatic fill_filtered(int count);
    int left = count;
    write_register(ADDRESS_COUNTERS + COUNTER_FILTERED, 16'(stimulus.next()));
    for (int n = 0; left > 0; n++) begin
      int classes [$];
      bit kept = n % 256 >= 254;
      int filtered = kept ? 5 : 6;
      if (filtered > left)
        filtered = left;
      for (int i = 0; i < filtered; i++)
        classes.push_back(0);
      if (kept)
        classes.push_back(2);
      push_slot(class_crossing(classes), LABEL_EDGE_FILL);
      left -= filtered;
    end
    edge_fill_total += count;
    drain(1000);
  endtask

  // One case at the current count; clear_slot 0 means reads only. The step crossing goes to the given port, and a
  // double step adds a crossing for the other port in the next slot whose class 0 stub reaches its FIFO at the
  // same edge, three positions earlier in its own window. The clear is a write to count_filtered itself or to
  // clear_counters.
  task automatic edge_case(int base, int port, int index, bit double_step, int clear_slot = 0,
                           bit [7:0] clear_address = ADDRESS_COUNTERS + COUNTER_FILTERED);
    int number = edge_port.size();
    int classes [$];
    int first = double_step ? 2 : 1;
    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED, edge_label(number, EDGE_BASE_READ));
    edge_port.push_back(port);
    edge_index.push_back(double_step ? index + 3 : index);
    edge_step.push_back(double_step ? 2 : 1);
    edge_clear.push_back(clear_slot);
    edge_base.push_back(base);
    edge_first.push_back(first);
    edge_clear_address.push_back(clear_address);

    align_slot(port);
    for (int i = 0; i < edge_index[number]; i++)
      classes.push_back(2);
    classes.push_back(0);
    push_slot(class_crossing(classes), LABEL_EDGE_STEP);
    if (double_step) begin
      classes.delete();
      for (int i = 0; i < index; i++)
        classes.push_back(2);
      classes.push_back(0);
      push_slot(class_crossing(classes), LABEL_EDGE_STEP);
    end
    for (int slot = first; slot < first + EDGE_SLOTS; slot++) begin
      if (slot == clear_slot)
        write_register(clear_address, 16'(stimulus.next()), edge_label(number, slot));
      else
        read_register(ADDRESS_COUNTERS + COUNTER_FILTERED, edge_label(number, slot));
    end
    drain(1000);
    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED, edge_label(number, EDGE_FINAL_READ));
    drain(1000);
  endtask

  // Index and slot that put a packet at the given offset from the step
  function automatic int slot_at(int offset, bit double_step, output int index);
    index = ((-offset) % 3 + 3) % 3;
    return (offset + index + (double_step ? 3 : 0)) / 3;
  endfunction

  // First offset at which the reads of a case show the count after its step, or -1 when they are not a clean
  // step from the base to that count
  function automatic int read_threshold(int number);
    int after = edge_base[number] + edge_step[number] > 16'hFFFF ? 16'hFFFF : edge_base[number] + edge_step[number];
    int threshold = -1;
    for (int slot = edge_first[number]; slot < edge_first[number] + EDGE_SLOTS; slot++) begin
      int value = reply_data(edge_label(number, slot));
      if (value == after && threshold < 0)
        threshold = edge_offset(number, slot);
      else if (value != (threshold < 0 ? edge_base[number] : after))
        return -1;
    end
    return threshold;
  endfunction

  // Every read and final count of every case against the base, the step and the two thresholds: a read executed
  // at offset read_edge or later sees the step, and a clear executed before clear_edge does not remove it
  function automatic void check_edge_cases(int read_edge, int clear_edge);
    int errors = 0;
    foreach (edge_port[number]) begin
      int base = edge_base[number];
      int step = edge_step[number];
      int after = base + step > 16'hFFFF ? 16'hFFFF : base + step;
      int clear_slot = edge_clear[number];
      bit kept = clear_slot != 0 && edge_offset(number, clear_slot) < clear_edge;
      int value = reply_data(edge_label(number, EDGE_BASE_READ));
      int final_count = clear_slot == 0 ? after : kept ? step : 0;
      if (value != base) begin
        bench_error($sformatf("edge case %0d: count_filtered read %0d before the step, expected %0d", number, value,
                              base));
        errors++;
      end
      for (int slot = edge_first[number]; slot < edge_first[number] + EDGE_SLOTS; slot++) begin
        int offset = edge_offset(number, slot);
        int expected;
        if (slot == clear_slot)
          continue;
        if (clear_slot == 0 || slot < clear_slot)
          expected = offset >= read_edge ? after : base;
        else
          expected = kept && offset >= read_edge ? step : 0;
        value = reply_data(edge_label(number, slot));
        if (value != expected) begin
          bench_error($sformatf("edge case %0d (base %0d, step %0d, port %0d, clear at %02h): count_filtered read %0d at offset %0d, expected %0d",
                                number, base, step, edge_port[number], edge_clear_address[number], value,
                                offset - read_edge, expected));
          errors++;
        end
      end
      value = reply_data(edge_label(number, EDGE_FINAL_READ));
      if (value != final_count) begin
        bench_error($sformatf("edge case %0d (base %0d, step %0d): count_filtered read %0d after the clear at %02h at offset %0d, expected %0d",
                              number, base, step, value, edge_clear_address[number],
                              edge_offset(number, clear_slot) - read_edge, final_count));
        errors++;
      end
    end
    $display("NOTE %0d edge cases of count_filtered checked, %0d reads wrong", edge_port.size(), errors);
  endfunction

  // The reads' threshold: the lowest offset at which a case without a clear sees the step. Each case reads at every
  // third offset, so its own first offset with the step lies within two of it.
  function automatic int common_read_edge();
    int found = 1 << 30;
    int thresholds [$];
    foreach (edge_port[number]) begin
      int threshold;
      if (edge_clear[number] != 0)
        continue;
      threshold = read_threshold(number);
      if (threshold < 0)
        bench_error($sformatf("edge case %0d: the reads of count_filtered are not one step from %0d by %0d",
                              number, edge_base[number], edge_step[number]));
      else if (threshold < found)
        found = threshold;
      thresholds.push_back(threshold);
    end
    expect_model(found < 1 << 30, "a step of count_filtered seen by the reads");
    foreach (thresholds[i])
      if (thresholds[i] > found + 2)
        bench_error($sformatf("count_filtered: a step seen at offset %0d in one case and at %0d in another",
                              found, thresholds[i]));
    return found;
  endfunction

  // The clears' threshold: the first offset whose clear removes the step as well, from the cases with a clear. It
  // is the step's own edge, so the reads' threshold is the same edge or the next, since a read in the edge of the
  // step may return either value. Only writes to count_filtered itself set it, so clear_counters is held to it.
  function automatic int common_clear_edge(int read_edge);
    int removed = 1 << 30;
    int latest_kept = -(1 << 30);
    foreach (edge_port[number]) begin
      int offset;
      int value;
      if (edge_clear[number] == 0 || edge_clear_address[number] != ADDRESS_COUNTERS + COUNTER_FILTERED)
        continue;
      offset = edge_offset(number, edge_clear[number]);
      value = reply_data(edge_label(number, EDGE_FINAL_READ));
      if (value == 0 && offset < removed)
        removed = offset;
      if (value == edge_step[number] && offset > latest_kept)
        latest_kept = offset;
    end
    if (removed == 1 << 30 || latest_kept == -(1 << 30)) begin
      expect_model(0, "clears of count_filtered on both sides of a step");
      return read_edge;
    end
    if (latest_kept >= removed)
      bench_error($sformatf("a clear at offset %0d kept the step and one at %0d removed it", latest_kept, removed));
    if (removed != read_edge && removed != read_edge - 1)
      bench_error($sformatf("clears remove the step from offset %0d, reads see it from offset %0d", removed, read_edge));
    return removed;
  endfunction

  function automatic void check_fills(int total);
    int filtered = 0;
    foreach (board.records[r]) begin
      slot_record record = board.records[r];
      if (!in_test(this_test(), record.epoch) || record.kind != SLOT_CLUSTERS)
        continue;
      if (record.label == LABEL_EDGE_FILL)
        filtered += record.filtered.size();
      if (record.label == LABEL_EDGE_STEP)
        expect_model(record.filtered.size() == 1 && stub_class(record.filtered[0]) == 0 &&
                     record.stubs.size() <= 5, "step crossings with one class 0 stub, last in position");
    end
    expect_model(filtered == total, $sformatf("fills of %0d filtered stubs, the model has %0d", total, filtered));
  endfunction

  // Around the low byte's wrap: reads at every edge of a step from 0x00FF on each port, clears at every edge near
  // it, and reads at every edge of a step of 2 from 0x00FE
  task automatic test_filter_wrap();
    int read_edge;
    int clear_edge;
    initial_reset();
    wait_admission();
    forget_edge_cases();
    write_register(ADDRESS_STUB_FILTER, 16'h0001);

    for (int port = 0; port < 2; port++)
      for (int index = 0; index < 3; index++) begin
        fill_filtered(16'h00FF);
        edge_case(16'h00FF, port, index, 1'b0);
      end
    read_edge = common_read_edge();

    for (int port = 0; port < 2; port++)
      for (int offset = read_edge - 3; offset <= read_edge + 2; offset++) begin
        int index;
        int slot = slot_at(offset, 1'b0, index);
        fill_filtered(16'h00FF);
        edge_case(16'h00FF, port, index, 1'b0, slot);
      end
    for (int index = 0; index < 3; index++) begin
      fill_filtered(16'h00FE);
      edge_case(16'h00FE, index % 2, index, 1'b1);
    end
    for (int offset = read_edge - 2; offset <= read_edge; offset++) begin
      int index;
      int slot = slot_at(offset, 1'b1, index);
      fill_filtered(16'h00FE);
      edge_case(16'h00FE, offset & 1, index, 1'b1, slot);
    end

    // The same clears by a write to clear_counters, on single steps and on steps of 2
    for (int port = 0; port < 2; port++)
      for (int offset = read_edge - 3; offset <= read_edge + 2; offset++) begin
        int index;
        int slot = slot_at(offset, 1'b0, index);
        fill_filtered(16'h00FF);
        edge_case(16'h00FF, port, index, 1'b0, slot, ADDRESS_CLEAR_COUNTERS);
      end
    for (int offset = read_edge - 2; offset <= read_edge; offset++) begin
      int index;
      int slot = slot_at(offset, 1'b1, index);
      fill_filtered(16'h00FE);
      edge_case(16'h00FE, 1 - (offset & 1), index, 1'b1, slot, ADDRESS_CLEAR_COUNTERS);
    end
    settle(2000);

    clear_edge = common_clear_edge(read_edge);
    $display("NOTE count_filtered: reads see a step from offset %0d, clears remove it from offset %0d", read_edge,
             clear_edge);
    check_edge_cases(read_edge, clear_edge);
    check_fills(edge_fill_total);
  endtask

  // At 0xFFFE a step of 2 must stop at 0xFFFF. Steps of 2 at a low count give the thresholds first, then three
  // fills to 0xFFFE put the reads on every edge around the saturating step. Each is followed by steps of 1 and 2 at
  // saturation and by a clear near a step of 2 there.
  task automatic test_filter_saturation();
    int read_edge;
    int clear_edge;
    initial_reset();
    wait_admission();
    forget_edge_cases();
    write_register(ADDRESS_STUB_FILTER, 16'h0001);

    for (int index = 0; index < 3; index++) begin
      fill_filtered(index + 1);
      edge_case(index + 1, index % 2, index, 1'b1);
    end
    read_edge = common_read_edge();
    for (int offset = read_edge - 2; offset <= read_edge + 1; offset++) begin
      int index;
      int slot = slot_at(offset, 1'b1, index);
      fill_filtered(3);
      edge_case(3, offset & 1, index, 1'b1, slot);
    end
    settle(2000);
    clear_edge = common_clear_edge(read_edge);
    $display("NOTE count_filtered: reads see a step from offset %0d, clears remove it from offset %0d", read_edge,
             clear_edge);

    for (int shot = 0; shot < 3; shot++) begin
      int index;
      int slot = slot_at(clear_edge - 1 + shot, 1'b1, index);
      fill_filtered(16'hFFFE);
      edge_case(16'hFFFE, shot % 2, shot, 1'b1);
      edge_case(16'hFFFF, 1 - shot % 2, shot, 1'b1);
      edge_case(16'hFFFF, shot % 2, shot, 1'b0);
      edge_case(16'hFFFF, 1 - shot % 2, index, 1'b1, slot);
    end

    // clear_counters at 0xFFFF, one edge before the threshold and at it, after a step of 2 into saturation
    for (int shot = 0; shot < 2; shot++) begin
      int index;
      int slot = slot_at(clear_edge - 1 + shot, 1'b1, index);
      fill_filtered(16'hFFFE);
      edge_case(16'hFFFE, shot, shot + 1, 1'b1);
      edge_case(16'hFFFF, 1 - shot, index, 1'b1, slot, ADDRESS_CLEAR_COUNTERS);
    end
    settle(2000);

    check_edge_cases(read_edge, common_clear_edge(read_edge));
    check_fills(edge_fill_total);
  endtask

  // Revision and clear_counters registers

  localparam int LABEL_CLEAR_BEFORE = 3000;
  localparam int LABEL_CLEAR_WRITE = 3010;
  localparam int LABEL_CLEAR_AFTER = 3020;
  localparam int LABEL_CLEAR_PAIR = 3100;
  localparam int LABEL_HOLD = 3300;
  localparam int LABEL_REVISION = 3400;

  // Edges from a slot's third word to the execution of its packet, and from a crossing's first word to the FIFO
  // write of its stub j less j (Stub finder plan, schedule and latency: edges 3, 4 and 30 to 35)
  localparam int EXECUTE_EDGES = 1;
  localparam int FIFO_WRITE_EDGES = 29;

  function automatic slot_record labelled_record(int label);
    foreach (board.records[r])
      if (board.records[r].label == label && in_test(this_test(), board.records[r].epoch))
        return board.records[r];
    return null;
  endfunction

  function automatic longint execute_edge(slot_record record);
    return record.judge_cycle + EXECUTE_EDGES;
  endfunction

  // Stubs of the crossings with this label that reach port p's FIFO write after the given edge, the kept ones or
  // the filtered ones. A case keeps or filters every stub of a crossing, so the list gives each stub's index.
  function automatic int stubs_after(int label, int port, longint after_edge, bit filtered);
    int count = 0;
    foreach (board.records[r]) begin
      slot_record record = board.records[r];
      int stubs;
      if (record.label != label || record.kind != SLOT_CLUSTERS || !in_test(this_test(), record.epoch) ||
          int'(record.tag) % 2 != port)
        continue;
      expect_model(record.admission == ADMIT_YES, $sformatf("%s admitted", record.describe()));
      expect_model(filtered ? record.stubs.size() == 0 : record.filtered.size() == 0,
                   $sformatf("every stub of %s %s", record.describe(), filtered ? "filtered" : "kept"));
      stubs = filtered ? record.filtered.size() : record.stubs.size();
      for (int j = 0; j < stubs; j++)
        if (record.first_cycle + FIFO_WRITE_EDGES + j > after_edge)
          count++;
    end
    return count;
  endfunction

  // Exact count of a receiver counter at a read: the events of the slots after the latest clear of the counter
  // and before the read. The receiver counts the events of a slot within the three edges from its third word,
  // where no write or read of another slot executes, so slot order is edge order.
  function automatic int receiver_count(int counter, int read_label);
    slot_record read = labelled_record(read_label);
    longint first_number = 0;
    int count = 0;
    if (read == null) begin
      bench_error($sformatf("no read with label %0d", read_label));
      return -1;
    end
    foreach (board.records[r]) begin
      slot_record record = board.records[r];
      if (record.epoch == read.epoch && record.number < read.number && record.kind == SLOT_WRITE &&
          clears_counter(record.address, 8'(ADDRESS_COUNTERS + counter)))
        first_number = record.number + 1;
    end
    foreach (board.records[r]) begin
      slot_record record = board.records[r];
      if (record.epoch != read.epoch || record.number < first_number || record.number >= read.number)
        continue;
      case (counter)
        COUNTER_FRAMING: if (record.kind == SLOT_VOIDED) count += record.framing_errors;
        COUNTER_VOIDED: if (record.kind == SLOT_VOIDED) count++;
        COUNTER_TRUNCATED: if (record.kind == SLOT_CLUSTERS) count += record.truncated;
        COUNTER_LOST:
          if (record.kind == SLOT_CLUSTERS) begin
            expect_model(record.admission != ADMIT_MAYBE, $sformatf("admission of %s known", record.describe()));
            if (record.admission == ADMIT_NO)
              count++;
          end
        default: bench_error($sformatf("counter %02h is not counted by the receiver", ADDRESS_COUNTERS + counter));
      endcase
    end
    return count > 16'hFFFF ? 16'hFFFF : count;
  endfunction

  function automatic void check_count(int label, int expected, string text);
    int value = reply_data(label);
    if (value != expected)
      bench_error($sformatf("%s: read %0d, expected exactly %0d", text, value, expected));
  endfunction

  // Lost crossings before and after a clear while the partitions are still clearing their memories
  task automatic lost_case(bit [7:0] address, int label);
    write_register(ADDRESS_COUNTERS + COUNTER_LOST, 16'h0000);
    push_slot(marked_crossing());
    push_slot(marked_crossing());
    write_register(address, 16'(stimulus.next()));
    push_slot(marked_crossing());
    push_slot(marked_crossing());
    read_register(ADDRESS_COUNTERS + COUNTER_LOST, label);
  endtask

  // Framing errors in the slots on both sides of a clear: misplaced starts before it, missing and misplaced after
  task automatic framing_case(bit [7:0] address, int pattern, int framing_label, int voided_label);
    bit [2:0] leading [3] = '{3'b111, 3'b100, 3'b011};
    bit [2:0] trailing [3] = '{3'b000, 3'b110, 3'b010};
    write_register(ADDRESS_COUNTERS + COUNTER_FRAMING, 16'h0000);
    write_register(ADDRESS_COUNTERS + COUNTER_VOIDED, 16'h0000);
    idle_slots(2);
    push_slot(with_starts(marked_crossing(), 3'b111, leading[pattern]));
    write_register(address, 16'(stimulus.next()));
    push_slot(with_starts(marked_crossing(), 3'b111, trailing[pattern]));
    push_slot(with_starts(marked_crossing(), 3'b111, leading[(pattern + 1) % 3]));
    idle_slots(2);
    read_register(ADDRESS_COUNTERS + COUNTER_FRAMING, framing_label);
    read_register(ADDRESS_COUNTERS + COUNTER_VOIDED, voided_label);
  endtask

  // Reads into a full reply queue on both sides of a clear, with port 0 held off: nine replies wait, spaced so that
  // each finds the queue as the one before left it, then a read in the slot before the clear and two in the slots
  // after it are dropped. Only the last two may count.
  task automatic overrun_case(bit [7:0] address, int label);
    write_register(ADDRESS_COUNTERS + COUNTER_OVERRUN, 16'h0000);
    settle(1000);
    ready_percent[0] = 0;
    repeat (3)
      @(posedge clk_link);
    for (int i = 0; i < 9; i++) begin
      read_register(8'(i));
      idle_slots(3);
    end
    read_register(ADDRESS_REVISION);
    write_register(address, 16'(stimulus.next()));
    read_register(ADDRESS_REVISION);
    read_register(ADDRESS_REVISION);
    wait_drive_empty();
    repeat (40)
      @(posedge clk_core);
    ready_percent[0] = 100;
    settle(2000);
    read_register(ADDRESS_COUNTERS + COUNTER_OVERRUN, label);
  endtask

  task automatic read_counters(int label);
    for (int k = 0; k < COUNTERS; k++)
      read_register(8'(ADDRESS_COUNTERS + (COUNTER_FRAMING + k) % COUNTERS), label + (COUNTER_FRAMING + k) % COUNTERS);
  endtask

  // Quiet clears: lost crossings around a clear, every counter but count_truncated counted up and cleared in a slot
  // without events, the counters read in the nine slots behind it, the new registers written and read, every
  // address read, and framing errors and overruns on both sides of a clear
  task automatic test_clear_quiet();
    int counts_before [COUNTERS];
    int counts_after [COUNTERS];
    initial_reset();

    // Lost crossings, before the partitions are ready
    push_slot(marked_crossing());
    lost_case(ADDRESS_COUNTERS + COUNTER_LOST, LABEL_CLEAR_PAIR);
    lost_case(ADDRESS_CLEAR_COUNTERS, LABEL_CLEAR_PAIR + 1);
    wait_admission();

    // Every counter that this top can step: over the cap and filtered, framing and voided, overrun, drops, and
    // truncated below TOP_SLOTS = 9
    write_register(ADDRESS_STUB_FILTER, 16'h0001);
    for (int n = 0; n < 8; n++) begin
      push_slot(capped_class_crossing(1'b1));
      push_slot(with_starts(marked_crossing(), 3'b111, 3'b111));
    end
    push_slot(nine_top_crossing());
    push_slot(review_case_crossing());
    board.allow_reply_drops = 1;
    ready_percent[0] = 0;
    repeat (3)
      @(posedge clk_link);
    for (int i = 0; i < 12; i++)
      read_register(ADDRESS_REVISION);
    wait_drive_empty();
    repeat (40)
      @(posedge clk_core);
    ready_percent[0] = 100;
    settle(2000);
    board.allow_reply_drops = 0;

    // The dropped replies are alike, so they are known lost only once another reply passes them, which must come
    // before the link reset empties the queue
    read_register(ADDRESS_VOTE_THRESHOLD);
    settle(1000);
    fork
      link_reset_after(LABEL_CLEAR_WRITE + 9, 3, 30);
    join_none
    for (int n = 0; n < 24; n++)
      push_slot(six_stub_crossing(), n == 0 ? LABEL_CLEAR_WRITE + 9 : LABEL_NONE);
    write_register(ADDRESS_STUB_FILTER, 16'h0000);
    drain(2000);
    read_counters(LABEL_CLEAR_BEFORE);

    // Clear in a slot far from any event, then each counter read, count_framing in the very next slot
    idle_slots(4);
    write_register(ADDRESS_CLEAR_COUNTERS, 16'(stimulus.next()), LABEL_CLEAR_WRITE);
    read_counters(LABEL_CLEAR_AFTER);
    settle(1000);
    for (int k = 0; k < COUNTERS; k++) begin
      counts_before[k] = reply_data(LABEL_CLEAR_BEFORE + k);
      counts_after[k] = reply_data(LABEL_CLEAR_AFTER + k);
      if (k != COUNTER_TRUNCATED || TOP_SLOTS < 9)
        expect_model(counts_before[k] > 0, $sformatf("counter %02h stepped before the quiet clear", ADDRESS_COUNTERS + k));
      if (counts_after[k] != 0)
        bench_error($sformatf("counter %02h read %0d in slot %0d after a write to clear_counters, expected 0",
                              ADDRESS_COUNTERS + k, counts_after[k], 1 + (k - COUNTER_FRAMING + COUNTERS) % COUNTERS));
    end
    $display("NOTE counters before the quiet clear: %p", counts_before);

    // The new registers: writes to revision are ignored, clear_counters reads 0 whatever was written to it
    read_register(ADDRESS_REVISION);
    write_register(ADDRESS_REVISION, 16'hFDFE);
    read_register(ADDRESS_REVISION);
    read_register(ADDRESS_CLEAR_COUNTERS);
    write_register(ADDRESS_CLEAR_COUNTERS, 16'hFFFF);
    read_register(ADDRESS_CLEAR_COUNTERS);
    read_register(ADDRESS_REVISION);
    for (int a = 0; a < 256; a++)
      read_register(8'(a));
    settle(2000);

    // Framing errors and overruns around a clear by each address
    for (int pattern = 0; pattern < 3; pattern++) begin
      int pair = 2 + 2 * pattern;
      framing_case(ADDRESS_COUNTERS + COUNTER_FRAMING, pattern, LABEL_CLEAR_PAIR + 2 * pair, LABEL_NONE);
      framing_case(ADDRESS_COUNTERS + COUNTER_VOIDED, pattern, LABEL_NONE, LABEL_CLEAR_PAIR + 2 * pair + 2);
      framing_case(ADDRESS_CLEAR_COUNTERS, pattern, LABEL_CLEAR_PAIR + 2 * pair + 1, LABEL_CLEAR_PAIR + 2 * pair + 3);
    end
    board.allow_reply_drops = 1;
    overrun_case(ADDRESS_COUNTERS + COUNTER_OVERRUN, LABEL_CLEAR_PAIR + 16);
    overrun_case(ADDRESS_CLEAR_COUNTERS, LABEL_CLEAR_PAIR + 17);
    board.allow_reply_drops = 0;
    for (int n = 0; n < 8; n++)
      push_slot(marked_crossing());
    settle(1000);

    for (int pair = 0; pair < 2; pair++) begin
      int expected = receiver_count(COUNTER_LOST, LABEL_CLEAR_PAIR + pair);
      expect_model(expected == 2, "two crossings lost after the clear and two before it");
      check_count(LABEL_CLEAR_PAIR + pair, expected,
                  $sformatf("count_lost after a clear at %02h", pair == 0 ? ADDRESS_COUNTERS + COUNTER_LOST :
                            ADDRESS_CLEAR_COUNTERS));
    end
    for (int pattern = 0; pattern < 3; pattern++) begin
      int pair = 2 + 2 * pattern;
      for (int k = 0; k < 4; k++) begin
        int counter = k < 2 ? COUNTER_FRAMING : COUNTER_VOIDED;
        int label = LABEL_CLEAR_PAIR + 2 * pair + k;
        int expected = receiver_count(counter, label);
        expect_model(counter == COUNTER_FRAMING ? expected >= 2 : expected == 2,
                     $sformatf("voided slots right after the clear, pattern %0d", pattern));
        check_count(label, expected, $sformatf("counter %02h after a clear at %02h, pattern %0d",
                                               ADDRESS_COUNTERS + counter,
                                               k % 2 == 0 ? ADDRESS_COUNTERS + counter : ADDRESS_CLEAR_COUNTERS, pattern));
      end
    end
    check_count(LABEL_CLEAR_PAIR + 16, 2, "count_overrun after a clear at 47 between dropped reads");
    check_count(LABEL_CLEAR_PAIR + 17, 2, "count_overrun after a clear at 4F between dropped reads");
  endtask

  // Six-stub crossings in every slot with a clear among them, each port writing or filtering a stub at every edge.
  // The clear's edge therefore meets a stub of each port, which it must discard, and the count read once the
  // stream has passed is every stub after that edge.
  task automatic stream_case(bit [7:0] address, int clear_slot, int label);
    align_slot(0);
    for (int n = 0; n < 24; n++) begin
      if (n == clear_slot)
        write_register(address, 16'(stimulus.next()), label + 1);
      push_slot(six_stub_crossing(), label);
    end
  endtask

  // FIFO write sides held by a link reset from before the first stub of the case until its last one has passed,
  // so that every stub is dropped. The link clock is locked to the core clock first, so the reset meets the
  // same core edges in every case.
  task automatic held_case(bit [7:0] address, int clear_slot, int label);
    write_register(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP, 16'h0000);
    write_register(ADDRESS_COUNTERS + COUNTER_FIFO1_DROP, 16'h0000);
    settle(1000);
    lock_link_phase();
    @(negedge clk_link);
    rst_link_n = 1'b0;
    stream_case(address, clear_slot, label);
    drain(1000);
    @(negedge clk_link);
    rst_link_n = 1'b1;
    settle(1000);
    read_register(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP, label + 2);
    read_register(ADDRESS_COUNTERS + COUNTER_FIFO1_DROP, label + 3);
    settle(1000);
  endtask

  function automatic void check_held_case(bit [7:0] address, int label);
    slot_record clear = labelled_record(label + 1);
    if (clear == null) begin
      bench_error($sformatf("no clear in the held FIFO case with label %0d", label));
      return;
    end
    for (int p = 0; p < 2; p++) begin
      bit cleared = clears_counter(address, 8'(ADDRESS_COUNTERS + COUNTER_FIFO0_DROP + p));
      int expected = stubs_after(label, p, cleared ? execute_edge(clear) : 0, 0);
      expect_model(!cleared || expected < stubs_after(label, p, execute_edge(clear) - 1, 0),
                   $sformatf("a port %0d stub at the edge of the clear at %02h", p, address));
      check_count(label + 2 + p, expected, $sformatf("count_fifo%0d_drop after a clear at %02h in slot %0d of a held FIFO",
                                                     p, address, clear.number));
      $display("NOTE held FIFO, clear at %02h at core cycle %0d: count_fifo%0d_drop %0d, expected %0d", address,
               execute_edge(clear), p, reply_data(label + 2 + p), expected);
    end
  endfunction

  // Every stub filtered at setting 3, by both ports at every edge
  task automatic filtered_case(bit [7:0] address, int clear_slot, int label);
    write_register(ADDRESS_STUB_FILTER, 16'h0003);
    write_register(ADDRESS_COUNTERS + COUNTER_FILTERED, 16'h0000);
    stream_case(address, clear_slot, label);
    write_register(ADDRESS_STUB_FILTER, 16'h0000);
    drain(1000);
    read_register(ADDRESS_COUNTERS + COUNTER_FILTERED, label + 2);
    settle(1000);
  endtask

  function automatic void check_filtered_case(bit [7:0] address, int label);
    slot_record clear = labelled_record(label + 1);
    longint clear_edge;
    int expected;
    if (clear == null) begin
      bench_error($sformatf("no clear in the filtered case with label %0d", label));
      return;
    end
    clear_edge = execute_edge(clear);
    expected = stubs_after(label, 0, clear_edge, 1) + stubs_after(label, 1, clear_edge, 1);
    expect_model(expected + 2 == stubs_after(label, 0, clear_edge - 1, 1) + stubs_after(label, 1, clear_edge - 1, 1),
                 $sformatf("a stub of each port filtered at the edge of the clear at %02h", address));
    check_count(label + 2, expected, $sformatf("count_filtered after a clear at %02h in slot %0d", address,
                                               clear.number));
    $display("NOTE filtered at every edge, clear at %02h at core cycle %0d: count_filtered %0d, expected %0d", address,
             clear_edge, reply_data(label + 2), expected);
  endfunction

  // Top clusters over TOP_SLOTS in the two slots on each side of a clear. At TOP_SLOTS = 9 nothing is removed and
  // the reads must stay at 0.
  task automatic truncation_case(bit [7:0] address, int label);
    write_register(ADDRESS_COUNTERS + COUNTER_TRUNCATED, 16'h0000);
    push_slot(nine_top_crossing());
    push_slot(nine_top_crossing());
    write_register(address, 16'(stimulus.next()));
    push_slot(nine_top_crossing());
    push_slot(nine_top_crossing());
    read_register(ADDRESS_COUNTERS + COUNTER_TRUNCATED, label);
    read_register(ADDRESS_COUNTERS + COUNTER_OVER_CAP);
  endtask

  // Over-cap steps of review case S5 (33 at one edge), with a clear or a read in each of the fourteen slots behind
  // the crossing, on each partition in turn. The step lands at edge 34 of the schedule, where the packet of the
  // tenth slot behind executes. The schedule does not give that edge, and the RTL's ports fix it: a read in the
  // tenth slot still returns 0 and a clear there removes the step.
  localparam int CAP_SLOTS = 14;
  localparam int OVER_CAP_EDGES = 33;

  function automatic slot_t review_case_crossing();
    int bottom [$];
    int top [$];
    for (int i = 0; i < 6; i++)
      bottom.push_back(100 + 2 * i);
    for (int j = 0; j < 8; j++)
      top.push_back(98 + 2 * j);
    return crossing(bottom, top);
  endfunction

  task automatic cap_case(bit [7:0] address, int slot, int label, bit read_only);
    write_register(ADDRESS_COUNTERS + COUNTER_OVER_CAP, 16'h0000);
    align_slot(slot % 4);
    push_slot(review_case_crossing(), label - 150);
    idle_slots(slot - 1);
    if (read_only)
      read_register(ADDRESS_COUNTERS + COUNTER_OVER_CAP, label);
    else
      write_register(address, 16'(stimulus.next()));
    drain(1000);
    if (!read_only)
      read_register(ADDRESS_COUNTERS + COUNTER_OVER_CAP, label);
  endtask

  // One-cycle core resets right behind writes still on their way to the working copies. A vote threshold of 3 and
  // a region limit of 0 must not outlive the reset, in either order of the two writes. The idle slot lets the later
  // write execute before the reset falls.
  task automatic reset_behind_writes();
    for (int k = 0; k < 2; k++) begin
      settle(1500);
      if (k == 0) begin
        write_register(ADDRESS_REGION_LIMIT + 1, 16'h0000);
        write_register(ADDRESS_VOTE_THRESHOLD, 16'h0003);
      end else begin
        write_register(ADDRESS_VOTE_THRESHOLD, 16'h0003);
        write_register(ADDRESS_REGION_LIMIT + 1, 16'h0000);
      end
      idle_slots(1);
      core_reset_pulse(1);
      wait_admission();
      for (int n = 0; n < 12; n++)
        push_slot(isolated_crossing(4, 0));
    end
  endtask

  localparam int LABEL_HELD = 3600;
  localparam int LABEL_FILTERED = 3700;
  localparam int LABEL_TRUNCATION = 3800;

  task automatic test_clear_edges();
    bit [7:0] held_addresses [3] = '{ADDRESS_COUNTERS + COUNTER_FIFO0_DROP, ADDRESS_COUNTERS + COUNTER_FIFO1_DROP,
                                    ADDRESS_CLEAR_COUNTERS};
    int values [3][CAP_SLOTS + 1];
    int clears_at_step = 0;
    int reads_at_step = 0;
    int truncated = 0;
    initial_reset();
    wait_admission();
    board.allow_stub_drops = '{1'b1, 1'b1};

    // Held FIFOs: each address, and clear_counters one slot later too
    foreach (held_addresses[a])
      held_case(held_addresses[a], 12, LABEL_HELD + 10 * a);
    held_case(ADDRESS_CLEAR_COUNTERS, 13, LABEL_HELD + 30);
    foreach (held_addresses[a])
      check_held_case(held_addresses[a], LABEL_HELD + 10 * a);
    check_held_case(ADDRESS_CLEAR_COUNTERS, LABEL_HELD + 30);
    board.allow_stub_drops = '{1'b0, 1'b0};

    // Filtered at every edge: both addresses, and one slot later
    filtered_case(ADDRESS_COUNTERS + COUNTER_FILTERED, 12, LABEL_FILTERED);
    filtered_case(ADDRESS_CLEAR_COUNTERS, 12, LABEL_FILTERED + 10);
    filtered_case(ADDRESS_CLEAR_COUNTERS, 13, LABEL_FILTERED + 20);
    check_filtered_case(ADDRESS_COUNTERS + COUNTER_FILTERED, LABEL_FILTERED);
    check_filtered_case(ADDRESS_CLEAR_COUNTERS, LABEL_FILTERED + 10);
    check_filtered_case(ADDRESS_CLEAR_COUNTERS, LABEL_FILTERED + 20);

    // Truncation on both sides of a clear by each address
    truncation_case(ADDRESS_COUNTERS + COUNTER_TRUNCATED, LABEL_TRUNCATION);
    truncation_case(ADDRESS_CLEAR_COUNTERS, LABEL_TRUNCATION + 1);
    settle(1000);
    for (int k = 0; k < 2; k++) begin
      int expected = receiver_count(COUNTER_TRUNCATED, LABEL_TRUNCATION + k);
      truncated += expected;
      check_count(LABEL_TRUNCATION + k, expected, $sformatf("count_truncated after a clear at %02h",
                                                            k == 0 ? ADDRESS_COUNTERS + COUNTER_TRUNCATED :
                                                            ADDRESS_CLEAR_COUNTERS));
    end
    expect_model(TOP_SLOTS >= 9 || truncated > 0, "top clusters truncated after a clear");

    // Over the cap: a clear in each slot behind the crossing by each address, and a read in each
    for (int slot = 1; slot <= CAP_SLOTS; slot++) begin
      cap_case(ADDRESS_COUNTERS + COUNTER_OVER_CAP, slot, LABEL_HOLD + 200 + 3 * slot, 0);
      cap_case(ADDRESS_CLEAR_COUNTERS, slot, LABEL_HOLD + 200 + 3 * slot + 1, 0);
      cap_case(ADDRESS_CLEAR_COUNTERS, slot, LABEL_HOLD + 200 + 3 * slot + 2, 1);
    end
    settle(1000);
    for (int slot = 1; slot <= CAP_SLOTS; slot++) begin
      for (int k = 0; k < 3; k++) begin
        int label = LABEL_HOLD + 200 + 3 * slot + k;
        slot_record step = labelled_record(label - 150);
        slot_record access = labelled_record(label);
        slot_record clear = null;
        longint step_edge;
        longint access_edge;
        values[k][slot] = reply_data(label);
        if (step == null || access == null) begin
          bench_error($sformatf("over-cap case %0d of slot %0d not judged", k, slot));
          continue;
        end
        expect_model(step.over_cap == (TOP_SLOTS >= 8 ? 33 : step.over_cap) && step.over_cap > 0 &&
                     step.admission == ADMIT_YES, "review case S5's stubs over the cap at one edge");
        step_edge = step.first_cycle + OVER_CAP_EDGES;
        foreach (board.records[r])
          if (board.records[r].epoch == access.epoch && board.records[r].number < access.number &&
              board.records[r].number > step.number && board.records[r].kind == SLOT_WRITE)
            clear = board.records[r];
        if (k < 2 && clear == null) begin
          bench_error($sformatf("over-cap case %0d of slot %0d has no clear", k, slot));
          continue;
        end
        access_edge = execute_edge(k < 2 ? clear : access);
        if (access_edge == step_edge) begin
          if (k < 2)
            clears_at_step++;
          else
            reads_at_step++;
        end
        if (k == 2 && access_edge == step_edge) begin
          if (values[k][slot] != 0 && values[k][slot] != step.over_cap)
            bench_error($sformatf("count_over_cap read %0d at the edge of its step, expected 0 or %0d",
                                  values[k][slot], step.over_cap));
        end else
          check_count(label, (k < 2) == (access_edge < step_edge) ? step.over_cap : 0,
                      $sformatf("count_over_cap %s %0d edges after the step at %02h, partition %0d",
                                k == 2 ? "read" : "after a clear", access_edge - step_edge,
                                k == 0 ? ADDRESS_COUNTERS + COUNTER_OVER_CAP : ADDRESS_CLEAR_COUNTERS, step.number % 4));
      end
    end
    expect_model(clears_at_step == 2 && reads_at_step == 1, "a clear by each address and a read at the over-cap step");
    $display("NOTE over-cap after clears at 41 in slots 1 to 14: %p", values[0]);
    $display("NOTE over-cap after clears at 4F in slots 1 to 14: %p", values[1]);
    $display("NOTE over-cap read in slots 1 to 14: %p", values[2]);

    reset_behind_writes();
  endtask

  // Revision read into a full reply queue: with port 0 held off, nine replies wait and the last of them is the
  // revision; the next reads are dropped and counted, and the nine leave in read order once port 0 takes words
  task automatic test_revision();
    int values [9];
    initial_reset();
    wait_admission();
    for (int i = 0; i < 8; i++)
      write_register(ADDRESS_MASK_TOP + 8'(i), 16'(16'h1111 * (i + 1)));
    write_register(ADDRESS_COUNTERS + COUNTER_OVERRUN, 16'h0000);
    settle(1000);

    board.allow_reply_drops = 1;
    ready_percent[0] = 0;
    repeat (3)
      @(posedge clk_link);
    for (int i = 0; i < 8; i++) begin
      read_register(ADDRESS_MASK_TOP + 8'(i), LABEL_REVISION + i);
      idle_slots(3);
    end
    read_register(ADDRESS_REVISION, LABEL_REVISION + 8);
    idle_slots(3);
    read_register(ADDRESS_REVISION, LABEL_REVISION + 9);
    read_register(ADDRESS_MASK_TOP + 1, LABEL_REVISION + 10);
    wait_drive_empty();
    repeat (40)
      @(posedge clk_core);
    ready_percent[0] = 100;
    settle(2000);
    board.allow_reply_drops = 0;
    read_register(ADDRESS_COUNTERS + COUNTER_OVERRUN, LABEL_REVISION + 11);
    read_register(ADDRESS_REVISION, LABEL_REVISION + 12);
    for (int i = 0; i < 8; i++)
      write_register(ADDRESS_MASK_TOP + 8'(i), 16'h0000);
    settle(1000);

    for (int i = 0; i < 9; i++) begin
      int expected = i < 8 ? 16'h1111 * (i + 1) : REVISION;
      values[i] = reply_data(LABEL_REVISION + i);
      if (values[i] != expected)
        bench_error($sformatf("reply %0d of nine waiting at a held port 0 read %0d, expected %0d", i + 1, values[i],
                              expected));
    end
    if (reply_data(LABEL_REVISION + 9) >= 0 || reply_data(LABEL_REVISION + 10) >= 0)
      bench_error("a read into the full reply queue was answered");
    if (reply_data(LABEL_REVISION + 11) != 2)
      bench_error($sformatf("count_overrun read %0d after two reads into the full reply queue, expected 2",
                            reply_data(LABEL_REVISION + 11)));
    if (reply_data(LABEL_REVISION + 12) != REVISION)
      bench_error($sformatf("revision read %0d once the queue had drained", reply_data(LABEL_REVISION + 12)));

    // Replies ahead of waiting stubs on port 0, revision among them
    ready_percent[0] = 0;
    for (int n = 0; n < 30; n++) begin
      push_slot(six_stub_crossing());
      if (n % 6 == 5)
        read_register(n % 12 == 5 ? ADDRESS_REVISION : ADDRESS_STUB_FILTER);
    end
    wait_drive_empty();
    repeat (60)
      @(posedge clk_core);
    ready_percent[0] = 100;
    settle(2000);
  endtask

endmodule

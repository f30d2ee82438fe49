// Event partition: votes, peak finding and classification of every fourth crossing
//
// A crossing is collected in the cluster store, voted in one cycle and accumulated in one event of the vote
// memories, while the other event is drained by the peak finder. Every step runs at a fixed offset from the edge
// T that registers the third word of the slot, taken from a one-hot delay line, so the stubs of each crossing
// leave in the same six-cycle window and the working configuration is read only between its sample at T+15 and
// the next crossing's.

module event_partition import stub_finder_pkg::*; (
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     cluster_select,
  input  logic                     cluster_start,
  input  logic [59:0]              cluster_data,
  input  logic                     cluster_valid,
  input  logic [TAG_BITS-1:0]      cluster_tag,
  input  logic [VOTE_BITS-1:0]     vote_threshold,
  input  logic [5*REGIONS-1:0]     region_offset,
  input  logic [10*REGIONS-1:0]    region_limit,
  output logic [31:0]              stub_data,
  output logic                     stub_valid,
  output logic                     stub_end,
  output logic [5:0]               stub_dropped,
  output logic                     ready,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [1:0]               scan_in,
  output logic [1:0]               scan_out
);

  // Local reset
  // The reset from the top is already released on our clock, but it reaches every flop here through a tree that
  // is longer than what the port budget leaves of the cycle. Two local stages give the tree a full cycle, and
  // test mode hands the pin straight through.
  logic rst_synced_n;
  logic rst_n;

  reset_sync #(
    .STAGES(2)
  ) u_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .release_n(1'b1),
    .test_mode(test_mode),
    .synced_n(rst_synced_n),
    .rst_out_n(rst_n)
  );

  // Schedule, in edges after T. The increments are registered at T+2 and dispatched one bottom cluster per
  // edge, so the last write lands at T+10 and the first drain read follows at T+11. A drained word reaches the
  // result array four edges after its read step, the stubs are selected from T+20 on after the threshold sampled
  // at T+15, and the output registers follow one edge later. The next crossing, at T+12, first loads the result
  // array at T+26, after the last selection, and samples its configuration at T+27, after the last stub.
  localparam int VOTE_EDGE = 2;
  localparam int DRAIN_EDGE = VOTE_EDGE + BOTTOM_SLOTS + 2;
  localparam int RESULT_EDGE = DRAIN_EDGE + 4;
  localparam int SELECT_EDGE = RESULT_EDGE + TOUCHED_DEPTH;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Memory clear after reset
  logic clear_active;
  logic [ADDRESS_BITS-1:0] clear_counter;

  memory_clear u_memory_clear (
    .clk(clk_core),
    .rst_n(rst_n),
    .clear_active(clear_active),
    .clear_address(clear_counter),
    .ready(ready)
  );

  // Cluster store
  logic slot_complete;
  logic crossing_event;
  logic [TAG_BITS-1:0] crossing_tag;
  logic [BOTTOM_SLOTS-1:0][POSITION_BITS-1:0] bottom_position;
  logic [BOTTOM_SLOTS-1:0] bottom_present;
  logic [TOP_SLOTS-1:0][POSITION_BITS-1:0] top_position;
  logic [TOP_SLOTS-1:0] top_present;

  cluster_store u_cluster_store (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .accept(ready),
    .cluster_select(cluster_select),
    .cluster_start(cluster_start),
    .cluster_data(cluster_data),
    .cluster_valid(cluster_valid),
    .cluster_tag(cluster_tag),
    .slot_complete(slot_complete),
    .crossing_event(crossing_event),
    .crossing_tag(crossing_tag),
    .bottom_position(bottom_position),
    .bottom_present(bottom_present),
    .top_position(top_position),
    .top_present(top_present)
  );

  // Crossing schedule, bit n is high in the cycle after edge T+n
  logic [STUB_END_DELAY-1:0] crossing_phase;
  logic [STUB_END_DELAY-1:1] phase_register;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      phase_register <= '0;
    end else begin
      phase_register <= crossing_phase[STUB_END_DELAY-2:0];
    end
  end

  assign crossing_phase = {phase_register, slot_complete};

  logic vote_load;
  logic [BOTTOM_SLOTS-1:0] vote_dispatch;
  logic drain_prepare;
  logic drain_active;
  logic [TOUCHED_DEPTH-1:0] result_load;
  logic select_active;
  logic select_first;
  logic config_sample;
  logic window_end;

  assign vote_load = crossing_phase[VOTE_EDGE - 1];
  assign vote_dispatch = crossing_phase[VOTE_EDGE + BOTTOM_SLOTS - 1 : VOTE_EDGE];
  assign drain_prepare = crossing_phase[DRAIN_EDGE - 2];
  assign drain_active = |crossing_phase[DRAIN_EDGE + TOUCHED_DEPTH - 2 : DRAIN_EDGE - 1];
  assign result_load = crossing_phase[RESULT_EDGE + TOUCHED_DEPTH - 2 : RESULT_EDGE - 1];
  assign select_active = |crossing_phase[SELECT_EDGE + STUB_CAP - 2 : SELECT_EDGE - 1];
  assign select_first = crossing_phase[SELECT_EDGE - 1];
  assign config_sample = crossing_phase[CONFIG_SAMPLE_DELAY - 1];
  assign window_end = crossing_phase[STUB_END_DELAY - 1];

  // Event being accumulated
  logic accumulate_event;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_event <= 1'b0;
    end else if (vote_load) begin
      accumulate_event <= crossing_event;
    end
  end

  // Vote generator
  logic head_valid;
  logic head_parity;
  logic [ADDRESS_BITS-1:0] head_address;
  logic [WORD_BITS-1:0] head_increment;

  vote_generator u_vote_generator (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(vote_load),
    .dispatch(vote_dispatch),
    .bottom_position(bottom_position),
    .bottom_present(bottom_present),
    .top_position(top_position),
    .top_present(top_present),
    .head_valid(head_valid),
    .head_parity(head_parity),
    .head_address(head_address),
    .head_increment(head_increment)
  );

  // Vote memories, bank[event][parity]
  logic [1:0][1:0] bank_read_enable;
  logic [1:0][1:0][ADDRESS_BITS-1:0] bank_read_address;
  logic [1:0][1:0][WORD_BITS-1:0] bank_read_data;
  logic [1:0][1:0] bank_write_enable;
  logic [1:0][1:0][ADDRESS_BITS-1:0] bank_write_address;
  logic [1:0][1:0][WORD_BITS-1:0] bank_write_data;

  sram_2p_256x32 u_bank_0_0 (
    .clk(clk_core),
    .read_enable(bank_read_enable[0][0]),
    .read_address(bank_read_address[0][0]),
    .read_data(bank_read_data[0][0]),
    .write_enable(bank_write_enable[0][0]),
    .write_address(bank_write_address[0][0]),
    .write_data(bank_write_data[0][0])
  );

  sram_2p_256x32 u_bank_0_1 (
    .clk(clk_core),
    .read_enable(bank_read_enable[0][1]),
    .read_address(bank_read_address[0][1]),
    .read_data(bank_read_data[0][1]),
    .write_enable(bank_write_enable[0][1]),
    .write_address(bank_write_address[0][1]),
    .write_data(bank_write_data[0][1])
  );

  sram_2p_256x32 u_bank_1_0 (
    .clk(clk_core),
    .read_enable(bank_read_enable[1][0]),
    .read_address(bank_read_address[1][0]),
    .read_data(bank_read_data[1][0]),
    .write_enable(bank_write_enable[1][0]),
    .write_address(bank_write_address[1][0]),
    .write_data(bank_write_data[1][0])
  );

  sram_2p_256x32 u_bank_1_1 (
    .clk(clk_core),
    .read_enable(bank_read_enable[1][1]),
    .read_address(bank_read_address[1][1]),
    .read_data(bank_read_data[1][1]),
    .write_enable(bank_write_enable[1][1]),
    .write_address(bank_write_address[1][1]),
    .write_data(bank_write_data[1][1])
  );

  // Bank update pipelines, one per parity
  logic [1:0] update_busy;
  logic [1:0] write_valid;
  logic [1:0][ADDRESS_BITS-1:0] write_address;
  logic [1:0][WORD_BITS-1:0] write_data;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    bank_update u_bank_update (
      .clk(clk_core),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .update_valid(head_valid & (head_parity == 1'(p))),
      .update_address(head_address),
      .update_increment(head_increment),
      .read_data(bank_read_data[accumulate_event][p]),
      .busy(update_busy[p]),
      .write_valid(write_valid[p]),
      .write_address(write_address[p]),
      .write_data(write_data[p])
    );
  end

  // Touched lists, list[event][parity]
  logic [1:0][1:0] list_pop;
  logic [1:0][1:0] list_head_valid;
  logic [1:0][1:0][ADDRESS_BITS-1:0] list_head_address;

  for (genvar e = 0; e < 2; e++) begin : g_event
    for (genvar p = 0; p < 2; p++) begin : g_parity
      touched_list u_touched_list (
        .clk(clk_core),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .insert_valid(head_valid & (head_parity == 1'(p)) & (accumulate_event == 1'(e))),
        .insert_address(head_address),
        .pop(list_pop[e][p]),
        .head_valid(list_head_valid[e][p]),
        .head_address(list_head_address[e][p])
      );
    end
  end

  // Drain
  logic [1:0] even_pop;
  logic [1:0] odd_pop;
  logic drain_event;
  logic [TAG_BITS-1:0] drain_tag;
  logic read_valid;
  logic read_parity;
  logic [ADDRESS_BITS-1:0] read_address;
  logic clear_valid;
  logic clear_parity;
  logic [ADDRESS_BITS-1:0] clear_address;
  logic clear_adjacent;

  drain_sequencer u_drain_sequencer (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .prepare(drain_prepare),
    .active(drain_active),
    .crossing_event(accumulate_event),
    .crossing_tag(crossing_tag),
    .even_head_valid({list_head_valid[1][0], list_head_valid[0][0]}),
    .even_head_address({list_head_address[1][0], list_head_address[0][0]}),
    .odd_head_valid({list_head_valid[1][1], list_head_valid[0][1]}),
    .odd_head_address({list_head_address[1][1], list_head_address[0][1]}),
    .even_pop(even_pop),
    .odd_pop(odd_pop),
    .drain_event(drain_event),
    .drain_tag(drain_tag),
    .read_valid(read_valid),
    .read_parity(read_parity),
    .read_address(read_address),
    .clear_valid(clear_valid),
    .clear_parity(clear_parity),
    .clear_address(clear_address),
    .clear_adjacent(clear_adjacent)
  );

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      list_pop[e][0] = even_pop[e];
      list_pop[e][1] = odd_pop[e];
    end
  end

  // Memory ports. Port A reads for the accumulating event's pipelines or for the drain, port B writes sums,
  // drain clears or the clear after reset.
  logic [1:0] drain_reading;
  logic [1:0] drain_clearing;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      drain_reading[e] = read_valid & (drain_event == 1'(e));
      drain_clearing[e] = clear_valid & (drain_event == 1'(e));
      for (int p = 0; p < 2; p++) begin
        bank_read_enable[e][p] = (head_valid & (head_parity == 1'(p)) & (accumulate_event == 1'(e)))
                               | (drain_reading[e] & (read_parity == 1'(p)));
        bank_read_address[e][p] = drain_reading[e] ? read_address : head_address;
        bank_write_enable[e][p] = clear_active
                                | (write_valid[p] & (accumulate_event == 1'(e)))
                                | (drain_clearing[e] & (clear_parity == 1'(p)));
        if (clear_active) begin
          bank_write_address[e][p] = clear_counter;
        end else if (drain_clearing[e]) begin
          bank_write_address[e][p] = clear_address;
        end else begin
          bank_write_address[e][p] = write_address[p];
        end
        bank_write_data[e][p] = write_data[p] & {WORD_BITS{~clear_active & ~drain_clearing[e]}};
      end
    end
  end

  // Peak finder
  logic [VOTE_BITS-1:0] sampled_threshold;
  logic selected_valid;
  logic [POSITION_BITS-1:0] selected_position;
  logic [3:0] selected_bin;
  logic [VOTE_BITS-1:0] selected_count;
  logic [5:0] stub_total;

  peak_finder u_peak_finder (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step_valid(clear_valid),
    .step_parity(clear_parity),
    .step_address(clear_address),
    .step_adjacent(clear_adjacent),
    .read_data(bank_read_data[drain_event][clear_parity]),
    .load(result_load),
    .extract(select_active),
    .extract_first(select_first),
    .vote_threshold(sampled_threshold),
    .stub_valid(selected_valid),
    .stub_position(selected_position),
    .stub_bin(selected_bin),
    .stub_count(selected_count),
    .stub_total(stub_total)
  );

  // Classification and output
  stub_output u_stub_output (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .config_sample(config_sample),
    .vote_threshold(vote_threshold),
    .region_offset(region_offset),
    .region_limit(region_limit),
    .tag_capture(select_first),
    .crossing_tag(drain_tag),
    .selected_valid(selected_valid),
    .selected_position(selected_position),
    .selected_bin(selected_bin),
    .selected_count(selected_count),
    .stub_total(stub_total),
    .window_end(window_end),
    .sampled_threshold(sampled_threshold),
    .stub_data(stub_data),
    .stub_valid(stub_valid),
    .stub_end(stub_end),
    .stub_dropped(stub_dropped)
  );

  // The assertions are off while the reset pin is low as well. A netlist run from a random state can start with the
  // pin low and no falling edge, and the synchronizer then holds its random value until the first clock edge.

  // Slots to one partition are at least 12 cycles apart
  logic slot_accepted;

  assign slot_accepted = cluster_select & cluster_start & ready;

  for (genvar k = 1; k <= 10; k++) begin : g_spacing
    property slot_spacing;
      @(posedge clk_core) disable iff (!rst_n || !rst_core_n)
        slot_accepted |-> !$past(slot_accepted, k);
    endproperty
    assert_slot_spacing: assert property (slot_spacing);
  end

  property slot_spacing_last;
    @(posedge clk_core) disable iff (!rst_n || !rst_core_n)
      slot_accepted |-> !$past($past(slot_accepted, 10), 1);
  endproperty
  assert_slot_spacing_last: assert property (slot_spacing_last);

  // Exactly one end marker per slot, at a fixed delay and so in slot order. The first word of a slot is
  // registered three edges before T, and the delays are split because each step of a past value is a register.
  localparam int END_LATENCY = STUB_END_DELAY + 3;

  // A reset in between loses the slot's end. Ready stays low for 256 cycles after a reset, so ready at both ends
  // of the window shows that none came.
  property end_follows_slot;
    @(posedge clk_core) disable iff (!rst_n || !rst_core_n)
      ready && $past($past($past(slot_accepted && ready, 10), 10), END_LATENCY - 20) |-> stub_end;
  endproperty
  assert_end_follows_slot: assert property (end_follows_slot);

  property end_has_slot;
    @(posedge clk_core) disable iff (!rst_n || !rst_core_n)
      stub_end && $past($past($past(ready, 10), 10), END_LATENCY - 20) |->
        $past($past($past(slot_accepted, 10), 10), END_LATENCY - 20);
  endproperty
  assert_end_has_slot: assert property (end_has_slot);

  // Stubs appear only in their slot's window and carry its tag
  localparam int WINDOW_LATENCY = STUB_WINDOW_START + 3;

  for (genvar k = 0; k < STUB_CAP; k++) begin : g_window
    property stub_tag;
      @(posedge clk_core) disable iff (!rst_n || !rst_core_n)
        (stub_valid && $past($past($past(slot_accepted, 10), 10), WINDOW_LATENCY + k - 20))
          |-> stub_data[30:19] == $past($past($past(cluster_tag, 10), 10), WINDOW_LATENCY + k - 20);
    endproperty
    assert_stub_tag: assert property (stub_tag);
  end

  property stub_in_window;
    @(posedge clk_core) disable iff (!rst_n || !rst_core_n)
      stub_valid |-> $past($past($past(slot_accepted, 10), 10), WINDOW_LATENCY - 20)
                  || $past($past($past(slot_accepted, 10), 10), WINDOW_LATENCY + 1 - 20)
                  || $past($past($past(slot_accepted, 10), 10), WINDOW_LATENCY + 2 - 20)
                  || $past($past($past(slot_accepted, 10), 10), WINDOW_LATENCY + 3 - 20)
                  || $past($past($past(slot_accepted, 10), 10), WINDOW_LATENCY + 4 - 20)
                  || $past($past($past(slot_accepted, 10), 10), WINDOW_LATENCY + 5 - 20);
  endproperty
  assert_stub_in_window: assert property (stub_in_window);

  // An event's banks never accumulate and drain in the same cycle
  for (genvar e = 0; e < 2; e++) begin : g_event_use
    property accumulate_apart_from_drain;
      @(posedge clk_core) disable iff (!rst_n || !rst_core_n)
        !((accumulate_event == 1'(e)) && (head_valid || (|update_busy))
          && (drain_event == 1'(e)) && (read_valid || clear_valid));
    endproperty
    assert_accumulate_apart_from_drain: assert property (accumulate_apart_from_drain);
  end

endmodule

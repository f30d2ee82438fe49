// Peak finder and stub selection
//
// Drained words arrive one per cycle in position order. A three-word window (previous, current, next) gives each
// word its neighbours at positions p-1 and p+1, where a neighbour that was not drained, or is not adjacent, counts
// as zero. Every bin that beats its eight neighbours keeps its count in a six-entry result array, and the rest are
// zeroed. Once the array is complete the vote threshold is applied and the stubs are taken out one per cycle in
// position and bin order.

module peak_finder import stub_finder_pkg::*; (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     step_valid,
  input  logic                     step_parity,
  input  logic [ADDRESS_BITS-1:0]  step_address,
  input  logic                     step_adjacent,
  input  logic [WORD_BITS-1:0]     read_data,
  input  logic [TOUCHED_DEPTH-1:0] load,
  input  logic                     extract,
  input  logic                     extract_first,
  input  logic [VOTE_BITS-1:0]     vote_threshold,
  output logic                     stub_valid,
  output logic [POSITION_BITS-1:0] stub_position,
  output logic [3:0]               stub_bin,
  output logic [VOTE_BITS-1:0]     stub_count,
  output logic [5:0]               stub_total
);

  localparam int ENTRIES = TOUCHED_DEPTH;
  localparam int ENTRY_BITS = WORD_BITS + POSITION_BITS;

  // Word window
  logic next_valid;
  logic next_adjacent;
  logic [WORD_BITS-1:0] next_word;
  logic [POSITION_BITS-1:0] next_position;
  logic current_valid;
  logic current_adjacent;
  logic [WORD_BITS-1:0] current_word;
  logic [POSITION_BITS-1:0] current_position;
  logic [WORD_BITS-1:0] previous_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_adjacent <= 1'b0;
      current_valid <= 1'b0;
      current_adjacent <= 1'b0;
    end else begin
      next_valid <= step_valid;
      next_adjacent <= step_adjacent;
      current_valid <= next_valid;
      current_adjacent <= next_adjacent;
    end
  end

  gated_register #(
    .WIDTH(WORD_BITS + POSITION_BITS)
  ) u_next (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(step_valid),
    .d({read_data, step_address, step_parity}),
    .q({next_word, next_position})
  );

  gated_register #(
    .WIDTH(WORD_BITS + POSITION_BITS)
  ) u_current (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(next_valid),
    .d({next_word, next_position}),
    .q({current_word, current_position})
  );

  gated_register #(
    .WIDTH(WORD_BITS)
  ) u_previous (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(current_valid),
    .d(current_word),
    .q(previous_word)
  );

  // Neighbour suppression: greater than the neighbours at a lower position or a lower bin, not less than the rest.
  // Index b+1 holds bin b, and the zero ends stand for the bins outside 0..15.
  logic [BINS+1:0][VOTE_BITS-1:0] own;
  logic [BINS+1:0][VOTE_BITS-1:0] left;
  logic [BINS+1:0][VOTE_BITS-1:0] right;
  logic [BINS-1:0] peak;
  logic [WORD_BITS-1:0] peak_counts;

  always_comb begin
    own = '0;
    left = '0;
    right = '0;
    for (int b = 0; b < BINS; b++) begin
      own[b + 1] = current_valid ? current_word[VOTE_BITS * b +: VOTE_BITS] : '0;
      left[b + 1] = current_adjacent ? previous_word[VOTE_BITS * b +: VOTE_BITS] : '0;
      right[b + 1] = next_adjacent ? next_word[VOTE_BITS * b +: VOTE_BITS] : '0;
    end
    for (int b = 1; b <= BINS; b++) begin
      peak[b - 1] = (own[b] > left[b - 1]) & (own[b] > left[b]) & (own[b] > left[b + 1])
                  & (own[b] > own[b - 1]) & (own[b] >= own[b + 1])
                  & (own[b] >= right[b - 1]) & (own[b] >= right[b]) & (own[b] >= right[b + 1]);
      peak_counts[VOTE_BITS * (b - 1) +: VOTE_BITS] = peak[b - 1] ? own[b] : '0;
    end
  end

  // Result array. The word drained in load cycle j goes to entry j, so entry 0 holds the lowest position. Each
  // entry has its own gate, opened by its load cycle when a word is present or by an extract that takes from it,
  // and an entry that got no word is marked empty instead of being cleared.
  logic [ENTRIES-1:0] entry_present;
  logic [ENTRIES-1:0][BINS-1:0][VOTE_BITS-1:0] entry_count;
  logic [ENTRIES-1:0][POSITION_BITS-1:0] entry_position;
  logic [ENTRIES-1:0][BINS-1:0] take;
  logic [ENTRIES-1:0] first_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_present <= '0;
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (load[k]) begin
          entry_present[k] <= current_valid;
        end
      end
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic [BINS-1:0][VOTE_BITS-1:0] next_count;
    logic [POSITION_BITS-1:0] next_position;

    always_comb begin
      for (int b = 0; b < BINS; b++) begin
        next_count[b] = load[k] ? peak_counts[VOTE_BITS * b +: VOTE_BITS]
                                : (take[k][b] ? '0 : entry_count[k][b]);
      end
      next_position = load[k] ? current_position : entry_position[k];
    end

    gated_register #(
      .WIDTH(ENTRY_BITS)
    ) u_result (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable((load[k] & current_valid) | (first_entry[k] & extract)),
      .d({next_count, next_position}),
      .q({entry_count[k], entry_position[k]})
    );
  end

  // Threshold, a threshold of 0 acts as 1
  logic [VOTE_BITS-1:0] minimum_count;
  logic [ENTRIES-1:0][BINS-1:0] stub;

  assign minimum_count = (vote_threshold == '0) ? VOTE_BITS'(1) : vote_threshold;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      for (int b = 0; b < BINS; b++) begin
        stub[k][b] = entry_present[k] & (entry_count[k][b] >= minimum_count);
      end
    end
  end

  // First remaining stub in position and bin order. Each entry finds its own first bin, index and count in
  // parallel, and the first entry with a stub then selects among them.
  logic [ENTRIES-1:0] entry_any;
  logic [ENTRIES-1:0][BINS-1:0] first_bin;
  logic [ENTRIES-1:0][3:0] entry_index;
  logic [ENTRIES-1:0][VOTE_BITS-1:0] entry_first_count;
  logic [POSITION_BITS-1:0] selected_position;
  logic [3:0] selected_index;
  logic [VOTE_BITS-1:0] selected_count;
  logic found;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      logic lower_found;
      lower_found = 1'b0;
      entry_index[k] = '0;
      entry_first_count[k] = '0;
      for (int b = 0; b < BINS; b++) begin
        first_bin[k][b] = stub[k][b] & ~lower_found;
        lower_found = lower_found | stub[k][b];
        entry_index[k] = entry_index[k] | (4'(b) & {4{first_bin[k][b]}});
        entry_first_count[k] = entry_first_count[k] | (entry_count[k][b] & {VOTE_BITS{first_bin[k][b]}});
      end
      entry_any[k] = lower_found;
    end
  end

  always_comb begin
    logic lower_found;
    lower_found = 1'b0;
    selected_position = '0;
    selected_index = '0;
    selected_count = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      first_entry[k] = entry_any[k] & ~lower_found;
      lower_found = lower_found | entry_any[k];
      take[k] = first_bin[k] & {BINS{first_entry[k] & extract}};
      selected_position = selected_position | (entry_position[k] & {POSITION_BITS{first_entry[k]}});
      selected_index = selected_index | (entry_index[k] & {4{first_entry[k]}});
      selected_count = selected_count | (entry_first_count[k] & {VOTE_BITS{first_entry[k]}});
    end
  end

  assign found = |entry_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_valid <= 1'b0;
    end else begin
      stub_valid <= extract & found;
    end
  end

  gated_register #(
    .WIDTH(POSITION_BITS + 4 + VOTE_BITS)
  ) u_stub (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(extract & found),
    .d({selected_position, selected_index, selected_count}),
    .q({stub_position, stub_bin, stub_count})
  );

  // Stub count of the crossing. Two neighbouring bins of one word can never both be stubs, so each pair of bins
  // contributes at most one.
  logic [5:0] total;

  always_comb begin
    total = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      for (int m = 0; m < BINS / 2; m++) begin
        total = total + 6'(stub[k][2 * m] | stub[k][2 * m + 1]);
      end
    end
  end

  gated_register #(
    .WIDTH(6)
  ) u_total (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(extract_first),
    .d(total),
    .q(stub_total)
  );

  property neighbouring_bins_exclusive;
    @(posedge clk) disable iff (!rst_n)
      extract_first |-> (stub & (stub >> 1) & {ENTRIES{{1'b0, {(BINS - 1){1'b1}}}}}) == '0;
  endproperty
  assert_neighbouring_bins_exclusive: assert property (neighbouring_bins_exclusive);

endmodule

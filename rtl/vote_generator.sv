// Vote generator and increment dispatch
//
// In the cycle after a crossing is complete in the store, every bottom cluster is compared with every top
// cluster. A pair whose bend lies in -8..+7 votes for bin bend+8 of the bottom position, so each bottom cluster
// gives one increment vector of saturating 2-bit fields for one memory word. The six vectors are registered together
// and sent to the bank update pipelines one bottom cluster per cycle in bus order, on the partition's schedule. A
// bottom cluster without a pair in the window sends nothing.

module vote_generator import stub_finder_pkg::*; (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic                                       load,
  input  logic [BOTTOM_SLOTS-1:0]                    dispatch,
  input  logic [BOTTOM_SLOTS-1:0][POSITION_BITS-1:0] bottom_position,
  input  logic [BOTTOM_SLOTS-1:0]                    bottom_present,
  input  logic [TOP_SLOTS-1:0][POSITION_BITS-1:0]    top_position,
  input  logic [TOP_SLOTS-1:0]                       top_present,
  output logic                                       head_valid,
  output logic                                       head_parity,
  output logic [ADDRESS_BITS-1:0]                    head_address,
  output logic [WORD_BITS-1:0]                       head_increment
);

  localparam int ENTRY_BITS = POSITION_BITS + WORD_BITS;
  localparam int TOP_INDEX_BITS = $clog2(TOP_SLOTS);

  // Votes of up to TOP_SLOTS pairs in one bin, saturated at 3. The hits are summed in a tree of thermometer
  // codes (at least one, two, three) to keep the depth logarithmic.
  function automatic logic [VOTE_BITS-1:0] saturating_count(input logic [TOP_SLOTS-1:0] hits);
    logic [TOP_SLOTS-1:0] one;
    logic [TOP_SLOTS-1:0] two;
    logic [TOP_SLOTS-1:0] three;
    one = hits;
    two = '0;
    three = '0;
    for (int level = 0; (1 << level) < TOP_SLOTS; level++) begin
      for (int k = 0; k + (1 << level) < TOP_SLOTS; k += 2 << level) begin
        logic [TOP_INDEX_BITS-1:0] m;
        m = TOP_INDEX_BITS'(k + (1 << level));
        three[k] = three[k] | three[m] | (two[k] & one[m]) | (one[k] & two[m]);
        two[k] = two[k] | two[m] | (one[k] & one[m]);
        one[k] = one[k] | one[m];
      end
    end
    return {two[0], (one[0] & ~two[0]) | three[0]};
  endfunction

  // Pair comparison. With p = 16h + l, the bend plus 8 is 16(h_top - h_bottom) + e where e = l_top - l_bottom + 8
  // lies in -7..23. It falls in 0..15 for equal high parts with e in 0..15, for a top one higher with e below 0,
  // or for a top one lower with e of 16 or more, and the bin is e modulo 16 in each case. Equality tests of the
  // high parts are much shallower than a full subtraction.
  localparam int HIGH_BITS = POSITION_BITS - 4;

  logic [BOTTOM_SLOTS-1:0][HIGH_BITS:0] bottom_high_next;
  logic [BOTTOM_SLOTS-1:0][HIGH_BITS:0] bottom_high_previous;
  logic [BOTTOM_SLOTS-1:0][TOP_SLOTS-1:0] pair_in_window;
  logic [BOTTOM_SLOTS-1:0][TOP_SLOTS-1:0][3:0] pair_bin;
  logic [BOTTOM_SLOTS-1:0][BINS-1:0][TOP_SLOTS-1:0] bin_hits;
  logic [BOTTOM_SLOTS-1:0][WORD_BITS-1:0] increment;
  logic [BOTTOM_SLOTS-1:0] bottom_votes;

  always_comb begin
    for (int i = 0; i < BOTTOM_SLOTS; i++) begin
      bottom_high_next[i] = {1'b0, bottom_position[i][POSITION_BITS-1:4]} + 1'b1;
      bottom_high_previous[i] = {1'b0, bottom_position[i][POSITION_BITS-1:4]} - 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < BOTTOM_SLOTS; i++) begin
      for (int j = 0; j < TOP_SLOTS; j++) begin
        logic [5:0] low_bend;
        logic same_high;
        logic top_higher;
        logic top_lower;
        low_bend = {2'b00, top_position[j][3:0]} - {2'b00, bottom_position[i][3:0]} + 6'd8;
        same_high = top_position[j][POSITION_BITS-1:4] == bottom_position[i][POSITION_BITS-1:4];
        top_higher = {1'b0, top_position[j][POSITION_BITS-1:4]} == bottom_high_next[i];
        top_lower = {1'b0, top_position[j][POSITION_BITS-1:4]} == bottom_high_previous[i];
        pair_in_window[i][j] = bottom_present[i] & top_present[j]
                             & ((same_high & ~low_bend[5] & ~low_bend[4])
                              | (top_higher & low_bend[5])
                              | (top_lower & ~low_bend[5] & low_bend[4]));
        pair_bin[i][j] = low_bend[3:0];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < BOTTOM_SLOTS; i++) begin
      for (int b = 0; b < BINS; b++) begin
        for (int j = 0; j < TOP_SLOTS; j++) begin
          bin_hits[i][b][j] = pair_in_window[i][j] & (pair_bin[i][j] == 4'(b));
        end
        increment[i][VOTE_BITS * b +: VOTE_BITS] = saturating_count(bin_hits[i][b]);
      end
      bottom_votes[i] = |pair_in_window[i];
    end
  end

  // Dispatch entries. All six are loaded together and read out one per cycle in bus order, entry i in the cycle
  // that dispatch[i] marks.
  logic [BOTTOM_SLOTS-1:0][ENTRY_BITS-1:0] entry;
  logic [BOTTOM_SLOTS-1:0][ENTRY_BITS-1:0] new_entry;
  logic [BOTTOM_SLOTS-1:0] entry_valid;

  always_comb begin
    for (int i = 0; i < BOTTOM_SLOTS; i++) begin
      new_entry[i] = {bottom_position[i][0], bottom_position[i][POSITION_BITS-1:1], increment[i]};
    end
  end

  gated_register #(
    .WIDTH(BOTTOM_SLOTS * (ENTRY_BITS + 1))
  ) u_entries (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(load),
    .d({bottom_votes, new_entry}),
    .q({entry_valid, entry})
  );

  logic [ENTRY_BITS-1:0] head;

  always_comb begin
    head = '0;
    for (int i = 0; i < BOTTOM_SLOTS; i++) begin
      head = head | (entry[i] & {ENTRY_BITS{dispatch[i]}});
    end
  end

  assign head_valid = |(entry_valid & dispatch);
  assign {head_parity, head_address, head_increment} = head;

endmodule

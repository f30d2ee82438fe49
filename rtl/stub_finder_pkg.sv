// Shared sizes of the stub finder

package stub_finder_pkg;

  // Top-layer clusters kept per crossing, set from the first synthesis
  localparam int TOP_SLOTS = 9;

  localparam int BOTTOM_SLOTS = 6;
  localparam int STUB_CAP = 6;
  localparam int REGIONS = 8;
  localparam int TAG_BITS = 12;

  // Partition samples its working configuration this many cycles after the third word of a slot
  localparam int CONFIG_SAMPLE_DELAY = 15;

  // Partition datapath
  localparam int POSITION_BITS = 9;
  localparam int ADDRESS_BITS = 8;
  localparam int BINS = 16;
  localparam int VOTE_BITS = 2;
  localparam int WORD_BITS = BINS * VOTE_BITS;
  localparam int TOUCHED_DEPTH = 6;

  // Partition stub window, in edges after the third word of a slot is registered
  localparam int STUB_WINDOW_START = 21;
  localparam int STUB_END_DELAY = STUB_WINDOW_START + STUB_CAP - 1;

endpackage

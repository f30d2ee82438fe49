// Shared sizes of the stub finder

package stub_finder_pkg;

  // Top-layer clusters kept per crossing, set from the first synthesis
  localparam int TOP_SLOTS = 8;

  localparam int BOTTOM_SLOTS = 6;
  localparam int STUB_CAP = 6;
  localparam int REGIONS = 8;
  localparam int TAG_BITS = 12;

  // Partition samples its working configuration this many cycles after the third word of a slot
  localparam int CONFIG_SAMPLE_DELAY = 15;

endpackage

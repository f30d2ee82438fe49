// Configuration sample, classifier and stub output registers
//
// The working configuration is sampled once per crossing and holds until the next crossing samples it. Each
// selected stub is classified and registered at the partition output, and the last cycle of the six-cycle window
// carries the end marker with the number of stubs over the cap.

module stub_output import stub_finder_pkg::*; (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     config_sample,
  input  logic [VOTE_BITS-1:0]     vote_threshold,
  input  logic [5*REGIONS-1:0]     region_offset,
  input  logic [10*REGIONS-1:0]    region_limit,
  input  logic                     tag_capture,
  input  logic [TAG_BITS-1:0]      crossing_tag,
  input  logic                     selected_valid,
  input  logic [POSITION_BITS-1:0] selected_position,
  input  logic [3:0]               selected_bin,
  input  logic [VOTE_BITS-1:0]     selected_count,
  input  logic [5:0]               stub_total,
  input  logic                     window_end,
  output logic [VOTE_BITS-1:0]     sampled_threshold,
  output logic [31:0]              stub_data,
  output logic                     stub_valid,
  output logic                     stub_end,
  output logic [5:0]               stub_dropped
);

  // Working configuration of the crossing
  logic [5*REGIONS-1:0] sampled_offset;
  logic [10*REGIONS-1:0] sampled_limit;

  gated_register #(
    .WIDTH(VOTE_BITS + 5 * REGIONS + 10 * REGIONS)
  ) u_config (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(config_sample),
    .d({vote_threshold, region_offset, region_limit}),
    .q({sampled_threshold, sampled_offset, sampled_limit})
  );

  logic [TAG_BITS-1:0] tag;

  gated_register #(
    .WIDTH(TAG_BITS)
  ) u_tag (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(tag_capture),
    .d(crossing_tag),
    .q(tag)
  );

  // Classification
  logic [5:0] corrected_bend;
  logic [1:0] momentum_class;

  classifier u_classifier (
    .region(selected_position[POSITION_BITS-1 -: 3]),
    .bin(selected_bin),
    .region_offset(sampled_offset),
    .region_limit(sampled_limit),
    .corrected_bend(corrected_bend),
    .momentum_class(momentum_class)
  );

  // Output registers
  logic [5:0] dropped;

  assign dropped = (stub_total > 6'(STUB_CAP)) ? stub_total - 6'(STUB_CAP) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_valid <= 1'b0;
      stub_end <= 1'b0;
      stub_dropped <= '0;
    end else begin
      stub_valid <= selected_valid;
      stub_end <= window_end;
      stub_dropped <= window_end ? dropped : '0;
    end
  end

  gated_register #(
    .WIDTH(32)
  ) u_stub_data (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(selected_valid),
    .d({1'b0, tag, selected_position, corrected_bend, momentum_class, selected_count}),
    .q(stub_data)
  );

endmodule

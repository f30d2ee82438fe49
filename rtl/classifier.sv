// Bend correction and momentum class of one stub

module classifier import stub_finder_pkg::*; (
  input  logic [2:0]               region,
  input  logic [3:0]               bin,
  input  logic [5*REGIONS-1:0]     region_offset,
  input  logic [10*REGIONS-1:0]    region_limit,
  output logic [5:0]               corrected_bend,
  output logic [1:0]               momentum_class
);

  logic [4:0] offset;
  logic [4:0] tight;
  logic [4:0] loose;
  logic [5:0] bend;
  logic [4:0] magnitude;

  assign offset = region_offset[5 * region +: 5];
  assign tight = region_limit[10 * region +: 5];
  assign loose = region_limit[10 * region + 5 +: 5];

  // Bin 8 is zero bend, so the bend is the bin with its top bit inverted, sign extended
  assign bend = {{2{~bin[3]}}, ~bin[3], bin[2:0]};
  assign corrected_bend = bend - {offset[4], offset};

  // The corrected bend lies in -23..23, so five bits hold its magnitude
  assign magnitude = corrected_bend[5] ? 5'(-corrected_bend) : corrected_bend[4:0];

  always_comb begin
    if (magnitude <= tight) begin
      momentum_class = 2'd2;
    end else if (magnitude <= loose) begin
      momentum_class = 2'd1;
    end else begin
      momentum_class = 2'd0;
    end
  end

endmodule

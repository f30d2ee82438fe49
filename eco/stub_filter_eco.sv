// Stub class filter as inserted into the released top
//
// The released netlist has no net for the receiver's slot judgement, so it is formed again here from the
// receiver's registers. The AND on each merge output valid and the 2:1 mux ahead of the reply register's data are
// the only cells that sit in released paths.

module stub_filter_eco (
  input  logic        clk,
  input  logic        rst_n,

  // Receiver registers
  input  logic        locked,
  input  logic [1:0]  position,
  input  logic        word_start,
  input  logic        word_valid,
  input  logic        first_valid,
  input  logic        first_start,
  input  logic        second_start,
  input  logic [1:0]  packet_type,
  input  logic [7:0]  packet_address,
  input  logic [1:0]  packet_data,
  input  logic        dispatch,
  input  logic [3:0]  dispatch_tag,

  // Merge output registers
  input  logic        write_valid0,
  input  logic        write_valid1,
  input  logic [3:0]  write_tag0,
  input  logic [3:0]  write_tag1,
  input  logic [1:0]  write_class0,
  input  logic [1:0]  write_class1,
  output logic        kept_valid0,
  output logic        kept_valid1,

  // Reply register data
  input  logic [15:0] reply_in,
  output logic [15:0] reply_out
);

  // Slot judgement, as in the receiver
  logic slot_judged;
  logic slot_good;

  assign slot_judged = locked & (position == 2'd2);
  assign slot_good = first_valid & first_start & ~second_start & ~(word_valid & word_start);

  // Filter
  logic [1:0]  write_pass;
  logic        read_select;
  logic [15:0] read_value;

  stub_filter u_filter (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_judged   (slot_judged),
    .slot_good     (slot_good),
    .packet_type   (packet_type),
    .packet_address(packet_address),
    .packet_data   (packet_data),
    .dispatch      (dispatch),
    .dispatch_tag  (dispatch_tag),
    .write_valid   ({write_valid1, write_valid0}),
    .write_tag     ({write_tag1, write_tag0}),
    .write_class   ({write_class1, write_class0}),
    .write_pass    (write_pass),
    .read_select   (read_select),
    .read_value    (read_value)
  );

  assign kept_valid0 = write_valid0 & write_pass[0];
  assign kept_valid1 = write_valid1 & write_pass[1];
  assign reply_out = read_select ? read_value : reply_in;

endmodule

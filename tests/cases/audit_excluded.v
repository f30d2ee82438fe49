// Netlist with a four-input gate and a latch, which the cell audit must reject
// expect: vote_slice: u_all (sg13g2_and4_1)
// expect: vote_slice: u_hold (sg13g2_dlhq_1)
// expect: not approved          2

module vote_slice (clk, rst_n, a, b, c, d, y);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  input d;
  output y;
  wire all_set;
  wire held;

  sg13g2_and4_1 u_all (.A(a), .B(b), .C(c), .D(d), .X(all_set));
  sg13g2_dlhq_1 u_hold (.D(all_set), .GATE(clk), .Q(held));
  sg13g2_dfrbpq_1 u_flop (.CLK(clk), .RESET_B(rst_n), .D(held), .Q(y));
  sg13g2_fill_2 u_fill ();
endmodule

module slice_pair (clk, rst_n, in, out);
  input clk;
  input rst_n;
  input [7:0] in;
  output [1:0] out;
  wire tie_high;

  vote_slice u_low (.clk(clk), .rst_n(rst_n), .a(in[0]), .b(in[1]), .c(in[2]), .d(in[3]), .y(out[0]));
  vote_slice u_high (.clk(clk), .rst_n(rst_n), .a(in[4]), .b(in[5]), .c(in[6]), .d(in[7]), .y(out[1]));
  sg13g2_tiehi u_tie (.L_HI(tie_high));
  sg13g2_buf_2 \u_spare[0]  (.A(tie_high), .X());
endmodule

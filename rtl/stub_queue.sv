// One-entry queue in front of one stub merge input
//
// The two partitions of a port send stub windows of six cycles, six cycles apart, and the merge takes one entry a
// cycle from the partition whose window is open. An entry is therefore taken at the edge after its push, and a push
// finds the queue empty or being popped, which the assertion holds in every run.

module stub_queue #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // Gates are open in reset, so a bank held in reset from power-up still loads its reset value
  logic in_reset;

  assign in_reset = ~rst_n;

  gated_register #(
    .WIDTH(WIDTH)
  ) u_entry (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .enable (in_reset | push),
    .d      (push_data),
    .q      (head_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= push | (head_valid & ~pop);
    end
  end

  // Occupancy bound of one entry
  assert property (@(posedge clk) disable iff (!rst_n) push |-> !head_valid || pop);
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule

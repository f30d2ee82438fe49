// Queue in front of one stub merge input

module stub_queue #(
  parameter int DEPTH = 6,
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

  localparam int POINTER_BITS = $clog2(DEPTH);

  // Gates are open in reset, so a bank held in reset from power-up still loads its reset value
  logic in_reset;

  assign in_reset = ~rst_n;

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    gated_register #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .enable (in_reset | (push & (write_pointer == POINTER_BITS'(i)))),
      .d      (push_data),
      .q      (entry[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  assign head_valid = fill != '0;
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head_data = entry[i];
      end
    end
  end

  // The merge keeps up with the partitions by construction
  assert property (@(posedge clk) disable iff (!rst_n) push |-> (fill < (POINTER_BITS + 1)'(DEPTH)) || pop);
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule

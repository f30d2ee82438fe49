// Saturating 16-bit event counter, cleared by a register write

module event_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [15:0]          count
);

  // Gates are open in reset, so a bank held in reset from power-up still loads its reset value
  logic in_reset;

  assign in_reset = ~rst_n;

  logic        enable;
  logic        gated_clk;
  logic [16:0] sum;
  logic [15:0] count_next;

  assign enable = in_reset | clear | (|step);

  clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  assign sum = {1'b0, count} + 17'(step);

  // Clear wins over a step in the same cycle
  always_comb begin
    if (clear) begin
      count_next = '0;
    end else if (sum[16]) begin
      count_next = '1;
    end else begin
      count_next = sum[15:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

endmodule

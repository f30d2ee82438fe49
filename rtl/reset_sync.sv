// Reset synchronizer with test-mode bypass

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic release_n,
  input  logic test_mode,
  output logic synced_n,
  output logic rst_out_n
);

  // Assertion follows rst_n at once; release_n is sampled on clk, so a reset
  // coming from the other domain asserts and releases on our edges only.
  sync_cell #(
    .STAGES(STAGES)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (release_n),
    .q    (synced_n)
  );

  assign rst_out_n = test_mode ? rst_n : synced_n;

endmodule

// Register stage between the broadcast bus and one partition

module crossing_tap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bus_select,
  input  logic        bus_start,
  input  logic        bus_valid,
  input  logic [11:0] bus_tag,
  input  logic [59:0] bus_data,

  output logic        cluster_select,
  output logic        cluster_start,
  output logic        cluster_valid,
  output logic [11:0] cluster_tag,
  output logic [59:0] cluster_data
);

  // Gates are open in reset, so a bank held in reset from power-up still loads its reset value
  logic in_reset;

  assign in_reset = ~rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_select <= 1'b0;
      cluster_start <= 1'b0;
      cluster_valid <= 1'b0;
    end else begin
      cluster_select <= bus_select;
      cluster_start <= bus_select & bus_start;
      cluster_valid <= bus_select & bus_valid;
    end
  end

  gated_register #(
    .WIDTH(72)
  ) u_word (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .enable (in_reset | bus_select),
    .d      ({bus_tag, bus_data}),
    .q      ({cluster_tag, cluster_data})
  );

  // Partition schedule needs 12 cycles per crossing
  logic [3:0] since_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= '1;
    end else if (cluster_start) begin
      since_start <= '0;
    end else if (since_start != '1) begin
      since_start <= since_start + 4'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) cluster_start |-> since_start >= 4'd11);

endmodule

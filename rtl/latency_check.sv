// Crossing latency check
//
// Every stub written into a stub FIFO must be written at most LIMIT core edges after the edge that sampled its
// crossing's first word at cluster_in. We stamp each admitted slot by its number when its first word sits in the
// receiver's input register, one edge after sampling, and compare at each FIFO write. The check drives nothing,
// so synthesis removes it, and the worst latency of a run is printed when the run ends.

module latency_check #(
  parameter int LIMIT = 40
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        first_word,
  input  logic [11:0] first_tag,
  input  logic        write0,
  input  logic [11:0] write0_tag,
  input  logic        write1,
  input  logic [11:0] write1_tag
);

  // Slots in flight stay well below 16, since a slot starts every third edge
  localparam int ENTRIES = 16;

  logic [15:0] now;
  logic [15:0] stamp [ENTRIES];
  logic [11:0] stamp_tag [ENTRIES];
  logic        stamp_valid [ENTRIES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        stamp_valid[i] <= 1'b0;
      end
    end else begin
      now <= now + 16'd1;
      if (first_word) begin
        stamp[first_tag[3:0]] <= now - 16'd1;
        stamp_tag[first_tag[3:0]] <= first_tag;
        stamp_valid[first_tag[3:0]] <= 1'b1;
      end
    end
  end

  // Latency of each write
  logic [15:0] latency0;
  logic [15:0] latency1;
  logic        known0;
  logic        known1;

  assign latency0 = now - stamp[write0_tag[3:0]];
  assign latency1 = now - stamp[write1_tag[3:0]];
  assign known0 = stamp_valid[write0_tag[3:0]] && stamp_tag[write0_tag[3:0]] == write0_tag;
  assign known1 = stamp_valid[write1_tag[3:0]] && stamp_tag[write1_tag[3:0]] == write1_tag;

  assert property (@(posedge clk) disable iff (!rst_n) write0 |-> known0 && latency0 <= 16'(LIMIT))
    else $error("stub of crossing %0d written to FIFO 0 %0d edges after its first word", write0_tag, latency0);
  assert property (@(posedge clk) disable iff (!rst_n) write1 |-> known1 && latency1 <= 16'(LIMIT))
    else $error("stub of crossing %0d written to FIFO 1 %0d edges after its first word", write1_tag, latency1);

  // Worst of the run
  int worst = 0;
  int writes = 0;
  int latest;

  always_comb begin
    latest = 0;
    if (write0) begin
      latest = int'(latency0);
    end
    if (write1 && int'(latency1) > latest) begin
      latest = int'(latency1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && (write0 || write1)) begin
      writes <= writes + 1;
      if (latest > worst) begin
        worst <= latest;
      end
    end
  end

  final begin
    if (writes != 0) begin
      assert (worst <= LIMIT) $display("FIGURE latency_cycles %0d", worst);
      else $error("worst FIFO write latency %0d edges", worst);
    end
  end

endmodule

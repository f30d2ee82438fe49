// Stub merge of one port
//
// Each of the two partitions of a port feeds a one-entry queue, and the merge drains one queue until it has passed
// that partition's end-of-crossing marker, then turns to the other one, so crossings leave in order. The partners'
// windows follow each other without overlap, so the merge never stalls and one stub per cycle goes to the FIFO
// write register.

module stub_merge #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Partition PORT
  input  logic [30:0] first_data,
  input  logic        first_valid,
  input  logic        first_end,
  input  logic [5:0]  first_dropped,

  // Partition PORT + 2
  input  logic [30:0] second_data,
  input  logic        second_valid,
  input  logic        second_end,
  input  logic [5:0]  second_dropped,

  output logic        write_valid,
  output logic [31:0] write_data,
  output logic [6:0]  over_cap_count
);

  // Gates are open in reset, so a bank held in reset from power-up still loads its reset value
  logic in_reset;

  assign in_reset = ~rst_n;

  typedef struct packed {
    logic        last;
    logic        valid;
    logic [30:0] data;
  } queue_entry_t;

  queue_entry_t first_head;
  queue_entry_t second_head;
  queue_entry_t head;
  logic         first_ready;
  logic         second_ready;
  logic         serve_second;
  logic         head_ready;

  // Input queues, one entry each
  stub_queue #(
    .WIDTH($bits(queue_entry_t))
  ) u_first_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (first_valid | first_end),
    .push_data ({first_end, first_valid, first_data}),
    .pop       (first_ready & ~serve_second),
    .head_valid(first_ready),
    .head_data (first_head)
  );

  stub_queue #(
    .WIDTH($bits(queue_entry_t))
  ) u_second_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (second_valid | second_end),
    .push_data ({second_end, second_valid, second_data}),
    .pop       (second_ready & serve_second),
    .head_valid(second_ready),
    .head_data (second_head)
  );

  // Merge
  assign head = serve_second ? second_head : first_head;
  assign head_ready = serve_second ? second_ready : first_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_second <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (head_ready & head.last) begin
        serve_second <= ~serve_second;
      end
      write_valid <= head_ready & head.valid;
    end
  end

  gated_register #(
    .WIDTH(31)
  ) u_write_data (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .enable (in_reset | (head_ready & head.valid)),
    .d      (head.data),
    .q      (write_data[30:0])
  );

  assign write_data[31] = 1'b0;

  // Stubs over the cap, taken with the same register depth as the stub buses
  logic [5:0] first_dropped_reg;
  logic [5:0] second_dropped_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_dropped_reg <= '0;
      second_dropped_reg <= '0;
    end else begin
      first_dropped_reg <= first_end ? first_dropped : 6'd0;
      second_dropped_reg <= second_end ? second_dropped : 6'd0;
    end
  end

  assign over_cap_count = {1'b0, first_dropped_reg} + {1'b0, second_dropped_reg};

  // Crossing order: once the first stub has set the expected tag, every stub carries the tag of its crossing,
  // which advances by 2 with each end marker, so the crossings of one port are contiguous and in order.
  logic        expected_known;
  logic [11:0] expected_tag;
  logic [11:0] head_tag;

  assign head_tag = head.data[30:19];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_known <= 1'b0;
      expected_tag <= '0;
    end else if (head_ready) begin
      if (head.valid & !expected_known) begin
        expected_known <= 1'b1;
        expected_tag <= head.last ? head_tag + 12'd2 : head_tag;
      end else if (head.last) begin
        expected_tag <= expected_tag + 12'd2;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (head_ready && head.valid) |-> head_tag[0] == 1'(PORT));
  assert property (@(posedge clk) disable iff (!rst_n)
                   (head_ready && head.valid && expected_known) |-> head_tag == expected_tag);

endmodule

// Stub class filter
//
// A stub whose momentum class is below the programmed minimum is kept out of its FIFO and counted. The minimum in
// force when a crossing is dispatched is stored in a table indexed by the crossing tag, and each stub reads the entry
// of its own tag at the FIFO write, so a write applies in crossing order whatever is still in flight. An entry is
// overwritten 48 cycles after it was written, and the last stub of its crossing is written within 40 cycles of the
// first word.

module stub_filter (
  input  logic        clk,
  input  logic        rst_n,

  // Packet from the receiver
  input  logic        slot_judged,
  input  logic        slot_good,
  input  logic [1:0]  packet_type,
  input  logic [7:0]  packet_address,
  input  logic [1:0]  packet_data,

  // Crossing dispatch
  input  logic        dispatch,
  input  logic [3:0]  dispatch_tag,

  // FIFO writes, port K in bit K or field K
  input  logic [1:0]  write_valid,
  input  logic [7:0]  write_tag,
  input  logic [3:0]  write_class,
  output logic [1:0]  write_pass,

  // Read-back of stub_filter and count_filtered
  output logic        read_select,
  output logic [15:0] read_value
);

  localparam logic [7:0] FILTER_ADDRESS = 8'h31;
  localparam logic [7:0] COUNT_ADDRESS = 8'h48;
  localparam logic [7:0] CLEAR_COUNTERS_ADDRESS = 8'h4F;

  // Packet decode
  logic write_strobe;

  assign write_strobe = slot_judged & slot_good & (packet_type == 2'd1);

  // Minimum class
  logic [1:0] minimum_class;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      minimum_class <= '0;
    end else if (write_strobe & (packet_address == FILTER_ADDRESS)) begin
      minimum_class <= packet_data;
    end
  end

  // Minimum of each crossing in flight
  logic [1:0] class_table [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        class_table[i] <= '0;
      end
    end else if (dispatch) begin
      class_table[dispatch_tag] <= minimum_class;
    end
  end

  // Compare at the FIFO writes
  logic [1:0] filtered;

  for (genvar k = 0; k < 2; k++) begin : g_port
    assign write_pass[k] = write_class[2*k +: 2] >= class_table[write_tag[4*k +: 4]];
    assign filtered[k] = write_valid[k] & ~write_pass[k];
  end

  // Saturating count of filtered stubs; a clear wins over a step in the same cycle
  logic        clear;
  logic [1:0]  step;
  logic [16:0] sum;
  logic [15:0] filtered_count;

  assign clear = write_strobe & ((packet_address == COUNT_ADDRESS) | (packet_address == CLEAR_COUNTERS_ADDRESS));
  assign step = {1'b0, filtered[0]} + {1'b0, filtered[1]};
  assign sum = {1'b0, filtered_count} + 17'(step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filtered_count <= '0;
    end else if (clear) begin
      filtered_count <= '0;
    end else if (step != 2'd0) begin
      filtered_count <= sum[16] ? 16'hffff : sum[15:0];
    end
  end

  // Read-back
  assign read_select = (packet_address == FILTER_ADDRESS) | (packet_address == COUNT_ADDRESS);
  assign read_value = packet_address[6] ? filtered_count : {14'd0, minimum_class};

endmodule

// Drain sequencer of the vote memories
//
// After an event's last write, the sequencer walks its even and odd touched lists together in position order,
// taking the lower head each cycle. Each step reads its word through port A, and the next cycle clears the word
// through port B while the read data moves on to the peak finder. A step also records whether its position
// follows the previous step's directly, which is all the peak finder needs to find a word's neighbours.

module drain_sequencer import stub_finder_pkg::*; (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              prepare,
  input  logic                              active,
  input  logic                              crossing_event,
  input  logic [TAG_BITS-1:0]               crossing_tag,
  input  logic [1:0]                        even_head_valid,
  input  logic [1:0][ADDRESS_BITS-1:0]      even_head_address,
  input  logic [1:0]                        odd_head_valid,
  input  logic [1:0][ADDRESS_BITS-1:0]      odd_head_address,
  output logic [1:0]                        even_pop,
  output logic [1:0]                        odd_pop,
  output logic                              drain_event,
  output logic [TAG_BITS-1:0]               drain_tag,
  output logic                              read_valid,
  output logic                              read_parity,
  output logic [ADDRESS_BITS-1:0]           read_address,
  output logic                              clear_valid,
  output logic                              clear_parity,
  output logic [ADDRESS_BITS-1:0]           clear_address,
  output logic                              clear_adjacent
);

  // Event and tag of the crossing being drained
  gated_register #(
    .WIDTH(1 + TAG_BITS)
  ) u_crossing (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(prepare),
    .d({crossing_event, crossing_tag}),
    .q({drain_event, drain_tag})
  );

  // Merge of the two lists
  logic even_valid;
  logic odd_valid;
  logic [ADDRESS_BITS-1:0] even_address;
  logic [ADDRESS_BITS-1:0] odd_address;
  logic take_even;
  logic take_odd;
  logic step_valid;
  logic step_parity;
  logic [ADDRESS_BITS-1:0] step_address;
  logic step_adjacent;

  assign even_valid = even_head_valid[drain_event];
  assign odd_valid = odd_head_valid[drain_event];
  assign even_address = even_head_address[drain_event];
  assign odd_address = odd_head_address[drain_event];

  // Position 2a comes before 2a+1, so an even head wins a tie of word addresses
  assign take_even = active & even_valid & (~odd_valid | (even_address <= odd_address));
  assign take_odd = active & odd_valid & ~take_even;

  assign step_valid = take_even | take_odd;
  assign step_parity = take_odd;
  assign step_address = take_odd ? odd_address : even_address;
  assign step_adjacent = step_valid & read_valid
                       & ({1'b0, step_address, step_parity} == {1'b0, read_address, read_parity} + 1'b1);

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      even_pop[e] = take_even & (drain_event == 1'(e));
      odd_pop[e] = take_odd & (drain_event == 1'(e));
    end
  end

  // Read step, then clear step one cycle behind. The address registers are gated by the step valid, taken
  // without the address compare to keep the enable shallow.
  logic read_adjacent;
  logic step_any;

  assign step_any = active & (even_valid | odd_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_adjacent <= 1'b0;
      clear_valid <= 1'b0;
      clear_adjacent <= 1'b0;
    end else begin
      read_valid <= step_valid;
      read_adjacent <= step_adjacent;
      clear_valid <= read_valid;
      clear_adjacent <= read_adjacent;
    end
  end

  gated_register #(
    .WIDTH(1 + ADDRESS_BITS)
  ) u_read_step (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(step_any),
    .d({step_parity, step_address}),
    .q({read_parity, read_address})
  );

  gated_register #(
    .WIDTH(1 + ADDRESS_BITS)
  ) u_clear_step (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(read_valid),
    .d({read_parity, read_address}),
    .q({clear_parity, clear_address})
  );

endmodule

// Sorted list of the word addresses that one event has touched in one bank
//
// An inserted address is placed in ascending order, and an address already in the list is not added again. The
// drain pops the head, the lowest address, one per cycle. Inserts and pops belong to different phases of an
// event and never meet in one cycle.

module touched_list import stub_finder_pkg::*; (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    insert_valid,
  input  logic [ADDRESS_BITS-1:0] insert_address,
  input  logic                    pop,
  output logic                    head_valid,
  output logic [ADDRESS_BITS-1:0] head_address
);

  logic [TOUCHED_DEPTH-1:0] entry_valid;
  logic [TOUCHED_DEPTH-1:0][ADDRESS_BITS-1:0] entry_address;
  logic [TOUCHED_DEPTH-1:0] below;
  logic [TOUCHED_DEPTH-1:0] same;
  logic insert_new;
  logic [TOUCHED_DEPTH-1:0] next_valid;
  logic [TOUCHED_DEPTH-1:0][ADDRESS_BITS-1:0] next_address;

  always_comb begin
    for (int k = 0; k < TOUCHED_DEPTH; k++) begin
      below[k] = entry_valid[k] & (entry_address[k] < insert_address);
      same[k] = entry_valid[k] & (entry_address[k] == insert_address);
    end
  end

  assign insert_new = insert_valid & ~(|same);

  // Entries below the new address stay, the new address takes the first other slot and the rest move up by one
  always_comb begin
    for (int k = 0; k < TOUCHED_DEPTH; k++) begin
      if (pop) begin
        next_valid[k] = (k < TOUCHED_DEPTH - 1) ? entry_valid[(k + 1) % TOUCHED_DEPTH] : 1'b0;
        next_address[k] = entry_address[(k + 1) % TOUCHED_DEPTH];
      end else if (below[k]) begin
        next_valid[k] = entry_valid[k];
        next_address[k] = entry_address[k];
      end else if (k == 0 || below[(k + TOUCHED_DEPTH - 1) % TOUCHED_DEPTH]) begin
        next_valid[k] = 1'b1;
        next_address[k] = insert_address;
      end else begin
        next_valid[k] = entry_valid[(k + TOUCHED_DEPTH - 1) % TOUCHED_DEPTH];
        next_address[k] = entry_address[(k + TOUCHED_DEPTH - 1) % TOUCHED_DEPTH];
      end
    end
  end

  gated_register #(
    .WIDTH(TOUCHED_DEPTH * (ADDRESS_BITS + 1))
  ) u_entries (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(pop | insert_new),
    .d({next_valid, next_address}),
    .q({entry_valid, entry_address})
  );

  assign head_valid = entry_valid[0];
  assign head_address = entry_address[0];

  // The dispatch sends at most one increment per bottom cluster, so the list never overflows
  property no_overflow;
    @(posedge clk) disable iff (!rst_n)
      insert_new |-> !entry_valid[TOUCHED_DEPTH - 1];
  endproperty
  assert_no_overflow: assert property (no_overflow);

  property insert_apart_from_pop;
    @(posedge clk) disable iff (!rst_n)
      !(insert_valid && pop);
  endproperty
  assert_insert_apart_from_pop: assert property (insert_apart_from_pop);

  for (genvar k = 1; k < TOUCHED_DEPTH; k++) begin : g_ascending
    property ascending;
      @(posedge clk) disable iff (!rst_n)
        entry_valid[k] |-> entry_valid[k - 1] && entry_address[k - 1] < entry_address[k];
    endproperty
    assert_ascending: assert property (ascending);
  end

endmodule

// Bank update pipeline of one position parity
//
// An update registered at edge c is read by the macro at c+1, its read data is registered at c+2 and the
// saturating sum is written at c+3. The two updates registered just after it read the word before that write
// lands, so the address of each update is compared one stage early with the two updates ahead of it, and the
// newest matching sum replaces the read data.

module bank_update import stub_finder_pkg::*; (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    update_valid,
  input  logic [ADDRESS_BITS-1:0] update_address,
  input  logic [WORD_BITS-1:0]    update_increment,
  input  logic [WORD_BITS-1:0]    read_data,
  output logic                    busy,
  output logic                    write_valid,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [WORD_BITS-1:0]    write_data
);

  function automatic logic [WORD_BITS-1:0] saturating_sum(input logic [WORD_BITS-1:0] count,
                                                          input logic [WORD_BITS-1:0] increment);
    logic [VOTE_BITS:0] field;
    for (int b = 0; b < BINS; b++) begin
      field = {1'b0, count[VOTE_BITS * b +: VOTE_BITS]} + {1'b0, increment[VOTE_BITS * b +: VOTE_BITS]};
      saturating_sum[VOTE_BITS * b +: VOTE_BITS] = field[VOTE_BITS] ? '1 : field[VOTE_BITS-1:0];
    end
  endfunction

  // Stage valids
  logic read_valid;
  logic sum_valid;
  logic written_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      sum_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      read_valid <= update_valid;
      sum_valid <= read_valid;
      written_valid <= sum_valid;
    end
  end

  assign busy = read_valid | sum_valid;

  // Read stage
  logic [ADDRESS_BITS-1:0] read_address;
  logic [WORD_BITS-1:0] read_increment;

  gated_register #(
    .WIDTH(ADDRESS_BITS + WORD_BITS)
  ) u_read_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(update_valid),
    .d({update_address, update_increment}),
    .q({read_address, read_increment})
  );

  // Forwarding compare, one stage ahead of its use
  logic [ADDRESS_BITS-1:0] written_address;
  logic [WORD_BITS-1:0] written_data;
  logic [WORD_BITS-1:0] older_data;
  logic match_written;
  logic match_older;

  assign match_written = sum_valid & (read_address == write_address);
  assign match_older = written_valid & (read_address == written_address);

  // Sum stage
  logic [WORD_BITS-1:0] sum_increment;
  logic [WORD_BITS-1:0] sum_read_data;
  logic forward_written;
  logic forward_older;
  logic [WORD_BITS-1:0] count;

  gated_register #(
    .WIDTH(ADDRESS_BITS + 2 * WORD_BITS + 2)
  ) u_sum_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(read_valid),
    .d({read_address, read_increment, read_data, match_written, match_older}),
    .q({write_address, sum_increment, sum_read_data, forward_written, forward_older})
  );

  always_comb begin
    if (forward_written) begin
      count = written_data;
    end else if (forward_older) begin
      count = older_data;
    end else begin
      count = sum_read_data;
    end
  end

  assign write_valid = sum_valid;
  assign write_data = saturating_sum(count, sum_increment);

  // Last two writes, kept for forwarding
  gated_register #(
    .WIDTH(ADDRESS_BITS + WORD_BITS)
  ) u_written_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(sum_valid),
    .d({write_address, write_data}),
    .q({written_address, written_data})
  );

  gated_register #(
    .WIDTH(WORD_BITS)
  ) u_older_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(written_valid),
    .d(written_data),
    .q(older_data)
  );

  // Every read is written back two edges after the macro read, three after the update is registered
  property write_back_bound;
    @(posedge clk) disable iff (!rst_n)
      $past(update_valid, 2) |-> write_valid && write_address == $past(update_address, 2);
  endproperty
  assert_write_back_bound: assert property (write_back_bound);

  // The written word is the saturating sum of the newest value of the word and the increment. The newest value is
  // the last write to the word when it was one or two edges ago, otherwise the read data.
  property write_value;
    @(posedge clk) disable iff (!rst_n)
      write_valid |-> write_data == saturating_sum(
        ($past(write_valid, 1) && $past(write_address, 1) == write_address) ? $past(write_data, 1) :
        ($past(write_valid, 2) && $past(write_address, 2) == write_address) ? $past(write_data, 2) :
        sum_read_data,
        sum_increment);
  endproperty
  assert_write_value: assert property (write_value);

endmodule

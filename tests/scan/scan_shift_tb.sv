`timescale 1ns / 1ps

// Scan shift through every chain of a stitched netlist, from an unknown start

module scan_shift_tb;

`ifdef STUB_FINDER
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD_NS = 40.0;
  // Bits compared at each scan output after its chain has filled
  localparam int COMPARED_SHIFTS = 200;
  localparam int MAX_SHIFTS = 4096;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift mode: scan clock on every clock pin, resets held off, test mode bypasses the reset synchronizers
`ifdef STUB_FINDER
  stub_finder dut (
    .clk_core(clk),
    .clk_link(clk),
    .rst_core_n(1'b1),
    .rst_link_n(1'b1),
    .cluster_in(64'h0),
    .stub0_data(),
    .stub0_valid(),
    .stub0_ready(1'b0),
    .stub1_data(),
    .stub1_valid(),
    .stub1_ready(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  event_partition dut (
    .clk_core(clk),
    .rst_core_n(1'b1),
    .cluster_select(1'b0),
    .cluster_start(1'b0),
    .cluster_valid(1'b0),
    .cluster_data(60'h0),
    .cluster_tag(12'h0),
    .vote_threshold(2'h0),
    .region_offset(40'h0),
    .region_limit(80'h0),
    .stub_data(),
    .stub_valid(),
    .stub_end(),
    .stub_dropped(),
    .ready(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int length [CHAINS];
  int shifts;
  // sent[n] is captured by the first flop of each chain at rising edge n + 1, and seen[n] is each scan output
  // after n rising edges
  logic [CHAINS-1:0] sent [MAX_SHIFTS];
  logic [CHAINS-1:0] seen [MAX_SHIFTS];
  logic [31:0] state [CHAINS];

  // One xorshift sequence a chain, each from its own seed, so that crossed chains show too
  function automatic logic next_bit(int chain);
    logic [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // Shifts after which the output of a chain repeats its input, or 0 if none does
  function automatic int delay_of(int chain);
    for (int delay = 1; delay + COMPARED_SHIFTS / 2 <= shifts; delay++) begin
      bit same = 1'b1;
      for (int n = delay; n <= shifts && same; n++) begin
        if (seen[n][chain] !== sent[n - delay][chain]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    automatic int longest = 0;
    automatic int failures = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "SCAN FAIL no length for chain %0d (+length%0d=N)", chain, chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
    end
    shifts = longest + COMPARED_SHIFTS;
    if (shifts >= MAX_SHIFTS) begin
      $fatal(1, "SCAN FAIL chains of %0d flops are longer than the bench allows", longest);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[0][chain] = next_bit(chain);
    end
    scan_in = sent[0];
    fork
      forever #(PERIOD_NS / 2.0) clk = ~clk;
    join_none

    // New bits go in at each falling edge, once the outputs have been sampled
    for (int n = 1; n <= shifts; n++) begin
      @(negedge clk);
      seen[n] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[n][chain] = next_bit(chain);
      end
      scan_in = sent[n];
    end

    // Each output must repeat its input after exactly the chain's length, with no unknown bit
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = 0;
      automatic int first = -1;
      for (int n = length[chain]; n <= shifts; n++) begin
        if (seen[n][chain] !== sent[n - length[chain]][chain]) begin
          errors++;
          if (first < 0) begin
            first = n;
          end
        end
      end
      if (errors == 0) begin
        $display("SCAN chain %0d: %0d flops, %0d bits out after exactly %0d shifts", chain, length[chain],
                 shifts - length[chain] + 1, length[chain]);
      end else begin
        automatic int delay = delay_of(chain);
        failures++;
        $error("SCAN chain %0d: %0d of %0d bits wrong after %0d shifts, the first at shift %0d (%b for %b); %s",
               chain, errors, shifts - length[chain] + 1, length[chain], first, seen[first][chain],
               sent[first - length[chain]][chain],
               delay > 0 ? $sformatf("the pattern comes out after %0d shifts", delay)
                         : "the pattern never comes out");
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $error("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule

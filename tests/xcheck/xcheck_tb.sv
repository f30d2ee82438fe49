`timescale 1ns / 1ps

// Four-state run of the RTL with traffic: no stub port control output may be unknown once reset has acted

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.3167;
  localparam real LINK_PERIOD_NS = 12.475;
  localparam int RESET_CYCLES = 12;
  localparam int TRAFFIC_CYCLES = 900;
  localparam int LINK_CHECK_FROM = 3;

  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic [63:0] cluster_in = '0;
  logic [31:0] stub0_data;
  logic stub0_valid;
  logic stub0_ready = 1'b0;
  logic [31:0] stub1_data;
  logic stub1_valid;
  logic stub1_ready = 1'b0;
  logic [8:0] scan_out;

  stub_finder dut (
    .clk_core(clk_core),
    .clk_link(clk_link),
    .rst_core_n(rst_core_n),
    .rst_link_n(rst_link_n),
    .cluster_in(cluster_in),
    .stub0_data(stub0_data),
    .stub0_valid(stub0_valid),
    .stub0_ready(stub0_ready),
    .stub1_data(stub1_data),
    .stub1_valid(stub1_valid),
    .stub1_ready(stub1_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'h0),
    .scan_out(scan_out)
  );

  int link_edges;
  int unknown_count;
  int checked_words [2];
  int stub_words [2];
  int reply_words;

  // Clocks, the link clock at a phase of its own
  initial begin
    #(CORE_PERIOD_NS / 2.0);
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(0.37 * LINK_PERIOD_NS);
    forever #(LINK_PERIOD_NS / 2.0) clk_link = ~clk_link;
  end

  // Cluster field: 9-bit position and a width of 1 to 7, or empty
  function automatic logic [11:0] cluster(int position);
    if (position < 0 || position > 511) begin
      return 12'h0;
    end
    return {9'(position), 3'($urandom_range(7, 1))};
  endfunction

  // Three words of a cluster slot, with top clusters inside the bend window of some bottom clusters
  function automatic logic [2:0][63:0] cluster_slot();
    logic [2:0][63:0] slot;
    for (int word = 0; word < 3; word++) begin
      int bottom [2];
      logic [11:0] fields [5];
      for (int i = 0; i < 2; i++) begin
        bottom[i] = $urandom_range(100) < 70 ? int'($urandom_range(511)) : -1;
        fields[i] = cluster(bottom[i]);
      end
      for (int i = 0; i < 3; i++) begin
        int anchor = bottom[$urandom_range(1)];
        fields[2 + i] = anchor >= 0 && $urandom_range(100) < 80
                        ? cluster(anchor + int'($urandom_range(15)) - 8)
                        : ($urandom_range(100) < 30 ? cluster(int'($urandom_range(511))) : 12'h0);
      end
      slot[word] = {2'd0, word == 0, 1'b1, fields[0], fields[1], fields[2], fields[3], fields[4]};
    end
    return slot;
  endfunction

  function automatic logic [2:0][63:0] config_slot(logic [1:0] kind, logic [7:0] address, logic [15:0] data);
    logic [2:0][63:0] slot = '0;
    slot[0] = {kind, 1'b1, 1'b1, 36'h0, address, data};
    return slot;
  endfunction

  // Resets and traffic
  initial begin
    logic [2:0][63:0] slot;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_link_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_core);

    for (int number = 0; 3 * number < TRAFFIC_CYCLES; number++) begin
      if (number == 0) begin
        slot = config_slot(2'd1, 8'h30, 16'h0001);
      end else if (number % 16 == 1) begin
        slot = config_slot(2'd2, 8'(number % 3 == 0 ? 8'h30 : 8'h28), 16'h0);
      end else if (number % 16 == 9) begin
        slot = config_slot(2'd1, 8'h20 + 8'(number % 8), 16'($urandom_range(31)));
      end else if ($urandom_range(100) < 85) begin
        slot = cluster_slot();
      end else begin
        slot = '0;
      end
      for (int word = 0; word < 3; word++) begin
        cluster_in = slot[word];
        @(negedge clk_core);
      end
    end
    cluster_in = '0;
    repeat (60) @(negedge clk_core);

    $display("XCHECK %0d link edges checked, words taken: port 0 %0d stubs and %0d replies, port 1 %0d stubs",
             link_edges, stub_words[0], reply_words, stub_words[1]);
    if (unknown_count > 0) begin
      $error("XCHECK FAIL %0d unknown control outputs", unknown_count);
    end else if (stub_words[0] == 0 || stub_words[1] == 0 || reply_words == 0) begin
      $error("XCHECK FAIL the traffic left a port or the replies unexercised");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // Port checks between link edges, once the resets have acted; ready is set for the next edge
  task automatic check_port(int port, logic valid, logic [31:0] data, ref logic ready);
    if ($isunknown(valid)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $error("XCHECK stub%0d_valid is unknown (%b) at %.1f ns", port, valid, $realtime);
      end
    end else if (valid && $isunknown(data)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $error("XCHECK stub%0d_data is unknown (%h) while valid at %.1f ns", port, data, $realtime);
      end
    end
    ready = $urandom_range(100) < 75;
    if (valid === 1'b1 && ready) begin
      checked_words[port]++;
      if (data[31] === 1'b1) begin
        reply_words++;
      end else begin
        stub_words[port]++;
      end
    end
  endtask

  always @(negedge clk_link) begin
    link_edges++;
    if (link_edges >= LINK_CHECK_FROM) begin
      check_port(0, stub0_valid, stub0_data, stub0_ready);
      check_port(1, stub1_valid, stub1_data, stub1_ready);
    end
  end

endmodule

// Cluster bus receiver
//
// We register cluster_in, lock to the first valid start after reset and from then on count a slot every third
// word, whatever the start bits say. Each word is masked per layer and its top clusters are cut to TOP_SLOTS per
// slot before it is registered onto the broadcast bus. A slot is judged while its third word sits in the input
// register, so a configuration write lands at the same edge that word moves on and every later word sees it.

module cluster_receiver
  import stub_finder_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [63:0]  cluster_in,
  input  logic [255:0] mask_bottom,
  input  logic [255:0] mask_top,
  input  logic [3:0]   partition_ready,

  // Judgement, in the cycle the third word is in the input register
  output logic         slot_judged,
  output logic         slot_good,
  output logic [1:0]   packet_type,
  output logic [7:0]   packet_address,
  output logic [15:0]  packet_data,

  // Broadcast bus
  output logic [3:0]   bus_select,
  output logic         bus_start,
  output logic         bus_valid,
  output logic [11:0]  bus_tag,
  output logic [59:0]  bus_data,

  // Counter events
  output logic         framing_error,
  output logic         slot_voided,
  output logic         crossing_lost,
  output logic [1:0]   clusters_truncated,

  // For the latency check alone: the first word of an admitted slot is in the input register, and its number
  output logic         first_word_admitted,
  output logic [11:0]  first_word_number
);

  localparam int FIELDS = 5;
  localparam int TOP_FIELDS = 3;

  // Gates are open in reset, so a bank held in reset from power-up still loads its reset value
  logic in_reset;

  assign in_reset = ~rst_n;

  // Input register
  logic [63:0] in_word;
  logic        in_valid;
  logic        in_start;
  logic [1:0]  in_type;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_word <= '0;
    end else begin
      in_word <= cluster_in;
    end
  end

  assign in_valid = in_word[60];
  assign in_start = in_word[61];
  assign in_type = in_word[63:62];

  // Slot phase and number
  logic        locked;
  logic [1:0]  position;
  logic [11:0] slot_number;
  logic        word_active;
  logic [1:0]  word_position;
  logic        first_word;
  logic        last_word;

  assign word_active = locked | (in_valid & in_start);
  assign word_position = locked ? position : 2'd0;
  assign first_word = word_active & (word_position == 2'd0);
  assign last_word = word_active & (word_position == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      position <= 2'd0;
    end else if (word_active) begin
      locked <= 1'b1;
      position <= (word_position == 2'd2) ? 2'd0 : word_position + 2'd1;
    end
  end

  logic number_gated_clk;

  clock_gate u_number_gate (
    .clk        (clk),
    .enable     (in_reset | last_word),
    .test_enable(scan_en),
    .gated_clk  (number_gated_clk)
  );

  always_ff @(posedge number_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_number <= '0;
    end else begin
      slot_number <= slot_number + 12'd1;
    end
  end

  // Admission after reset
  logic all_ready;
  logic admitted;
  logic slot_admitted;
  logic word_send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_ready <= 1'b0;
    end else begin
      all_ready <= &partition_ready;
    end
  end

  logic admit_now;

  assign admit_now = all_ready & (slot_number[1:0] == 2'd0);
  assign slot_admitted = admitted | (first_word & admit_now);
  assign word_send = word_active & slot_admitted;

  assign first_word_admitted = first_word & slot_admitted;
  assign first_word_number = slot_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admitted <= 1'b0;
    end else if (first_word & admit_now) begin
      admitted <= 1'b1;
    end
  end

  // First and second word of the slot
  logic first_valid;
  logic first_start;
  logic second_valid;
  logic second_start;
  logic carries_clusters;
  logic packet_gated_clk;

  clock_gate u_packet_gate (
    .clk        (clk),
    .enable     (in_reset | first_word),
    .test_enable(scan_en),
    .gated_clk  (packet_gated_clk)
  );

  always_ff @(posedge packet_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_start <= 1'b0;
      packet_type <= '0;
      packet_address <= '0;
      packet_data <= '0;
    end else begin
      first_valid <= in_valid;
      first_start <= in_start;
      packet_type <= in_type;
      packet_address <= in_word[23:16];
      packet_data <= in_word[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_start <= 1'b0;
    end else if (word_active & (word_position == 2'd1)) begin
      second_valid <= in_valid;
      second_start <= in_valid & in_start;
    end
  end

  // Words of a cluster slot carry clusters; every other word is sent empty
  always_comb begin
    if (word_position == 2'd0) begin
      carries_clusters = in_valid & in_start & (in_type == 2'd0);
    end else begin
      carries_clusters = in_valid & first_valid & first_start & (packet_type == 2'd0);
    end
  end

  // A word of a cluster slot whose fields are all empty is sent as zero
  logic word_clusters;

  always_comb begin
    word_clusters = 1'b0;
    for (int i = 0; i < FIELDS; i++) begin
      word_clusters = word_clusters | (in_word[50 - 12*i -: 3] != 3'd0);
    end
    word_clusters = word_clusters & carries_clusters;
  end

  // Judgement
  logic slot_idle;
  logic third_start;

  assign third_start = in_valid & in_start;
  assign slot_judged = last_word;
  assign slot_good = first_valid & first_start & ~second_start & ~third_start;
  assign slot_idle = ~first_valid & ~second_valid & ~in_valid;

  // Masking
  logic [11:0] field [FIELDS];
  logic        masked [FIELDS];
  logic        present [FIELDS];

  always_comb begin
    for (int i = 0; i < FIELDS; i++) begin
      field[i] = in_word[59 - 12*i -: 12];
      masked[i] = (i < 2) ? mask_bottom[field[i][11:4]] : mask_top[field[i][11:4]];
      present[i] = carries_clusters & (field[i][2:0] != 3'd0) & ~masked[i];
    end
  end

  // Truncation of the top clusters. The room left in the slot is registered as a thermometer code, so the
  // keep decision of a word is only two gates behind its mask lookups.
  logic [3:0] top_count;
  logic [2:0] top_room;
  logic [2:0] room;
  logic [1:0] used [TOP_FIELDS];
  logic       keep_top [TOP_FIELDS];
  logic       removed_top [TOP_FIELDS];
  logic [3:0] top_before;
  logic [3:0] top_after;
  logic [1:0] removed_now;
  logic [1:0] removed_pending;

  assign room = (word_position == 2'd0) ? 3'b111 : top_room;
  assign top_before = (word_position == 2'd0) ? 4'd0 : top_count;

  always_comb begin
    used[0] = 2'd0;
    for (int i = 1; i < TOP_FIELDS; i++) begin
      used[i] = used[i-1] + 2'(present[i+1]);
    end
    removed_now = '0;
    for (int i = 0; i < TOP_FIELDS; i++) begin
      keep_top[i] = present[i+2] & room[used[i]];
      removed_top[i] = present[i+2] & ~keep_top[i];
      removed_now = removed_now + 2'(removed_top[i]);
    end
    top_after = top_before + 4'(used[TOP_FIELDS-1]) + 4'(present[4]);
    if (top_after > 4'(TOP_SLOTS)) begin
      top_after = 4'(TOP_SLOTS);
    end
  end

  // Only the first word of a cluster slot and words with clusters move the count. Any other slot leaves the last
  // slot's count behind, which is never read, since a cluster slot restarts the count at its first word.
  logic truncation_gated_clk;

  clock_gate u_truncation_gate (
    .clk        (clk),
    .enable     (in_reset | (word_active & carries_clusters & ((word_position == 2'd0) | word_clusters))),
    .test_enable(scan_en),
    .gated_clk  (truncation_gated_clk)
  );

  always_ff @(posedge truncation_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      top_count <= '0;
      top_room <= '0;
      removed_pending <= '0;
    end else begin
      top_count <= top_after;
      for (int k = 0; k < 3; k++) begin
        top_room[k] <= (top_after + 4'(k) < 4'(TOP_SLOTS));
      end
      removed_pending <= (word_position == 2'd0) ? removed_now : removed_pending + removed_now;
    end
  end

  logic        keep [FIELDS];
  logic [59:0] word_data;

  always_comb begin
    keep[0] = present[0];
    keep[1] = present[1];
    for (int i = 0; i < TOP_FIELDS; i++) begin
      keep[i+2] = keep_top[i];
    end
    for (int i = 0; i < FIELDS; i++) begin
      word_data[59 - 12*i -: 12] = keep[i] ? field[i] : 12'd0;
    end
  end

  // Broadcast register. The tag moves only with the first word of a slot, and the data register is left alone
  // while it holds zero and the word has no clusters.
  logic bus_loaded;
  logic tag_gated_clk;
  logic bus_gated_clk;

  clock_gate u_tag_gate (
    .clk        (clk),
    .enable     (in_reset | (word_send & first_word)),
    .test_enable(scan_en),
    .gated_clk  (tag_gated_clk)
  );

  always_ff @(posedge tag_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_tag <= '0;
    end else begin
      bus_tag <= slot_number;
    end
  end

  clock_gate u_bus_gate (
    .clk        (clk),
    .enable     (in_reset | (word_send & (word_clusters | bus_loaded))),
    .test_enable(scan_en),
    .gated_clk  (bus_gated_clk)
  );

  always_ff @(posedge bus_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_loaded <= 1'b0;
      bus_data <= '0;
    end else begin
      bus_loaded <= word_clusters;
      bus_data <= word_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_select <= '0;
      bus_start <= 1'b0;
      bus_valid <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        bus_select[p] <= word_send & (slot_number[1:0] == 2'(p));
      end
      bus_start <= word_send & (word_position == 2'd0);
      bus_valid <= word_send & last_word & slot_good & (packet_type == 2'd0);
    end
  end

  // Counter events
  logic cluster_slot_good;

  assign cluster_slot_good = last_word & slot_good & (packet_type == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
      slot_voided <= 1'b0;
      crossing_lost <= 1'b0;
      clusters_truncated <= '0;
    end else begin
      framing_error <= word_active & in_valid & ((word_position == 2'd0) ? ~in_start : in_start);
      slot_voided <= last_word & ~slot_good & ~slot_idle;
      crossing_lost <= cluster_slot_good & ~admitted;
      clusters_truncated <= cluster_slot_good ? removed_pending + removed_now : 2'd0;
    end
  end

endmodule

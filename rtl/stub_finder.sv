// Stub finder top level
//
// The receiver and configuration registers feed four event partitions through per-partition register taps, and
// crossing n goes to partition n mod 4. The stubs of partitions 0 and 2 are merged into port 0 and those of 1
// and 3 into port 1, each through a dual-clock SRAM FIFO into the link domain. Read-back replies reach port 0
// through a small dual-clock queue of their own.

module stub_finder (
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        rst_core_n,
  input  logic        rst_link_n,

  input  logic [63:0] cluster_in,

  output logic [31:0] stub0_data,
  output logic        stub0_valid,
  input  logic        stub0_ready,
  output logic [31:0] stub1_data,
  output logic        stub1_valid,
  input  logic        stub1_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int PARTITIONS = 4;

  // Resets
  logic core_rst_n;
  logic core_synced_n;
  logic core_caught_n;
  logic link_synced_n;
  logic core_queue_rst_n;
  logic link_queue_rst_n;
  logic unused_link_rst_n;
  logic core_queue_active;
  logic unused_link_queue_synced_n;

  reset_sync #(
    .STAGES(2)
  ) u_core_reset (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .release_n(1'b1),
    .test_mode(test_mode),
    .synced_n (core_synced_n),
    .rst_out_n(core_rst_n)
  );

  reset_sync #(
    .STAGES(2)
  ) u_link_reset (
    .clk      (clk_link),
    .rst_n    (rst_link_n),
    .release_n(1'b1),
    .test_mode(test_mode),
    .synced_n (link_synced_n),
    .rst_out_n(unused_link_rst_n)
  );

  // Both sides of the FIFOs and the reply queue stay held until both domains are out of reset, and either pin, at
  // any width and phase, empties both sides. The core side samples the link domain's synchronized reset, which is
  // low for at least one link period and so over at least one whole core period.
  reset_sync #(
    .STAGES(2)
  ) u_core_queue_reset (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .release_n(link_synced_n),
    .test_mode(test_mode),
    .synced_n (core_queue_active),
    .rst_out_n(core_queue_rst_n)
  );

  // The link side is reached through a flop on clk_link that rst_core_n clears at once and that reloads
  // core_synced_n, so it stays low from the fall of rst_core_n until the first link edge after the core side's
  // release, however short the pulse. u_link_queue_reset samples it on link edges: the read sides and the ports are
  // held from the second or third link edge after rst_core_n falls, and released on link edges only.
  sync_cell #(
    .STAGES(1)
  ) u_core_reset_catch (
    .clk  (clk_link),
    .rst_n(rst_core_n),
    .d    (core_synced_n),
    .q    (core_caught_n)
  );

  reset_sync #(
    .STAGES(2)
  ) u_link_queue_reset (
    .clk      (clk_link),
    .rst_n    (rst_link_n),
    .release_n(core_caught_n),
    .test_mode(test_mode),
    .synced_n (unused_link_queue_synced_n),
    .rst_out_n(link_queue_rst_n)
  );

  // Receiver
  logic [255:0] mask_bottom;
  logic [255:0] mask_top;
  logic [3:0]   partition_ready;
  logic         slot_judged;
  logic         slot_good;
  logic [1:0]   packet_type;
  logic [7:0]   packet_address;
  logic [15:0]  packet_data;
  logic [3:0]   bus_select;
  logic         bus_start;
  logic         bus_valid;
  logic [11:0]  bus_tag;
  logic [59:0]  bus_data;
  logic         framing_error;
  logic         slot_voided;
  logic         crossing_lost;
  logic [1:0]   clusters_truncated;
  logic         first_word_admitted;
  logic [11:0]  first_word_number;

  cluster_receiver u_receiver (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cluster_in         (cluster_in),
    .mask_bottom        (mask_bottom),
    .mask_top           (mask_top),
    .partition_ready    (partition_ready),
    .slot_judged        (slot_judged),
    .slot_good          (slot_good),
    .packet_type        (packet_type),
    .packet_address     (packet_address),
    .packet_data        (packet_data),
    .bus_select         (bus_select),
    .bus_start          (bus_start),
    .bus_valid          (bus_valid),
    .bus_tag            (bus_tag),
    .bus_data           (bus_data),
    .framing_error      (framing_error),
    .slot_voided        (slot_voided),
    .crossing_lost      (crossing_lost),
    .clusters_truncated (clusters_truncated),
    .first_word_admitted(first_word_admitted),
    .first_word_number  (first_word_number)
  );

  // Configuration
  logic [1:0]  vote_threshold;
  logic [39:0] region_offset;
  logic [79:0] region_limit;
  logic        reply_valid;
  logic [23:0] reply_word;
  logic        reply_ready;
  logic [6:0]  over_cap_count [2];
  logic        merge_valid [2];
  logic [31:0] merge_data [2];
  logic        fifo_ready [2];
  logic        kept_valid [2];
  logic        filter_read_select;
  logic [15:0] filter_read_value;

  config_registers u_config (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .slot_judged       (slot_judged),
    .slot_good         (slot_good),
    .packet_type       (packet_type),
    .packet_address    (packet_address),
    .packet_data       (packet_data),
    .clusters_truncated(clusters_truncated),
    .over_cap_port0    (over_cap_count[0]),
    .over_cap_port1    (over_cap_count[1]),
    .fifo0_drop        (kept_valid[0] & ~fifo_ready[0]),
    .fifo1_drop        (kept_valid[1] & ~fifo_ready[1]),
    .framing_error     (framing_error),
    .slot_voided       (slot_voided),
    .crossing_lost     (crossing_lost),
    .reply_overrun     (reply_valid & ~reply_ready),
    .filter_read_select(filter_read_select),
    .filter_read_value (filter_read_value),
    .mask_bottom       (mask_bottom),
    .mask_top          (mask_top),
    .vote_threshold    (vote_threshold),
    .region_offset     (region_offset),
    .region_limit      (region_limit),
    .reply_valid       (reply_valid),
    .reply_word        (reply_word)
  );

  // Partitions, each behind its own tap
  logic        cluster_select [PARTITIONS];
  logic        cluster_start [PARTITIONS];
  logic        cluster_valid [PARTITIONS];
  logic [11:0] cluster_tag [PARTITIONS];
  logic [59:0] cluster_data [PARTITIONS];
  logic [31:0] stub_data [PARTITIONS];
  logic        stub_valid [PARTITIONS];
  logic        stub_end [PARTITIONS];
  logic [5:0]  stub_dropped [PARTITIONS];

  crossing_tap u_tap0 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bus_select    (bus_select[0]),
    .bus_start     (bus_start),
    .bus_valid     (bus_valid),
    .bus_tag       (bus_tag),
    .bus_data      (bus_data),
    .cluster_select(cluster_select[0]),
    .cluster_start (cluster_start[0]),
    .cluster_valid (cluster_valid[0]),
    .cluster_tag   (cluster_tag[0]),
    .cluster_data  (cluster_data[0])
  );

  crossing_tap u_tap1 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bus_select    (bus_select[1]),
    .bus_start     (bus_start),
    .bus_valid     (bus_valid),
    .bus_tag       (bus_tag),
    .bus_data      (bus_data),
    .cluster_select(cluster_select[1]),
    .cluster_start (cluster_start[1]),
    .cluster_valid (cluster_valid[1]),
    .cluster_tag   (cluster_tag[1]),
    .cluster_data  (cluster_data[1])
  );

  crossing_tap u_tap2 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bus_select    (bus_select[2]),
    .bus_start     (bus_start),
    .bus_valid     (bus_valid),
    .bus_tag       (bus_tag),
    .bus_data      (bus_data),
    .cluster_select(cluster_select[2]),
    .cluster_start (cluster_start[2]),
    .cluster_valid (cluster_valid[2]),
    .cluster_tag   (cluster_tag[2]),
    .cluster_data  (cluster_data[2])
  );

  crossing_tap u_tap3 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bus_select    (bus_select[3]),
    .bus_start     (bus_start),
    .bus_valid     (bus_valid),
    .bus_tag       (bus_tag),
    .bus_data      (bus_data),
    .cluster_select(cluster_select[3]),
    .cluster_start (cluster_start[3]),
    .cluster_valid (cluster_valid[3]),
    .cluster_tag   (cluster_tag[3]),
    .cluster_data  (cluster_data[3])
  );

  event_partition u_partition0 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .cluster_select(cluster_select[0]),
    .cluster_start (cluster_start[0]),
    .cluster_data  (cluster_data[0]),
    .cluster_valid (cluster_valid[0]),
    .cluster_tag   (cluster_tag[0]),
    .vote_threshold(vote_threshold),
    .region_offset (region_offset),
    .region_limit  (region_limit),
    .stub_data     (stub_data[0]),
    .stub_valid    (stub_valid[0]),
    .stub_end      (stub_end[0]),
    .stub_dropped  (stub_dropped[0]),
    .ready         (partition_ready[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  event_partition u_partition1 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .cluster_select(cluster_select[1]),
    .cluster_start (cluster_start[1]),
    .cluster_data  (cluster_data[1]),
    .cluster_valid (cluster_valid[1]),
    .cluster_tag   (cluster_tag[1]),
    .vote_threshold(vote_threshold),
    .region_offset (region_offset),
    .region_limit  (region_limit),
    .stub_data     (stub_data[1]),
    .stub_valid    (stub_valid[1]),
    .stub_end      (stub_end[1]),
    .stub_dropped  (stub_dropped[1]),
    .ready         (partition_ready[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  event_partition u_partition2 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .cluster_select(cluster_select[2]),
    .cluster_start (cluster_start[2]),
    .cluster_data  (cluster_data[2]),
    .cluster_valid (cluster_valid[2]),
    .cluster_tag   (cluster_tag[2]),
    .vote_threshold(vote_threshold),
    .region_offset (region_offset),
    .region_limit  (region_limit),
    .stub_data     (stub_data[2]),
    .stub_valid    (stub_valid[2]),
    .stub_end      (stub_end[2]),
    .stub_dropped  (stub_dropped[2]),
    .ready         (partition_ready[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  event_partition u_partition3 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .cluster_select(cluster_select[3]),
    .cluster_start (cluster_start[3]),
    .cluster_data  (cluster_data[3]),
    .cluster_valid (cluster_valid[3]),
    .cluster_tag   (cluster_tag[3]),
    .vote_threshold(vote_threshold),
    .region_offset (region_offset),
    .region_limit  (region_limit),
    .stub_data     (stub_data[3]),
    .stub_valid    (stub_valid[3]),
    .stub_end      (stub_end[3]),
    .stub_dropped  (stub_dropped[3]),
    .ready         (partition_ready[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  // Chain 8 holds the link domain and is stitched in the layout
  logic unused_scan_in;

  assign unused_scan_in = scan_in[8];
  assign scan_out[8] = 1'b0;

  // Stub merges and FIFOs, port K takes partitions K and K + 2
  logic        read_valid [2];
  logic [31:0] read_data [2];
  logic        read_take [2];
  logic        unused_stub_bit;

  assign unused_stub_bit = ^{stub_data[0][31], stub_data[1][31], stub_data[2][31], stub_data[3][31]};

  stub_merge #(
    .PORT(0)
  ) u_merge0 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .first_data    (stub_data[0][30:0]),
    .first_valid   (stub_valid[0]),
    .first_end     (stub_end[0]),
    .first_dropped (stub_dropped[0]),
    .second_data   (stub_data[2][30:0]),
    .second_valid  (stub_valid[2]),
    .second_end    (stub_end[2]),
    .second_dropped(stub_dropped[2]),
    .write_valid   (merge_valid[0]),
    .write_data    (merge_data[0]),
    .over_cap_count(over_cap_count[0])
  );

  stub_fifo u_fifo0 (
    .scan_en     (scan_en),
    .write_clk   (clk_core),
    .write_rst_n (core_queue_rst_n),
    .write_active(core_queue_active),
    .write_valid (kept_valid[0]),
    .write_data  (merge_data[0]),
    .write_ready (fifo_ready[0]),
    .read_clk    (clk_link),
    .read_rst_n  (link_queue_rst_n),
    .read_valid  (read_valid[0]),
    .read_data   (read_data[0]),
    .read_take   (read_take[0])
  );

  stub_merge #(
    .PORT(1)
  ) u_merge1 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .first_data    (stub_data[1][30:0]),
    .first_valid   (stub_valid[1]),
    .first_end     (stub_end[1]),
    .first_dropped (stub_dropped[1]),
    .second_data   (stub_data[3][30:0]),
    .second_valid  (stub_valid[3]),
    .second_end    (stub_end[3]),
    .second_dropped(stub_dropped[3]),
    .write_valid   (merge_valid[1]),
    .write_data    (merge_data[1]),
    .over_cap_count(over_cap_count[1])
  );

  stub_fifo u_fifo1 (
    .scan_en     (scan_en),
    .write_clk   (clk_core),
    .write_rst_n (core_queue_rst_n),
    .write_active(core_queue_active),
    .write_valid (kept_valid[1]),
    .write_data  (merge_data[1]),
    .write_ready (fifo_ready[1]),
    .read_clk    (clk_link),
    .read_rst_n  (link_queue_rst_n),
    .read_valid  (read_valid[1]),
    .read_data   (read_data[1]),
    .read_take   (read_take[1])
  );

  // Stub class filter, between the merges and the FIFO writes
  logic [1:0] filter_pass;

  stub_filter u_filter (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .slot_judged   (slot_judged),
    .slot_good     (slot_good),
    .packet_type   (packet_type),
    .packet_address(packet_address),
    .packet_data   (packet_data[1:0]),
    .dispatch      (bus_start),
    .dispatch_tag  (bus_tag[3:0]),
    .write_valid   ({merge_valid[1], merge_valid[0]}),
    .write_tag     ({merge_data[1][22:19], merge_data[0][22:19]}),
    .write_class   ({merge_data[1][3:2], merge_data[0][3:2]}),
    .write_pass    (filter_pass),
    .read_select   (filter_read_select),
    .read_value    (filter_read_value)
  );

  assign kept_valid[0] = merge_valid[0] & filter_pass[0];
  assign kept_valid[1] = merge_valid[1] & filter_pass[1];

  // Crossing latency, judged at the FIFO writes; it drives nothing and synthesis leaves it out
  latency_check u_latency_check (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .first_word (first_word_admitted),
    .first_tag  (first_word_number),
    .write0     (kept_valid[0] & fifo_ready[0]),
    .write0_tag (merge_data[0][30:19]),
    .write1     (kept_valid[1] & fifo_ready[1]),
    .write1_tag (merge_data[1][30:19])
  );

  // Read-back replies
  logic        reply_head_valid;
  logic [23:0] reply_head_word;
  logic        reply_take;

  reply_queue u_reply_queue (
    .scan_en     (scan_en),
    .write_clk   (clk_core),
    .write_rst_n (core_queue_rst_n),
    .write_active(core_queue_active),
    .push        (reply_valid),
    .push_word   (reply_word),
    .push_ready  (reply_ready),
    .read_clk    (clk_link),
    .read_rst_n  (link_queue_rst_n),
    .head_valid  (reply_head_valid),
    .head_word   (reply_head_word),
    .take        (reply_take)
  );

  // Stub ports
  logic unused_reply_take;

  stub_port #(
    .REPLIES(1'b1)
  ) u_port0 (
    .clk        (clk_link),
    .rst_n      (link_queue_rst_n),
    .scan_en    (scan_en),
    .reply_valid(reply_head_valid),
    .reply_word (reply_head_word),
    .reply_take (reply_take),
    .read_valid (read_valid[0]),
    .read_data  (read_data[0]),
    .read_take  (read_take[0]),
    .stub_data  (stub0_data),
    .stub_valid (stub0_valid),
    .stub_ready (stub0_ready)
  );

  stub_port #(
    .REPLIES(1'b0)
  ) u_port1 (
    .clk        (clk_link),
    .rst_n      (link_queue_rst_n),
    .scan_en    (scan_en),
    .reply_valid(1'b0),
    .reply_word ('0),
    .reply_take (unused_reply_take),
    .read_valid (read_valid[1]),
    .read_data  (read_data[1]),
    .read_take  (read_take[1]),
    .stub_data  (stub1_data),
    .stub_valid (stub1_valid),
    .stub_ready (stub1_ready)
  );

endmodule

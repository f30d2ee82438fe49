// Configuration decoder and registers
//
// A packet is executed while its slot is judged, so a write is in the programmed registers before the next slot's
// first word is masked or read back. Masks act on the receiver directly. Region offsets, region limits and the
// vote threshold also pass a delay line that moves once per slot, and the working copies seen by the partitions
// change in the gap between the sampling edges of the write's slot and the slot before it. The counters sit here
// too, and a read is registered as a reply for the reply queue.

module config_registers
  import stub_finder_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Packet from the receiver
  input  logic         slot_judged,
  input  logic         slot_good,
  input  logic [1:0]   packet_type,
  input  logic [7:0]   packet_address,
  input  logic [15:0]  packet_data,

  // Counter events
  input  logic [1:0]   clusters_truncated,
  input  logic [6:0]   over_cap_port0,
  input  logic [6:0]   over_cap_port1,
  input  logic         fifo0_drop,
  input  logic         fifo1_drop,
  input  logic         framing_error,
  input  logic         slot_voided,
  input  logic         crossing_lost,
  input  logic         reply_overrun,

  // Read-back of the stub filter's registers, which replaces the value read here
  input  logic         filter_read_select,
  input  logic [15:0]  filter_read_value,

  // Masks for the receiver
  output logic [255:0] mask_bottom,
  output logic [255:0] mask_top,

  // Working copies for the partitions
  output logic [1:0]   vote_threshold,
  output logic [39:0]  region_offset,
  output logic [79:0]  region_limit,

  // Read reply
  output logic         reply_valid,
  output logic [23:0]  reply_word
);

  localparam int COUNTERS = 8;

  // Revision of the block, major in bits 15:8 and minor in bits 7:0
  localparam logic [15:0] REVISION = 16'h0300;
  localparam logic [7:0] REVISION_ADDRESS = 8'h4E;
  localparam logic [7:0] CLEAR_COUNTERS_ADDRESS = 8'h4F;

  // Reset values: tight 2, loose 5, vote threshold 1
  localparam logic [9:0] LIMIT_RESET = {5'd5, 5'd2};
  localparam logic [1:0] VOTE_RESET = 2'd1;

  // The write executes two edges before its slot's third word reaches the partitions (T - 2), and the working
  // copy has to change after edge T + DELAY - 3 and before edge T + DELAY. Judge edges are three apart, so we
  // update at the judge edge T - 2 + 3 * DELAY_SLOTS, which works for a delay of 0 or 2 modulo 3.
  localparam int DELAY_SLOTS = (CONFIG_SAMPLE_DELAY + 1) / 3;

  // Gates are open in reset, so a bank held in reset from power-up still loads its reset value
  logic in_reset;

  assign in_reset = ~rst_n;

  // Packet decode
  logic write_strobe;
  logic read_strobe;

  assign write_strobe = slot_judged & slot_good & (packet_type == 2'd1);
  assign read_strobe = slot_judged & slot_good & (packet_type == 2'd2);

  // A write to clear_counters clears every counter at the edge where a write to its own address would
  logic clear_all;

  assign clear_all = write_strobe & (packet_address == CLEAR_COUNTERS_ADDRESS);

  // Strip masks
  for (genvar k = 0; k < 16; k++) begin : g_mask
    gated_register #(
      .WIDTH(16)
    ) u_bottom (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .enable (in_reset | (write_strobe & (packet_address == 8'(k)))),
      .d      (packet_data),
      .q      (mask_bottom[16*k +: 16])
    );

    gated_register #(
      .WIDTH(16)
    ) u_top (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .enable (in_reset | (write_strobe & (packet_address == 8'(16 + k)))),
      .d      (packet_data),
      .q      (mask_top[16*k +: 16])
    );
  end

  // Programmed region registers and vote threshold
  logic [4:0] offset_programmed [REGIONS];
  logic [9:0] limit_programmed [REGIONS];
  logic [1:0] vote_programmed;

  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    gated_register #(
      .WIDTH(5)
    ) u_offset (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .enable (in_reset | (write_strobe & (packet_address == 8'(32 + r)))),
      .d      (packet_data[4:0]),
      .q      (offset_programmed[r])
    );

    logic       limit_gated_clk;
    logic [9:0] limit;

    clock_gate u_limit_gate (
      .clk        (clk),
      .enable     (in_reset | (write_strobe & (packet_address == 8'(40 + r)))),
      .test_enable(scan_en),
      .gated_clk  (limit_gated_clk)
    );

    always_ff @(posedge limit_gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        limit <= LIMIT_RESET;
      end else begin
        limit <= {packet_data[12:8], packet_data[4:0]};
      end
    end

    assign limit_programmed[r] = limit;
  end

  logic vote_gated_clk;

  clock_gate u_vote_gate (
    .clk        (clk),
    .enable     (in_reset | (write_strobe & (packet_address == 8'h30))),
    .test_enable(scan_en),
    .gated_clk  (vote_gated_clk)
  );

  always_ff @(posedge vote_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_programmed <= VOTE_RESET;
    end else begin
      vote_programmed <= packet_data[1:0];
    end
  end

  // Delay line towards the working copies
  typedef struct packed {
    logic       valid;
    logic [4:0] target;
    logic [9:0] value;
  } pending_write_t;

  pending_write_t delay_in;
  pending_write_t delay_stage [DELAY_SLOTS];
  pending_write_t delay_out;
  logic           delay_gated_clk;

  assign delay_in.valid = write_strobe & ((packet_address[7:4] == 4'h2) | (packet_address == 8'h30));
  assign delay_in.target = packet_address[4:0];
  assign delay_in.value = {packet_data[12:8], packet_data[4:0]};

  clock_gate u_delay_gate (
    .clk        (clk),
    .enable     (in_reset | slot_judged),
    .test_enable(scan_en),
    .gated_clk  (delay_gated_clk)
  );

  always_ff @(posedge delay_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DELAY_SLOTS; i++) begin
        delay_stage[i] <= '0;
      end
    end else begin
      delay_stage[0] <= delay_in;
      for (int i = 1; i < DELAY_SLOTS; i++) begin
        delay_stage[i] <= delay_stage[i-1];
      end
    end
  end

  assign delay_out = delay_stage[DELAY_SLOTS-1];

  // Working copies
  logic apply;

  assign apply = slot_judged & delay_out.valid;

  for (genvar r = 0; r < REGIONS; r++) begin : g_working
    gated_register #(
      .WIDTH(5)
    ) u_offset (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .enable (in_reset | (apply & (delay_out.target == 5'(r)))),
      .d      (delay_out.value[4:0]),
      .q      (region_offset[5*r +: 5])
    );

    logic       limit_gated_clk;
    logic [9:0] limit;

    clock_gate u_limit_gate (
      .clk        (clk),
      .enable     (in_reset | (apply & (delay_out.target == 5'(8 + r)))),
      .test_enable(scan_en),
      .gated_clk  (limit_gated_clk)
    );

    always_ff @(posedge limit_gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        limit <= LIMIT_RESET;
      end else begin
        limit <= delay_out.value;
      end
    end

    assign region_limit[10*r +: 10] = limit;
  end

  logic working_vote_gated_clk;

  clock_gate u_working_vote_gate (
    .clk        (clk),
    .enable     (in_reset | (apply & (delay_out.target == 5'h10))),
    .test_enable(scan_en),
    .gated_clk  (working_vote_gated_clk)
  );

  always_ff @(posedge working_vote_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_threshold <= VOTE_RESET;
    end else begin
      vote_threshold <= delay_out.value[1:0];
    end
  end

  // Counters
  logic [15:0] count [COUNTERS];
  logic [7:0]  over_cap_step;

  assign over_cap_step = {1'b0, over_cap_port0} + {1'b0, over_cap_port1};

  event_counter #(
    .STEP_BITS(2)
  ) u_count_truncated (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .clear  (clear_all | (write_strobe & (packet_address == 8'h40))),
    .step   (clusters_truncated),
    .count  (count[0])
  );

  event_counter #(
    .STEP_BITS(8)
  ) u_count_over_cap (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .clear  (clear_all | (write_strobe & (packet_address == 8'h41))),
    .step   (over_cap_step),
    .count  (count[1])
  );

  logic [COUNTERS-1:2] single_event;

  assign single_event[2] = fifo0_drop;
  assign single_event[3] = fifo1_drop;
  assign single_event[4] = framing_error;
  assign single_event[5] = slot_voided;
  assign single_event[6] = crossing_lost;
  assign single_event[7] = reply_overrun;

  for (genvar i = 2; i < COUNTERS; i++) begin : g_count
    event_counter #(
      .STEP_BITS(1)
    ) u_count (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .clear  (clear_all | (write_strobe & (packet_address == 8'(64 + i)))),
      .step   (single_event[i]),
      .count  (count[i])
    );
  end

  // Read-back
  logic [15:0] read_value;
  logic [9:0]  limit_read;

  assign limit_read = limit_programmed[packet_address[2:0]];

  always_comb begin
    read_value = '0;
    case (packet_address[7:4])
      4'h0: begin
        read_value = mask_bottom[{packet_address[3:0], 4'd0} +: 16];
      end
      4'h1: begin
        read_value = mask_top[{packet_address[3:0], 4'd0} +: 16];
      end
      4'h2: begin
        if (packet_address[3]) begin
          read_value = {3'd0, limit_read[9:5], 3'd0, limit_read[4:0]};
        end else begin
          read_value = {11'd0, offset_programmed[packet_address[2:0]]};
        end
      end
      4'h3: begin
        if (packet_address[3:0] == 4'd0) begin
          read_value = {14'd0, vote_programmed};
        end
      end
      4'h4: begin
        if (!packet_address[3]) begin
          read_value = count[packet_address[2:0]];
        end else if (packet_address == REVISION_ADDRESS) begin
          read_value = REVISION;
        end
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= read_strobe;
    end
  end

  gated_register #(
    .WIDTH(24)
  ) u_reply (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .enable (in_reset | read_strobe),
    .d      ({packet_address, filter_read_select ? filter_read_value : read_value}),
    .q      (reply_word)
  );

endmodule

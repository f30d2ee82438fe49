// Partition input register and double-buffered cluster store
//
// Selected bus words are registered at the partition edge. The first two words of a slot fill one half of the
// store, and the third word moves the whole crossing into the other half, which the vote generator reads. Bottom
// clusters keep their bus slots, and the non-empty top clusters are packed into the first free top slots in bus
// order. An empty crossing (valid low on its third word) presents no bottom clusters.

module cluster_store import stub_finder_pkg::*; (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic                                        accept,
  input  logic                                        cluster_select,
  input  logic                                        cluster_start,
  input  logic [59:0]                                 cluster_data,
  input  logic                                        cluster_valid,
  input  logic [TAG_BITS-1:0]                         cluster_tag,
  output logic                                        slot_complete,
  output logic                                        crossing_event,
  output logic [TAG_BITS-1:0]                         crossing_tag,
  output logic [BOTTOM_SLOTS-1:0][POSITION_BITS-1:0]  bottom_position,
  output logic [BOTTOM_SLOTS-1:0]                     bottom_present,
  output logic [TOP_SLOTS-1:0][POSITION_BITS-1:0]     top_position,
  output logic [TOP_SLOTS-1:0]                        top_present
);

  localparam int FIELDS = 5;
  localparam int WORD_TOPS = 3;
  localparam int COUNT_BITS = $clog2(TOP_SLOTS + WORD_TOPS + 1);

  // Input register
  logic word_load;
  logic input_loaded;
  logic [1:0] input_index;
  logic [FIELDS-1:0][POSITION_BITS-1:0] field_position;
  logic [FIELDS-1:0] field_present;
  logic [FIELDS-1:0][POSITION_BITS-1:0] input_position;
  logic [FIELDS-1:0] input_present;
  logic input_crossing_valid;
  logic [TAG_BITS-1:0] input_tag;

  assign word_load = cluster_select & accept;

  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      field_position[f] = cluster_data[59 - 12 * f -: POSITION_BITS];
      field_present[f] = |cluster_data[50 - 12 * f -: 3];
    end
  end

  // Index 3 marks a word outside a slot, which is ignored, as is any word before the first start after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_loaded <= 1'b0;
      input_index <= 2'd3;
    end else begin
      input_loaded <= word_load;
      if (word_load) begin
        if (cluster_start) begin
          input_index <= '0;
        end else if (input_index != 2'd3) begin
          input_index <= input_index + 1'b1;
        end
      end
    end
  end

  gated_register #(
    .WIDTH(FIELDS * (POSITION_BITS + 1) + 1 + TAG_BITS)
  ) u_input_register (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(word_load),
    .d({field_position, field_present, cluster_valid, cluster_tag}),
    .q({input_position, input_present, input_crossing_valid, input_tag})
  );

  // Fill control
  logic store_write;
  logic first_word;
  logic third_word;
  logic fill_write;

  assign store_write = input_loaded & (input_index != 2'd3);
  assign first_word = input_loaded & (input_index == 2'd0);
  assign third_word = input_loaded & (input_index == 2'd2);
  assign fill_write = store_write & ~third_word;
  assign slot_complete = third_word;

  // Crossings alternate between the two events of the vote memories
  logic next_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_event <= 1'b0;
      crossing_event <= 1'b0;
    end else if (third_word) begin
      next_event <= ~next_event;
      crossing_event <= next_event;
    end
  end

  // Top cluster packing
  logic [COUNT_BITS-1:0] top_count;
  logic [COUNT_BITS-1:0] top_base;
  logic [WORD_TOPS-1:0][COUNT_BITS-1:0] top_target;
  logic [TOP_SLOTS-1:0] top_loaded;
  logic [TOP_SLOTS-1:0][POSITION_BITS-1:0] top_new_position;
  logic [TOP_SLOTS-1:0][POSITION_BITS-1:0] fill_top_position;
  logic [TOP_SLOTS-1:0] fill_top_present;
  logic [TOP_SLOTS-1:0][POSITION_BITS-1:0] next_top_position;
  logic [TOP_SLOTS-1:0] next_top_present;

  assign top_base = first_word ? '0 : top_count;
  assign top_target[0] = top_base;
  assign top_target[1] = top_base + COUNT_BITS'(input_present[2]);
  assign top_target[2] = top_target[1] + COUNT_BITS'(input_present[3]);

  always_comb begin
    for (int s = 0; s < TOP_SLOTS; s++) begin
      top_loaded[s] = 1'b0;
      top_new_position[s] = '0;
      for (int f = 0; f < WORD_TOPS; f++) begin
        if (input_present[2 + f] && top_target[f] == COUNT_BITS'(s)) begin
          top_loaded[s] = 1'b1;
          top_new_position[s] = input_position[2 + f];
        end
      end
      next_top_position[s] = top_loaded[s] ? top_new_position[s] : fill_top_position[s];
      next_top_present[s] = top_loaded[s] | (fill_top_present[s] & ~first_word);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_count <= '0;
    end else if (store_write) begin
      top_count <= top_target[WORD_TOPS - 1] + COUNT_BITS'(input_present[1 + WORD_TOPS]);
    end
  end

  // Filling half, words 0 and 1
  localparam int FILL_BOTTOMS = 4;

  logic [FILL_BOTTOMS-1:0][POSITION_BITS-1:0] fill_bottom_position;
  logic [FILL_BOTTOMS-1:0] fill_bottom_present;
  logic [TAG_BITS-1:0] fill_tag;

  for (genvar w = 0; w < 2; w++) begin : g_fill_word
    gated_register #(
      .WIDTH(2 * (POSITION_BITS + 1))
    ) u_bottom_pair (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(fill_write & (input_index == 2'(w))),
      .d({input_position[1:0], input_present[1:0]}),
      .q({fill_bottom_position[2 * w + 1 -: 2], fill_bottom_present[2 * w + 1 -: 2]})
    );
  end

  gated_register #(
    .WIDTH(TOP_SLOTS * (POSITION_BITS + 1))
  ) u_fill_tops (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(fill_write),
    .d({next_top_position, next_top_present}),
    .q({fill_top_position, fill_top_present})
  );

  gated_register #(
    .WIDTH(TAG_BITS)
  ) u_fill_tag (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(first_word),
    .d(input_tag),
    .q(fill_tag)
  );

  // Voted half, loaded with the third word
  logic [BOTTOM_SLOTS-1:0] stored_bottom_present;
  logic stored_crossing_valid;

  gated_register #(
    .WIDTH(BOTTOM_SLOTS * (POSITION_BITS + 1) + TOP_SLOTS * (POSITION_BITS + 1) + 1 + TAG_BITS)
  ) u_voted (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(third_word),
    .d({input_position[1:0], fill_bottom_position, input_present[1:0], fill_bottom_present,
        next_top_position, next_top_present, input_crossing_valid, fill_tag}),
    .q({bottom_position, stored_bottom_present, top_position, top_present, stored_crossing_valid, crossing_tag})
  );

  assign bottom_present = stored_bottom_present & {BOTTOM_SLOTS{stored_crossing_valid}};

endmodule

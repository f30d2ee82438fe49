// Dual-clock queue of read-back replies, eight entries in flip-flops

module reply_queue (
  input  logic        scan_en,

  // Write side
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_active,
  input  logic        push,
  input  logic [23:0] push_word,
  output logic        push_ready,

  // Read side
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        head_valid,
  output logic [23:0] head_word,
  input  logic        take
);

  localparam int DEPTH = 8;
  localparam int ADDRESS_BITS = 3;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [23:0]             entry [DEPTH];

  // Write side
  logic                    full;
  logic                    write_enable;
  logic [POINTER_BITS-1:0] write_pointer_next;

  sync_cell #(
    .STAGES(2),
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk  (write_clk),
    .rst_n(write_rst_n),
    .d    (read_gray),
    .q    (read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[POINTER_BITS-1 -: 2], read_gray_synced[POINTER_BITS-3:0]};
  assign push_ready = ~full & write_active;
  assign write_enable = push & push_ready;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Entries are read from the link domain, so they have no reset: a core reset must not change a word that the
  // read side may still be loading before the reset reaches it.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        gated_clk;
    logic [23:0] word;

    clock_gate u_gate (
      .clk        (write_clk),
      .enable     (write_enable & (write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= push_word;
    end

    assign entry[i] = word;
  end

  // Read side
  logic                    empty;
  logic [POINTER_BITS-1:0] read_pointer_next;

  sync_cell #(
    .STAGES(3),
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (write_gray),
    .q    (write_gray_synced)
  );

  assign empty = read_gray == write_gray_synced;
  assign head_valid = ~empty;
  assign head_word = entry[read_pointer[ADDRESS_BITS-1:0]];
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (take) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  assert property (@(posedge read_clk) disable iff (!read_rst_n) take |-> head_valid);

endmodule

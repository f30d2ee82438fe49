// Dual-clock stub FIFO on a 512-word SRAM
//
// The write side runs on the core clock and the read side on the link clock, and the Gray-coded pointers cross
// through synchronizers. Each macro read lands in a two-entry read buffer one link edge later, because the macro
// output is too slow to reach a port in the same cycle. A read is issued only when the buffer is sure to have
// room for it, so a stalled port never loses a word in flight.

module stub_fifo (
  input  logic        scan_en,

  // Write side
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_active,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  output logic        write_ready,

  // Read side
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  output logic [31:0] read_data,
  input  logic        read_take
);

  localparam int ADDRESS_BITS = 9;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  // Gates are open in reset, so a bank held in reset from power-up still loads its reset value
  logic in_reset;

  assign in_reset = ~read_rst_n;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    write_enable;
  logic                    read_enable;
  logic [31:0]             macro_data;

  // Write side
  logic                    full;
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

  // Writes are refused while the write side is held. write_active is the reset synchronizer's own flop, which
  // keeps this path off the buffered reset net.
  assign write_ready = ~full & write_active;
  assign write_enable = write_valid & write_ready;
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

  sram_2p_512x32 u_ram (
    .write_clk    (write_clk),
    .write_enable (write_enable),
    .write_address(write_pointer[ADDRESS_BITS-1:0]),
    .write_data   (write_data),
    .read_clk     (read_clk),
    .read_enable  (read_enable),
    .read_address (read_pointer[ADDRESS_BITS-1:0]),
    .read_data    (macro_data)
  );

  // Read side
  logic                    empty;
  logic                    in_flight;
  logic [1:0]              buffered;
  logic [2:0]              occupancy;
  logic                    buffer_write_index;
  logic                    buffer_read_index;
  logic [31:0]             buffer [2];
  logic [POINTER_BITS-1:0] read_pointer_next;

  // A core reset clears the write pointer at once, and reaches the read side through a flop that it clears at once
  // followed by two synchronizer stages. With three stages here, the read side is held no later than the link
  // edge at which the cleared pointer can arrive.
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
  assign occupancy = 3'(buffered) + 3'(in_flight) - 3'(read_take);
  assign read_enable = ~empty & (occupancy <= 3'd1);
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      in_flight <= 1'b0;
      buffered <= '0;
      buffer_write_index <= 1'b0;
      buffer_read_index <= 1'b0;
    end else begin
      if (read_enable) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      in_flight <= read_enable;
      buffered <= buffered + 2'(in_flight) - 2'(read_take);
      if (in_flight) begin
        buffer_write_index <= ~buffer_write_index;
      end
      if (read_take) begin
        buffer_read_index <= ~buffer_read_index;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    gated_register #(
      .WIDTH(32)
    ) u_entry (
      .clk    (read_clk),
      .rst_n  (read_rst_n),
      .scan_en(scan_en),
      .enable (in_reset | (in_flight & (buffer_write_index == 1'(i)))),
      .d      (macro_data),
      .q      (buffer[i])
    );
  end

  assign read_valid = buffered != 2'd0;
  assign read_data = buffer[buffer_read_index];

  assert property (@(posedge read_clk) disable iff (!read_rst_n) read_take |-> read_valid);
  assert property (@(posedge read_clk) disable iff (!read_rst_n) in_flight |-> (buffered < 2'd2) || read_take);

endmodule

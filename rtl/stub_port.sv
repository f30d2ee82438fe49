// Stub port output register, with read-back replies ahead of stubs on port 0

module stub_port #(
  parameter bit REPLIES = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reply_valid,
  input  logic [23:0] reply_word,
  output logic        reply_take,

  input  logic        read_valid,
  input  logic [31:0] read_data,
  output logic        read_take,

  output logic [31:0] stub_data,
  output logic        stub_valid,
  input  logic        stub_ready
);

  // Gates are open in reset, so a bank held in reset from power-up still loads its reset value
  logic in_reset;

  assign in_reset = ~rst_n;

  logic load_allowed;
  logic reply_waiting;
  logic load;

  assign load_allowed = ~stub_valid | stub_ready;
  assign reply_waiting = REPLIES & reply_valid;
  assign reply_take = load_allowed & reply_waiting;
  assign read_take = load_allowed & read_valid & ~reply_waiting;
  assign load = reply_take | read_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_valid <= 1'b0;
    end else if (load_allowed) begin
      stub_valid <= load;
    end
  end

  gated_register #(
    .WIDTH(32)
  ) u_data (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .enable (in_reset | load),
    .d      (reply_waiting ? {8'h80, reply_word} : read_data),
    .q      (stub_data)
  );

  // A word once offered stays until it is taken or the port is reset
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) (stub_valid && !stub_ready) |=> stub_valid && $stable(stub_data));
  /* verilator lint_on SYNCASYNCNET */

endmodule

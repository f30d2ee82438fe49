// Zero fill of the vote memories after reset

module memory_clear import stub_finder_pkg::*; (
  input  logic                    clk,
  input  logic                    rst_n,
  output logic                    clear_active,
  output logic [ADDRESS_BITS-1:0] clear_address,
  output logic                    ready
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_address <= '0;
      ready <= 1'b0;
    end else if (clear_active) begin
      clear_address <= clear_address + 1'b1;
      if (&clear_address) begin
        clear_active <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

endmodule

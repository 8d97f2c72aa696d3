// ==============================================================================
// equiv_counter.sv   Small counter for the equivalence job's own test
// ==============================================================================

module equiv_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic [3:0] step,
  output logic [7:0] count,
  output logic       wrapped
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count   <= '0;
      wrapped <= 1'b0;
    end else if (enable) begin
      {wrapped, count} <= {1'b0, count} + {5'b0, step};
    end
  end

endmodule

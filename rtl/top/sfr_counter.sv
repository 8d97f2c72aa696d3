// ============================================================================
// sfr_counter.sv      32-bit counter in two halves
// ============================================================================

module sfr_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        step,
  output logic [31:0] count
);

  // The upper half steps with the lower one when the lower half is all
  // ones, which a register tracks, so no carry runs through all 32 bits
  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      low_full <= 1'b0;
    end else if (step) begin
      low_full <= (low == 16'hFFFE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      low <= '0;
    end else if (step) begin
      low <= low + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      high <= '0;
    end else if (step && low_full) begin
      high <= high + 1'b1;
    end
  end

  assign count = {high, low};

endmodule

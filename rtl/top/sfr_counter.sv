// ============================================================================
// sfr_counter.sv      32-bit counter in two halves
// ============================================================================

module sfr_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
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

  sfr_gated_register #(
    .WIDTH       (16),
    .RESETTABLE  (1'b1),
    .RESET_VALUE ('0)
  ) u_low (
    .clk     (clk),
    .scan_en (test_mode),
    .reset_n (rst_n),
    .load    (step || clear),
    .d       (clear ? 16'd0 : low + 1'b1),
    .q       (low)
  );

  sfr_gated_register #(
    .WIDTH       (16),
    .RESETTABLE  (1'b1),
    .RESET_VALUE ('0)
  ) u_high (
    .clk     (clk),
    .scan_en (test_mode),
    .reset_n (rst_n),
    .load    ((step && low_full) || clear),
    .d       (clear ? 16'd0 : high + 1'b1),
    .q       (high)
  );

  assign count = {high, low};

endmodule

// ============================================================================
// sfr_gated_register.sv   Register bank behind its own clock gate
// ============================================================================

module sfr_gated_register #(
  parameter int               WIDTH       = 1,
  parameter bit               RESETTABLE  = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset_n,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic enable;
  logic clk_gated;

  sfr_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  if (RESETTABLE) begin : g_reset

    // The gate opens during reset so that the bank takes its reset value
    assign enable = load | !reset_n;

    always_ff @(posedge clk_gated) begin
      if (!reset_n) begin
        q <= RESET_VALUE;
      end else begin
        q <= d;
      end
    end

  end else begin : g_plain

    assign enable = load;

    always_ff @(posedge clk_gated) begin
      q <= d;
    end

  end

endmodule

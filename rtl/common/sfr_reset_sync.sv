// ============================================================================
// sfr_reset_sync.sv   Two-flop synchronizer of a reset pin
// ============================================================================

module sfr_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_n
);

  // Both edges of the pin pass through the two flops, so assertion and
  // release reach the domain on a clock edge
  logic sync_q1;
  logic sync_q2;

  always_ff @(posedge clk) begin
    sync_q1 <= reset_pin_n;
    sync_q2 <= sync_q1;
  end

  assign reset_n = sync_q2;

endmodule

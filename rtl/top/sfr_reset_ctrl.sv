// ============================================================================
// sfr_reset_ctrl.sv   Reset synchronizers and top reset registers
// ============================================================================

module sfr_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  output logic core_sync_n,
  output logic core_reset_n,
  output logic export_reset_n,
  output logic reg_reset_n
);

  // ---------------------------------------------------------------- core domain
  sfr_reset_sync u_core_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .reset_n     (core_sync_n)
  );

  // Same stage as the four strip registers that drive the partitions. The
  // export valid gate has a copy of its own, so that the output path stays
  // off the reset tree of the core logic.
  always_ff @(posedge clk) begin
    core_reset_n   <= core_sync_n;
    export_reset_n <= core_sync_n;
  end

  // ---------------------------------------------------------------- register domain
  logic reg_sync_n;

  sfr_reset_sync u_reg_sync (
    .clk         (reg_clk),
    .reset_pin_n (reg_rst_n),
    .reset_n     (reg_sync_n)
  );

  always_ff @(posedge reg_clk) begin
    reg_reset_n <= reg_sync_n;
  end

endmodule

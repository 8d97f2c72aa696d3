// ============================================================================
// sfr_strip_regs.sv   Strip registers under one partition
// ============================================================================

module sfr_strip_regs
  import sfr_pkg::*;
(
  input  logic              clk,
  input  logic              core_sync_n,
  output logic              pipe_rst_n,

  input  logic [RANK_W-1:0] root_rank,
  output logic [RANK_W-1:0] thresh_rank,
  input  logic              epoch_pulse,
  output logic              epoch_start,

  input  logic              cfg_valid_in,
  input  logic              cfg_write_in,
  input  logic [7:0]        cfg_addr_in,
  input  logic [31:0]       cfg_wdata_in,
  output logic              cfg_valid,
  output logic              cfg_write,
  output logic [7:0]        cfg_addr,
  output logic [31:0]       cfg_wdata,

  input  logic              cfg_rvalid,
  input  logic [31:0]       cfg_rdata,
  output logic              cfg_rvalid_out,
  output logic [31:0]       cfg_rdata_out
);

  // ---------------------------------------------------------------- reset
  // Drives the partition's rst_n pin and the strip logic under it
  always_ff @(posedge clk) begin
    pipe_rst_n <= core_sync_n;
  end

  // ---------------------------------------------------------------- threshold and epoch
  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      thresh_rank <= RANK_EMPTY;
      epoch_start <= 1'b0;
    end else begin
      thresh_rank <= root_rank;
      epoch_start <= epoch_pulse;
    end
  end

  // ---------------------------------------------------------------- configuration
  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      cfg_valid      <= 1'b0;
      cfg_write      <= 1'b0;
      cfg_addr       <= '0;
      cfg_wdata      <= '0;
      cfg_rvalid_out <= 1'b0;
    end else begin
      cfg_valid      <= cfg_valid_in;
      cfg_write      <= cfg_write_in;
      cfg_addr       <= cfg_addr_in;
      cfg_wdata      <= cfg_wdata_in;
      cfg_rvalid_out <= cfg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata_out <= cfg_rdata;
  end

endmodule

// ============================================================================
// sfr_strip.sv        South strip logic under one partition
// ============================================================================

module sfr_strip
  import sfr_pkg::*;
  import sfr_top_pkg::*;
#(
  parameter int PIPE = 0
) (
  input  logic              clk,
  input  logic              core_sync_n,

  // Partition side
  output logic              pipe_rst_n,
  input  logic              cand_valid,
  input  logic [CAND_W-1:0] cand_data,
  output logic              cand_credit,
  output logic [RANK_W-1:0] thresh_rank,
  output logic              epoch_start,
  output logic              cfg_valid,
  output logic              cfg_write,
  output logic [7:0]        cfg_addr,
  output logic [31:0]       cfg_wdata,
  input  logic              cfg_rvalid,
  input  logic [31:0]       cfg_rdata,

  // Top side
  input  logic [RANK_W-1:0] root_rank,
  input  logic              epoch_pulse,
  input  logic              cfg_valid_in,
  input  logic              cfg_write_in,
  input  logic [7:0]        cfg_addr_in,
  input  logic [31:0]       cfg_wdata_in,
  output logic              cfg_rvalid_out,
  output logic [31:0]       cfg_rdata_out,

  // Collector chain
  input  logic              offer_in,
  input  logic [PIPE_W-1:0] offer_owner_in,
  input  logic              offer_claimed_in,
  input  logic [PIPE_W-1:0] offer_claimant_in,
  output logic              offer_out,
  output logic [PIPE_W-1:0] offer_owner_out,
  output logic              offer_claimed_out,
  output logic [PIPE_W-1:0] offer_claimant_out,
  input  slot_t             slot_in,
  output slot_t             slot_out
);

  sfr_strip_regs u_regs (
    .clk            (clk),
    .core_sync_n    (core_sync_n),
    .pipe_rst_n     (pipe_rst_n),
    .root_rank      (root_rank),
    .thresh_rank    (thresh_rank),
    .epoch_pulse    (epoch_pulse),
    .epoch_start    (epoch_start),
    .cfg_valid_in   (cfg_valid_in),
    .cfg_write_in   (cfg_write_in),
    .cfg_addr_in    (cfg_addr_in),
    .cfg_wdata_in   (cfg_wdata_in),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .cfg_rvalid_out (cfg_rvalid_out),
    .cfg_rdata_out  (cfg_rdata_out)
  );

  logic [2:0] head_count;
  cand_t      head;
  logic       pop;

  sfr_cand_receiver u_receiver (
    .clk         (clk),
    .rst_n       (pipe_rst_n),
    .cand_valid  (cand_valid),
    .cand_data   (cand_data),
    .cand_credit (cand_credit),
    .head_count  (head_count),
    .head        (head),
    .pop         (pop)
  );

  sfr_collector_stage #(
    .PIPE (PIPE)
  ) u_stage (
    .clk                (clk),
    .rst_n              (pipe_rst_n),
    .offer_in           (offer_in),
    .offer_owner_in     (offer_owner_in),
    .offer_claimed_in   (offer_claimed_in),
    .offer_claimant_in  (offer_claimant_in),
    .offer_out          (offer_out),
    .offer_owner_out    (offer_owner_out),
    .offer_claimed_out  (offer_claimed_out),
    .offer_claimant_out (offer_claimant_out),
    .slot_in            (slot_in),
    .slot_out           (slot_out),
    .head_count         (head_count),
    .head               (head),
    .pop                (pop)
  );

endmodule

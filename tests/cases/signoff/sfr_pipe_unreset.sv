// ============================================================================
// sfr_pipe_unreset.sv   Partition stand-in with an unreset answer pipeline
// ============================================================================

// Same ports as sfr_pipe. Every configuration access is answered two cycles
// later, but the answer pipeline has no reset and moves only while it is in
// use, so cfg_rvalid stays unknown after reset until the first access.
module sfr_pipe
  import sfr_pkg::*;
#(
  parameter int ROWS = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                desc_valid,
  input  logic [DESC_W-1:0]   desc_data,
  output logic                desc_ready,

  output logic                cand_valid,
  output logic [CAND_W-1:0]   cand_data,
  input  logic                cand_credit,

  input  logic [RANK_W-1:0]   thresh_rank,
  input  logic                epoch_start,

  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic [7:0]          cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_rvalid,
  output logic [31:0]         cfg_rdata,

  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  assign scan_out = '0;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------- descriptor
  logic ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !ready_q;
    end
  end

  assign desc_ready = ready_q && reset_n;
  assign cand_valid = 1'b0;
  assign cand_data  = '0;

  // ---------------------------------------------------------------- configuration
  logic [1:0] answer_q;

  always_ff @(posedge clk) begin
    if (cfg_valid || answer_q[0]) begin
      answer_q <= {answer_q[0], cfg_valid};
    end
  end

  assign cfg_rvalid = answer_q[1];
  assign cfg_rdata  = '0;

endmodule

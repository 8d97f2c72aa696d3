// ============================================================================
// sfr_cand_out.sv     Candidate register and credit counter
// ============================================================================

module sfr_cand_out
  import sfr_pkg::*;
  import sfr_pipe_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,

  input  logic              candidate,
  input  logic [CAND_W-1:0] candidate_data,

  output logic              cand_valid,
  output logic [CAND_W-1:0] cand_data,
  input  logic              cand_credit,

  output logic              dropped_q,
  output logic              no_credit
);

  logic                credit_return_q;
  logic [CREDIT_W-1:0] credits_q;
  logic                send;

  // ---------------------------------------------------------------- credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return_q <= 1'b0;
    end else begin
      credit_return_q <= cand_credit;
    end
  end

  assign send      = candidate & (credits_q != '0);
  assign no_credit = (credits_q == '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_q <= CREDIT_W'(CREDITS);
    end else begin
      credits_q <= credits_q - CREDIT_W'(send) + CREDIT_W'(credit_return_q);
    end
  end

  // ---------------------------------------------------------------- candidate register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_valid <= 1'b0;
      dropped_q  <= 1'b0;
    end else begin
      cand_valid <= send;
      dropped_q  <= candidate & !send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      cand_data <= candidate_data;
    end
  end

endmodule

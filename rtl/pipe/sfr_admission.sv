// ============================================================================
// sfr_admission.sv    Random rank over the estimate, threshold compare
// ============================================================================

module sfr_admission
  import sfr_pkg::*;
  import sfr_pipe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // descriptor presence in cycles 12 to 15
  input  logic [15:12]          stage_cycle,

  input  logic                  generator_reload,
  input  logic [63:0]           generator_seed,
  input  logic                  admit,
  input  logic [RANK_W-1:0]     thresh_rank,
  input  logic [LANE_W-1:0]     estimate,

  output logic [RANK_W-1:0]     rank_q,
  output logic                  candidate_q
);

  function automatic logic [4:0] leading_one(input logic [31:0] x);
    logic [4:0] position;
    position = '0;
    for (int n = 0; n < 32; n++) begin
      if (x[n]) begin
        position = 5'(n);
      end
    end
    return position;
  endfunction

  // ---------------------------------------------------------------- threshold
  logic [RANK_W-1:0] thresh_q;

  always_ff @(posedge clk) begin
    thresh_q <= thresh_rank;
  end

  // ---------------------------------------------------------------- cycle 12: generator step, estimate
  logic [63:0] state_q;
  logic [63:0] state_shift1;
  logic [63:0] state_shift2;
  logic [63:0] state_step;
  logic [63:0] seed_nonzero;
  logic        estimate_zero;
  logic [4:0]  estimate_lead;
  logic [31:0] estimate_normal;
  logic        estimate_zero_q12;
  logic [4:0]  estimate_lead_q12;
  logic [7:0]  estimate_index_q12;

  assign state_shift1 = state_q ^ (state_q << 13);
  assign state_shift2 = state_shift1 ^ (state_shift1 >> 7);
  assign state_step   = state_shift2 ^ (state_shift2 << 17);

  assign seed_nonzero = (generator_seed == '0) ? GEN_SEED_DEFAULT : generator_seed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= GEN_SEED_DEFAULT;
    end else if (stage_cycle[12] | generator_reload) begin
      state_q <= generator_reload ? seed_nonzero : state_step;
    end
  end

  assign estimate_zero   = estimate == '0;
  assign estimate_lead   = leading_one(estimate);
  assign estimate_normal = estimate << (5'd31 - estimate_lead);

  always_ff @(posedge clk) begin
    if (stage_cycle[12]) begin
      estimate_zero_q12  <= estimate_zero;
      estimate_lead_q12  <= estimate_lead;
      estimate_index_q12 <= estimate_normal[30:23];
    end
  end

  // ---------------------------------------------------------------- cycle 13: uniform, reciprocal
  logic [UNIFORM_W-1:0]    uniform;
  logic                    uniform_zero;
  logic [4:0]              uniform_lead;
  logic [UNIFORM_W-1:0]    uniform_normal;
  logic [RECIPROCAL_W-1:0] reciprocal;
  logic [EXPONENT_W-1:0]   exponent_base;
  logic                    estimate_zero_q13;
  logic                    uniform_zero_q13;
  logic [EXPONENT_W-1:0]   exponent_base_q13;
  logic [NORMAL_W-1:0]     uniform_normal_q13;
  logic [RECIPROCAL_W-1:0] reciprocal_q13;

  // The state register holds the stepped state in this cycle
  assign uniform        = state_q[63:40];
  assign uniform_zero   = uniform == '0;
  assign uniform_lead   = leading_one({8'b0, uniform});
  assign uniform_normal = uniform << (5'd23 - uniform_lead);

  assign reciprocal = RECIPROCALS[estimate_index_q12*RECIPROCAL_W +: RECIPROCAL_W];

  // E = Q + K - L - 3 with Q = 35 + P[36], so the base is 32 + K - L
  assign exponent_base = 6'd32 + 6'(uniform_lead) - 6'(estimate_lead_q12);

  always_ff @(posedge clk) begin
    if (stage_cycle[13]) begin
      estimate_zero_q13  <= estimate_zero_q12;
      uniform_zero_q13   <= uniform_zero;
      exponent_base_q13  <= exponent_base;
      uniform_normal_q13 <= uniform_normal[UNIFORM_W-1 -: NORMAL_W];
      reciprocal_q13     <= reciprocal;
    end
  end

  // ---------------------------------------------------------------- cycle 14: product
  logic [NORMAL_W+RECIPROCAL_W-1:0] product;
  logic                    estimate_zero_q14;
  logic                    uniform_zero_q14;
  logic [EXPONENT_W-1:0]   exponent_base_q14;
  logic [36:17]            product_q14;

  assign product = uniform_normal_q13 * reciprocal_q13;

  always_ff @(posedge clk) begin
    if (stage_cycle[14]) begin
      estimate_zero_q14 <= estimate_zero_q13;
      uniform_zero_q14  <= uniform_zero_q13;
      exponent_base_q14 <= exponent_base_q13;
      product_q14       <= product[36:17];
    end
  end

  // ---------------------------------------------------------------- cycle 15: rank, threshold compare
  logic [EXPONENT_W-1:0] exponent;
  logic [MANTISSA_W-1:0] mantissa;
  logic [RANK_W-1:0]     rank;

  assign exponent = exponent_base_q14 + EXPONENT_W'(product_q14[36]);
  assign mantissa = product_q14[36] ? product_q14[35:18] : product_q14[34:17];

  always_comb begin
    if (estimate_zero_q14) begin
      rank = RANK_EMPTY;
    end else if (uniform_zero_q14) begin
      rank = '0;
    end else begin
      rank = {exponent, mantissa};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_cycle[15]) begin
      rank_q <= rank;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_q <= 1'b0;
    end else begin
      candidate_q <= stage_cycle[15] & admit & (rank < thresh_q);
    end
  end

endmodule

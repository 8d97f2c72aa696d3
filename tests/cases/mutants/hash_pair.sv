// ============================================================================
// hash_pair.sv   Row hash and its mutant behind one input register
// ============================================================================

module hash_pair
  import sfr_pkg::*;
  import sfr_pipe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              desc_valid,
  input  logic [DESC_W-1:0] desc_data,
  input  logic              epoch_start,
  input  logic [HASH_W-1:0] base,
  input  logic [95:0]       key_low,
  input  logic [11:0]       key_high
);

  // ---------------------------------------------------------------- start in reset
  logic [1:0] start_cycles = '0;

  always_ff @(posedge clk) begin
    if (start_cycles != 2'd3)
      start_cycles <= start_cycles + 2'd1;
  end

  always_comb begin
    if (start_cycles != 2'd3)
      assume (!rst_n);
  end

  // ---------------------------------------------------------------- stage tracking
  // The reset register and cycles 2 to 9 are written as in sfr_pipe
  logic       reset_n;
  logic       descriptor_ready;
  logic [9:1] in_cycle;
  logic       marker;
  logic [DESC_USED_W-1:0] descriptor;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_cycle[9:2] <= '0;
    end else begin
      in_cycle[9:2] <= in_cycle[8:1];
    end
  end

  sfr_desc_in u_desc_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n      (reset_n),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_ready   (descriptor_ready),
    .epoch_start  (epoch_start),
    .accepted_q   (in_cycle[1]),
    .marker_q     (marker),
    .descriptor_q (descriptor)
  );

  // ---------------------------------------------------------------- both copies
  logic [HASH_W-1:0] golden_hash;
  logic [HASH_W-1:0] mutant_hash;

  sfr_hash u_golden (
    .clk         (clk),
    .stage_cycle (in_cycle[7:2]),
    .base        (base),
    .key_low     (key_low),
    .key_high    (key_high),
    .hash_q      (golden_hash)
  );

  sfr_hash_mutant u_mutant (
    .clk         (clk),
    .stage_cycle (in_cycle[7:2]),
    .base        (base),
    .key_low     (key_low),
    .key_high    (key_high),
    .hash_q      (mutant_hash)
  );

  // ---------------------------------------------------------------- what sfr_pipe reads
  // A sketch row reads bits 9:0 in any cycle, and the row-0 hash line takes
  // all 32 bits in cycle 9.
  always_comb begin
    if (start_cycles == 2'd3) begin
      assert (golden_hash[ROW_HASH_W-1:0] == mutant_hash[ROW_HASH_W-1:0]);
      if (in_cycle[9])
        assert (golden_hash == mutant_hash);
    end
  end

endmodule

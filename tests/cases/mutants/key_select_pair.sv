// ============================================================================
// key_select_pair.sv   Key select and its mutant behind one input register
// ============================================================================

module key_select_pair
  import sfr_pkg::*;
  import sfr_pipe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          desc_valid,
  input  logic [DESC_W-1:0]             desc_data,
  input  logic                          epoch_start,
  input  logic [PROFILES*PROFILE_W-1:0] profiles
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
  // The reset register and cycles 2 and 3 are written as in sfr_pipe
  logic       reset_n;
  logic       descriptor_ready;
  logic [3:1] in_cycle;
  logic       marker;
  logic [DESC_USED_W-1:0] descriptor;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_cycle[3:2] <= '0;
    end else begin
      in_cycle[3:2] <= in_cycle[2:1];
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
  logic                golden_epoch_parity, mutant_epoch_parity;
  logic                golden_parity, mutant_parity;
  logic [LENGTH_W-1:0] golden_length, mutant_length;
  logic [KEY_W-1:0]    golden_key, mutant_key;

  sfr_key_select u_golden (
    .clk            (clk),
    .reset_n        (reset_n),
    .key_cycle      (in_cycle[1]),
    .epoch_marker   (marker),
    .descriptor     (descriptor),
    .profiles       (profiles),
    .epoch_parity_q (golden_epoch_parity),
    .parity_q       (golden_parity),
    .length_q       (golden_length),
    .key_q          (golden_key)
  );

  sfr_key_select_mutant u_mutant (
    .clk            (clk),
    .reset_n        (reset_n),
    .key_cycle      (in_cycle[1]),
    .epoch_marker   (marker),
    .descriptor     (descriptor),
    .profiles       (profiles),
    .epoch_parity_q (mutant_epoch_parity),
    .parity_q       (mutant_parity),
    .length_q       (mutant_length),
    .key_q          (mutant_key)
  );

  // ---------------------------------------------------------------- what sfr_pipe reads
  // The hash takes the key in cycle 2, and line3 takes parity, length and
  // key in cycle 3. The epoch parity goes to the registers in every cycle.
  always_comb begin
    if (start_cycles == 2'd3) begin
      assert (golden_epoch_parity == mutant_epoch_parity);
      if (in_cycle[2])
        assert (golden_key == mutant_key);
      if (in_cycle[3])
        assert ({golden_parity, golden_length, golden_key} == {mutant_parity, mutant_length, mutant_key});
    end
  end

endmodule

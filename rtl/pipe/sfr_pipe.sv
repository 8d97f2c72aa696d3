// ============================================================================
// sfr_pipe.sv         Sketch partition of one ingress pipe
// ============================================================================

module sfr_pipe
  import sfr_pkg::*;
  import sfr_pipe_pkg::*;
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

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ---------------------------------------------------------------- reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------- stage tracking
  // in_cycle[k] is high while a descriptor is in cycle k and marker_cycle[k]
  // while the epoch marker is. The two never share a cycle.
  logic [15:1] in_cycle;
  logic [12:1] marker_cycle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_cycle[15:2]     <= '0;
      marker_cycle[12:2] <= '0;
    end else begin
      in_cycle[15:2]     <= in_cycle[14:1];
      marker_cycle[12:2] <= marker_cycle[11:1];
    end
  end

  // ---------------------------------------------------------------- cycle 0: input register
  logic [DESC_USED_W-1:0] descriptor;

  sfr_desc_in u_desc_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n      (reset_n),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready),
    .epoch_start  (epoch_start),
    .accepted_q   (in_cycle[1]),
    .marker_q     (marker_cycle[1]),
    .descriptor_q (descriptor)
  );

  // ---------------------------------------------------------------- cycle 1: key select
  logic [PROFILES*PROFILE_W-1:0] profiles;
  logic                          epoch_parity;
  logic                          parity1;
  logic [LENGTH_W-1:0]           length1;
  logic [KEY_W-1:0]              key1;

  sfr_key_select u_key_select (
    .clk            (clk),
    .reset_n        (reset_n),
    .key_cycle      (in_cycle[1]),
    .epoch_marker   (marker_cycle[1]),
    .descriptor     (descriptor),
    .profiles       (profiles),
    .epoch_parity_q (epoch_parity),
    .parity_q       (parity1),
    .length_q       (length1),
    .key_q          (key1)
  );

  // ---------------------------------------------------------------- descriptor line
  // The descriptor fields move on every second cycle, because descriptors are
  // two cycles apart. Register n is loaded at the end of cycle n.
  localparam int LONG_W  = 1 + LENGTH_W + KEY_W;
  localparam int SHORT_W = 1 + KEY_W;

  logic [LONG_W-1:0]  line3, line5, line7, line9;
  logic [SHORT_W-1:0] line11, line13, line15;

  always_ff @(posedge clk) begin
    if (in_cycle[3]) begin
      line3 <= {parity1, length1, key1};
    end
  end

  always_ff @(posedge clk) begin
    if (in_cycle[5]) begin
      line5 <= line3;
    end
  end

  always_ff @(posedge clk) begin
    if (in_cycle[7]) begin
      line7 <= line5;
    end
  end

  always_ff @(posedge clk) begin
    if (in_cycle[9]) begin
      line9 <= line7;
    end
  end

  always_ff @(posedge clk) begin
    if (in_cycle[11]) begin
      line11 <= {line9[LONG_W-1], line9[KEY_W-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (in_cycle[13]) begin
      line13 <= line11;
    end
  end

  always_ff @(posedge clk) begin
    if (in_cycle[15]) begin
      line15 <= line13;
    end
  end

  // ---------------------------------------------------------------- rows
  // The rows switch epoch when the marker reaches the read stage
  logic                   row_parity;
  logic [ROWS*HASH_W-1:0] hash_bases;
  logic [ROWS*HASH_W-1:0] hashes;
  logic [ROWS*LANE_W-1:0] lanes;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_parity <= 1'b0;
    end else if (marker_cycle[8]) begin
      row_parity <= !row_parity;
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row

    // cycles 2 to 7
    sfr_hash u_hash (
      .clk         (clk),
      .stage_cycle (in_cycle[7:2]),
      .base        (hash_bases[r*HASH_W +: HASH_W]),
      .key_low     (key1[95:0]),
      .key_high    (line3[KEY_W-1:96]),
      .hash_q      (hashes[r*HASH_W +: HASH_W])
    );

    // cycles 8 to 11
    sfr_sketch_row u_row (
      .clk            (clk),
      .reset_n        (reset_n),
      .read_cycle     (in_cycle[8]),
      .compare_cycle  (in_cycle[9]),
      .update_cycle   (in_cycle[10]),
      .write_cycle    (in_cycle[11]),
      .epoch_marker   (marker_cycle[8]),
      .row_parity     (row_parity),
      .hash           (hashes[r*HASH_W +: ROW_HASH_W]),
      .compare_parity (line7[LONG_W-1]),
      .write_parity   (line9[LONG_W-1]),
      .length         (line9[KEY_W +: LENGTH_W]),
      .lane_q         (lanes[r*LANE_W +: LANE_W])
    );

  end

  // ---------------------------------------------------------------- cycle 11: estimate
  logic [LANE_W-1:0] estimate11;
  logic [LANE_W-1:0] estimate13;
  logic [LANE_W-1:0] estimate15;

  sfr_row_min #(
    .ROWS (ROWS)
  ) u_row_min (
    .clk        (clk),
    .min_cycle  (in_cycle[11]),
    .lanes      (lanes),
    .estimate_q (estimate11)
  );

  always_ff @(posedge clk) begin
    if (in_cycle[13]) begin
      estimate13 <= estimate11;
    end
  end

  always_ff @(posedge clk) begin
    if (in_cycle[15]) begin
      estimate15 <= estimate13;
    end
  end

  // ---------------------------------------------------------------- row-0 hash line
  logic [HASH_W-1:0] hash9, hash11, hash13, hash15;

  always_ff @(posedge clk) begin
    if (in_cycle[9]) begin
      hash9 <= hashes[HASH_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (in_cycle[11]) begin
      hash11 <= hash9;
    end
  end

  always_ff @(posedge clk) begin
    if (in_cycle[13]) begin
      hash13 <= hash11;
    end
  end

  always_ff @(posedge clk) begin
    if (in_cycle[15]) begin
      hash15 <= hash13;
    end
  end

  // ---------------------------------------------------------------- cycles 12 to 15: admission
  logic                 admit;
  logic                 generator_reload;
  logic [63:0]          generator_seed;
  logic [RANK_W-1:0]    rank15;
  logic                 candidate15;

  sfr_admission u_admission (
    .clk              (clk),
    .reset_n          (reset_n),
    .stage_cycle      (in_cycle[15:12]),
    .generator_reload (generator_reload),
    .generator_seed   (generator_seed),
    .admit            (admit),
    .thresh_rank      (thresh_rank),
    .estimate         (estimate11),
    .rank_q           (rank15),
    .candidate_q      (candidate15)
  );

  // ---------------------------------------------------------------- cycle 16: candidate
  logic              dropped;
  logic              no_credit;
  logic [CAND_W-1:0] candidate_data;

  assign candidate_data[CAND_KEY_LSB +: KEY_W]   = line15[KEY_W-1:0];
  assign candidate_data[CAND_EST_LSB +: LANE_W]  = estimate15;
  assign candidate_data[CAND_RANK_LSB +: RANK_W] = rank15;
  assign candidate_data[CAND_HASH_LSB +: HASH_W] = hash15;
  assign candidate_data[CAND_PARITY]             = line15[SHORT_W-1];

  sfr_cand_out u_cand_out (
    .clk            (clk),
    .reset_n        (reset_n),
    .candidate      (candidate15),
    .candidate_data (candidate_data),
    .cand_valid     (cand_valid),
    .cand_data      (cand_data),
    .cand_credit    (cand_credit),
    .dropped_q      (dropped),
    .no_credit      (no_credit)
  );

  // ---------------------------------------------------------------- registers
  sfr_pipe_regs #(
    .ROWS (ROWS)
  ) u_regs (
    .clk              (clk),
    .reset_n          (reset_n),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .count_descriptor (in_cycle[1]),
    .count_sent       (cand_valid),
    .count_dropped    (dropped),
    .count_epoch      (marker_cycle[8]),
    .profile_marker   (marker_cycle[1]),
    .seed_marker      (marker_cycle[2]),
    .generator_marker (marker_cycle[12]),
    .epoch_parity     (epoch_parity),
    .no_credit        (no_credit),
    .admit            (admit),
    .generator_reload (generator_reload),
    .generator_seed   (generator_seed),
    .profiles         (profiles),
    .hash_bases       (hash_bases)
  );

endmodule

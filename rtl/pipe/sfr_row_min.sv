// ============================================================================
// sfr_row_min.sv      Minimum of the updated row counters
// ============================================================================

module sfr_row_min
  import sfr_pipe_pkg::*;
#(
  parameter int ROWS = 4
) (
  input  logic                     clk,

  input  logic                     min_cycle,
  input  logic [ROWS*LANE_W-1:0]   lanes,

  output logic [LANE_W-1:0]        estimate_q
);

  // Every pair is compared at once and the first minimum is selected, so
  // the depth is one compare whatever the number of rows
  logic [ROWS-1:0] wins;
  logic [LANE_W-1:0] estimate;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      wins[r] = 1'b1;
      for (int j = 0; j < ROWS; j++) begin
        if (j < r) begin
          wins[r] = wins[r] & !(lanes[j*LANE_W +: LANE_W] <= lanes[r*LANE_W +: LANE_W]);
        end else if (j > r) begin
          wins[r] = wins[r] & (lanes[r*LANE_W +: LANE_W] <= lanes[j*LANE_W +: LANE_W]);
        end
      end
    end
  end

  always_comb begin
    estimate = '0;
    for (int r = 0; r < ROWS; r++) begin
      estimate = estimate | (wins[r] ? lanes[r*LANE_W +: LANE_W] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (min_cycle) begin
      estimate_q <= estimate;
    end
  end

endmodule

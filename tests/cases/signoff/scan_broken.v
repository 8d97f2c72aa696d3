// ============================================================================
// scan_broken.v   Two scan chains, the second missing one flip-flop
// ============================================================================

// Chain 1 is stitched from flop 0 straight to flop 2, so it shifts three
// flip-flops where its table claims four.
module scan_broken (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire a0, a1, a2;
  wire b0, b1, b2, b3;

  SDFHx1_ASAP7_75t_R a_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R a_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_L a_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(a1), .QN(a2));
  BUFx2_ASAP7_75t_R a_out (.A(a2), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R b_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R b_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(b0), .QN(b1));
  SDFHx1_ASAP7_75t_R b_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(b0), .QN(b2));
  SDFHx1_ASAP7_75t_R b_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(b2), .QN(b3));
  BUFx2_ASAP7_75t_SL b_out (.A(b3), .Y(scan_out[1]));
endmodule

// ============================================================================
// flat_case.v   Two-level netlist with a slow path and a late clock
// ============================================================================

// The block's register to register path runs through twelve buffers, too
// slow for the case's period. The top's last register is clocked through
// thirty buffers, far later than the blocks' registers.
module flat_block (clk, d, q);
  input clk;
  input d;
  output q;

  wire n0, n1, n2, n3, n4, n5, n6, n7, n8, n9, n10, n11, n12, r1_q;

  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(d), .QN(n0));
  BUFx2_ASAP7_75t_R s0 (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_R s1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R s2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R s3 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R s4 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_R s5 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_R s6 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_R s7 (.A(n7), .Y(n8));
  BUFx2_ASAP7_75t_R s8 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_R s9 (.A(n9), .Y(n10));
  BUFx2_ASAP7_75t_R s10 (.A(n10), .Y(n11));
  BUFx2_ASAP7_75t_R s11 (.A(n11), .Y(n12));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n12), .QN(r1_q));
  BUFx2_ASAP7_75t_R out (.A(r1_q), .Y(q));
endmodule

module flat_case (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire pipe0_q, pipe1_q, top_q, k1, k2, k3, k4, k5, k6, k7, k8, k9, k10, k11, k12, k13, k14, k15, k16, k17, k18, k19, k20, k21, k22, k23, k24, k25, k26, k27, k28, k29, k30;

  flat_block u_pipe0 (.clk(clk), .d(din), .q(pipe0_q));
  flat_block u_pipe1 (.clk(clk), .d(pipe0_q), .q(pipe1_q));

  BUFx2_ASAP7_75t_R c0 (.A(clk), .Y(k1));
  BUFx2_ASAP7_75t_R c1 (.A(k1), .Y(k2));
  BUFx2_ASAP7_75t_R c2 (.A(k2), .Y(k3));
  BUFx2_ASAP7_75t_R c3 (.A(k3), .Y(k4));
  BUFx2_ASAP7_75t_R c4 (.A(k4), .Y(k5));
  BUFx2_ASAP7_75t_R c5 (.A(k5), .Y(k6));
  BUFx2_ASAP7_75t_R c6 (.A(k6), .Y(k7));
  BUFx2_ASAP7_75t_R c7 (.A(k7), .Y(k8));
  BUFx2_ASAP7_75t_R c8 (.A(k8), .Y(k9));
  BUFx2_ASAP7_75t_R c9 (.A(k9), .Y(k10));
  BUFx2_ASAP7_75t_R c10 (.A(k10), .Y(k11));
  BUFx2_ASAP7_75t_R c11 (.A(k11), .Y(k12));
  BUFx2_ASAP7_75t_R c12 (.A(k12), .Y(k13));
  BUFx2_ASAP7_75t_R c13 (.A(k13), .Y(k14));
  BUFx2_ASAP7_75t_R c14 (.A(k14), .Y(k15));
  BUFx2_ASAP7_75t_R c15 (.A(k15), .Y(k16));
  BUFx2_ASAP7_75t_R c16 (.A(k16), .Y(k17));
  BUFx2_ASAP7_75t_R c17 (.A(k17), .Y(k18));
  BUFx2_ASAP7_75t_R c18 (.A(k18), .Y(k19));
  BUFx2_ASAP7_75t_R c19 (.A(k19), .Y(k20));
  BUFx2_ASAP7_75t_R c20 (.A(k20), .Y(k21));
  BUFx2_ASAP7_75t_R c21 (.A(k21), .Y(k22));
  BUFx2_ASAP7_75t_R c22 (.A(k22), .Y(k23));
  BUFx2_ASAP7_75t_R c23 (.A(k23), .Y(k24));
  BUFx2_ASAP7_75t_R c24 (.A(k24), .Y(k25));
  BUFx2_ASAP7_75t_R c25 (.A(k25), .Y(k26));
  BUFx2_ASAP7_75t_R c26 (.A(k26), .Y(k27));
  BUFx2_ASAP7_75t_R c27 (.A(k27), .Y(k28));
  BUFx2_ASAP7_75t_R c28 (.A(k28), .Y(k29));
  BUFx2_ASAP7_75t_R c29 (.A(k29), .Y(k30));
  DFFHQNx1_ASAP7_75t_R t0 (.CLK(k30), .D(pipe1_q), .QN(top_q));
  BUFx2_ASAP7_75t_R out (.A(top_q), .Y(dout));
endmodule

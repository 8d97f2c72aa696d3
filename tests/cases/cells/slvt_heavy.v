// ==============================================================================
// slvt_heavy.v   Approved cells only, three of ten in SLVT
// ==============================================================================
module slvt_heavy (a, y);
  input a;
  output y;
  wire [8:0] n;
  INVx1_ASAP7_75t_SL s0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_SL s1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_SL s2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_R r0 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_R r1 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_R r2 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_L l0 (.A(n[5]), .Y(n[6]));
  INVx1_ASAP7_75t_L l1 (.A(n[6]), .Y(n[7]));
  INVx1_ASAP7_75t_L l2 (.A(n[7]), .Y(n[8]));
  INVx1_ASAP7_75t_L l3 (.A(n[8]), .Y(y));
  FILLER_ASAP7_75t_SL f0 ();
  TAPCELL_ASAP7_75t_SL t0 ();
endmodule

// =============================================================================
// probe_case.v   Register with a two-input read term and a spare cluster
// =============================================================================

module probe_case (clk, a, b, c, q);
 input clk;
 input a;
 input b;
 input c;
 output q;

 wire a_q;
 wire b_q;
 wire c_q;
 wire term_n;
 wire term;
 wire read;
 wire spare_0_low;

 DFFHQNx1_ASAP7_75t_R \a_q$_DFF_P_  (.CLK(clk), .D(a), .QN(a_q));
 DFFHQNx1_ASAP7_75t_R \b_q$_DFF_P_  (.CLK(clk), .D(b), .QN(b_q));
 DFFHQNx1_ASAP7_75t_R \c_q$_DFF_P_  (.CLK(clk), .D(c), .QN(c_q));
 NOR2x1_ASAP7_75t_R _1_ (.A(a_q), .B(b_q), .Y(term));
 INVx2_ASAP7_75t_R _2_ (.A(term), .Y(term_n));
 INVx2_ASAP7_75t_R _3_ (.A(term_n), .Y(read));
 DFFHQNx1_ASAP7_75t_R \q$_DFF_P_  (.CLK(clk), .D(read), .QN(q));
 TIELOx1_ASAP7_75t_R spare_0_tie (.L(spare_0_low));
 NAND2x1_ASAP7_75t_R spare_0_nand2_0 (.A(spare_0_low), .B(spare_0_low));
 NAND2x1_ASAP7_75t_R spare_0_nand2_1 (.A(spare_0_low), .B(spare_0_low));
endmodule

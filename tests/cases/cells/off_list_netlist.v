// ==============================================================================
// off_list_netlist.v   One instance for each rule of the approved list
// ==============================================================================
module off_list_leaf (a, b, y);
  input a;
  input b;
  output y;
  NAND2xp5_ASAP7_75t_R weak_nand (.A(a), .B(b), .Y(y));
endmodule

module off_list_netlist (clk, a, b, c, y, z);
  input clk;
  input [8:0] a;
  input b;
  input c;
  output y;
  output z;
  wire n1, n2, n3, n4, gclk;
  INVx1_ASAP7_75t_R good_inverter (.A(b), .Y(n1));
  off_list_leaf u_leaf (.a(n1), .b(c), .y(n2));
  AO333x1_ASAP7_75t_R wide_and_or (.A1(a[0]), .A2(a[1]), .A3(a[2]), .B1(a[3]), .B2(a[4]), .B3(a[5]),
    .C1(a[6]), .C2(a[7]), .C3(a[8]), .Y(n3));
  DHLx1_ASAP7_75t_R plain_latch (.CLK(clk), .D(n3), .Q(n4));
  ICGx1_ASAP7_75t_SL fast_clock_gate (.CLK(clk), .ENA(n2), .SE(1'b0), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_SL fast_flop (.CLK(gclk), .D(n4), .QN(y));
  MYSTERYx1_ASAP7_75t_R unknown_cell (.A(n4), .Y(z));
  FILLERxp5_ASAP7_75t_R fill_cell ();
  TAPCELL_ASAP7_75t_R tap_cell ();
endmodule

// ==============================================================================
// equiv_counter_good.v   Synthesized netlist of equiv_counter.sv
// ==============================================================================
module equiv_counter(clk, rst_n, enable, step, count, wrapped);
  input clk;
  input rst_n;
  input enable;
  input [3:0] step;
  output [7:0] count;
  output wrapped;
  wire _001_;
  wire _002_;
  wire _003_;
  wire _004_;
  wire _005_;
  wire _006_;
  wire _007_;
  wire _008_;
  wire _009_;
  wire _010_;
  wire _011_;
  wire _012_;
  wire _013_;
  wire _014_;
  wire _015_;
  wire _016_;
  wire _017_;
  wire _018_;
  wire _019_;
  wire _020_;
  wire _021_;
  wire _022_;
  wire _023_;
  wire _024_;
  wire _025_;
  wire _026_;
  wire _027_;
  wire _028_;
  wire _029_;
  wire _030_;
  wire _031_;
  wire _032_;
  wire _033_;
  wire _034_;
  wire _035_;
  wire _036_;
  wire _037_;
  wire _038_;
  wire _039_;
  wire _040_;
  DFFHQNx1_ASAP7_75t_R \count[0]$_SDFF_PP0_  (
    .QN(_001_),
    .CLK(clk),
    .D(_015_)
  );
  DFFHQNx1_ASAP7_75t_R \count[1]$_SDFF_PP0_  (
    .QN(_002_),
    .CLK(clk),
    .D(_019_)
  );
  DFFHQNx1_ASAP7_75t_R \count[2]$_SDFF_PP0_  (
    .QN(_003_),
    .CLK(clk),
    .D(_023_)
  );
  DFFHQNx1_ASAP7_75t_R \count[3]$_SDFF_PP0_  (
    .QN(_004_),
    .CLK(clk),
    .D(_027_)
  );
  DFFHQNx1_ASAP7_75t_R \count[4]$_SDFF_PP0_  (
    .QN(_005_),
    .CLK(clk),
    .D(_035_)
  );
  DFFHQNx1_ASAP7_75t_R \count[5]$_SDFF_PP0_  (
    .QN(_006_),
    .CLK(clk),
    .D(_037_)
  );
  DFFHQNx1_ASAP7_75t_R \count[6]$_SDFF_PP0_  (
    .QN(_007_),
    .CLK(clk),
    .D(_038_)
  );
  DFFHQNx1_ASAP7_75t_R \count[7]$_SDFF_PP0_  (
    .QN(_008_),
    .CLK(clk),
    .D(_039_)
  );
  DFFHQNx1_ASAP7_75t_R wrapped$_SDFFE_PP0P_ (
    .QN(_009_),
    .CLK(clk),
    .D(_040_)
  );
  INVx1_ASAP7_75t_R _041_ (
    .Y(count[0]),
    .A(_001_)
  );
  INVx1_ASAP7_75t_R _042_ (
    .Y(count[1]),
    .A(_002_)
  );
  INVx1_ASAP7_75t_R _043_ (
    .Y(count[2]),
    .A(_003_)
  );
  INVx1_ASAP7_75t_R _044_ (
    .Y(count[3]),
    .A(_004_)
  );
  INVx1_ASAP7_75t_R _045_ (
    .Y(count[4]),
    .A(_005_)
  );
  INVx1_ASAP7_75t_R _046_ (
    .Y(count[5]),
    .A(_006_)
  );
  INVx1_ASAP7_75t_R _047_ (
    .Y(count[6]),
    .A(_007_)
  );
  INVx1_ASAP7_75t_R _048_ (
    .Y(count[7]),
    .A(_008_)
  );
  INVx1_ASAP7_75t_R _049_ (
    .Y(wrapped),
    .A(_009_)
  );
  OR2x2_ASAP7_75t_R _050_ (
    .Y(_010_),
    .A(step[0]),
    .B(count[0])
  );
  AND2x2_ASAP7_75t_R _051_ (
    .Y(_011_),
    .A(enable),
    .B(rst_n)
  );
  NAND2x1_ASAP7_75t_R _052_ (
    .Y(_012_),
    .A(count[0]),
    .B(step[0])
  );
  INVx1_ASAP7_75t_R _053_ (
    .Y(_013_),
    .A(_011_)
  );
  AND2x2_ASAP7_75t_R _054_ (
    .Y(_014_),
    .A(rst_n),
    .B(_013_)
  );
  AO32x1_ASAP7_75t_R _055_ (
    .Y(_015_),
    .A1(_010_),
    .A2(_011_),
    .A3(_012_),
    .B1(count[0]),
    .B2(_014_)
  );
  INVx1_ASAP7_75t_R _056_ (
    .Y(_016_),
    .A(step[1])
  );
  FAx1_ASAP7_75t_R _057_ (
    .CON(_017_),
    .SN(_018_),
    .A(_016_),
    .B(_002_),
    .CI(_012_)
  );
  AO32x1_ASAP7_75t_R _058_ (
    .Y(_019_),
    .A1(_018_),
    .A2(_011_),
    .A3(_011_),
    .B1(count[1]),
    .B2(_014_)
  );
  FAx1_ASAP7_75t_R _059_ (
    .CON(_020_),
    .SN(_021_),
    .A(_017_),
    .B(count[2]),
    .CI(step[2])
  );
  INVx1_ASAP7_75t_R _060_ (
    .Y(_022_),
    .A(_021_)
  );
  AO32x1_ASAP7_75t_R _061_ (
    .Y(_023_),
    .A1(count[2]),
    .A2(_014_),
    .A3(_014_),
    .B1(_022_),
    .B2(_011_)
  );
  INVx1_ASAP7_75t_R _062_ (
    .Y(_024_),
    .A(step[3])
  );
  FAx1_ASAP7_75t_R _063_ (
    .CON(_025_),
    .SN(_026_),
    .A(_020_),
    .B(_004_),
    .CI(_024_)
  );
  AO32x1_ASAP7_75t_R _064_ (
    .Y(_027_),
    .A1(_026_),
    .A2(_011_),
    .A3(_011_),
    .B1(count[3]),
    .B2(_014_)
  );
  AND2x2_ASAP7_75t_R _065_ (
    .Y(_028_),
    .A(_011_),
    .B(_025_)
  );
  AND2x2_ASAP7_75t_R _066_ (
    .Y(_029_),
    .A(count[4]),
    .B(_028_)
  );
  AND2x2_ASAP7_75t_R _067_ (
    .Y(_030_),
    .A(count[5]),
    .B(_029_)
  );
  AND2x2_ASAP7_75t_R _068_ (
    .Y(_031_),
    .A(_030_),
    .B(count[6])
  );
  INVx1_ASAP7_75t_R _069_ (
    .Y(_032_),
    .A(_031_)
  );
  AND3x1_ASAP7_75t_R _070_ (
    .Y(_033_),
    .A(count[7]),
    .B(rst_n),
    .C(_032_)
  );
  INVx1_ASAP7_75t_R _071_ (
    .Y(_034_),
    .A(_029_)
  );
  OA211x2_ASAP7_75t_R _072_ (
    .Y(_035_),
    .A1(count[4]),
    .A2(_028_),
    .B(rst_n),
    .C(_034_)
  );
  INVx1_ASAP7_75t_R _073_ (
    .Y(_036_),
    .A(_030_)
  );
  OA211x2_ASAP7_75t_R _074_ (
    .Y(_037_),
    .A1(count[5]),
    .A2(_029_),
    .B(rst_n),
    .C(_036_)
  );
  OA211x2_ASAP7_75t_R _075_ (
    .Y(_038_),
    .A1(count[6]),
    .A2(_030_),
    .B(rst_n),
    .C(_032_)
  );
  AO21x1_ASAP7_75t_R _076_ (
    .Y(_039_),
    .A1(_008_),
    .A2(_031_),
    .B(_033_)
  );
  AO32x1_ASAP7_75t_R _077_ (
    .Y(_040_),
    .A1(_014_),
    .A2(wrapped),
    .A3(wrapped),
    .B1(count[7]),
    .B2(_031_)
  );
endmodule

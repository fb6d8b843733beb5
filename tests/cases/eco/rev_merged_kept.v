// Synthesis keeps r1 and another copy, r4, of the three equal registers, and shares their
// loads out the other way round
module tiny (clk, a, b, c, scan_en, scan_in, scan_out, y, z);
  input clk;
  input a;
  input b;
  input c;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output y;
  output z;
  wire n1;
  wire n2;
  wire q1;
  wire q2;
  wire q4;
  AND2x2_ASAP7_75t_R _1_ (.A(a), .B(b), .Y(n1));
  OR2x2_ASAP7_75t_R _2_ (.A(q4), .B(c), .Y(n2));
  BUFx2_ASAP7_75t_R _3_ (.A(q2), .Y(y));
  BUFx2_ASAP7_75t_R _4_ (.A(q1), .Y(z));
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_ (.CLK(clk), .D(n1), .QN(q1));
  DFFHQNx1_ASAP7_75t_L \r2$_DFF_P_ (.CLK(clk), .D(n2), .QN(q2));
  DFFHQNx1_ASAP7_75t_L \r4$_DFF_P_ (.CLK(clk), .D(n1), .QN(q4));
  TIELOx1_ASAP7_75t_L _5_ (.L(scan_out[0]));
endmodule

// Synthesis merges r3 into r1, so port z reads r1 and the start gate that drives it moves
// onto one of r1's copies
module tiny (clk, a, b, scan_en, scan_in, scan_out, w, z);
  input clk;
  input a;
  input b;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output w;
  output z;
  wire n1;
  wire q1;
  AND2x2_ASAP7_75t_R _1_ (.A(a), .B(b), .Y(n1));
  BUFx2_ASAP7_75t_R _2_ (.A(q1), .Y(w));
  AND2x2_ASAP7_75t_R _3_ (.A(q1), .B(b), .Y(z));
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_ (.CLK(clk), .D(n1), .QN(q1));
  TIELOx1_ASAP7_75t_L _4_ (.L(scan_out[0]));
endmodule

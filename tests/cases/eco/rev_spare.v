// The second register takes the OR of q1 and c, so the earlier revision's spare inverter
// loses its load and must go back to the spares' tie net
module tiny (clk, a, b, c, scan_en, scan_in, scan_out, y);
  input clk;
  input a;
  input b;
  input c;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output y;
  wire n1;
  wire n2;
  wire q1;
  wire q2;
  AND2x2_ASAP7_75t_R _1_ (.A(a), .B(b), .Y(n1));
  OR2x2_ASAP7_75t_R _2_ (.A(q1), .B(c), .Y(n2));
  BUFx2_ASAP7_75t_R _3_ (.A(q2), .Y(y));
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_ (.CLK(clk), .D(n1), .QN(q1));
  DFFHQNx1_ASAP7_75t_L \r2$_DFF_P_ (.CLK(clk), .D(n2), .QN(q2));
  TIELOx1_ASAP7_75t_L _4_ (.L(scan_out[0]));
endmodule

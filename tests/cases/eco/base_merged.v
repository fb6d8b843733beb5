// The stand-in with two equal registers, r1 and r3, each with loads of its own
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
  wire q3;
  wire c_buffered;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  BUFx2_ASAP7_75t_R input1 (.A(c), .Y(c_buffered));
  OR2x2_ASAP7_75t_R g2 (.A(q1), .B(c_buffered), .Y(n2));
  BUFx2_ASAP7_75t_R g3 (.A(q2), .Y(y));
  BUFx2_ASAP7_75t_R g4 (.A(q3), .Y(z));
  SDFHx1_ASAP7_75t_L \r1$_DFF_P_ (.CLK(clk), .D(n1), .SE(scan_en), .SI(scan_in[0]), .QN(q1));
  SDFHx1_ASAP7_75t_L \r2$_DFF_P_ (.CLK(clk), .D(n2), .SE(scan_en), .SI(q1), .QN(q2));
  SDFHx1_ASAP7_75t_L \r3$_DFF_P_ (.CLK(clk), .D(n1), .SE(scan_en), .SI(q2), .QN(q3));
  assign scan_out[0] = q3;
endmodule

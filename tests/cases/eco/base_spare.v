// The database stand-in with spares: an earlier revision used the spare inverter to give the
// second register the OR of q1 and not c; the tie cell and the unused NAND2 are spares too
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
  wire n3;
  wire q1;
  wire q2;
  wire c_buffered;
  wire spare_low;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  BUFx2_ASAP7_75t_R input1 (.A(c), .Y(c_buffered));
  INVx1_ASAP7_75t_L spare_inv (.A(c_buffered), .Y(n3));
  OR2x2_ASAP7_75t_R g2 (.A(q1), .B(n3), .Y(n2));
  BUFx2_ASAP7_75t_R g3 (.A(q2), .Y(y));
  TIELOx1_ASAP7_75t_L spare_tie (.L(spare_low));
  NAND2x1_ASAP7_75t_L spare_nand (.A(spare_low), .B(spare_low));
  SDFHx1_ASAP7_75t_L \r1$_DFF_P_ (.CLK(clk), .D(n1), .SE(scan_en), .SI(scan_in[0]), .QN(q1));
  SDFHx1_ASAP7_75t_L \r2$_DFF_P_ (.CLK(clk), .D(n2), .SE(scan_en), .SI(q1), .QN(q2));
  assign scan_out[0] = q2;
endmodule

// The stand-in with two equal registers, r1 and r3, where r1 drives port w through a chain of
// buffers that runs far off and back, and r3 drives port z from beside the chain's last buffer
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
  wire q3;
  wire chain1;
  wire chain2;
  wire chain3;
  wire chain4;
  wire chain5;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  BUFx2_ASAP7_75t_R c1 (.A(q1), .Y(chain1));
  BUFx2_ASAP7_75t_R c2 (.A(chain1), .Y(chain2));
  BUFx2_ASAP7_75t_R c3 (.A(chain2), .Y(chain3));
  BUFx2_ASAP7_75t_R c4 (.A(chain3), .Y(chain4));
  BUFx2_ASAP7_75t_R c5 (.A(chain4), .Y(chain5));
  BUFx2_ASAP7_75t_R g3 (.A(chain5), .Y(w));
  AND2x2_ASAP7_75t_R g4 (.A(q3), .B(b), .Y(z));
  SDFHx1_ASAP7_75t_L \r1$_DFF_P_ (.CLK(clk), .D(n1), .SE(scan_en), .SI(scan_in[0]), .QN(q1));
  SDFHx1_ASAP7_75t_L \r3$_DFF_P_ (.CLK(clk), .D(n1), .SE(scan_en), .SI(q1), .QN(q3));
  assign scan_out[0] = q3;
endmodule

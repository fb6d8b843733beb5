module spares (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire \u_round.tie;q ;
 wire spare_round_low_1;

 NAND2x1_ASAP7_75t_SL \u_round.g1;a  (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_R \u_round.g2[0]  (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_L g3 (.A(n2), .Y(n3));
 DFFHQNx1_ASAP7_75t_R \u_round.tie;q$_DFF_P_  (.CLK(clk), .D(n3), .QN(y));
 TIELOx1_ASAP7_75t_SL spare_round_tie_0 (.L(spare_round_low_1));
 NAND2x1_ASAP7_75t_SL spare_round_nand2x1_0 (.A(spare_round_low_1), .B(spare_round_low_1), .Y());
 DFFHQNx1_ASAP7_75t_SL spare_round_dffhqnx1_0 (.CLK(clk), .D(spare_round_low_1), .QN());
 FILLER_ASAP7_75t_SL FILLER_0_0 ();
 FILLERxp5_ASAP7_75t_SL FILLER_0_1 ();
 TAPCELL_ASAP7_75t_L TAP_0 ();
 DECAPx1_ASAP7_75t_SL DECAP_0 ();
 fakeram_256x128 \u_tiles.u_tile_a.u_ram  (.clk(clk));
endmodule

module slvt_over (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;

 NAND2x1_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_R g2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_L g3 (.A(n2), .Y(y));
 FILLER_ASAP7_75t_R FILLER_0_0 ();
 FILLER_ASAP7_75t_R FILLER_0_1 ();
 FILLER_ASAP7_75t_R FILLER_0_2 ();
 FILLER_ASAP7_75t_R FILLER_0_3 ();
 FILLER_ASAP7_75t_R FILLER_0_4 ();
 FILLERxp5_ASAP7_75t_R FILLER_0_5 ();
 TAPCELL_ASAP7_75t_L TAP_0 ();
 TAPCELL_ASAP7_75t_L TAP_1 ();
 DECAPx2_ASAP7_75t_R DECAP_0 ();
 DECAPx2_ASAP7_75t_R DECAP_1 ();
endmodule

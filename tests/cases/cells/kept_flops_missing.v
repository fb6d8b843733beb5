module dla_lane (core_clk, d, y);
 input core_clk;
 input d;
 output y;

 wire \u_booth.u_round.round_above_q ;
 wire \u_booth.u_round.round_tie_q ;

 SDFHx1_ASAP7_75t_L \u_booth.u_round.round_above_q$_DFFE_PP_  (.CLK(core_clk), .D(d), .QN(\u_booth.u_round.round_above_q ));
 BUFx2_ASAP7_75t_R \u_booth.u_round.round_tie_q$_DFFE_PP_  (.A(\u_booth.u_round.round_above_q ), .Y(\u_booth.u_round.round_tie_q ));
 OR2x2_ASAP7_75t_R u_or (.A(\u_booth.u_round.round_above_q ), .B(\u_booth.u_round.round_tie_q ), .Y(y));
endmodule

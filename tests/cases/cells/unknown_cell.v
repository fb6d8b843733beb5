module unknown_cell (a, y);
 input a;
 output y;

 wire n1;

 INVx1_ASAP7_75t_R g1 (.A(a), .Y(n1));
 fakeram_512x64 u_ram (.clk(a), .rd_out(y));
endmodule

module garbled (a, y);
 input a;
 output y;

 wire n1;

 INVx1_ASAP7_75t_R g1 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_R g2 .A(n1), .Y(y);
endmodule

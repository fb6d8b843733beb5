module no_cells (a, y);
 input a;
 output y;

 assign y = a;
endmodule

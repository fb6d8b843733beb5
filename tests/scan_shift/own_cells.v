// Behavioural models of the clock gate and the SRAM for the scan shift simulation
`timescale 1ns/1ps

// Enable latch transparent while CLK is low, so GCLK only pulses for a whole high phase
module ICGx1_ASAP7_75t_R (ENA, SE, CLK, GCLK);
  input ENA;
  input SE;
  input CLK;
  output GCLK;

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule

// The post-route repair may swap a clock gate to another threshold flavour, which behaves alike.
module ICGx1_ASAP7_75t_L (ENA, SE, CLK, GCLK);
  input ENA;
  input SE;
  input CLK;
  output GCLK;

  ICGx1_ASAP7_75t_R u_gate (.ENA(ENA), .SE(SE), .CLK(CLK), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_SL (ENA, SE, CLK, GCLK);
  input ENA;
  input SE;
  input CLK;
  output GCLK;

  ICGx1_ASAP7_75t_R u_gate (.ENA(ENA), .SE(SE), .CLK(CLK), .GCLK(GCLK));
endmodule

// The SRAMs are on no chain. Their outputs are held low to keep X off the functional paths.
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  assign rd_out = 128'b0;
endmodule

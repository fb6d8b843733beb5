// Clock gate model for the RTL bench
`timescale 1ps/1fs

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;
endmodule

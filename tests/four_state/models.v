// Four-state models of the clock gate and the tile SRAM
`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;

  reg enable_latch;

  // The latch is transparent while CLK is low. A CLK of X or Z with a new
  // enable on the input leaves the latch unknown, as the cell would be.
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      enable_latch = ENA | SE;
    else if (CLK !== 1'b1 && enable_latch !== (ENA | SE))
      enable_latch = 1'bx;
  end

  assign GCLK = CLK & enable_latch;
endmodule

// The post-route repair may swap a clock gate to another threshold flavour, which behaves alike.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx1_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] memory [0:255];
  integer entry;

  // A write with unknown control corrupts every word it could reach
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in === 1'bx) begin
        for (entry = 0; entry < 256; entry = entry + 1)
          memory[entry] = {128{1'bx}};
      end else begin
        memory[addr_in] = (ce_in === 1'b1 && we_in === 1'b1) ? wd_in : {128{1'bx}};
      end
    end

    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
      rd_out <= #0.01 memory[addr_in];
    else if (ce_in !== 1'b0)
      rd_out <= #0.01 {128{1'bx}};
  end
endmodule

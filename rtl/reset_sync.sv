// Core reset synchroniser with the scan-mode bypass
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta;
  logic stable;

  // These two flops carry the reset itself, so they take none
  always_ff @(posedge clk) begin
    meta   <= rst_n_async;
    stable <= meta;
  end

  // Test bypass
  assign rst_n = scan_mode ? rst_n_async : stable;

endmodule

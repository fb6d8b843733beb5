// Wide carry-propagate adder shared by the arithmetic units
module lane_cpa #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             cin,
  output logic [WIDTH-1:0] sum
);

  // Kept as a plain add so that synthesis maps it to its Kogge-Stone carry
  // tree. A hand-built prefix network is flattened and remapped by the generic
  // logic pass, which rebuilt it here as a ripple chain of about 1.8 ns.
  assign sum = a + b + WIDTH'(cin);

endmodule

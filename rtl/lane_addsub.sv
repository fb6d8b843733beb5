// 128-bit add, subtract and compare at one entry per cycle, in two stages.
// The first stage adds the lower halves and both carry-in versions of the
// sign-extended upper halves with prefix adders, and the second picks the
// upper sum by the registered carry. Bit 64 of the upper sum is bit 128 of
// the exact result, which gives the overflow check and the sign for CMP.
module lane_addsub (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         in_valid,
  input  logic         subtract,
  input  logic         compare,
  input  logic [127:0] x,
  // Arrives inverted for SUB and CMP, from the operand register
  input  logic [127:0] y,
  output logic         out_valid,
  output logic [127:0] result,
  output logic         ovf
);

  localparam int WIDTH = 66;

  logic         stage_clk;
  logic [65:1]  low_sum;
  logic [65:1]  high_sum_c0;
  logic [65:1]  high_sum_c1;
  logic         valid_q;
  logic [63:0]  low_sum_q;
  logic         low_carry_q;
  logic [64:0]  high_sum_c0_q;
  logic [64:0]  high_sum_c1_q;
  logic         equal_low_q;
  logic         equal_high_q;
  logic [64:0]  high_sum;
  logic         overflow;
  logic [127:0] compare_word;

  clock_gate u_stage_gate (
    .clk     (clk),
    .en      (in_valid | !rst_n),
    .test_en (test_en),
    .gclk    (stage_clk)
  );

  // Kogge-Stone adder. Bit 0 of the operands only injects the carry into
  // bit 1, so the sum is returned from bit 1 up.
  function automatic logic [WIDTH-1:1] prefix_add(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic             carry_in
  );
    logic [WIDTH-1:0] half_sum;
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    logic [WIDTH-1:1] carry;

    half_sum        = a ^ b;
    group_generate  = a & b;
    group_propagate = half_sum;

    // Upper bits first, so that each level reads the one before
    for (int span = 1; span < WIDTH; span = span * 2) begin
      for (int i = WIDTH - 1; i >= span; i--) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end

    for (int i = 1; i < WIDTH; i++) begin
      carry[i] = group_generate[i - 1] | (group_propagate[i - 1] & carry_in);
    end

    return half_sum[WIDTH-1:1] ^ carry;
  endfunction

  // The subtract carry enters the lower half as a generate at bit 0, which
  // keeps it off a 64-bit fanout. The upper halves take a propagate at bit 0
  // and a constant carry-in, so that their two sums share one prefix tree.
  assign low_sum     = prefix_add({1'b0, x[63:0], subtract}, {1'b0, y[63:0], subtract}, 1'b0);
  assign high_sum_c0 = prefix_add({x[127], x[127:64], 1'b1}, {y[127], y[127:64], 1'b0}, 1'b0);
  assign high_sum_c1 = prefix_add({x[127], x[127:64], 1'b1}, {y[127], y[127:64], 1'b0}, 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= in_valid;
  end

  always_ff @(posedge stage_clk) begin
    low_sum_q     <= low_sum[64:1];
    low_carry_q   <= low_sum[65];
    high_sum_c0_q <= high_sum_c0;
    high_sum_c1_q <= high_sum_c1;
    equal_low_q   <= &(x[63:0] ^ y[63:0]);
    equal_high_q  <= &(x[127:64] ^ y[127:64]);
  end

  // Carry select, range check, compare word
  assign high_sum = low_carry_q ? high_sum_c1_q : high_sum_c0_q;
  assign overflow = low_carry_q ? high_sum_c1_q[64] ^ high_sum_c1_q[63] : high_sum_c0_q[64] ^ high_sum_c0_q[63];

  always_comb begin
    if (equal_low_q && equal_high_q)
      compare_word = '0;
    else if (high_sum[64])
      compare_word = '1;
    else
      compare_word = 128'd1;
  end

  always_comb begin
    if (compare)
      result = compare_word;
    else if (overflow)
      result = '0;
    else
      result = {high_sum[63:0], low_sum_q};
  end

  assign ovf       = overflow && !compare;
  assign out_valid = valid_q;

endmodule

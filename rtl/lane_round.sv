// Rescale correction and half-up rounding of the quotient magnitude.
// We take the back-multiply remainder r = n - q * 10^K, subtract 10^K once if
// r is not below it, then compare twice the corrected remainder with 10^K.
// Tie and above are registered in separate kept flops so that another rounding
// mode can be added by changing only the increment. The last stage adds the
// increment, restores the sign and checks the signed 128-bit range.
module lane_round (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [127:0] rem,
  input  logic [127:0] quot,
  input  logic         quot_high,
  input  logic [126:0] divisor,
  input  logic         negative,
  output logic         valid,
  output logic [127:0] result,
  output logic         ovf
);

  // Note that quot, quot_high, divisor and negative are read again in the
  // last stage, so the caller must hold them from start until valid.

  // stage control
  logic stage_corr_q;
  logic stage_round_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_corr_q  <= 1'b0;
      stage_round_q <= 1'b0;
    end else begin
      stage_corr_q  <= start;
      stage_round_q <= stage_corr_q;
    end
  end

  assign valid = stage_round_q;

  // correction
  logic [128:0] rem_less;
  logic         rem_ge_divisor;
  logic         rem_ge_twice;

  lane_cpa #(
    .WIDTH (129)
  ) u_rem_sub (
    .a    ({1'b0, rem}),
    .b    (~{2'b00, divisor}),
    .cin  (1'b1),
    .sum  (rem_less)
  );

  assign rem_ge_divisor = ~rem_less[128];

  assign rem_ge_twice = rem >= {divisor, 1'b0};

  logic [127:0] rem_corr_q;
  logic         corr_q;
  logic         still_high_q;

  always_ff @(posedge clk) begin
    if (start) begin
      rem_corr_q   <= rem_ge_divisor ? rem_less[127:0] : rem;
      corr_q       <= rem_ge_divisor;
      still_high_q <= rem_ge_twice;
    end
  end

  // tie and above
  logic [128:0] twice_rem;
  logic         tie;
  logic         above;

  assign twice_rem = {rem_corr_q, 1'b0};
  assign tie       = twice_rem == {2'b00, divisor};
  assign above     = twice_rem > {2'b00, divisor};

  (* keep *) logic round_tie_q;
  (* keep *) logic round_above_q;

  always_ff @(posedge clk) begin
    if (stage_corr_q) begin
      round_tie_q   <= tie;
      round_above_q <= above;
    end
  end

  // increment and sign
  logic       round_up;
  logic [1:0] step;
  logic       step_one;
  logic       step_two;

  assign round_up = round_above_q | round_tie_q;
  assign step     = {1'b0, corr_q} + {1'b0, round_up};
  assign step_one = step == 2'd1;
  assign step_two = step == 2'd2;

  // A negative result is ~q + (1 - step), which keeps the sign restore and
  // the increment in one adder.
  logic [127:0] signed_quot;
  logic [127:0] addend;
  logic [127:0] rounded;

  assign signed_quot = negative ? ~quot : quot;

  always_comb begin
    if (!negative) begin
      addend = {126'd0, step};
    end else if (step_two) begin
      addend = '1;
    end else begin
      addend = {127'd0, ~step_one};
    end
  end

  lane_cpa #(
    .WIDTH (128)
  ) u_round_add (
    .a    (signed_quot),
    .b    (addend),
    .cin  (1'b0),
    .sum  (rounded)
  );

  // range of the magnitude q + step
  logic low_ones;
  logic low_ones_but_one;
  logic low_zero;
  logic magnitude_over;

  assign low_ones         = &quot[126:0];
  assign low_ones_but_one = (&quot[126:1]) & ~quot[0];
  assign low_zero         = ~|quot[126:0];

  always_comb begin
    if (quot[127]) begin
      magnitude_over = !(negative && low_zero && step == 2'd0);
    end else if (negative) begin
      magnitude_over = low_ones && step_two;
    end else begin
      magnitude_over = (low_ones && step != 2'd0) || (low_ones_but_one && step_two);
    end
  end

  assign ovf    = quot_high || still_high_q || magnitude_over;
  assign result = ovf ? 128'd0 : rounded;

endmodule

// Radix-4 SRT divider for DIV and MOD, digits -2 to 2, one digit per cycle.
// We divide magnitudes: |Y| is normalised to a leading one, |X| is shifted by
// the same amount, and 64 iterations on a carry-save remainder give a 128-bit
// quotient through on-the-fly conversion. The digit for the next iteration is
// chosen a cycle ahead from the top remainder bits of all five candidates, so
// the loop only applies a registered digit. A negative final remainder selects
// the quotient minus one and adds the divisor back, the remainder is shifted
// back down, and the signs of truncated division are applied last. Every wide
// add is split into two 64-bit halves over two cycles.
module lane_srt (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [3:0]   op,
  input  logic [127:0] x,
  input  logic [127:0] y,
  output logic         done,
  output logic [127:0] result,
  output logic         ovf,
  output logic         dbz
);

  localparam logic [3:0] OP_MOD = 4'd8;
  // The remainder stays below 2^128 in magnitude, so 129 bits hold it with
  // bit 128 as its sign.
  localparam int         REM_WIDTH = 129;
  localparam int         HALF = 64;

  typedef enum logic [3:0] {
    S_IDLE,
    S_ABS_LOW,
    S_ABS_HIGH,
    S_COUNT,
    S_NORM_DIVISOR,
    S_NORM_DIVIDEND,
    S_FIRST,
    S_ITERATE,
    S_FIX_LOW,
    S_FIX_HIGH,
    S_DENORM,
    S_SIGN_LOW,
    S_SIGN_HIGH
  } state_t;

  typedef struct packed {
    logic pos;
    logic neg;
    logic two;
    logic one;
  } digit_t;

  state_t                 state_q;
  logic [5:0]             iter_q;
  logic                   done_q;
  logic                   ovf_q;
  logic                   dbz_q;

  logic                   is_mod_q;
  logic                   sign_x_q;
  logic                   sign_y_q;
  logic [127:0]           num_q;
  logic [127:0]           den_q;
  logic [6:0]             lead_q;
  logic [REM_WIDTH-1:0]   rem_sum_q;
  logic [REM_WIDTH-1:0]   rem_carry_q;
  logic [127:0]           quo_q;
  logic [127:0]           quo_minus_q;
  digit_t                 digit_q;
  logic signed [6:0]      limit_two_q;
  logic signed [6:0]      limit_one_q;
  logic signed [6:0]      limit_zero_q;
  logic signed [6:0]      limit_minus_q;
  logic                   num_carry_q;
  logic                   den_carry_q;
  logic                   restored_major_q;
  logic                   fix_step_q;
  logic                   negate_num_q;
  logic                   divide_zero_q;
  logic                   quotient_over_q;

  // digit selection
  function automatic digit_t select_digit(
    input logic signed [6:0] estimate,
    input logic signed [6:0] limit_two,
    input logic signed [6:0] limit_one,
    input logic signed [6:0] limit_zero,
    input logic signed [6:0] limit_minus
  );
    logic   ge_two;
    logic   ge_one;
    logic   ge_zero;
    logic   ge_minus;
    digit_t digit;
    ge_two      = estimate >= limit_two;
    ge_one      = estimate >= limit_one;
    ge_zero     = estimate >= limit_zero;
    ge_minus    = estimate >= limit_minus;
    digit.pos   = ge_one;
    digit.neg   = ~ge_zero;
    digit.two  = ge_two | ~ge_minus;
    digit.one  = (ge_one & ~ge_two) | (ge_minus & ~ge_zero);
    return digit;
  endfunction

  // Both halves of the shared adders are 64 bits wide. The low half either
  // negates or adds, and its carry waits in a flop for the high half.
  logic [HALF-1:0]  num_low_a;
  logic [HALF-1:0]  num_low_b;
  logic             num_low_cin;
  logic [HALF:0]    num_low_sum;
  logic [HALF:0]    num_high_a;
  logic [HALF:0]    num_high_b;
  logic             num_high_cin;
  logic [HALF:0]    num_high_sum;
  logic [HALF-1:0]  den_low_a;
  logic [HALF-1:0]  den_low_b;
  logic             den_low_cin;
  logic [HALF:0]    den_low_sum;
  logic [HALF-1:0]  den_high_a;
  logic [HALF-1:0]  den_high_b;
  logic             den_high_cin;
  logic [HALF-1:0]  den_high_sum;

  // final remainder plus divisor, as sum and carry
  logic [127:0] restored_sum;
  logic [127:0] restored_major;

  assign restored_sum   = rem_sum_q[127:0] ^ rem_carry_q[127:0] ^ den_q;
  assign restored_major = (rem_sum_q[127:0] & rem_carry_q[127:0]) | (rem_sum_q[127:0] & den_q)
                        | (rem_carry_q[127:0] & den_q);

  // The adder selects come from flops, because each drives a 64-bit mux.
  always_comb begin
    if (fix_step_q) begin
      num_low_a    = rem_sum_q[HALF-1:0];
      num_low_b    = rem_carry_q[HALF-1:0];
      num_low_cin  = 1'b0;
      num_high_a   = rem_sum_q[REM_WIDTH-1:HALF];
      num_high_b   = rem_carry_q[REM_WIDTH-1:HALF];
      den_low_a    = restored_sum[HALF-1:0];
      den_low_b    = {restored_major[HALF-2:0], 1'b0};
      den_low_cin  = 1'b0;
      den_high_a   = restored_sum[127:HALF];
      den_high_b   = {restored_major[126:HALF], restored_major_q};
    end else begin
      num_low_a    = num_q[HALF-1:0] ^ {HALF{negate_num_q}};
      num_low_b    = '0;
      num_low_cin  = negate_num_q;
      num_high_a   = (HALF+1)'(num_q[127:HALF] ^ {HALF{negate_num_q}});
      num_high_b   = '0;
      den_low_a    = den_q[HALF-1:0] ^ {HALF{sign_y_q}};
      den_low_b    = '0;
      den_low_cin  = sign_y_q;
      den_high_a   = den_q[127:HALF] ^ {HALF{sign_y_q}};
      den_high_b   = '0;
    end
  end

  assign num_high_cin = num_carry_q;
  assign den_high_cin = den_carry_q;

  lane_cpa #(
    .WIDTH (HALF + 1)
  ) u_num_low (
    .a    ({1'b0, num_low_a}),
    .b    ({1'b0, num_low_b}),
    .cin  (num_low_cin),
    .sum  (num_low_sum)
  );

  lane_cpa #(
    .WIDTH (HALF + 1)
  ) u_num_high (
    .a    (num_high_a),
    .b    (num_high_b),
    .cin  (num_high_cin),
    .sum  (num_high_sum)
  );

  lane_cpa #(
    .WIDTH (HALF + 1)
  ) u_den_low (
    .a    ({1'b0, den_low_a}),
    .b    ({1'b0, den_low_b}),
    .cin  (den_low_cin),
    .sum  (den_low_sum)
  );

  lane_cpa #(
    .WIDTH (HALF)
  ) u_den_high (
    .a    (den_high_a),
    .b    (den_high_b),
    .cin  (den_high_cin),
    .sum  (den_high_sum)
  );

  // leading zeros of |Y|
  logic [6:0] lead_zeros;
  logic [127:0] lead_all_zero [8];
  logic [6:0]   lead_count    [8][128];

  always_comb begin
    for (int position = 0; position < 128; position++) begin
      lead_all_zero[0][position] = ~den_q[position];
      lead_count[0][position]    = 7'd0;
    end
    for (int level = 1; level < 8; level++) begin
      for (int block = 0; block < (128 >> level); block++) begin
        lead_all_zero[level][block] = lead_all_zero[level-1][2*block+1] & lead_all_zero[level-1][2*block];
        if (lead_all_zero[level-1][2*block+1]) begin
          lead_count[level][block] = lead_count[level-1][2*block] + 7'(1 << (level - 1));
        end else begin
          lead_count[level][block] = lead_count[level-1][2*block+1];
        end
      end
      for (int block = 128 >> level; block < 128; block++) begin
        lead_all_zero[level][block] = 1'b0;
        lead_count[level][block]    = 7'd0;
      end
    end
    lead_zeros = lead_count[7][0];
  end

  // normalise and denormalise
  logic [127:0] shift_in;
  logic [254:0] shift_out;
  logic [127:0] rem_reversed;
  logic [127:0] rem_restored;

  always_comb begin
    for (int position = 0; position < 128; position++) begin
      rem_reversed[position] = num_q[127-position];
    end
  end

  always_comb begin
    unique case (state_q)
      S_NORM_DIVISOR: shift_in = den_q;
      S_DENORM:       shift_in = rem_reversed;
      default:        shift_in = num_q;
    endcase
  end

  assign shift_out = {127'd0, shift_in} << lead_q;

  // A right shift by lead_q is the reversed left shift of the reversed word.
  always_comb begin
    for (int position = 0; position < 128; position++) begin
      rem_restored[position] = shift_out[127-position];
    end
  end

  // selection limits by the three divisor bits under the leading one
  logic [2:0]        divisor_band;
  logic signed [6:0] band_two;
  logic signed [6:0] band_one;
  logic signed [6:0] band_zero;
  logic signed [6:0] band_minus;

  assign divisor_band = shift_out[126:124];

  always_comb begin
    unique case (divisor_band)
      3'd0: {band_two, band_one, band_zero, band_minus} = {7'sd12, 7'sd4, -7'sd4, -7'sd13};
      3'd1: {band_two, band_one, band_zero, band_minus} = {7'sd14, 7'sd4, -7'sd5, -7'sd15};
      3'd2: {band_two, band_one, band_zero, band_minus} = {7'sd15, 7'sd4, -7'sd5, -7'sd16};
      3'd3: {band_two, band_one, band_zero, band_minus} = {7'sd16, 7'sd4, -7'sd6, -7'sd18};
      3'd4: {band_two, band_one, band_zero, band_minus} = {7'sd18, 7'sd6, -7'sd6, -7'sd20};
      3'd5: {band_two, band_one, band_zero, band_minus} = {7'sd20, 7'sd6, -7'sd6, -7'sd20};
      3'd6: {band_two, band_one, band_zero, band_minus} = {7'sd20, 7'sd6, -7'sd8, -7'sd22};
      default: {band_two, band_one, band_zero, band_minus} = {7'sd24, 7'sd8, -7'sd8, -7'sd24};
    endcase
  end

  // remainder step with the registered digit
  logic [REM_WIDTH-1:0] multiple;
  logic [REM_WIDTH-1:0] rem_shift_sum;
  logic [REM_WIDTH-1:0] rem_shift_carry;
  logic [REM_WIDTH-1:0] next_sum;
  logic [REM_WIDTH-2:0] next_major;
  logic [REM_WIDTH-1:0] next_carry;

  assign multiple = (({REM_WIDTH{digit_q.two}} & {den_q, 1'b0})
                   | ({REM_WIDTH{digit_q.one}} & {1'b0, den_q}))
                  ^ {REM_WIDTH{digit_q.pos}};

  // The next two dividend bits come from the top of the quotient register.
  assign rem_shift_sum   = {rem_sum_q[REM_WIDTH-3:0], quo_q[127:126]};
  assign rem_shift_carry = {rem_carry_q[REM_WIDTH-3:0], 2'b00};
  assign next_sum        = rem_shift_sum ^ rem_shift_carry ^ multiple;
  assign next_major      = (rem_shift_sum[REM_WIDTH-2:0] & rem_shift_carry[REM_WIDTH-2:0])
                         | (rem_shift_sum[REM_WIDTH-2:0] & multiple[REM_WIDTH-2:0])
                         | (rem_shift_carry[REM_WIDTH-2:0] & multiple[REM_WIDTH-2:0]);
  assign next_carry      = {next_major, digit_q.pos};

  // next digit for every candidate of the current one
  // Only remainder bits 128:121 after the step reach the estimate, so each
  // candidate repeats the step on those eight bits and selects its digit.
  // The registered digit then picks one, which keeps the wide step and the
  // selection in parallel.
  logic [7:0]   window_sum;
  logic [7:0]   window_carry;
  logic [7:0]   window_one;
  logic [7:0]   window_two;
  digit_t [4:0] candidate;
  digit_t       next_digit;

  assign window_sum   = rem_sum_q[126:119];
  assign window_carry = rem_carry_q[126:119];
  assign window_one   = {1'b0, den_q[127:121]};
  assign window_two   = den_q[127:120];

  for (genvar value = 0; value < 5; value++) begin : g_candidate
    logic [7:0]        window_multiple;
    logic [7:1]        step_sum;
    logic [6:0]        step_major;
    logic signed [6:0] estimate;

    // candidates are the digits 2, 1, 0, -1 and -2 in that order
    if (value == 0) begin : g_plus_two
      assign window_multiple = ~window_two;
    end else if (value == 1) begin : g_plus_one
      assign window_multiple = ~window_one;
    end else if (value == 2) begin : g_zero
      assign window_multiple = 8'd0;
    end else if (value == 3) begin : g_minus_one
      assign window_multiple = window_one;
    end else begin : g_minus_two
      assign window_multiple = window_two;
    end

    assign step_sum   = window_sum[7:1] ^ window_carry[7:1] ^ window_multiple[7:1];
    assign step_major = (window_sum[6:0] & window_carry[6:0]) | (window_sum[6:0] & window_multiple[6:0])
                      | (window_carry[6:0] & window_multiple[6:0]);
    assign estimate   = step_sum + step_major;

    assign candidate[value] = select_digit(estimate, limit_two_q, limit_one_q, limit_zero_q, limit_minus_q);
  end

  always_comb begin
    // Whole-word patterns, because digit_q has no reset and may hold an
    // invalid code before the first divide.
    unique case ({digit_q.pos, digit_q.neg, digit_q.two, digit_q.one})
      4'b1010: next_digit = candidate[0];
      4'b1001: next_digit = candidate[1];
      4'b0101: next_digit = candidate[3];
      4'b0110: next_digit = candidate[4];
      default: next_digit = candidate[2];
    endcase
  end

  // first digit, from a remainder with no carry part yet
  digit_t first_digit;

  assign first_digit = select_digit(rem_sum_q[128:122], limit_two_q, limit_one_q, limit_zero_q, limit_minus_q);

  // result flags
  logic divide_zero;
  logic quotient_over;
  logic result_zero;

  assign divide_zero   = den_q == 128'd0;
  assign quotient_over = !is_mod_q && !divide_zero && !(sign_x_q ^ sign_y_q) && quo_q[127];
  assign result_zero   = divide_zero_q || quotient_over_q;

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q    <= S_IDLE;
      iter_q     <= '0;
      fix_step_q <= 1'b0;
      done_q     <= 1'b0;
      ovf_q      <= 1'b0;
      dbz_q      <= 1'b0;
    end else begin
      fix_step_q <= (state_q == S_ITERATE && iter_q == 6'd63) || state_q == S_FIX_LOW;
      done_q     <= 1'b0;
      ovf_q      <= 1'b0;
      dbz_q      <= 1'b0;

      unique case (state_q)
        S_IDLE: begin
          if (start) begin
            state_q <= S_ABS_LOW;
          end
        end
        S_ABS_LOW: begin
          state_q <= S_ABS_HIGH;
        end
        S_ABS_HIGH: begin
          state_q <= S_COUNT;
        end
        S_COUNT: begin
          state_q <= S_NORM_DIVISOR;
        end
        S_NORM_DIVISOR: begin
          state_q <= S_NORM_DIVIDEND;
        end
        S_NORM_DIVIDEND: begin
          state_q <= S_FIRST;
        end
        S_FIRST: begin
          state_q <= S_ITERATE;
          iter_q  <= '0;
        end
        S_ITERATE: begin
          iter_q <= iter_q + 1'b1;
          if (iter_q == 6'd63) begin
            state_q <= S_FIX_LOW;
          end
        end
        S_FIX_LOW: begin
          state_q <= S_FIX_HIGH;
        end
        S_FIX_HIGH: begin
          state_q <= S_DENORM;
        end
        S_DENORM: begin
          state_q <= S_SIGN_LOW;
        end
        S_SIGN_LOW: begin
          state_q <= S_SIGN_HIGH;
        end
        S_SIGN_HIGH: begin
          state_q <= S_IDLE;
          done_q  <= 1'b1;
          ovf_q   <= quotient_over_q;
          dbz_q   <= divide_zero_q;
        end
        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    unique case (state_q)
      S_IDLE: begin
        if (start) begin
          is_mod_q     <= op == OP_MOD;
          sign_x_q     <= x[127];
          sign_y_q     <= y[127];
          negate_num_q <= x[127];
          num_q        <= x;
          den_q        <= y;
        end
      end
      S_ABS_LOW: begin
        num_q[HALF-1:0] <= num_low_sum[HALF-1:0];
        num_carry_q     <= num_low_sum[HALF];
        den_q[HALF-1:0] <= den_low_sum[HALF-1:0];
        den_carry_q     <= den_low_sum[HALF];
      end
      S_ABS_HIGH: begin
        num_q[127:HALF] <= num_high_sum[HALF-1:0];
        den_q[127:HALF] <= den_high_sum;
      end
      S_COUNT: begin
        lead_q <= lead_zeros;
      end
      S_NORM_DIVISOR: begin
        den_q         <= shift_out[127:0];
        limit_two_q   <= band_two;
        limit_one_q   <= band_one;
        limit_zero_q  <= band_zero;
        limit_minus_q <= band_minus;
      end
      S_NORM_DIVIDEND: begin
        rem_sum_q   <= {2'b00, shift_out[254:128]};
        rem_carry_q <= '0;
        quo_q       <= shift_out[127:0];
        quo_minus_q <= shift_out[127:0];
      end
      S_FIRST: begin
        digit_q <= first_digit;
      end
      S_ITERATE: begin
        rem_sum_q   <= next_sum;
        rem_carry_q <= next_carry;
        digit_q     <= next_digit;
        if (digit_q.pos) begin
          quo_q       <= {quo_q[125:0], digit_q.two, ~digit_q.two};
          quo_minus_q <= {quo_q[125:0], 1'b0, digit_q.two};
        end else if (!digit_q.neg) begin
          quo_q       <= {quo_q[125:0], 2'b00};
          quo_minus_q <= {quo_minus_q[125:0], 2'b11};
        end else begin
          quo_q       <= {quo_minus_q[125:0], 1'b1, ~digit_q.two};
          quo_minus_q <= {quo_minus_q[125:0], ~digit_q.two, digit_q.two};
        end
      end
      // The low halves of the plain and the restored remainder go back into
      // the remainder registers, whose low bits the high halves no longer read.
      S_FIX_LOW: begin
        rem_sum_q[HALF-1:0]   <= num_low_sum[HALF-1:0];
        num_carry_q           <= num_low_sum[HALF];
        rem_carry_q[HALF-1:0] <= den_low_sum[HALF-1:0];
        den_carry_q           <= den_low_sum[HALF];
        restored_major_q      <= restored_major[HALF-1];
      end
      S_FIX_HIGH: begin
        if (num_high_sum[HALF]) begin
          num_q <= {den_high_sum, rem_carry_q[HALF-1:0]};
          quo_q <= quo_minus_q;
        end else begin
          num_q <= {num_high_sum[HALF-1:0], rem_sum_q[HALF-1:0]};
        end
      end
      // DIV no longer needs the remainder, so the quotient takes its place
      // and the sign step always negates num_q.
      S_DENORM: begin
        num_q           <= is_mod_q ? rem_restored : quo_q;
        negate_num_q    <= is_mod_q ? sign_x_q : sign_x_q ^ sign_y_q;
        divide_zero_q   <= divide_zero;
        quotient_over_q <= quotient_over;
      end
      S_SIGN_LOW: begin
        num_q[HALF-1:0] <= result_zero ? '0 : num_low_sum[HALF-1:0];
        num_carry_q     <= num_low_sum[HALF];
      end
      S_SIGN_HIGH: begin
        num_q[127:HALF] <= result_zero ? '0 : num_high_sum[HALF-1:0];
      end
      default: begin
      end
    endcase
  end

  assign done   = done_q;
  assign result = num_q;
  assign ovf    = ovf_q;
  assign dbz    = dbz_q;

endmodule

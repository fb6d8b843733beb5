// Iterative radix-4 Booth multiplier for ALIGN, MUL, RESCALE and MULR.
// Every pass recodes MUL_BITS multiplier bits, reduces their partial products
// in a registered carry-save tree and folds that into a biased carry-save
// accumulator, while a small retire adder shifts resolved product bits into the
// top of the multiplier register. RESCALE runs the array twice (reciprocal
// multiply for the quotient estimate, then the back-multiply for the
// remainder) and MULR three times, with the product first; lane_round then
// corrects and rounds the quotient.
module lane_booth #(
  parameter int MUL_BITS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [3:0]   op,
  input  logic [127:0] x,
  input  logic [127:0] y,
  input  logic [127:0] pow10,
  input  logic [127:0] recip,
  input  logic [7:0]   shift,
  output logic         done,
  output logic [127:0] result,
  output logic         ovf,
  output logic         dbz
);

  localparam int W            = MUL_BITS;
  localparam int SHORT_PASSES = (128 + W - 1) / W;
  localparam int LONG_PASSES  = (256 + W - 1) / W;
  localparam int MULT_WIDTH   = LONG_PASSES * W;
  localparam int ACC_WIDTH    = 131;
  localparam int TREE_WIDTH   = W + ACC_WIDTH;
  localparam int PP_COUNT     = W / 2;
  localparam int PP_WIDTH     = 130;
  localparam int ROWS         = PP_COUNT + 1;
  localparam int SHORT_BASE   = MULT_WIDTH - SHORT_PASSES * W;
  localparam int COUNT_BITS   = $clog2(LONG_PASSES);

  localparam logic [3:0] OP_ALIGN   = 4'd3;
  localparam logic [3:0] OP_RESCALE = 4'd5;
  localparam logic [3:0] OP_MULR    = 4'd6;

  // The accumulator holds its value plus 2^130, and every partial product
  // is kept positive by inverting its sign bit. COMP_ROW adds back what that
  // costs in a pass, so that the sum never wraps and a plain right shift of
  // sum and carry stays exact.
  localparam logic [ACC_WIDTH-1:0]  ACC_BIAS = ACC_WIDTH'(1) << 130;
  localparam logic [63:0]           COMP_FACTOR = (((64'd1 << W) - 64'd1) * 64'd5) / 64'd3;
  localparam logic [TREE_WIDTH-1:0] COMP_ROW    = TREE_WIDTH'(COMP_FACTOR) << 129;

  function automatic int rows_after(input int rows);
    return (rows / 3) * 2 + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int rows;
    int levels;
    rows   = ROWS;
    levels = 0;
    for (int step = 0; step < 16; step++) begin
      if (rows > 2) begin
        rows   = rows_after(rows);
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  typedef enum logic [2:0] {
    S_IDLE,
    S_PASS,
    S_CHECK,
    S_XFER,
    S_RESOLVE,
    S_QUOT,
    S_ROUND
  } state_t;

  typedef enum logic [1:0] {
    PH_PRODUCT,
    PH_RECIP,
    PH_BACK
  } phase_t;

  state_t                  state_q;
  phase_t                  phase_q;
  logic [3:0]              op_q;
  logic                    run_a_q;
  logic                    run_b_q;
  logic [COUNT_BITS-1:0]   pass_count_q;

  logic [MULT_WIDTH-1:0]   mult_q;
  logic                    mult_low_q;
  logic [128:0]            mcand_q;
  logic                    negate_q;
  logic [TREE_WIDTH-1:0]   pp_sum_q;
  logic [TREE_WIDTH-1:0]   pp_carry_q;
  logic [ACC_WIDTH-1:0]    acc_sum_q;
  logic [ACC_WIDTH-1:0]    acc_carry_q;
  logic                    retire_carry_q;

  logic [126:0]            pow10_q;
  logic [127:0]            quot_q;
  logic                    quot_high_q;
  logic [6:0]              shift_q;
  logic                    negative_q;
  logic [127:0]            hold_q;
  logic                    done_q;
  logic                    ovf_q;

  // Booth recoding and partial products
  logic [W:0]                            mult_window;
  logic [PP_COUNT-1:0]                   digit_neg;
  logic [ROWS-1:0][TREE_WIDTH-1:0]       tree_in;

  assign mult_window = {mult_q[W-1:0], mult_low_q};

  for (genvar digit = 0; digit < PP_COUNT; digit++) begin : g_pp
    logic                bit_high;
    logic                bit_mid;
    logic                bit_low;
    logic                digit_one;
    logic                digit_two;
    logic [PP_WIDTH-1:0] magnitude;
    logic [PP_WIDTH-1:0] product;

    assign bit_high = mult_window[2*digit+2];
    assign bit_mid  = mult_window[2*digit+1];
    assign bit_low  = mult_window[2*digit];

    assign digit_one        = bit_mid ^ bit_low;
    assign digit_two        = (bit_high & ~bit_mid & ~bit_low) | (~bit_high & bit_mid & bit_low);
    assign digit_neg[digit] = bit_high ^ negate_q;

    assign magnitude = ({PP_WIDTH{digit_one}} & {mcand_q[128], mcand_q})
                     | ({PP_WIDTH{digit_two}} & {mcand_q, 1'b0});
    assign product   = magnitude ^ {~digit_neg[digit], {(PP_WIDTH-1){digit_neg[digit]}}};

    assign tree_in[digit] = TREE_WIDTH'(product) << (2 * digit);
  end

  // Two's-complement +1 of each negative row sits in the constant row.
  logic [TREE_WIDTH-1:0] const_row;

  always_comb begin
    const_row = COMP_ROW;
    for (int digit = 0; digit < PP_COUNT; digit++) begin
      const_row[2*digit] = digit_neg[digit];
    end
  end

  assign tree_in[ROWS-1] = const_row;

  // carry-save tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_tree
    localparam int IN_ROWS  = rows_at(level);
    localparam int OUT_ROWS = rows_after(IN_ROWS);
    localparam int GROUPS   = IN_ROWS / 3;

    logic [IN_ROWS-1:0][TREE_WIDTH-1:0]  in_rows;
    logic [OUT_ROWS-1:0][TREE_WIDTH-1:0] out_rows;

    if (level == 0) begin : g_first
      assign in_rows = tree_in;
    end else begin : g_next
      assign in_rows = g_tree[level-1].out_rows;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_csa
      logic [TREE_WIDTH-1:0] in_a;
      logic [TREE_WIDTH-1:0] in_b;
      logic [TREE_WIDTH-1:0] in_c;

      assign in_a = in_rows[3*group];
      assign in_b = in_rows[3*group+1];
      assign in_c = in_rows[3*group+2];

      assign out_rows[2*group]   = in_a ^ in_b ^ in_c;
      assign out_rows[2*group+1] = ((in_a & in_b) | (in_a & in_c) | (in_b & in_c)) << 1;
    end

    for (genvar rest = 0; rest < IN_ROWS % 3; rest++) begin : g_pass
      assign out_rows[2*GROUPS+rest] = in_rows[3*GROUPS+rest];
    end
  end

  always_ff @(posedge clk) begin
    pp_sum_q   <= g_tree[LEVELS-1].out_rows[0];
    pp_carry_q <= g_tree[LEVELS-1].out_rows[1];
  end

  // accumulate and retire
  logic [TREE_WIDTH-1:0] merge_sum;
  logic [TREE_WIDTH-1:0] merge_carry;
  logic [TREE_WIDTH-1:0] fold_sum;
  logic [TREE_WIDTH-1:0] fold_carry;
  logic [W:0]            retired;

  assign merge_sum   = TREE_WIDTH'(acc_sum_q) ^ TREE_WIDTH'(acc_carry_q) ^ pp_sum_q;
  assign merge_carry = ((TREE_WIDTH'(acc_sum_q) & TREE_WIDTH'(acc_carry_q))
                     | (TREE_WIDTH'(acc_sum_q) & pp_sum_q)
                     | (TREE_WIDTH'(acc_carry_q) & pp_sum_q)) << 1;
  assign fold_sum    = merge_sum ^ merge_carry ^ pp_carry_q;
  assign fold_carry  = ((merge_sum & merge_carry) | (merge_sum & pp_carry_q)
                     | (merge_carry & pp_carry_q)) << 1;
  assign retired     = {1'b0, fold_sum[W-1:0]} + {1'b0, fold_carry[W-1:0]} + {{W{1'b0}}, retire_carry_q};

  // resolve the high part
  logic [ACC_WIDTH-1:0] acc_value;
  logic [ACC_WIDTH-1:0] high_part;

  lane_cpa #(
    .WIDTH (ACC_WIDTH)
  ) u_acc_cpa (
    .a    (acc_sum_q),
    .b    (acc_carry_q),
    .cin  (retire_carry_q),
    .sum  (acc_value)
  );

  assign high_part = acc_value ^ ACC_BIAS;

  // MUL and ALIGN range check
  logic                  product_sign;
  logic                  product_fits;
  logic [MULT_WIDTH-1:SHORT_BASE+127] product_top;

  // The high part is compared in carry-save form, because the resolving add
  // and the compare do not fit one cycle after it.
  function automatic logic sum_matches(
    input logic [ACC_WIDTH-1:0] sum_bits,
    input logic [ACC_WIDTH-1:0] carry_bits,
    input logic                 carry_in,
    input logic [ACC_WIDTH-1:0] target
  );
    logic [ACC_WIDTH-1:0] needed;
    needed = {(sum_bits[ACC_WIDTH-2:0] & carry_bits[ACC_WIDTH-2:0])
            | ((sum_bits[ACC_WIDTH-2:0] | carry_bits[ACC_WIDTH-2:0]) & ~target[ACC_WIDTH-2:0]),
              carry_in};
    return (sum_bits ^ carry_bits ^ target) == needed;
  endfunction

  logic high_zero;
  logic high_ones;

  assign high_zero    = sum_matches(acc_sum_q, acc_carry_q, retire_carry_q, ACC_BIAS);
  assign high_ones    = sum_matches(acc_sum_q, acc_carry_q, retire_carry_q, ACC_BIAS - 1'b1);
  assign product_sign = mult_q[SHORT_BASE+127];
  assign product_top  = mult_q[MULT_WIDTH-1:SHORT_BASE+127];
  assign product_fits = (product_sign ? high_ones : high_zero)
                     && (product_top == {(MULT_WIDTH-SHORT_BASE-127){product_sign}});

  // MULR product as the next multiplier
  logic [255:0] full_product;

  assign full_product = {high_part[255-SHORT_PASSES*W:0], mult_q[MULT_WIDTH-1:SHORT_BASE]};

  // quotient estimate
  logic [254:0] window;
  logic [254:0] shifted;
  logic         shifted_high;

  assign window = (op_q == OP_MULR) ? {acc_sum_q[381-MULT_WIDTH:0], mult_q[MULT_WIDTH-1:127]}
                                    : 255'({acc_sum_q, mult_q[MULT_WIDTH-1:SHORT_BASE+127]});

  // Bits that can no longer reach the low 128 after a level go to the sticky
  // bit, so each level only muxes what it still needs.
  always_comb begin
    shifted      = window;
    shifted_high = 1'b0;
    for (int level = 6; level >= 0; level--) begin
      if (shift_q[level]) begin
        shifted = shifted >> (1 << level);
      end
      for (int position = 127 + (1 << level); position < 255; position++) begin
        shifted_high = shifted_high | shifted[position];
        shifted[position] = 1'b0;
      end
    end
  end

  // rounding
  logic         round_valid;
  logic [127:0] round_result;
  logic         round_ovf;

  logic round_start_q;

  lane_round u_round (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (round_start_q),
    .rem       (mult_q[SHORT_BASE+127:SHORT_BASE]),
    .quot      (quot_q),
    .quot_high (quot_high_q),
    .divisor   (pow10_q),
    .negative  (negative_q),
    .valid     (round_valid),
    .result    (round_result),
    .ovf       (round_ovf)
  );

  // sequencing
  logic pass_end;
  logic load_start;
  logic load_xfer;
  logic load_back;

  assign pass_end   = state_q == S_PASS && run_b_q && !run_a_q;
  assign load_start = state_q == S_IDLE && start;
  assign load_xfer  = state_q == S_XFER;
  assign load_back  = state_q == S_QUOT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= S_IDLE;
      phase_q       <= PH_PRODUCT;
      run_a_q       <= 1'b0;
      run_b_q       <= 1'b0;
      pass_count_q  <= '0;
      round_start_q <= 1'b0;
      done_q        <= 1'b0;
      ovf_q         <= 1'b0;
    end else begin
      done_q        <= 1'b0;
      ovf_q         <= 1'b0;
      run_b_q       <= run_a_q;
      round_start_q <= pass_end && phase_q == PH_BACK;

      if (run_a_q) begin
        run_a_q      <= pass_count_q != '0;
        pass_count_q <= pass_count_q - 1'b1;
      end

      unique case (state_q)
        S_IDLE: begin
          if (start) begin
            state_q      <= S_PASS;
            if (op == OP_RESCALE) begin
              phase_q <= PH_RECIP;
            end else begin
              phase_q <= PH_PRODUCT;
            end
            run_a_q      <= 1'b1;
            pass_count_q <= COUNT_BITS'(SHORT_PASSES - 1);
          end
        end
        S_PASS: begin
          if (pass_end) begin
            if (phase_q == PH_BACK) begin
              state_q <= S_ROUND;
            end else if (phase_q == PH_RECIP) begin
              state_q <= S_RESOLVE;
            end else if (op_q == OP_MULR) begin
              state_q <= S_XFER;
            end else begin
              state_q <= S_CHECK;
            end
          end
        end
        S_CHECK: begin
          state_q <= S_IDLE;
          done_q  <= 1'b1;
          ovf_q   <= !product_fits;
        end
        S_XFER: begin
          state_q      <= S_PASS;
          phase_q      <= PH_RECIP;
          run_a_q      <= 1'b1;
          pass_count_q <= COUNT_BITS'(LONG_PASSES - 1);
        end
        S_RESOLVE: begin
          state_q <= S_QUOT;
        end
        S_QUOT: begin
          state_q      <= S_PASS;
          phase_q      <= PH_BACK;
          run_a_q      <= 1'b1;
          pass_count_q <= COUNT_BITS'(SHORT_PASSES - 1);
        end
        S_ROUND: begin
          if (round_valid) begin
            state_q <= S_IDLE;
            done_q  <= 1'b1;
            ovf_q   <= round_ovf;
          end
        end
        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // operand loads
  always_ff @(posedge clk) begin
    if (load_start) begin
      op_q       <= op;
      pow10_q    <= pow10[126:0];
      quot_q     <= recip;
      shift_q    <= 7'(shift - 8'd127);
      negative_q <= x[127] ^ (op == OP_MULR && y[127]);
      hold_q     <= x;
    end

    if (load_start) begin
      mult_low_q <= 1'b0;
      if (op == OP_RESCALE) begin
        mult_q   <= {{(MULT_WIDTH-128){x[127]}}, x};
        mcand_q  <= {1'b0, recip};
        negate_q <= x[127];
      end else begin
        mult_q   <= (op == OP_ALIGN) ? MULT_WIDTH'(pow10) : {{(MULT_WIDTH-128){y[127]}}, y};
        mcand_q  <= {x[127], x};
        negate_q <= 1'b0;
      end
    end else if (load_xfer) begin
      mult_low_q <= 1'b0;
      mult_q     <= {{(MULT_WIDTH-256){full_product[255]}}, full_product};
      mcand_q    <= {1'b0, quot_q};
      negate_q   <= negative_q;
      hold_q     <= mult_q[SHORT_BASE+127:SHORT_BASE];
    end else if (load_back) begin
      mult_low_q  <= 1'b0;
      mult_q      <= MULT_WIDTH'(shifted[127:0]);
      mcand_q     <= {2'b00, pow10_q};
      negate_q    <= 1'b1;
      quot_q      <= shifted[127:0];
      quot_high_q <= shifted_high;
    end else if (run_a_q || run_b_q) begin
      mult_low_q <= mult_q[W-1];
      mult_q     <= {retired[W-1:0], mult_q[MULT_WIDTH-1:W]};
    end

    if (state_q == S_CHECK) begin
      hold_q <= product_fits ? mult_q[SHORT_BASE+127:SHORT_BASE] : 128'd0;
    end else if (state_q == S_ROUND && round_valid) begin
      hold_q <= round_result;
    end
  end

  // accumulator
  logic [127:0] start_magnitude;

  assign start_magnitude = negative_q ? ~hold_q : hold_q;

  always_ff @(posedge clk) begin
    if (load_start || load_xfer) begin
      acc_sum_q      <= ACC_BIAS;
      acc_carry_q    <= '0;
      retire_carry_q <= 1'b0;
    end else if (load_back) begin
      // The back-multiply starts from n, so it ends with n - q * 10^K.
      acc_sum_q      <= ACC_BIAS | ACC_WIDTH'(start_magnitude);
      acc_carry_q    <= '0;
      retire_carry_q <= negative_q;
    end else if (run_b_q) begin
      acc_sum_q      <= fold_sum[TREE_WIDTH-1:W];
      acc_carry_q    <= fold_carry[TREE_WIDTH-1:W];
      retire_carry_q <= retired[W];
    end else if (state_q == S_RESOLVE) begin
      acc_sum_q <= high_part;
    end
  end

  assign done   = done_q;
  assign result = hold_q;
  assign ovf    = ovf_q;
  assign dbz    = 1'b0;

endmodule

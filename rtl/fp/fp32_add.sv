// ============================================================================
// fp32_add.sv
// FP32 two-operand adder
// ============================================================================

module fp32_add
  import spmv_pkg::*;
#(
  parameter int LATENCY = FP_ADD_LATENCY
)
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // The registers below are placed for a latency of 2, or 3 with the
  // alignment register.
  if (LATENCY != 2 && LATENCY != 3) begin : g_latency_check
    $error("fp32_add: latency must be 2 or 3");
  end

  // ==========================================================================
  // Stage 0: decode, align, add (align alone with LATENCY 3)
  // ==========================================================================

  // Window of 27 bits: larger-exponent operand in [26:3], guard and round in [2:1], sticky in [0]
  function automatic logic [26:0] align(logic [23:0] significand, logic [7:0] distance);
    logic [25:0] shifted;
    logic        sticky;

    shifted = {significand, 2'b00} >> distance[4:0];
    if (distance[7:5] != 3'd0) begin
      shifted = '0;
    end

    sticky = 1'b0;
    for (int k = 0; k < 24; k++) begin
      if (distance >= 8'(k + 3)) begin
        sticky = sticky | significand[k];
      end
    end
    return {shifted, sticky};
  endfunction

  logic        a_zero;
  logic        a_max;
  logic        a_nan;
  logic        a_inf;
  logic        b_zero;
  logic        b_max;
  logic        b_nan;
  logic        b_inf;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [8:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic        swap;
  logic [26:0] a_aligned;
  logic [26:0] b_aligned;
  logic [26:0] aligned;
  logic [26:0] large_window;
  logic        subtract;
  logic [27:0] forward;
  logic [26:0] reverse;
  logic        negative;
  logic        special;
  logic [31:0] special_value;

  assign a_zero = a[30:23] == 8'h00;
  assign a_max  = a[30:23] == 8'hFF;
  assign a_nan  = a_max & (a[22:0] != 23'd0);
  assign a_inf  = a_max & (a[22:0] == 23'd0);
  assign b_zero = b[30:23] == 8'h00;
  assign b_max  = b[30:23] == 8'hFF;
  assign b_nan  = b_max & (b[22:0] != 23'd0);
  assign b_inf  = b_max & (b[22:0] == 23'd0);

  // Subnormal operands read as zero.
  assign a_significand = {~a_zero, a[22:0] & {23{~a_zero}}};
  assign b_significand = {~b_zero, b[22:0] & {23{~b_zero}}};

  // Both operands are aligned against each other, and the exponent compare picks one
  // only after the shift, to keep the compare off the shifter select lines.
  assign a_minus_b = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign b_minus_a = b[30:23] - a[30:23];
  assign swap      = a_minus_b[8];
  assign a_aligned = align(a_significand, b_minus_a);
  assign b_aligned = align(b_significand, a_minus_b[7:0]);

  logic [26:0] add_large;
  logic [26:0] add_aligned;
  logic        add_swap;
  logic        add_a_sign;
  logic        add_b_sign;
  logic [7:0]  add_exponent;
  logic        add_special;
  logic [31:0] add_special_value;

  assign large_window = swap ? {b_significand, 3'd0} : {a_significand, 3'd0};
  assign aligned      = swap ? a_aligned : b_aligned;

  // Alignment register
  if (LATENCY == 3) begin : g_align_register
    always_ff @(posedge clk) begin
      add_large         <= large_window;
      add_aligned       <= aligned;
      add_swap          <= swap;
      add_a_sign        <= a[31];
      add_b_sign        <= b[31];
      add_exponent      <= swap ? b[30:23] : a[30:23];
      add_special       <= special;
      add_special_value <= special_value;
    end
  end else begin : g_align_direct
    assign add_large         = large_window;
    assign add_aligned       = aligned;
    assign add_swap          = swap;
    assign add_a_sign        = a[31];
    assign add_b_sign        = b[31];
    assign add_exponent      = swap ? b[30:23] : a[30:23];
    assign add_special       = special;
    assign add_special_value = special_value;
  end

  // With equal exponents the difference can come out negative, so the reverse is formed too.
  assign subtract = add_a_sign ^ add_b_sign;
  assign forward  = {1'b0, add_large} + {1'b0, add_aligned ^ {27{subtract}}} + {27'd0, subtract};
  assign reverse  = add_aligned - add_large;
  assign negative = subtract & ~forward[27];

  // Special results
  always_comb begin
    special       = 1'b1;
    special_value = QUIET_NAN;
    if (a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]))) begin
      special_value = QUIET_NAN;
    end else if (a_inf) begin
      special_value = {a[31], 8'hFF, 23'd0};
    end else if (b_inf) begin
      special_value = {b[31], 8'hFF, 23'd0};
    end else if (a_zero & b_zero) begin
      special_value = {a[31] & b[31], 31'd0};
    end else begin
      special = 1'b0;
    end
  end

  // Stage 0 registers
  logic [27:0] sum_forward;
  logic [26:0] sum_reverse;
  logic        sum_subtract;
  logic        sum_negative;
  logic        sum_sign;
  logic [7:0]  sum_exponent;
  logic        sum_special;
  logic [31:0] sum_special_value;

  always_ff @(posedge clk) begin
    sum_forward       <= forward;
    sum_reverse       <= reverse;
    sum_subtract      <= subtract;
    sum_negative      <= negative;
    sum_sign          <= (add_swap ^ negative) ? add_b_sign : add_a_sign;
    sum_exponent      <= add_exponent;
    sum_special       <= add_special;
    sum_special_value <= add_special_value;
  end

  // ==========================================================================
  // Stage 1: normalize, round, pack
  // ==========================================================================
  logic [27:0] sum_total;
  logic [4:0]  leading_zeros;
  logic [27:0] shift_16;
  logic [27:0] shift_8;
  logic [27:0] shift_4;
  logic [27:0] shift_2;
  logic [27:0] normalized;
  logic        round_bit;
  logic        sticky;
  logic        increment;
  logic        carry;
  logic [22:0] fraction;
  logic [9:0]  exponent;
  logic        exact_zero;
  logic        underflow;
  logic        overflow;
  logic [31:0] result;

  // The magnitude is picked here to balance the two stages.
  assign sum_total = sum_negative ? {1'b0, sum_reverse} : sum_subtract ? {1'b0, sum_forward[26:0]} : sum_forward;

  fp32_lzc #(.WIDTH(28)) u_leading_zeros (
    .value (sum_total),
    .count (leading_zeros)
  );

  // Largest step first, because the upper count bits settle first.
  assign shift_16   = leading_zeros[4] ? {sum_total[11:0], 16'd0} : sum_total;
  assign shift_8    = leading_zeros[3] ? {shift_16[19:0], 8'd0} : shift_16;
  assign shift_4    = leading_zeros[2] ? {shift_8[23:0], 4'd0} : shift_8;
  assign shift_2    = leading_zeros[1] ? {shift_4[25:0], 2'd0} : shift_4;
  assign normalized = leading_zeros[0] ? {shift_2[26:0], 1'd0} : shift_2;

  // Round to nearest even
  assign round_bit  = normalized[3];
  assign sticky     = |normalized[2:0];
  assign increment  = round_bit & (sticky | normalized[4]);
  assign carry      = increment & (&normalized[26:4]);
  assign fraction   = normalized[26:4] + {22'd0, increment};
  assign exact_zero = ~normalized[27];

  // Exponent before the rounding carry, range checks for both carry values
  assign exponent  = {2'b00, sum_exponent} + 10'd1 - {5'd0, leading_zeros};
  assign underflow = exponent[9] | (~carry & (exponent == 10'd0));
  assign overflow  = ~exponent[9] & ((exponent >= 10'd255) | (carry & (exponent == 10'd254)));

  // A carry out of the rounding leaves the fraction at zero, which is right for the next binade.
  always_comb begin
    if (sum_special) begin
      result = sum_special_value;
    end else if (exact_zero) begin
      result = 32'd0;
    end else if (underflow) begin
      result = {sum_sign, 31'd0};
    end else if (overflow) begin
      result = {sum_sign, 8'hFF, 23'd0};
    end else begin
      result = {sum_sign, exponent[7:0] + {7'd0, carry}, fraction};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule

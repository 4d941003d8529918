// ============================================================================
// fp32_fma.sv
// FP32 fused multiply-add with late addend
// ============================================================================

module fp32_fma
  import spmv_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] y
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // The registers below are placed for exactly these latencies.
  if (FMA_C_DELAY != 1 || FMA_LATENCY != 4) begin : g_latency_check
    $error("fp32_fma: spmv_pkg latencies do not match the pipeline");
  end

  // ==========================================================================
  // Stage 0: decode a and b, partial product tree
  // ==========================================================================
  logic        a_zero;
  logic        a_max;
  logic        a_nan;
  logic        a_inf;
  logic        b_zero;
  logic        b_max;
  logic        b_nan;
  logic        b_inf;
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;

  assign a_zero = a[30:23] == 8'h00;
  assign a_max  = a[30:23] == 8'hFF;
  assign a_nan  = a_max & (a[22:0] != 23'd0);
  assign a_inf  = a_max & (a[22:0] == 23'd0);
  assign b_zero = b[30:23] == 8'h00;
  assign b_max  = b[30:23] == 8'hFF;
  assign b_nan  = b_max & (b[22:0] != 23'd0);
  assign b_inf  = b_max & (b[22:0] == 23'd0);

  fp32_mul24 u_multiplier (
    .a     ({~a_zero, a[22:0]}),
    .b     ({~b_zero, b[22:0]}),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // Stage 0 registers
  logic [47:0] mul_sum;
  logic [47:0] mul_carry;
  logic        mul_sign;
  logic [9:0]  mul_exponent;
  logic        mul_nan;
  logic        mul_inf;
  logic        mul_zero;

  // mul_exponent is the biased product exponent less 100, the c shift distance at ec = 0.
  always_ff @(posedge clk) begin
    mul_sum      <= tree_sum;
    mul_carry    <= tree_carry;
    mul_sign     <= a[31] ^ b[31];
    mul_exponent <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd100;
    mul_nan      <= a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
    mul_inf      <= a_inf | b_inf;
    mul_zero     <= a_zero | b_zero;
  end

  // ==========================================================================
  // Stage 1: product carry-propagate add, decode and align c
  // ==========================================================================
  logic [47:0] product;
  logic        c_zero;
  logic        c_max;
  logic        c_nan;
  logic        c_inf;
  logic [9:0]  shift;
  logic [6:0]  shift_clamped;
  logic [99:0] shifted;
  logic [76:0] addend;
  logic        special;
  logic [31:0] special_value;

  assign product = mul_sum + mul_carry;

  assign c_zero = c[30:23] == 8'h00;
  assign c_max  = c[30:23] == 8'hFF;
  assign c_nan  = c_max & (c[22:0] != 23'd0);
  assign c_inf  = c_max & (c[22:0] == 23'd0);

  // Window of 77 bits: c at shift 0 in [76:53], product in [50:3], sticky in [0].
  // A product far below c stays in place as a sticky term, and c then sets the exponent.
  assign shift = mul_exponent - {2'b00, c[30:23]};

  always_comb begin
    if (shift[9]) begin
      shift_clamped = 7'd0;
    end else if (shift > 10'd99) begin
      shift_clamped = 7'd99;
    end else begin
      shift_clamped = shift[6:0];
    end
  end

  // A subnormal c reads as zero, so its fraction is dropped.
  assign shifted = {~c_zero, c[22:0] & {23{~c_zero}}, 76'd0} >> shift_clamped;
  assign addend  = {shifted[99:24], |shifted[23:0]};

  // Special results
  always_comb begin
    special       = 1'b1;
    special_value = QUIET_NAN;
    if (mul_nan | c_nan | (mul_inf & c_inf & (mul_sign != c[31]))) begin
      special_value = QUIET_NAN;
    end else if (mul_inf) begin
      special_value = {mul_sign, 8'hFF, 23'd0};
    end else if (c_inf) begin
      special_value = {c[31], 8'hFF, 23'd0};
    end else if (mul_zero & c_zero) begin
      special_value = {mul_sign & c[31], 31'd0};
    end else if (mul_zero) begin
      special_value = c;
    end else begin
      special = 1'b0;
    end
  end

  // Stage 1 registers
  logic [47:0] align_product;
  logic [76:0] align_addend;
  logic        align_product_sign;
  logic        align_addend_sign;
  logic [9:0]  align_exponent;
  logic        align_special;
  logic [31:0] align_special_value;

  always_ff @(posedge clk) begin
    align_product       <= product;
    align_addend        <= addend;
    align_product_sign  <= mul_sign;
    align_addend_sign   <= c[31];
    align_exponent      <= shift[9] ? {2'b00, c[30:23]} : mul_exponent;
    align_special       <= special;
    align_special_value <= special_value;
  end

  // ==========================================================================
  // Stage 2: add or subtract, leading zeros
  // ==========================================================================
  logic [76:0] wide_product;
  logic        subtract;
  logic [77:0] forward;
  logic [76:0] reverse;
  logic        negative;
  logic [76:0] magnitude;
  logic [6:0]  leading_zeros;

  assign wide_product = {26'd0, align_product, 3'd0};
  assign subtract     = align_product_sign ^ align_addend_sign;

  // Both differences are formed so that the larger operand never has to be found first.
  assign forward   = {1'b0, wide_product} + {1'b0, align_addend ^ {77{subtract}}} + {77'd0, subtract};
  assign reverse   = align_addend - wide_product;
  assign negative  = subtract & ~forward[77];
  assign magnitude = negative ? reverse : forward[76:0];

  fp32_lzc #(.WIDTH(77)) u_leading_zeros (
    .value (magnitude),
    .count (leading_zeros)
  );

  // Stage 2 registers
  logic [76:0] sum_magnitude;
  logic [6:0]  sum_shift;
  logic        sum_sign;
  logic [9:0]  sum_exponent;
  logic        sum_special;
  logic [31:0] sum_special_value;

  always_ff @(posedge clk) begin
    sum_magnitude     <= magnitude;
    sum_shift         <= leading_zeros;
    sum_sign          <= negative ? align_addend_sign : align_product_sign;
    sum_exponent      <= align_exponent;
    sum_special       <= align_special;
    sum_special_value <= align_special_value;
  end

  // ==========================================================================
  // Stage 3: normalize, round, pack
  // ==========================================================================
  logic [76:0] normalized;
  logic        round_bit;
  logic        sticky;
  logic [23:0] rounded;
  logic [9:0]  exponent;
  logic        exact_zero;
  logic [31:0] result;

  assign normalized = sum_magnitude << sum_shift;
  assign round_bit  = normalized[52];
  assign sticky     = |normalized[51:0];
  assign rounded    = {1'b0, normalized[75:53]} + {23'd0, round_bit & (sticky | normalized[53])};
  assign exponent   = sum_exponent - {3'd0, sum_shift} + {9'd0, rounded[23]};
  assign exact_zero = ~normalized[76];

  // A carry out of the rounding leaves the fraction at zero, which is right for the next binade.
  always_comb begin
    if (sum_special) begin
      result = sum_special_value;
    end else if (exact_zero) begin
      result = 32'd0;
    end else if (exponent[9] || exponent == 10'd0) begin
      result = {sum_sign, 31'd0};
    end else if (exponent >= 10'd255) begin
      result = {sum_sign, 8'hFF, 23'd0};
    end else begin
      result = {sum_sign, exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule

// ============================================================================
// fp32_mul24.sv
// 24 x 24 multiplier array, carry-save result
// ============================================================================

module fp32_mul24 (
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [47:0] sum,
  output logic [47:0] carry
);

  // Rows left after each 3:2 level of the Wallace tree
  localparam int LEVELS = 7;
  localparam int ROWS [LEVELS+1] = '{24, 16, 11, 8, 6, 4, 3, 2};

  // Partial products
  logic [47:0] partial [24];

  for (genvar i = 0; i < 24; i++) begin : g_partial
    assign partial[i] = {24'd0, a & {24{b[i]}}} << i;
  end

  // Carry-save reduction
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int GROUPS = ROWS[level] / 3;
    localparam int REST   = ROWS[level] % 3;

    logic [47:0] source [ROWS[level]];
    logic [47:0] rows   [ROWS[level+1]];

    if (level == 0) begin : g_first
      assign source = partial;
    end else begin : g_next
      assign source = g_level[level-1].rows;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [47:0] x;
      logic [47:0] y;
      logic [47:0] z;

      assign x = source[3*g];
      assign y = source[3*g+1];
      assign z = source[3*g+2];
      assign rows[2*g]   = x ^ y ^ z;
      assign rows[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 0; r < REST; r++) begin : g_pass
      assign rows[2*GROUPS+r] = source[3*GROUPS+r];
    end
  end

  assign sum   = g_level[LEVELS-1].rows[0];
  assign carry = g_level[LEVELS-1].rows[1];

endmodule

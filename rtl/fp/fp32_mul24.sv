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
  function automatic int rows_left(int level);
    case (level)
      0:       return 24;
      1:       return 16;
      2:       return 11;
      3:       return 8;
      4:       return 6;
      5:       return 4;
      6:       return 3;
      default: return 2;
    endcase
  endfunction

  // Partial products
  logic [47:0] partial [24];

  for (genvar i = 0; i < 24; i++) begin : g_partial
    assign partial[i] = {24'd0, a & {24{b[i]}}} << i;
  end

  // Carry-save reduction
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int GROUPS = rows_left(level) / 3;
    localparam int REST   = rows_left(level) % 3;

    logic [47:0] source [rows_left(level)];
    logic [47:0] rows   [rows_left(level+1)];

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

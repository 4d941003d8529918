// ============================================================================
// fp32_lzc.sv
// Leading-zero count, binary tree
// ============================================================================

module fp32_lzc #(
  parameter int WIDTH = 32,
  parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int PADDED = 1 << LEVELS;

  // Ones below the value stop the count at WIDTH.
  logic [PADDED-1:0] padded;

  if (PADDED > WIDTH) begin : g_pad
    assign padded = {value, {(PADDED - WIDTH){1'b1}}};
  end else begin : g_no_pad
    assign padded = value;
  end

  // Pairwise merge, upper half first
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int NODES = PADDED >> level;

    logic              found [NODES];
    logic [LEVELS-1:0] zeros [NODES];

    for (genvar j = 0; j < NODES; j++) begin : g_node
      if (level == 1) begin : g_leaf
        assign found[j] = padded[2*j+1] | padded[2*j];
        assign zeros[j] = padded[2*j+1] ? LEVELS'(0) : LEVELS'(1);
      end else begin : g_merge
        logic upper;

        assign upper    = g_level[level-1].found[2*j+1];
        assign found[j] = upper | g_level[level-1].found[2*j];
        assign zeros[j] = upper ? g_level[level-1].zeros[2*j+1]
                                : g_level[level-1].zeros[2*j] | (LEVELS'(1) << (level - 1));
      end
    end
  end

  assign count = g_level[LEVELS].found[0] ? COUNT_WIDTH'(g_level[LEVELS].zeros[0]) : COUNT_WIDTH'(WIDTH);

endmodule

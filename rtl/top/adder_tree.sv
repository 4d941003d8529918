// ============================================================================
// adder_tree.sv
// Merge of the four lane DOT totals
// ============================================================================

module adder_tree
  import spmv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   dot_valid,
  input  logic [127:0] dot_data,
  input  logic [3:0]   dot_tag,
  output logic         total_valid,
  output logic [31:0]  total_data,
  output logic [3:0]   total_tag
);

  localparam int DEPTH = 2 * TREE_ADD_LATENCY;

  logic         gated_clk;
  logic         gate_enable;

  logic [3:0]   capture_valid;
  logic [127:0] capture_data;
  logic [3:0]   capture_tag;
  logic [3:0]   arrived;
  logic [3:0]   present;
  logic         launch;

  logic [DEPTH-1:0] stage_valid;
  logic [3:0]       stage_tag [DEPTH];

  logic [31:0]  low_sum;
  logic [31:0]  high_sum;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  assign gate_enable = (|dot_valid)
                     | (|capture_valid)
                     | (|arrived)
                     | (|stage_valid)
                     | ~rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Lane capture
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= dot_valid;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_capture
    always_ff @(posedge gated_clk) begin
      if (dot_valid[k]) begin
        capture_data[32*k+31:32*k] <= dot_data[32*k+31:32*k];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (|dot_valid) begin
      capture_tag <= dot_tag;
    end
  end

  // ==========================================================================
  // Join of the four lanes
  // ==========================================================================
  assign present = arrived | capture_valid;
  assign launch  = &present;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || launch) begin
      arrived <= '0;
    end else begin
      arrived <= present;
    end
  end

  // ==========================================================================
  // Two adder levels
  // ==========================================================================
  fp32_add #(
    .LATENCY (TREE_ADD_LATENCY)
  ) u_add_low (
    .clk (gated_clk),
    .a   (capture_data[31:0]),
    .b   (capture_data[63:32]),
    .y   (low_sum)
  );

  fp32_add #(
    .LATENCY (TREE_ADD_LATENCY)
  ) u_add_high (
    .clk (gated_clk),
    .a   (capture_data[95:64]),
    .b   (capture_data[127:96]),
    .y   (high_sum)
  );

  fp32_add #(
    .LATENCY (TREE_ADD_LATENCY)
  ) u_add_total (
    .clk (gated_clk),
    .a   (low_sum),
    .b   (high_sum),
    .y   (total_data)
  );

  // ==========================================================================
  // Valid and tag alongside the adders
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= launch;
      for (int i = 1; i < DEPTH; i++) begin
        stage_valid[i] <= stage_valid[i-1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_tag[0] <= capture_tag;
    for (int i = 1; i < DEPTH; i++) begin
      stage_tag[i] <= stage_tag[i-1];
    end
  end

  assign total_valid = stage_valid[DEPTH-1];
  assign total_tag   = stage_tag[DEPTH-1];

endmodule

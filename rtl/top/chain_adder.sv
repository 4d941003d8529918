// ============================================================================
// chain_adder.sv
// Reduction chain slots and forwarding adder
// ============================================================================

module chain_adder
  import spmv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        chain_in_valid,
  input  logic [31:0] chain_in_data,
  input  logic [3:0]  chain_in_tag,
  output logic        chain_out_valid,
  output logic [31:0] chain_out_data,
  output logic [3:0]  chain_out_tag,
  input  logic        total_valid,
  input  logic [31:0] total_data,
  input  logic [3:0]  total_tag,
  input  logic        chain_head,
  output logic        local_reuse,
  output logic        chain_drop
);

  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  logic        gated_clk;
  logic        gate_enable;

  logic        upstream_valid;
  logic [31:0] upstream_data;
  logic [3:0]  upstream_tag;

  logic        local_valid;
  logic [31:0] local_data;
  logic [3:0]  local_tag;

  logic [CHAIN_TAGS-1:0] slot_local_valid;
  logic [31:0]           slot_local_data [CHAIN_TAGS];
  logic [CHAIN_TAGS-1:0] slot_upstream_valid;
  logic [31:0]           slot_upstream_data [CHAIN_TAGS];

  logic        upstream_pair;
  logic        upstream_store;
  logic        upstream_replace;
  logic        same_tag;
  logic        local_partner;
  logic        local_partner_bypass;
  logic        local_held;
  logic        local_pair;
  logic        local_defer;
  logic        local_store;
  logic        local_replace;
  logic        local_head;
  logic        local_done;

  logic        issue;
  logic [31:0] issue_a;
  logic [31:0] issue_b;
  logic [3:0]  issue_tag;

  logic        operand_valid;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [3:0]  operand_tag;

  logic [FP_ADD_LATENCY-1:0] stage_valid;
  logic [3:0]                stage_tag [FP_ADD_LATENCY];
  logic [31:0]               sum;

  // ==========================================================================
  // Chain in port registers (ungated)
  // ==========================================================================
  always_ff @(posedge clk) begin
    upstream_valid <= rst_n & chain_in_valid;
  end

  always_ff @(posedge clk) begin
    if (chain_in_valid) begin
      upstream_data <= chain_in_data;
      upstream_tag  <= chain_in_tag;
    end
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  assign gate_enable = upstream_valid
                     | total_valid
                     | local_valid
                     | operand_valid
                     | (|stage_valid)
                     | local_reuse
                     | chain_drop
                     | ~rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Local total hold
  // ==========================================================================
  // Local totals arrive at least one DOT pass apart, and a deferred total is
  // added within 17 cycles, so this single entry never overflows.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
    end else if (total_valid) begin
      local_valid <= 1'b1;
    end else if (local_done) begin
      local_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (total_valid) begin
      local_data <= total_data;
      local_tag  <= total_tag;
    end
  end

  // ==========================================================================
  // Slot decisions
  // ==========================================================================
  // The upstream partial is handled first, and the local total then sees the
  // slot as the upstream partial left it.
  assign upstream_pair    = upstream_valid & ~chain_head & slot_local_valid[upstream_tag];
  assign upstream_store   = upstream_valid & ~chain_head & ~slot_local_valid[upstream_tag];
  assign upstream_replace = upstream_store & slot_upstream_valid[upstream_tag];

  assign same_tag             = upstream_valid & (upstream_tag == local_tag);
  assign local_partner_bypass = same_tag & upstream_store;
  assign local_partner        = slot_upstream_valid[local_tag] | local_partner_bypass;
  assign local_held           = slot_local_valid[local_tag] & ~(same_tag & upstream_pair);

  assign local_head    = local_valid & chain_head;
  assign local_pair    = local_valid & ~chain_head & local_partner;
  assign local_defer   = local_pair & upstream_pair;
  assign local_store   = local_valid & ~chain_head & ~local_partner;
  assign local_replace = local_store & local_held;
  assign local_done    = local_head | (local_pair & ~upstream_pair) | local_store;

  // ==========================================================================
  // Adder operand select
  // ==========================================================================
  always_comb begin
    issue     = 1'b0;
    issue_a   = local_data;
    issue_b   = NEGATIVE_ZERO;
    issue_tag = local_tag;
    if (upstream_pair) begin
      issue     = 1'b1;
      issue_a   = slot_local_data[upstream_tag];
      issue_b   = upstream_data;
      issue_tag = upstream_tag;
    end else if (local_head) begin
      issue     = 1'b1;
    end else if (local_pair) begin
      issue     = 1'b1;
      issue_b   = local_partner_bypass ? upstream_data : slot_upstream_data[local_tag];
    end
  end

  // ==========================================================================
  // Slot valid flags
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_local_valid    <= '0;
      slot_upstream_valid <= '0;
    end else begin
      if (upstream_pair) begin
        slot_local_valid[upstream_tag] <= 1'b0;
      end
      if (upstream_store) begin
        slot_upstream_valid[upstream_tag] <= 1'b1;
      end
      if (local_store) begin
        slot_local_valid[local_tag] <= 1'b1;
      end
      if (local_pair && !local_defer) begin
        slot_upstream_valid[local_tag] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Slot values
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (upstream_store) begin
      slot_upstream_data[upstream_tag] <= upstream_data;
    end
    if (local_store) begin
      slot_local_data[local_tag] <= local_data;
    end
  end

  // ==========================================================================
  // Status pulses
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      local_reuse <= 1'b0;
      chain_drop  <= 1'b0;
    end else begin
      local_reuse <= local_replace;
      chain_drop  <= upstream_replace | (upstream_valid & chain_head);
    end
  end

  // ==========================================================================
  // Operand registers and adder
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      operand_a   <= issue_a;
      operand_b   <= issue_b;
      operand_tag <= issue_tag;
    end
  end

  fp32_add u_add (
    .clk (gated_clk),
    .a   (operand_a),
    .b   (operand_b),
    .y   (sum)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= operand_valid;
      for (int i = 1; i < FP_ADD_LATENCY; i++) begin
        stage_valid[i] <= stage_valid[i-1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_tag[0] <= operand_tag;
    for (int i = 1; i < FP_ADD_LATENCY; i++) begin
      stage_tag[i] <= stage_tag[i-1];
    end
  end

  // ==========================================================================
  // Chain out port registers (ungated)
  // ==========================================================================
  always_ff @(posedge clk) begin
    chain_out_valid <= rst_n & stage_valid[FP_ADD_LATENCY-1];
  end

  always_ff @(posedge clk) begin
    if (stage_valid[FP_ADD_LATENCY-1]) begin
      chain_out_data <= sum;
      chain_out_tag  <= stage_tag[FP_ADD_LATENCY-1];
    end
  end

endmodule

// ============================================================================
// reset_sync.sv
// Reset synchronizer without asynchronous reset
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_stage;

  // The pin feeds the first stage's D, so the flops need no asynchronous reset
  // and the release reaches the domain two edges later.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    rst_n_out   <= first_stage;
  end

endmodule

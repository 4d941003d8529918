// ============================================================================
// lane_delay.sv
// Fixed delay line for datapath words
// ============================================================================

module lane_delay #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (DEPTH == 0) begin : gen_wire
    assign q = d;
  end else begin : gen_stages
    logic [WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk) begin
      stage[0] <= d;
      for (int i = 1; i < DEPTH; i++) begin
        stage[i] <= stage[i-1];
      end
    end

    assign q = stage[DEPTH-1];
  end

endmodule

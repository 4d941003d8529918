// ============================================================================
// lane_hazard.sv
// Same-row check against sums in flight
// ============================================================================

module lane_hazard #(
  parameter int STAGES = 5
) (
  input  logic       nonzero_valid,
  input  logic [7:0] nonzero_row,
  input  logic       flight_valid [STAGES],
  input  logic [7:0] flight_row   [STAGES],
  output logic       stall
);

  logic [STAGES-1:0] match;

  always_comb begin
    for (int i = 0; i < STAGES; i++) begin
      match[i] = flight_valid[i] && (flight_row[i] == nonzero_row);
    end
  end

  assign stall = nonzero_valid && (match != '0);

endmodule

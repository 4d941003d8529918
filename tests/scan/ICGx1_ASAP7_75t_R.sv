// ============================================================================
// ICGx1_ASAP7_75t_R.sv
// Clock gate cell model for the check benches
// ============================================================================

`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

  // The scan bench reads these lines to confirm that every gate was closed
  // in functional terms when the test enable opened it.
  always @(posedge SE) begin
    $display("GATE %m ENA=%b", ENA);
  end

endmodule

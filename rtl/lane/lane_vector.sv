// ============================================================================
// lane_vector.sv
// Vector beat decode and sum clear
// ============================================================================

module lane_vector
  import spmv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // captured beat
  input  logic        beat_valid,
  input  logic [2:0]  beat_op,
  input  logic [2:0]  beat_flags,
  input  logic        beat_last,
  input  logic [7:0]  beat_row,
  input  logic [31:0] beat_a,
  input  logic [31:0] beat_b,
  input  logic [31:0] beat_scalar,

  // sum bank, in the beat's own cycle
  output logic        sum_read,
  output logic        sum_clear,
  output logic [7:0]  sum_row,

  output logic        load_reset,

  // FMA launch, one cycle later
  output logic        launch,
  output logic        launch_dot,
  output logic [1:0]  launch_index,
  output logic        launch_last,
  output logic [31:0] launch_left,
  output logic [31:0] launch_right,
  output logic [31:0] launch_addend,
  output logic        launch_left_sum,
  output logic        launch_right_sum,
  output logic        launch_addend_sum,

  output logic        active
);

  localparam logic [31:0] FP_ONE           = 32'h3F80_0000;
  localparam logic [31:0] FP_NEGATIVE_ZERO = 32'h8000_0000;

  logic is_axpy;
  logic is_scale;
  logic is_dot;
  logic is_read;
  logic uses_fma;
  logic a_is_sum;
  logic b_is_sum;

  assign is_axpy  = beat_valid && (beat_op == LANE_AXPY);
  assign is_scale = beat_valid && (beat_op == LANE_SCALE);
  assign is_dot   = beat_valid && (beat_op == LANE_DOT);
  assign is_read  = beat_valid && (beat_op == LANE_READQ);
  assign uses_fma = is_axpy || is_scale || is_dot || is_read;
  assign a_is_sum = beat_flags[0];
  assign b_is_sum = beat_flags[1];

  // Reading q and clearing it share the beat's cycle; the bank returns the
  // old word for a read and a write of one address at the same edge.
  assign sum_read   = is_read || ((is_axpy || is_dot) && (a_is_sum || b_is_sum)) || (is_scale && a_is_sum);
  assign sum_clear  = (beat_valid && (beat_op == LANE_CLEAR)) || (uses_fma && beat_flags[2]);
  assign sum_row    = beat_row;
  assign load_reset = beat_valid && (beat_op == LANE_LOAD);

  // launch control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch <= 1'b0;
    end else begin
      launch <= uses_fma;
    end
  end

  // AXPY s*a+b, SCALE s*a-0, DOT a*b+p, READQ 1*q-0
  always_ff @(posedge clk) begin
    if (uses_fma) begin
      launch_dot        <= is_dot;
      launch_index      <= beat_row[1:0];
      launch_last       <= beat_last;
      launch_left_sum   <= is_dot && a_is_sum;
      launch_right_sum  <= is_read || ((is_axpy || is_scale) && a_is_sum) || (is_dot && b_is_sum);
      launch_addend_sum <= is_axpy && b_is_sum;

      if (is_dot) begin
        launch_left <= beat_a;
      end else if (is_read) begin
        launch_left <= FP_ONE;
      end else begin
        launch_left <= beat_scalar;
      end

      launch_right <= is_dot ? beat_b : beat_a;

      launch_addend <= is_axpy ? beat_b : FP_NEGATIVE_ZERO;
    end
  end

  assign active = launch;

endmodule

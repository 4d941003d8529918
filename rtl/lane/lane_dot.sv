// ============================================================================
// lane_dot.sv
// Dot product partials and final merge
// ============================================================================

module lane_dot (
  input  logic        clk,
  input  logic        rst_n,

  // FMA result stage
  input  logic        result_dot,
  input  logic [1:0]  result_step,
  input  logic [1:0]  result_index,
  input  logic        result_last,
  input  logic [31:0] result,

  // addend for the operation two stages before its c input
  input  logic [1:0]  addend_step,
  input  logic [1:0]  addend_index,
  output logic [31:0] addend,

  // merge launch
  output logic        merge_launch,
  output logic [1:0]  merge_step,
  output logic [31:0] merge_operand,

  // lane total
  output logic        total_valid,

  output logic        active
);

  // Merge steps: 1 gives p0 + p1 into p0, 2 gives p2 + p3 into p2, 3 gives
  // p0 + p2 as the total. Step 0 is an accumulate beat into p[row mod 4].
  localparam logic [1:0] STEP_BEAT  = 2'd0;
  localparam logic [1:0] STEP_LOW   = 2'd1;
  localparam logic [1:0] STEP_HIGH  = 2'd2;
  localparam logic [1:0] STEP_TOTAL = 2'd3;

  logic [31:0] partial [4];
  logic        merge_start;
  logic        merge_second;
  logic        last_beat_done;
  logic        high_done;

  assign last_beat_done = result_dot && (result_step == STEP_BEAT) && result_last;
  assign high_done      = result_dot && (result_step == STEP_HIGH);
  assign total_valid    = result_dot && (result_step == STEP_TOTAL);

  // partials, +0 at the start of every pass
  always_ff @(posedge clk) begin
    if (!rst_n || total_valid) begin
      for (int j = 0; j < 4; j++) begin
        partial[j] <= 32'd0;
      end
    end else if (result_dot) begin
      case (result_step)
        STEP_BEAT: partial[result_index] <= result;
        STEP_LOW:  partial[0]            <= result;
        STEP_HIGH: partial[2]            <= result;
        default: begin
        end
      endcase
    end
  end

  // The previous beat of the same partial can leave the FMA in the cycle the
  // addend is taken, so its result is forwarded.
  always_comb begin
    case (addend_step)
      STEP_BEAT: begin
        if (result_dot && (result_step == STEP_BEAT) && (result_index == addend_index)) begin
          addend = result;
        end else begin
          addend = partial[addend_index];
        end
      end
      STEP_LOW:  addend = partial[1];
      STEP_HIGH: addend = partial[3];
      default:   addend = partial[2];
    endcase
  end

  // merge sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_start  <= 1'b0;
      merge_second <= 1'b0;
    end else begin
      merge_start  <= last_beat_done;
      merge_second <= merge_start;
    end
  end

  assign merge_launch  = merge_start || merge_second || high_done;
  assign merge_step    = merge_start ? STEP_LOW : (merge_second ? STEP_HIGH : STEP_TOTAL);
  assign merge_operand = merge_second ? partial[2] : partial[0];

  assign active = merge_start || merge_second;

endmodule

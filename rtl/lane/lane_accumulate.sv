// ============================================================================
// lane_accumulate.sv
// Sum read, FMA launch and masked sum write
// ============================================================================

module lane_accumulate
  import spmv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // nonzero from the walk
  input  logic        fetch_valid,
  input  logic [31:0] fetch_value,
  input  logic [39:0] nonzero_word,
  input  logic        stall,
  output logic        nonzero_valid,
  output logic [7:0]  nonzero_row,

  // sums in flight, for the hazard check
  output logic        flight_valid [FMA_LATENCY+1],
  output logic [7:0]  flight_row   [FMA_LATENCY+1],

  // vector launch, one cycle ahead of the FMA
  input  logic        vector_launch,
  input  logic        vector_dot,
  input  logic [1:0]  vector_index,
  input  logic        vector_last,
  input  logic [31:0] vector_left,
  input  logic [31:0] vector_right,
  input  logic [31:0] vector_addend,
  input  logic        vector_left_sum,
  input  logic        vector_right_sum,
  input  logic        vector_addend_sum,

  // vector access to the sum bank
  input  logic        vector_read,
  input  logic [7:0]  vector_read_row,
  input  logic        vector_clear,
  input  logic [7:0]  vector_clear_row,

  // dot partials and merge
  input  logic        merge_launch,
  input  logic [1:0]  merge_step,
  input  logic [31:0] merge_operand,
  input  logic [31:0] dot_addend,
  output logic [1:0]  addend_step,
  output logic [1:0]  addend_index,
  output logic        result_dot,
  output logic [1:0]  result_step,
  output logic [1:0]  result_index,
  output logic        result_last,

  // FMA result
  output logic        result_valid,
  output logic [31:0] result,

  // sum bank port
  output logic        sum_read_enable,
  output logic [6:0]  sum_read_address,
  input  logic [63:0] sum_read_data,
  output logic        sum_write_enable,
  output logic [6:0]  sum_write_address,
  output logic [63:0] sum_write_data,
  output logic [63:0] sum_write_mask,

  output logic        active
);

  // ==========================================================================
  // Operation kinds along the FMA
  // ==========================================================================
  localparam logic [2:0] KIND_NONE   = 3'b000;
  localparam logic [2:0] KIND_WALK   = 3'b001;
  localparam logic [2:0] KIND_RESULT = 3'b010;
  localparam logic [2:0] KIND_DOT    = 3'b100;

  // Bit 2 marks the dot steps, whose bits 1:0 give the merge step of lane_dot.

  localparam logic [31:0] FP_ONE       = 32'h3F80_0000;
  localparam int          LATENCY      = FMA_LATENCY;
  localparam int          ADDEND_STAGE = FMA_C_DELAY - 1;

  // The addend register takes the sum one cycle after its read, so the FMA
  // must accept c one or more cycles after a and b.
  if (FMA_C_DELAY < 1) begin : gen_c_delay_check
    $error("lane_accumulate needs FMA_C_DELAY of 1 or more");
  end

  logic [31:0] nonzero_x;
  logic [31:0] nonzero_value;
  logic        walk_go;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [2:0]  launch_kind;
  logic [7:0]  launch_row;
  logic        launch_last;

  logic [2:0]  stage_kind [LATENCY];
  logic [7:0]  stage_row  [LATENCY];
  logic        stage_last [LATENCY];
  logic [2:0]  view_kind  [LATENCY+1];
  logic [7:0]  view_row   [LATENCY+1];
  logic        view_last  [LATENCY+1];

  logic        read_half;
  logic [31:0] sum_half;
  logic [31:0] walk_addend;
  logic [31:0] vector_addend_delayed;
  logic [2:0]  addend_kind;
  logic [2:0]  result_kind;
  logic        walk_write;
  logic        tags_busy;

  // ==========================================================================
  // Nonzero stage: hazard check and sum read
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonzero_valid <= 1'b0;
    end else if (!stall) begin
      nonzero_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid && !stall) begin
      nonzero_x     <= fetch_value;
      nonzero_value <= nonzero_word[31:0];
      nonzero_row   <= nonzero_word[39:32];
    end
  end

  assign walk_go = nonzero_valid && !stall;

  // ==========================================================================
  // Operand registers, one cycle ahead of the FMA
  // ==========================================================================
  // a and b drive the multiplier tree directly, so every source is
  // registered here first.
  always_ff @(posedge clk) begin
    if (vector_launch) begin
      operand_a <= vector_left_sum ? sum_half : vector_left;
      operand_b <= vector_right_sum ? sum_half : vector_right;
    end else if (merge_launch) begin
      operand_a <= FP_ONE;
      operand_b <= merge_operand;
    end else if (walk_go) begin
      operand_a <= nonzero_x;
      operand_b <= nonzero_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_kind <= KIND_NONE;
      launch_last <= 1'b0;
    end else begin
      launch_last <= vector_launch && vector_last;
      if (vector_launch) begin
        launch_kind <= vector_dot ? KIND_DOT : KIND_RESULT;
      end else if (merge_launch) begin
        launch_kind <= {1'b1, merge_step};
      end else if (walk_go) begin
        launch_kind <= KIND_WALK;
      end else begin
        launch_kind <= KIND_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    launch_row <= walk_go ? nonzero_row : {6'b0, vector_index};
  end

  // ==========================================================================
  // Operation tags, launch to result
  // ==========================================================================
  always_comb begin
    view_kind[0] = launch_kind;
    view_row[0]  = launch_row;
    view_last[0] = launch_last;
    for (int k = 1; k <= LATENCY; k++) begin
      view_kind[k] = stage_kind[k-1];
      view_row[k]  = stage_row[k-1];
      view_last[k] = stage_last[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < LATENCY; k++) begin
        stage_kind[k] <= KIND_NONE;
        stage_last[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < LATENCY; k++) begin
        stage_kind[k] <= view_kind[k];
        stage_last[k] <= view_last[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LATENCY; k++) begin
      stage_row[k] <= view_row[k];
    end
  end

  // A walk sum is in flight from the cycle after its read until its write,
  // which is the launch stage and every FMA stage.
  always_comb begin
    for (int k = 0; k <= LATENCY; k++) begin
      flight_valid[k] = (view_kind[k] == KIND_WALK);
      flight_row[k]   = view_row[k];
    end
  end

  // ==========================================================================
  // Sum read
  // ==========================================================================
  assign sum_read_enable  = vector_read || walk_go;
  assign sum_read_address = vector_read ? vector_read_row[7:1] : nonzero_row[7:1];

  always_ff @(posedge clk) begin
    if (sum_read_enable) begin
      read_half <= vector_read ? vector_read_row[0] : nonzero_row[0];
    end
  end

  assign sum_half = read_half ? sum_read_data[63:32] : sum_read_data[31:0];

  // ==========================================================================
  // Addend
  // ==========================================================================
  lane_delay #(
    .WIDTH (32),
    .DEPTH (FMA_C_DELAY - 1)
  ) u_walk_addend_delay (
    .clk (clk),
    .d   (sum_half),
    .q   (walk_addend)
  );

  lane_delay #(
    .WIDTH (32),
    .DEPTH (FMA_C_DELAY)
  ) u_vector_addend_delay (
    .clk (clk),
    .d   (vector_addend_sum ? sum_half : vector_addend),
    .q   (vector_addend_delayed)
  );

  assign addend_kind  = view_kind[ADDEND_STAGE];
  assign addend_step  = addend_kind[1:0];
  assign addend_index = view_row[ADDEND_STAGE][1:0];

  always_ff @(posedge clk) begin
    if (addend_kind == KIND_WALK) begin
      operand_c <= walk_addend;
    end else if (addend_kind[2]) begin
      operand_c <= dot_addend;
    end else begin
      operand_c <= vector_addend_delayed;
    end
  end

  // ==========================================================================
  // FMA
  // ==========================================================================
  fp32_fma u_fma (
    .clk (clk),
    .a   (operand_a),
    .b   (operand_b),
    .c   (operand_c),
    .y   (result)
  );

  // ==========================================================================
  // Result
  // ==========================================================================
  assign result_kind  = view_kind[LATENCY];
  assign result_valid = (result_kind == KIND_RESULT);
  assign result_dot   = result_kind[2];
  assign result_step  = result_kind[1:0];
  assign result_index = view_row[LATENCY][1:0];
  assign result_last  = view_last[LATENCY];

  // ==========================================================================
  // Sum write, one half of the word
  // ==========================================================================
  assign walk_write        = (result_kind == KIND_WALK);
  assign sum_write_enable  = vector_clear || walk_write;
  assign sum_write_address = vector_clear ? vector_clear_row[7:1] : view_row[LATENCY][7:1];
  assign sum_write_data    = vector_clear ? 64'd0 : {result, result};

  always_comb begin
    if (vector_clear) begin
      sum_write_mask = vector_clear_row[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end else begin
      sum_write_mask = view_row[LATENCY][0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================
  always_comb begin
    tags_busy = (launch_kind != KIND_NONE);
    for (int k = 0; k < LATENCY; k++) begin
      tags_busy = tags_busy || (stage_kind[k] != KIND_NONE);
    end
  end

  assign active = nonzero_valid || tags_busy;

endmodule

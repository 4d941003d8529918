// ============================================================================
// spmv_lane.sv
// Lane partition: column walk, sum bank and FMA
// ============================================================================

module spmv_lane
  import spmv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wake,

  input  logic        elem_valid,
  input  logic [47:0] elem_data,
  output logic        elem_credit,

  input  logic        vec_valid,
  input  logic [2:0]  vec_op,
  input  logic [2:0]  vec_flags,
  input  logic        vec_last,
  input  logic [7:0]  vec_row,
  input  logic [31:0] vec_a,
  input  logic [31:0] vec_b,
  input  logic [31:0] vec_scalar,

  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        dot_valid,
  output logic [31:0] dot_data,

  output logic        busy,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // ==========================================================================
  // Port registers, ungated clock
  // ==========================================================================
  logic        element_valid;
  logic [47:0] element_data;
  logic        beat_valid;
  logic [2:0]  beat_op;
  logic [2:0]  beat_flags;
  logic        beat_last;
  logic [7:0]  beat_row;
  logic [31:0] beat_a;
  logic [31:0] beat_b;
  logic [31:0] beat_scalar;

  logic        busy_internal;
  logic        queue_pop;
  logic        result_valid;
  logic [31:0] result;
  logic        total_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_valid <= 1'b0;
      beat_valid    <= 1'b0;
    end else begin
      element_valid <= elem_valid;
      beat_valid    <= vec_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (elem_valid) begin
      element_data <= elem_data;
    end
    if (vec_valid) begin
      beat_op     <= vec_op;
      beat_flags  <= vec_flags;
      beat_last   <= vec_last;
      beat_row    <= vec_row;
      beat_a      <= vec_a;
      beat_b      <= vec_b;
      beat_scalar <= vec_scalar;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elem_credit <= 1'b0;
      res_valid   <= 1'b0;
      dot_valid   <= 1'b0;
      busy        <= 1'b0;
    end else begin
      elem_credit <= queue_pop;
      res_valid   <= result_valid;
      dot_valid   <= total_valid;
      busy        <= busy_internal || element_valid || beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      res_data <= result;
    end
    if (total_valid) begin
      dot_data <= result;
    end
  end

  assign scan_out = 4'd0;

  // ==========================================================================
  // Root clock gate
  // ==========================================================================
  // The captured valids keep the gate open for the edge that consumes them, so
  // an element that arrives as the lane goes idle is not lost. The registered
  // busy stands for the internal activity: gated state can only turn active
  // after a cycle with a captured valid or internal activity, and every term
  // then comes from an ungated flop. The gate stays open one cycle too long.
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = wake || busy || !rst_n || element_valid || beat_valid;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Element loads
  // ==========================================================================
  logic        x_push;
  logic [7:0]  x_column;
  logic [31:0] x_value;
  logic [1:0]  nonzero_write;
  logic [7:0]  nonzero_address;
  logic [63:0] nonzero_data;
  logic        column_write;
  logic [7:0]  column_address;
  logic [31:0] column_data;
  logic        load_reset;

  lane_loader u_loader (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .element_valid   (element_valid),
    .element_data    (element_data),
    .load_reset      (load_reset),
    .x_push          (x_push),
    .x_column        (x_column),
    .x_value         (x_value),
    .nonzero_write   (nonzero_write),
    .nonzero_address (nonzero_address),
    .nonzero_data    (nonzero_data),
    .column_write    (column_write),
    .column_address  (column_address),
    .column_data     (column_data)
  );

  // ==========================================================================
  // Staging queue
  // ==========================================================================
  logic        queue_valid;
  logic [7:0]  queue_column;
  logic [31:0] queue_value;
  logic        queue_active;

  lane_stage_queue u_stage_queue (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .push        (x_push),
    .push_column (x_column),
    .push_value  (x_value),
    .head_valid  (queue_valid),
    .head_column (queue_column),
    .head_value  (queue_value),
    .pop         (queue_pop),
    .active      (queue_active)
  );

  // ==========================================================================
  // Column lookup
  // ==========================================================================
  logic        table_read;
  logic [7:0]  table_address;
  logic [31:0] table_data;
  logic        column_valid;
  logic [8:0]  column_start;
  logic [9:0]  column_length;
  logic [31:0] column_value;
  logic        column_pop;
  logic        lookup_active;

  lane_column_lookup u_column_lookup (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .queue_valid   (queue_valid),
    .queue_column  (queue_column),
    .queue_value   (queue_value),
    .queue_pop     (queue_pop),
    .table_read    (table_read),
    .table_address (table_address),
    .table_data    (table_data),
    .column_valid  (column_valid),
    .column_start  (column_start),
    .column_length (column_length),
    .column_value  (column_value),
    .column_pop    (column_pop),
    .active        (lookup_active)
  );

  col_table_ram u_col_table (
    .clk        (gated_clk),
    .enable     (table_read || column_write),
    .write      (column_write),
    .address    (column_write ? column_address : table_address),
    .write_data (column_data),
    .read_data  (table_data)
  );

  // ==========================================================================
  // Walk and nonzero banks
  // ==========================================================================
  logic        stall;
  logic [1:0]  bank_read;
  logic [7:0]  bank_address;
  logic        fetch_valid;
  logic        fetch_bank;
  logic [31:0] fetch_value;
  logic        walk_active;
  // Bits above the row, the end-of-column flag among them, are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [39:0] nonzero_word;

  lane_walk u_walk (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .column_valid  (column_valid),
    .column_start  (column_start),
    .column_length (column_length),
    .column_value  (column_value),
    .column_pop    (column_pop),
    .stall         (stall),
    .bank_read     (bank_read),
    .bank_address  (bank_address),
    .fetch_valid   (fetch_valid),
    .fetch_bank    (fetch_bank),
    .fetch_value   (fetch_value),
    .active        (walk_active)
  );

  nz_bank_ram u_nz_bank0 (
    .clk        (gated_clk),
    .enable     (bank_read[0] || nonzero_write[0]),
    .write      (nonzero_write[0]),
    .address    (nonzero_write[0] ? nonzero_address : bank_address),
    .write_data (nonzero_data),
    .read_data  (bank0_data)
  );

  nz_bank_ram u_nz_bank1 (
    .clk        (gated_clk),
    .enable     (bank_read[1] || nonzero_write[1]),
    .write      (nonzero_write[1]),
    .address    (nonzero_write[1] ? nonzero_address : bank_address),
    .write_data (nonzero_data),
    .read_data  (bank1_data)
  );

  assign nonzero_word = fetch_bank ? bank1_data[39:0] : bank0_data[39:0];

  // ==========================================================================
  // Hazard check
  // ==========================================================================
  logic       nonzero_valid;
  logic [7:0] nonzero_row;
  logic       flight_valid [FMA_LATENCY+1];
  logic [7:0] flight_row   [FMA_LATENCY+1];

  lane_hazard #(
    .STAGES (FMA_LATENCY + 1)
  ) u_hazard (
    .nonzero_valid (nonzero_valid),
    .nonzero_row   (nonzero_row),
    .flight_valid  (flight_valid),
    .flight_row    (flight_row),
    .stall         (stall)
  );

  // ==========================================================================
  // Vector beats
  // ==========================================================================
  logic        vector_read;
  logic        vector_clear;
  logic [7:0]  vector_row;
  logic        vector_launch;
  logic        vector_dot;
  logic [1:0]  vector_index;
  logic        vector_last;
  logic [31:0] vector_left;
  logic [31:0] vector_right;
  logic [31:0] vector_addend;
  logic        vector_left_sum;
  logic        vector_right_sum;
  logic        vector_addend_sum;
  logic        vector_active;

  lane_vector u_vector (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .beat_valid        (beat_valid),
    .beat_op           (beat_op),
    .beat_flags        (beat_flags),
    .beat_last         (beat_last),
    .beat_row          (beat_row),
    .beat_a            (beat_a),
    .beat_b            (beat_b),
    .beat_scalar       (beat_scalar),
    .sum_read          (vector_read),
    .sum_clear         (vector_clear),
    .sum_row           (vector_row),
    .load_reset        (load_reset),
    .launch            (vector_launch),
    .launch_dot        (vector_dot),
    .launch_index      (vector_index),
    .launch_last       (vector_last),
    .launch_left       (vector_left),
    .launch_right      (vector_right),
    .launch_addend     (vector_addend),
    .launch_left_sum   (vector_left_sum),
    .launch_right_sum  (vector_right_sum),
    .launch_addend_sum (vector_addend_sum),
    .active            (vector_active)
  );

  // ==========================================================================
  // Accumulate and sum bank
  // ==========================================================================
  logic        merge_launch;
  logic [1:0]  merge_step;
  logic [31:0] merge_operand;
  logic [31:0] dot_addend;
  logic [1:0]  addend_step;
  logic [1:0]  addend_index;
  logic        result_dot;
  logic [1:0]  result_step;
  logic [1:0]  result_index;
  logic        result_last;
  logic        sum_read_enable;
  logic [6:0]  sum_read_address;
  logic [63:0] sum_read_data;
  logic        sum_write_enable;
  logic [6:0]  sum_write_address;
  logic [63:0] sum_write_data;
  logic [63:0] sum_write_mask;
  logic        accumulate_active;
  logic        dot_active;

  lane_accumulate u_accumulate (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .fetch_valid       (fetch_valid),
    .fetch_value       (fetch_value),
    .nonzero_word      (nonzero_word),
    .stall             (stall),
    .nonzero_valid     (nonzero_valid),
    .nonzero_row       (nonzero_row),
    .flight_valid      (flight_valid),
    .flight_row        (flight_row),
    .vector_launch     (vector_launch),
    .vector_dot        (vector_dot),
    .vector_index      (vector_index),
    .vector_last       (vector_last),
    .vector_left       (vector_left),
    .vector_right      (vector_right),
    .vector_addend     (vector_addend),
    .vector_left_sum   (vector_left_sum),
    .vector_right_sum  (vector_right_sum),
    .vector_addend_sum (vector_addend_sum),
    .vector_read       (vector_read),
    .vector_read_row   (vector_row),
    .vector_clear      (vector_clear),
    .vector_clear_row  (vector_row),
    .merge_launch      (merge_launch),
    .merge_step        (merge_step),
    .merge_operand     (merge_operand),
    .dot_addend        (dot_addend),
    .addend_step       (addend_step),
    .addend_index      (addend_index),
    .result_dot        (result_dot),
    .result_step       (result_step),
    .result_index      (result_index),
    .result_last       (result_last),
    .result_valid      (result_valid),
    .result            (result),
    .sum_read_enable   (sum_read_enable),
    .sum_read_address  (sum_read_address),
    .sum_read_data     (sum_read_data),
    .sum_write_enable  (sum_write_enable),
    .sum_write_address (sum_write_address),
    .sum_write_data    (sum_write_data),
    .sum_write_mask    (sum_write_mask),
    .active            (accumulate_active)
  );

  sum_bank_ram u_sum_bank (
    .clk           (gated_clk),
    .read_enable   (sum_read_enable),
    .read_address  (sum_read_address),
    .read_data     (sum_read_data),
    .write_enable  (sum_write_enable),
    .write_address (sum_write_address),
    .write_data    (sum_write_data),
    .write_mask    (sum_write_mask)
  );

  lane_dot u_dot (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .result_dot    (result_dot),
    .result_step   (result_step),
    .result_index  (result_index),
    .result_last   (result_last),
    .result        (result),
    .addend_step   (addend_step),
    .addend_index  (addend_index),
    .addend        (dot_addend),
    .merge_launch  (merge_launch),
    .merge_step    (merge_step),
    .merge_operand (merge_operand),
    .total_valid   (total_valid),
    .active        (dot_active)
  );

  // ==========================================================================
  // Activity
  // ==========================================================================
  assign busy_internal = queue_active || lookup_active || walk_active || accumulate_active
                       || vector_active || dot_active;

endmodule

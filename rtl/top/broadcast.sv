// ============================================================================
// broadcast.sv
// Lane port registers, staging credits and busy records
// ============================================================================

module broadcast
  import spmv_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Ingress
  input  logic              lane_send_valid,
  input  logic [3:0]        lane_send_mask,
  input  logic [47:0]       lane_send_data,
  output logic              lane_x_ready,
  output logic [3:0]        lane_idle,

  // Sequencer beats
  input  logic [3:0]        beat_valid,
  input  logic [2:0]        beat_op,
  input  logic [2:0]        beat_flags,
  input  logic              beat_last,
  input  logic [7:0]        beat_row,
  input  logic [1:0]        beat_a_select,
  input  logic [1:0]        beat_b_select,
  input  logic [31:0]       beat_scalar,
  input  logic [2:0][127:0] read_data,

  // Lane results to the sequencer
  output logic [3:0]        res_valid,
  output logic [127:0]      res_data,

  // Lane pins
  output logic [3:0]        lane_rst_n,
  output logic [3:0]        lane_wake,
  output logic [3:0]        lane_elem_valid,
  output logic [3:0][47:0]  lane_elem_data,
  input  logic [3:0]        lane_elem_credit,
  output logic [3:0]        lane_vec_valid,
  output logic [3:0][2:0]   lane_vec_op,
  output logic [3:0][2:0]   lane_vec_flags,
  output logic [3:0]        lane_vec_last,
  output logic [3:0][7:0]   lane_vec_row,
  output logic [3:0][31:0]  lane_vec_a,
  output logic [3:0][31:0]  lane_vec_b,
  output logic [3:0][31:0]  lane_vec_scalar,
  input  logic [3:0]        lane_res_valid,
  input  logic [3:0][31:0]  lane_res_data,
  input  logic [3:0]        lane_busy
);

  localparam int CREDIT_WIDTH = $clog2(LANE_QUEUE_DEPTH + 1);
  localparam logic [CREDIT_WIDTH-1:0] CREDIT_FULL = CREDIT_WIDTH'(LANE_QUEUE_DEPTH);

  // A lane shows busy at its pin no later than two cycles after an element
  // or beat is at its input pin, and that reaches the idle flag through the
  // capture register and the flag register. The own record covers those
  // four cycles and one more of margin.
  localparam logic [2:0] RECORD_CYCLES = 3'd5;

  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  logic                    send_x;
  logic [3:0]              credit_room;

  // ==========================================================================
  // X credit check
  // ==========================================================================
  // An X in the ingress issue register has not been counted yet, so a lane
  // needs two credits for the next X while one is there.
  assign send_x       = lane_send_valid & (lane_send_data[47:45] == KIND_X);
  assign lane_x_ready = &credit_room;

  // ==========================================================================
  // Per-lane registers
  // ==========================================================================
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic                    elem_load;
    logic                    lane_load;
    logic [CREDIT_WIDTH-1:0] credit_count;
    logic [CREDIT_WIDTH-1:0] credit_next;
    logic [2:0]              record;
    logic [2:0]              record_next;
    logic                    busy_seen;
    logic                    credit_seen;
    logic [31:0]             word_x;
    logic [31:0]             word_r;
    logic [31:0]             word_p;
    logic [31:0]             operand_a;
    logic [31:0]             operand_b;

    assign elem_load = lane_send_valid & lane_send_mask[k];
    assign lane_load = elem_load | beat_valid[k];

    // reset and wake
    always_ff @(posedge clk) begin
      lane_rst_n[k] <= rst_n;
    end

    always_ff @(posedge clk) begin
      lane_wake[k] <= rst_n & lane_load;
    end

    // element port
    always_ff @(posedge clk) begin
      lane_elem_valid[k] <= rst_n & elem_load;
    end

    always_ff @(posedge clk) begin
      if (elem_load) begin
        lane_elem_data[k] <= lane_send_data;
      end
    end

    // beat port
    assign word_x = read_data[0][32*k+31:32*k];
    assign word_r = read_data[1][32*k+31:32*k];
    assign word_p = read_data[2][32*k+31:32*k];

    always_comb begin
      case (beat_a_select)
        VEC_X:   operand_a = word_x;
        VEC_R:   operand_a = word_r;
        VEC_P:   operand_a = word_p;
        default: operand_a = NEGATIVE_ZERO;
      endcase
      case (beat_b_select)
        VEC_X:   operand_b = word_x;
        VEC_R:   operand_b = word_r;
        VEC_P:   operand_b = word_p;
        default: operand_b = NEGATIVE_ZERO;
      endcase
    end

    always_ff @(posedge clk) begin
      lane_vec_valid[k] <= rst_n & beat_valid[k];
    end

    always_ff @(posedge clk) begin
      if (beat_valid[k]) begin
        lane_vec_op[k]     <= beat_op;
        lane_vec_flags[k]  <= beat_flags;
        lane_vec_last[k]   <= beat_last;
        lane_vec_row[k]    <= beat_row;
        lane_vec_a[k]      <= operand_a;
        lane_vec_b[k]      <= operand_b;
        lane_vec_scalar[k] <= beat_scalar;
      end
    end

    // lane output capture (ungated)
    always_ff @(posedge clk) begin
      res_valid[k] <= rst_n & lane_res_valid[k];
      busy_seen    <= rst_n & lane_busy[k];
      credit_seen  <= rst_n & lane_elem_credit[k];
    end

    always_ff @(posedge clk) begin
      if (lane_res_valid[k]) begin
        res_data[32*k+31:32*k] <= lane_res_data[k];
      end
    end

    // staging queue credits
    assign credit_next = credit_count
                       - CREDIT_WIDTH'(send_x)
                       + CREDIT_WIDTH'(credit_seen);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count <= CREDIT_FULL;
      end else begin
        credit_count <= credit_next;
      end
    end

    assign credit_room[k] = send_x ? (credit_count > CREDIT_WIDTH'(1))
                                   : (credit_count != '0);

    // own busy record
    assign record_next = lane_load ? RECORD_CYCLES
                       : (record != 3'd0) ? record - 3'd1
                       : 3'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record <= '0;
      end else begin
        record <= record_next;
      end
    end

    // idle flag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_idle[k] <= 1'b1;
      end else begin
        lane_idle[k] <= ~busy_seen & (record_next == 3'd0) & (credit_next == CREDIT_FULL);
      end
    end
  end

endmodule

// ============================================================================
// lane_model.sv
// Behavioural lane for the top smoke test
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
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int RESULT_LATENCY = 8;

  logic        port_elem_valid;
  logic [47:0] port_elem_data;
  logic        port_vec_valid;
  logic [2:0]  port_vec_op;
  logic [2:0]  port_vec_flags;
  logic        port_vec_last;
  logic [7:0]  port_vec_row;
  logic [31:0] port_vec_a;
  logic [31:0] port_vec_b;
  logic [31:0] port_vec_scalar;

  logic [40:0] nonzero [512];
  logic [18:0] column  [256];
  logic [31:0] sum     [256];
  logic [9:0]  load_pointer;

  logic [39:0] queue [$];
  logic        walking;
  logic [8:0]  walk_address;
  logic [9:0]  walk_left;
  logic [31:0] walk_value;

  logic [RESULT_LATENCY-1:0] result_valid;
  logic [31:0]               result_data [RESULT_LATENCY];
  logic [RESULT_LATENCY-1:0] total_valid;
  logic [31:0]               total_data [RESULT_LATENCY];
  logic [31:0]               partial [4];

  assign scan_out = '0;

  function automatic real to_real(input logic [31:0] bits);
    logic [63:0] wide;
    if (bits[30:23] == 8'd0) begin
      return 0.0;
    end
    wide = {bits[31], 11'(int'(bits[30:23]) - 127 + 1023), bits[22:0], 29'b0};
    return $bitstoreal(wide);
  endfunction

  // Rounds to nearest even, flushes small results to zero and keeps signed zeros.
  function automatic logic [31:0] to_float(input real value);
    logic [63:0] wide;
    int          exponent;
    logic [23:0] mantissa;
    logic [28:0] rest;
    wide     = $realtobits(value);
    exponent = int'(wide[62:52]) - 1023 + 127;
    if (wide[62:52] == 11'd0 || exponent <= 0) begin
      return {wide[63], 31'b0};
    end
    mantissa = {1'b1, wide[51:29]};
    rest     = wide[28:0];
    if (rest[28] && (rest[27:0] != 0 || mantissa[0])) begin
      mantissa = mantissa + 24'd1;
      if (mantissa == 24'd0) begin
        exponent = exponent + 1;
      end
    end
    return {wide[63], 8'(exponent), mantissa[22:0]};
  endfunction

  // Exact for the small values of the smoke test, signed zeros as in IEEE.
  function automatic logic [31:0] fma(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    real product;
    product = to_real(a) * to_real(b);
    if (product == 0.0 && to_real(c) == 0.0) begin
      return {(a[31] ^ b[31]) & c[31], 31'b0};
    end
    return to_float(product + to_real(c));
  endfunction

  function automatic logic [31:0] add(input logic [31:0] a, input logic [31:0] b);
    if (to_real(a) == 0.0 && to_real(b) == 0.0) begin
      return {a[31] & b[31], 31'b0};
    end
    return to_float(to_real(a) + to_real(b));
  endfunction

  always_ff @(posedge clk) begin
    port_elem_valid <= rst_n & elem_valid;
    port_elem_data  <= elem_data;
    port_vec_valid  <= rst_n & vec_valid;
    port_vec_op     <= vec_op;
    port_vec_flags  <= vec_flags;
    port_vec_last   <= vec_last;
    port_vec_row    <= vec_row;
    port_vec_a      <= vec_a;
    port_vec_b      <= vec_b;
    port_vec_scalar <= vec_scalar;
  end

  always_ff @(posedge clk) begin
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] r;
    logic [18:0] entry;
    logic [40:0] word;
    elem_credit <= 1'b0;
    result_valid <= {result_valid[RESULT_LATENCY-2:0], 1'b0};
    total_valid  <= {total_valid[RESULT_LATENCY-2:0], 1'b0};
    for (int i = RESULT_LATENCY - 1; i > 0; i--) begin
      result_data[i] <= result_data[i-1];
      total_data[i]  <= total_data[i-1];
    end
    if (!rst_n) begin
      load_pointer <= '0;
      walking      <= 1'b0;
      queue.delete();
      result_valid <= '0;
      total_valid  <= '0;
      busy         <= 1'b0;
      for (int i = 0; i < 4; i++) partial[i] <= 32'h0;
    end else begin
      // elements
      if (port_elem_valid) begin
        case (port_elem_data[47:45])
          KIND_X:   queue.push_back({port_elem_data[39:32], port_elem_data[31:0]});
          KIND_NZ:  begin
            if (load_pointer < 10'd512) nonzero[load_pointer[8:0]] <= {port_elem_data[42], port_elem_data[39:32], port_elem_data[31:0]};
            load_pointer <= load_pointer + 10'd1;
          end
          KIND_COL: column[port_elem_data[39:32]] <= port_elem_data[18:0];
          default: ;
        endcase
      end

      // walk
      if (walking) begin
        word = nonzero[walk_address];
        sum[word[39:32]] <= fma(word[31:0], walk_value, sum[word[39:32]]);
        walk_address <= walk_address + 9'd1;
        walk_left    <= walk_left - 10'd1;
        if (walk_left == 10'd1) begin
          walking <= 1'b0;
        end
      end else if (queue.size() != 0) begin
        entry = column[queue[0][39:32]];
        walk_value   <= queue[0][31:0];
        walk_address <= entry[8:0];
        walk_left    <= entry[18:9];
        walking      <= (entry[18:9] != 10'd0);
        elem_credit  <= 1'b1;
        void'(queue.pop_front());
      end

      // beats
      if (port_vec_valid) begin
        a = port_vec_flags[0] ? sum[port_vec_row] : port_vec_a;
        b = port_vec_flags[1] ? sum[port_vec_row] : port_vec_b;
        case (port_vec_op)
          LANE_CLEAR: sum[port_vec_row] <= 32'h0;
          LANE_AXPY, LANE_SCALE: begin
            r = fma(port_vec_scalar, a, (port_vec_op == LANE_SCALE) ? 32'h8000_0000 : b);
            result_valid[0] <= 1'b1;
            result_data[0]  <= r;
          end
          LANE_READQ: begin
            result_valid[0] <= 1'b1;
            result_data[0]  <= sum[port_vec_row];
          end
          LANE_DOT: begin
            r = fma(a, b, partial[port_vec_row[1:0]]);
            if (port_vec_last) begin
              total_valid[0] <= 1'b1;
              total_data[0]  <= add(add(port_vec_row[1:0] == 2'd0 ? r : partial[0], port_vec_row[1:0] == 2'd1 ? r : partial[1]),
                                    add(port_vec_row[1:0] == 2'd2 ? r : partial[2], port_vec_row[1:0] == 2'd3 ? r : partial[3]));
              for (int i = 0; i < 4; i++) partial[i] <= 32'h0;
            end else begin
              partial[port_vec_row[1:0]] <= r;
            end
          end
          LANE_LOAD: load_pointer <= '0;
          default: ;
        endcase
        if (port_vec_flags[2] && (port_vec_flags[0] || port_vec_flags[1]) && port_vec_op != LANE_CLEAR) begin
          sum[port_vec_row] <= 32'h0;
        end
      end

      busy <= port_elem_valid | port_vec_valid | walking | (queue.size() != 0)
            | (|result_valid) | (|total_valid);
    end
  end

  assign res_valid = result_valid[RESULT_LATENCY-1];
  assign res_data  = result_data[RESULT_LATENCY-1];
  assign dot_valid = total_valid[RESULT_LATENCY-1];
  assign dot_data  = total_data[RESULT_LATENCY-1];

endmodule

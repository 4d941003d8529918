// ============================================================================
// sequencer.sv
// Vector passes, sum clear, element reads and bank send
// ============================================================================

module sequencer
  import spmv_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Jobs from the ingress
  input  logic              job_valid,
  input  logic [15:0]       job_tag,
  input  logic [31:0]       job_data,
  output logic              lane_job_busy,
  output logic              bank_job_busy,
  output logic              egress_job_busy,
  output logic              clock_enable,

  // Vector banks
  output logic [2:0]        access_enable,
  output logic [2:0]        access_write,
  output logic [2:0][7:0]   access_address,
  output logic [127:0]      access_write_data,
  input  logic [2:0][127:0] read_data,

  // Lane beats, through broadcast
  output logic [3:0]        beat_valid,
  output logic [2:0]        beat_op,
  output logic [2:0]        beat_flags,
  output logic              beat_last,
  output logic [7:0]        beat_row,
  output logic [1:0]        beat_a_select,
  output logic [1:0]        beat_b_select,
  output logic [31:0]       beat_scalar,
  input  logic [3:0]        res_valid,
  input  logic [127:0]      res_data,

  // DOT totals
  output logic [3:0]        dot_tag,
  input  logic              total_valid,

  // Egress
  output logic              vrd_push_valid,
  output logic [47:0]       vrd_push_data,
  output logic              send_push_valid,
  output logic [127:0]      send_push_word,
  input  logic              send_word_taken
);

  // A DOT stays busy for this many cycles after its local total, so that the
  // chain adder's local_reuse pulse reaches STATUS before a later FENCE
  // samples it.
  localparam logic [1:0] TOTAL_HOLD_CYCLES = 2'd3;

  localparam logic [8:0] LAST_ROW = 9'(LANE_ROWS - 1);
  localparam logic [8:0] ALL_ROWS = 9'(LANE_ROWS);
  localparam logic [1:0] SEND_BUFFER_WORDS = 2'd2;

  typedef enum logic [2:0] {
    LANE_IDLE,
    LANE_ISSUE,
    LANE_DRAIN,
    LANE_TOTAL,
    LANE_HOLD
  } lane_state_t;

  typedef enum logic [1:0] {
    BANK_IDLE,
    BANK_READ,
    BANK_SEND
  } bank_state_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic        job_is_read;
  logic        job_is_command;
  logic [3:0]  job_opcode;
  logic [1:0]  job_read_bank;
  logic [1:0]  job_code_a;
  logic [1:0]  job_code_b;
  logic [1:0]  job_code_destination;
  logic        job_has_b;
  logic        job_is_dot;
  logic        job_is_pass;
  logic        job_is_write_pass;
  logic        start_lane;
  logic        start_read_bank;
  logic        start_send;

  lane_state_t lane_state;
  logic        pass_single;
  logic [3:0]  pass_mask;
  logic [7:0]  pass_single_row;
  logic [2:0]  pass_read_banks;
  logic [2:0]  pass_write_bank;
  logic        pass_shared;
  logic        pass_uses_banks;
  logic        pass_is_dot;
  logic        pass_is_read_sum;
  logic [1:0]  pass_read_lane;
  logic [15:0] pass_tag;
  logic [8:0]  beat_count;
  logic [8:0]  write_count;
  logic        read_phase;
  logic        issue_beat;
  logic        request_beat;
  logic [7:0]  request_row;
  logic        stage_beat;
  logic [7:0]  stage_row;
  logic [1:0]  hold_count;

  logic        result_arrive;
  logic        write_allowed;
  logic        write_now;
  logic        skid_valid;
  logic [127:0] skid_data;

  bank_state_t bank_state;
  logic [1:0]  bank_select;
  logic [1:0]  bank_slot;
  logic [127:0] bank_word;
  logic [15:0] bank_tag;
  logic [2:0]  read_stage;
  logic [1:0]  send_tokens;
  logic [8:0]  send_requested;
  logic [8:0]  send_taken;
  logic        send_request;
  logic [2:0]  send_stage;

  logic [7:0]        read_row;
  logic [7:0]        write_row;
  logic [7:0]        job_word;
  logic [7:0]        send_row;
  logic [2:0]        next_enable;
  logic [2:0]        next_write;
  logic [2:0][7:0]   next_address;

  // ==========================================================================
  // Job decode
  // ==========================================================================
  assign job_is_read          = (job_tag[15:13] == KIND_VRD);
  assign job_is_command       = (job_tag[15:13] == KIND_CMD);
  assign job_opcode           = job_tag[11:8];
  assign job_read_bank        = job_tag[11:10];
  assign job_is_dot           = job_is_command & (job_opcode == OP_DOT);
  assign job_is_write_pass    = job_is_command & ((job_opcode == OP_AXPY) | (job_opcode == OP_SCALE));
  assign job_is_pass          = job_is_dot | job_is_write_pass;
  assign job_has_b            = job_is_dot | (job_is_command & (job_opcode == OP_AXPY));
  assign job_code_a           = job_is_dot ? job_tag[3:2] : job_tag[7:6];
  assign job_code_b           = job_is_dot ? job_tag[1:0] : job_tag[5:4];
  assign job_code_destination = job_tag[3:2];

  assign start_lane      = job_valid
                         & ((job_is_read & (job_read_bank == VEC_Q))
                          | (job_is_command & (job_opcode == OP_CLEAR))
                          | (job_is_command & (job_opcode == OP_LOAD))
                          | job_is_pass);
  assign start_read_bank = job_valid & job_is_read & (job_read_bank != VEC_Q);
  assign start_send      = job_valid & job_is_command & (job_opcode == OP_SEND);

  // ==========================================================================
  // Lane job setup
  // ==========================================================================
  function automatic logic [2:0] bank_bit(input logic [1:0] code);
    logic [2:0] result;
    result = 3'b000;
    if (code != VEC_Q) begin
      result[code] = 1'b1;
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (start_lane) begin
      pass_single      <= job_is_read | (job_opcode == OP_LOAD);
      pass_is_dot      <= job_is_dot;
      pass_is_read_sum <= job_is_read;
      pass_uses_banks  <= job_is_pass;
      pass_read_lane   <= job_tag[1:0];
      pass_single_row  <= job_tag[9:2];
      pass_tag         <= job_tag;
      pass_mask        <= job_is_read ? (4'b0001 << job_tag[1:0]) : 4'b1111;
      pass_read_banks  <= job_is_pass
                        ? (bank_bit(job_code_a) | (job_has_b ? bank_bit(job_code_b) : 3'b000))
                        : 3'b000;
      pass_write_bank  <= job_is_write_pass ? bank_bit(job_code_destination) : 3'b000;
      pass_shared      <= job_is_write_pass
                        & ((job_code_a == job_code_destination)
                         | (job_has_b & (job_code_b == job_code_destination)));
      dot_tag          <= job_tag[7:4];

      beat_scalar      <= job_data;
      beat_a_select    <= job_is_pass ? job_code_a : VEC_Q;
      beat_b_select    <= job_has_b ? job_code_b : VEC_Q;
      beat_flags[0]    <= job_is_pass & (job_code_a == VEC_Q);
      beat_flags[1]    <= job_has_b & (job_code_b == VEC_Q);
      beat_flags[2]    <= (job_is_dot ? job_data[16] : (job_is_write_pass & job_tag[0]))
                        & ((job_is_pass & (job_code_a == VEC_Q)) | (job_has_b & (job_code_b == VEC_Q)));
      if (job_is_read) begin
        beat_op <= LANE_READQ;
      end else begin
        case (job_opcode)
          OP_CLEAR: beat_op <= LANE_CLEAR;
          OP_AXPY:  beat_op <= LANE_AXPY;
          OP_SCALE: beat_op <= LANE_SCALE;
          OP_DOT:   beat_op <= LANE_DOT;
          default:  beat_op <= LANE_LOAD;
        endcase
      end
    end
  end

  // ==========================================================================
  // Lane job state
  // ==========================================================================
  // A pass that reads and writes one bank alternates a read cycle with a
  // write cycle, every other pass issues a beat in every cycle.
  assign issue_beat = (lane_state == LANE_ISSUE) & (~pass_shared | read_phase);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_state <= LANE_IDLE;
      beat_count <= '0;
      read_phase <= 1'b1;
      hold_count <= '0;
    end else begin
      case (lane_state)
        LANE_IDLE: begin
          beat_count <= '0;
          read_phase <= 1'b1;
          if (start_lane) begin
            lane_state <= LANE_ISSUE;
          end
        end
        LANE_ISSUE: begin
          read_phase <= ~read_phase;
          if (issue_beat) begin
            beat_count <= beat_count + 9'd1;
            if (pass_single || beat_count == LAST_ROW) begin
              lane_state <= LANE_DRAIN;
            end
          end
        end
        LANE_DRAIN: begin
          if (pass_is_dot) begin
            lane_state <= LANE_TOTAL;
          end else if (pass_is_read_sum) begin
            if (res_valid[pass_read_lane]) begin
              lane_state <= LANE_IDLE;
            end
          end else if (pass_write_bank != 3'b000) begin
            if (write_count == ALL_ROWS) begin
              lane_state <= LANE_IDLE;
            end
          end else if (!request_beat && !stage_beat) begin
            lane_state <= LANE_IDLE;
          end
        end
        LANE_TOTAL: begin
          hold_count <= TOTAL_HOLD_CYCLES;
          if (total_valid) begin
            lane_state <= LANE_HOLD;
          end
        end
        default: begin
          hold_count <= hold_count - 2'd1;
          if (hold_count == 2'd1) begin
            lane_state <= LANE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Beat pipeline
  // ==========================================================================
  // Bank read data is registered two cycles after the request, so the beat
  // leaves in step with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_beat <= 1'b0;
      stage_beat   <= 1'b0;
      beat_valid   <= '0;
    end else begin
      request_beat <= issue_beat;
      stage_beat   <= request_beat;
      beat_valid   <= stage_beat ? pass_mask : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_beat) begin
      request_row <= pass_single ? pass_single_row : beat_count[7:0];
    end
    if (request_beat) begin
      stage_row <= request_row;
    end
    if (stage_beat) begin
      beat_row  <= stage_row;
      beat_last <= pass_is_dot & (stage_row == LAST_ROW[7:0]);
    end
  end

  // ==========================================================================
  // Pass result writes
  // ==========================================================================
  // Results of a shared-bank pass that arrive in a read cycle wait one cycle
  // in the skid register.
  assign result_arrive = res_valid[0]
                       & (pass_write_bank != 3'b000)
                       & ((lane_state == LANE_ISSUE) | (lane_state == LANE_DRAIN));
  assign write_allowed = ~(pass_shared & issue_beat);
  assign write_now     = (skid_valid | result_arrive) & write_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid & ~write_now) | (result_arrive & ~(write_now & ~skid_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (result_arrive && !(write_now && !skid_valid)) begin
      skid_data <= res_data;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_state == LANE_IDLE) begin
      write_count <= '0;
    end else if (write_now) begin
      write_count <= write_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      access_write_data <= skid_valid ? skid_data : res_data;
    end
  end

  // ==========================================================================
  // Bank job state
  // ==========================================================================
  assign send_request = (bank_state == BANK_SEND)
                      & (send_tokens != 2'd0)
                      & (send_requested != ALL_ROWS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_state <= BANK_IDLE;
      read_stage <= '0;
      send_stage <= '0;
    end else begin
      read_stage <= {read_stage[1:0], start_read_bank};
      send_stage <= {send_stage[1:0], send_request};
      case (bank_state)
        BANK_IDLE: begin
          if (start_read_bank) begin
            bank_state <= BANK_READ;
          end else if (start_send) begin
            bank_state <= BANK_SEND;
          end
        end
        BANK_READ: begin
          if (read_stage[2]) begin
            bank_state <= BANK_IDLE;
          end
        end
        default: begin
          if (send_taken == ALL_ROWS) begin
            bank_state <= BANK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_read_bank) begin
      bank_select <= job_read_bank;
      bank_slot   <= job_tag[1:0];
      bank_tag    <= job_tag;
    end else if (start_send) begin
      bank_select <= job_tag[3:2];
    end
  end

  always_ff @(posedge clk) begin
    if (bank_state == BANK_IDLE) begin
      send_tokens    <= SEND_BUFFER_WORDS;
      send_requested <= '0;
      send_taken     <= '0;
    end else begin
      send_tokens <= send_tokens - {1'b0, send_request} + {1'b0, send_word_taken};
      if (send_request) begin
        send_requested <= send_requested + 9'd1;
      end
      if (send_word_taken) begin
        send_taken <= send_taken + 9'd1;
      end
    end
  end

  assign bank_word       = read_data[bank_select];
  assign send_push_valid = send_stage[2];
  assign send_push_word  = bank_word;

  // ==========================================================================
  // Element read results
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_push_valid <= 1'b0;
    end else begin
      vrd_push_valid <= read_stage[2]
                      | ((lane_state == LANE_DRAIN) & pass_is_read_sum & res_valid[pass_read_lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage[2]) begin
      vrd_push_data <= {bank_tag, bank_word[32*bank_slot +: 32]};
    end else if (pass_is_read_sum && res_valid[pass_read_lane]) begin
      vrd_push_data <= {pass_tag, res_data[32*pass_read_lane +: 32]};
    end
  end

  // ==========================================================================
  // Bank requests
  // ==========================================================================
  // Lane passes and bank jobs never hold the banks at the same time, so
  // their requests are merged bank by bank.
  assign read_row  = beat_count[7:0];
  assign write_row = write_count[7:0];
  assign job_word  = job_tag[9:2];
  assign send_row  = send_requested[7:0];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      next_enable[b]  = 1'b0;
      next_write[b]   = 1'b0;
      next_address[b] = read_row;
      if (issue_beat && pass_read_banks[b]) begin
        next_enable[b] = 1'b1;
      end
      if (write_now && pass_write_bank[b]) begin
        next_enable[b]  = 1'b1;
        next_write[b]   = 1'b1;
        next_address[b] = write_row;
      end
      if (start_read_bank && job_read_bank == 2'(b)) begin
        next_enable[b]  = 1'b1;
        next_address[b] = job_word;
      end
      if (send_request && bank_select == 2'(b)) begin
        next_enable[b]  = 1'b1;
        next_address[b] = send_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_enable <= '0;
      access_write  <= '0;
    end else begin
      access_enable <= next_enable;
      access_write  <= next_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (next_enable[b]) begin
        access_address[b] <= next_address[b];
      end
    end
  end

  // ==========================================================================
  // Busy flags and clock enable
  // ==========================================================================
  assign lane_job_busy   = (lane_state != LANE_IDLE) | (|beat_valid);
  assign bank_job_busy   = ((lane_state != LANE_IDLE) & pass_uses_banks)
                         | (bank_state != BANK_IDLE)
                         | (|access_enable);
  assign egress_job_busy = (bank_state != BANK_IDLE)
                         | ((lane_state != LANE_IDLE) & pass_is_read_sum)
                         | vrd_push_valid;

  assign clock_enable = ~rst_n
                      | job_valid
                      | (lane_state != LANE_IDLE)
                      | (bank_state != BANK_IDLE)
                      | (|beat_valid)
                      | (|access_enable)
                      | vrd_push_valid
                      | skid_valid;

endmodule

// ============================================================================
// egress.sv
// Element out port, credits and response order
// ============================================================================

module egress
  import spmv_pkg::*;
(
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,

  // Router port
  output logic         elem_out_valid,
  output logic [47:0]  elem_out_data,
  input  logic         elem_out_credit,

  // Element read results
  input  logic         vrd_push_valid,
  input  logic [47:0]  vrd_push_data,
  output logic         vrd_queue_full,

  // Bank send
  input  logic         send_push_valid,
  input  logic [127:0] send_push_word,
  output logic         send_word_taken,

  // FENCE responses
  input  logic         fence_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  fence_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]   fence_status,
  output logic [3:0]   fence_owed,

  input  logic         egress_job_busy,
  output logic         clock_enable
);

  localparam int READ_DEPTH  = 4;
  localparam int FENCE_DEPTH = 16;

  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic               credit_seen;
  logic [3:0]         credits;

  logic [47:0]        read_entry [READ_DEPTH];
  logic [1:0]         read_write_pointer;
  logic [1:0]         read_read_pointer;
  logic [2:0]         read_count;

  logic [127:0]       send_entry [2];
  logic               send_write_pointer;
  logic               send_read_pointer;
  logic [1:0]         send_count;
  logic [7:0]         send_word_number;
  logic [1:0]         send_slot;
  logic [127:0]       send_head;
  logic [31:0]        send_value;

  // FENCE kind and opcode are fixed, so only tag[12], tag[7:0] and the
  // status are kept.
  logic [13:0]        fence_entry [FENCE_DEPTH];
  logic [3:0]         fence_write_pointer;
  logic [3:0]         fence_read_pointer;
  logic [13:0]        fence_head;
  logic [15:0]        fence_response_tag;
  logic [4:0]         fence_response_status;

  logic               pick_read;
  logic               pick_send;
  logic               pick_fence;
  logic               send_now;
  logic [47:0]        out_word;

  // ==========================================================================
  // Credit port register (ungated)
  // ==========================================================================
  always_ff @(posedge clk) begin
    credit_seen <= rst_n & elem_out_credit;
  end

  // ==========================================================================
  // Read result queue
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (vrd_push_valid) begin
      read_entry[read_write_pointer] <= vrd_push_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_write_pointer <= '0;
      read_read_pointer  <= '0;
      read_count         <= '0;
    end else begin
      if (vrd_push_valid) begin
        read_write_pointer <= read_write_pointer + 2'd1;
      end
      if (send_now && pick_read) begin
        read_read_pointer <= read_read_pointer + 2'd1;
      end
      read_count <= read_count + {2'b0, vrd_push_valid} - {2'b0, send_now & pick_read};
    end
  end

  assign vrd_queue_full = (read_count == 3'(READ_DEPTH));

  // ==========================================================================
  // Send buffer
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (send_push_valid) begin
      send_entry[send_write_pointer] <= send_push_word;
    end
  end

  assign send_word_taken = send_now & pick_send & (send_slot == 2'd3);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      send_write_pointer <= 1'b0;
      send_read_pointer  <= 1'b0;
      send_count         <= '0;
      send_slot          <= '0;
      send_word_number   <= '0;
    end else begin
      if (send_push_valid) begin
        send_write_pointer <= ~send_write_pointer;
      end
      if (send_now && pick_send) begin
        send_slot <= send_slot + 2'd1;
      end
      if (send_word_taken) begin
        send_read_pointer <= ~send_read_pointer;
        send_word_number  <= send_word_number + 8'd1;
      end
      send_count <= send_count + {1'b0, send_push_valid} - {1'b0, send_word_taken};
    end
  end

  assign send_head  = send_entry[send_read_pointer];
  assign send_value = send_head[32*send_slot +: 32];

  // ==========================================================================
  // Owed FENCE responses
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (fence_valid) begin
      fence_entry[fence_write_pointer] <= {fence_tag[12], fence_tag[7:0], fence_status};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fence_write_pointer <= '0;
      fence_read_pointer  <= '0;
      fence_owed          <= '0;
    end else begin
      if (fence_valid) begin
        fence_write_pointer <= fence_write_pointer + 4'd1;
      end
      if (send_now && pick_fence) begin
        fence_read_pointer <= fence_read_pointer + 4'd1;
      end
      fence_owed <= fence_owed + {3'b0, fence_valid} - {3'b0, send_now & pick_fence};
    end
  end

  assign fence_head            = fence_entry[fence_read_pointer];
  assign fence_response_tag    = {KIND_CMD, fence_head[13], OP_FENCE, fence_head[12:5]};
  assign fence_response_status = fence_head[4:0];

  // ==========================================================================
  // Send order
  // ==========================================================================
  // No read or send starts while a FENCE response is owed, so anything in
  // the read queue or the send buffer is older than every owed response.
  // A response also waits while a read or send is still on its way here.
  assign pick_read  = (read_count != 3'd0);
  assign pick_send  = ~pick_read & (send_count != 2'd0);
  assign pick_fence = ~pick_read
                    & (send_count == 2'd0)
                    & ~egress_job_busy
                    & (fence_owed != 4'd0);
  assign send_now   = (credits != 4'd0) & (pick_read | pick_send | pick_fence);

  always_comb begin
    if (pick_read) begin
      out_word = read_entry[read_read_pointer];
    end else if (pick_send) begin
      out_word = {KIND_X, 3'b000, send_word_number, send_slot, send_value};
    end else begin
      out_word = {fence_response_tag, 27'b0, fence_response_status};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + {3'b0, credit_seen} - {3'b0, send_now};
    end
  end

  // ==========================================================================
  // Element out port registers (ungated)
  // ==========================================================================
  always_ff @(posedge clk) begin
    elem_out_valid <= rst_n & send_now;
  end

  always_ff @(posedge clk) begin
    if (send_now) begin
      elem_out_data <= out_word;
    end
  end

  // ==========================================================================
  // Clock enable
  // ==========================================================================
  assign clock_enable = ~rst_n
                      | credit_seen
                      | vrd_push_valid
                      | send_push_valid
                      | fence_valid
                      | (read_count != 3'd0)
                      | (send_count != 2'd0)
                      | (fence_owed != 4'd0);

endmodule

// ============================================================================
// ring_node.sv
// Ring frame handling and register file
// ============================================================================

module ring_node
  import spmv_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       scan_en,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_chain_head,
  output logic       ring_control_write,
  output logic       ring_clear_write,
  output logic [4:0] ring_clear_mask,
  input  logic [4:0] ring_status,
  input  logic       ring_wake
);

  localparam logic [1:0] OP_WRITE     = 2'd0;
  localparam logic [1:0] OP_READ      = 2'd1;
  localparam logic [1:0] OP_RESPONSE  = 2'd2;
  localparam logic [1:0] OP_BROADCAST = 2'd3;

  logic        gated_clk;
  logic        gate_enable;

  logic        byte_valid;
  logic [7:0]  byte_data;

  logic [1:0]  byte_count;
  logic [7:0]  hop_low;
  logic [7:0]  hop_high_op;
  logic [7:0]  address;

  logic        frame_done;
  logic [13:0] hop;
  logic [1:0]  op;
  logic        addressed;
  logic        write_apply;
  logic        control_hit;
  logic        clear_hit;
  logic        head_after;
  logic [7:0]  read_value;
  logic [31:0] out_frame;

  logic [1:0]  send_left;
  logic [23:0] send_shift;
  logic        send_valid;
  logic [7:0]  send_data;

  // ==========================================================================
  // Ring in port registers (ungated)
  // ==========================================================================
  always_ff @(posedge ring_clk) begin
    byte_valid <= ring_rst_n & ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      byte_data <= ring_in_data;
    end
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  assign gate_enable = byte_valid
                     | (byte_count != 2'd0)
                     | (send_left != 2'd0)
                     | ring_control_write
                     | ring_clear_write
                     | ring_wake
                     | ~ring_rst_n;

  clock_gate u_clock_gate (
    .clk         (ring_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Frame assembly
  // ==========================================================================
  // An idle cycle ends a frame, so the bytes of a frame cut by a reset are
  // dropped and the next frame is taken from its first byte.
  always_ff @(posedge gated_clk) begin
    if (!ring_rst_n) begin
      byte_count <= 2'd0;
    end else if (byte_valid) begin
      byte_count <= byte_count + 2'd1;
    end else begin
      byte_count <= 2'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (byte_valid) begin
      case (byte_count)
        2'd0:    hop_low     <= byte_data;
        2'd1:    hop_high_op <= byte_data;
        2'd2:    address     <= byte_data;
        default: ;
      endcase
    end
  end

  assign frame_done = byte_valid & (byte_count == 2'd3);
  assign hop        = {hop_high_op[5:0], hop_low};
  assign op         = hop_high_op[7:6];

  // ==========================================================================
  // Register access
  // ==========================================================================
  assign addressed   = (op == OP_WRITE || op == OP_READ) && (hop == 14'd0);
  assign write_apply = (op == OP_WRITE && hop == 14'd0) || op == OP_BROADCAST;
  assign control_hit = frame_done & write_apply & (address == RING_ADDR_CONTROL);
  assign clear_hit   = frame_done & write_apply & (address == RING_ADDR_CLEAR);
  assign head_after  = control_hit ? byte_data[0] : ring_chain_head;

  always_comb begin
    case (address)
      RING_ADDR_ID:      read_value = RING_ID_VALUE;
      RING_ADDR_CONTROL: read_value = {7'd0, head_after};
      RING_ADDR_STATUS:  read_value = {3'd0, ring_status};
      default:           read_value = 8'd0;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!ring_rst_n) begin
      ring_chain_head <= 1'b0;
    end else if (control_hit) begin
      ring_chain_head <= byte_data[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!ring_rst_n) begin
      ring_control_write <= 1'b0;
      ring_clear_write   <= 1'b0;
    end else begin
      ring_control_write <= control_hit;
      ring_clear_write   <= clear_hit;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear_hit) begin
      ring_clear_mask <= byte_data[4:0];
    end
  end

  // ==========================================================================
  // Outgoing frame
  // ==========================================================================
  always_comb begin
    if (addressed) begin
      out_frame = {read_value, address, OP_RESPONSE, 6'd0, 8'd0};
    end else if (op == OP_RESPONSE || op == OP_BROADCAST) begin
      out_frame = {byte_data, address, hop_high_op, hop_low};
    end else begin
      out_frame = {byte_data, address, op, hop - 14'd1};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!ring_rst_n) begin
      send_left <= 2'd0;
    end else if (frame_done) begin
      send_left <= 2'd3;
    end else if (send_left != 2'd0) begin
      send_left <= send_left - 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (frame_done) begin
      send_shift <= out_frame[31:8];
    end else if (send_left != 2'd0) begin
      send_shift <= {8'd0, send_shift[23:8]};
    end
  end

  assign send_valid = frame_done | (send_left != 2'd0);
  assign send_data  = frame_done ? out_frame[7:0] : send_shift[7:0];

  // ==========================================================================
  // Ring out port registers (ungated)
  // ==========================================================================
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_rst_n & send_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (send_valid) begin
      ring_out_data <= send_data;
    end
  end

endmodule

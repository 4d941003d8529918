// ============================================================================
// ring_agent.sv
// Ring frame driver and monitor on ring_clk
// ============================================================================

`timescale 1ns/1ps

module ring_agent (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  output logic        ring_in_valid,
  output logic [7:0]  ring_in_data,
  input  logic        ring_out_valid,
  input  logic [7:0]  ring_out_data,

  input  logic [31:0] request_frame,
  input  int          request_bytes,
  input  int          request_gap,
  input  int          request_count,
  output int          served_count,

  output logic        frame_valid,
  output logic [31:0] frame_data,
  output int          errors
);

  logic [31:0] sending;
  int          sent_bytes;
  int          send_bytes;
  int          gap_left;
  logic        busy;

  logic [31:0] receiving;
  int          received_bytes;
  logic        reset_in_frame;
  int          reset_edges;
  logic        reset_acted;

  initial begin
    ring_in_valid  = 1'b0;
    ring_in_data   = '0;
    served_count   = 0;
    frame_valid    = 1'b0;
    frame_data     = '0;
    errors         = 0;
    busy           = 1'b0;
    sent_bytes     = 0;
    send_bytes     = 0;
    gap_left       = 0;
    sending        = '0;
    receiving      = '0;
    received_bytes = 0;
    reset_in_frame = 1'b0;
    reset_edges    = 0;
    reset_acted    = 1'b0;
  end

  // ==========================================================================
  // Driver
  // ==========================================================================
  always @(posedge ring_clk) begin
    ring_in_valid <= 1'b0;
    if (!busy && request_count != served_count) begin
      busy       = 1'b1;
      sending    = request_frame;
      send_bytes = request_bytes;
      sent_bytes = 0;
      gap_left   = 0;
    end
    if (busy) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        ring_in_valid <= 1'b1;
        ring_in_data  <= sending[8 * sent_bytes +: 8];
        sent_bytes++;
        gap_left = request_gap;
        if (sent_bytes == send_bytes) begin
          busy = 1'b0;
          served_count++;
        end
      end
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================
  // Forwarded frames leave as four consecutive bytes, so a gap inside one is an error unless
  // a ring reset cut the frame. Nothing is read before the first ring reset has acted.
  always @(posedge ring_clk) begin
    frame_valid <= 1'b0;
    reset_edges = ring_rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 3)
      reset_acted = 1'b1;
    if (!ring_rst_n && received_bytes > 0)
      reset_in_frame = 1'b1;
    if (!reset_acted) begin
      received_bytes = 0;
    end else if (ring_out_valid) begin
      receiving[8 * received_bytes +: 8] = ring_out_data;
      received_bytes++;
      if (received_bytes == 4) begin
        frame_valid    <= 1'b1;
        frame_data     <= receiving;
        received_bytes = 0;
        reset_in_frame = 1'b0;
      end
    end else if (received_bytes > 0) begin
      if (!reset_in_frame) begin
        $display("ERROR %0.3f ns ring: ring_out_valid fell after %0d bytes of a frame (0x%0h)", $realtime, received_bytes, receiving);
        errors++;
      end
      received_bytes = 0;
      reset_in_frame = 1'b0;
    end
  end

endmodule

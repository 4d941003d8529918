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
  input  int          request_edge,
  input  int          request_count,
  output int          served_count,
  output int          ring_edges,

  output logic        frame_valid,
  output logic [31:0] frame_data,
  output int          errors
);

  logic [31:0] sending;
  int          sent_bytes;
  int          send_bytes;
  int          gap_left;
  int          idle_left;
  logic        busy;
  logic        whole;
  int          whole_end;

  logic [31:0] receiving;
  int          received_bytes;
  logic        reset_in_frame;
  int          reset_edges;
  logic        reset_acted;
  int          watch_edges;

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
    idle_left      = 0;
    whole          = 1'b0;
    whole_end      = -100;
    ring_edges     = 0;
    watch_edges    = 0;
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
  // Every frame is followed by at least one idle cycle, since an idle cycle
  // is what ends a frame at the tile. A request with an edge waits for that
  // edge, and one that comes too late for it is an error.
  always @(posedge ring_clk) begin
    ring_edges++;
    ring_in_valid <= 1'b0;
    if (!busy && idle_left > 0) begin
      idle_left--;
    end else if (!busy && request_count != served_count && ring_edges >= request_edge) begin
      if (request_edge > 0 && ring_edges != request_edge) begin
        $display("ERROR %0.3f ns ring: frame 0x%08h due at ring edge %0d starts at edge %0d", $realtime,
                 request_frame, request_edge, ring_edges);
        errors++;
      end
      busy       = 1'b1;
      sending    = request_frame;
      send_bytes = request_bytes;
      sent_bytes = 0;
      gap_left   = 0;
      whole      = request_bytes == 4 && request_gap == 0 && request_edge == 0;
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
          busy      = 1'b0;
          idle_left = 1;
          served_count++;
          if (whole)
            whole_end = ring_edges;
        end
      end
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================
  // Forwarded frames leave as four consecutive bytes, so a gap inside one is an error unless
  // a ring reset cut the frame. Nothing is read before the first ring reset has acted. The last
  // byte of a whole frame driven at edge N is at ring_in in the cycle up to edge N + 1, so its
  // answer starts at ring_out in the cycle up to edge N + 3.
  always @(posedge ring_clk) begin
    frame_valid <= 1'b0;
    watch_edges++;
    reset_edges = ring_rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 3)
      reset_acted = 1'b1;
    if (!ring_rst_n && received_bytes > 0)
      reset_in_frame = 1'b1;
    if (!reset_acted) begin
      received_bytes = 0;
    end else if (ring_out_valid) begin
      if (received_bytes == 0 && ring_rst_n && watch_edges != whole_end + 3) begin
        $display("ERROR %0.3f ns ring: ring_out frame starts %0d ring cycles after the last whole frame at ring_in, expected 2",
                 $realtime, watch_edges - whole_end - 1);
        errors++;
      end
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

// ============================================================================
// config_sync.sv
// Ring and core register crossing
// ============================================================================

module config_sync (
  input  logic       clk,
  input  logic       rst_n,
  output logic       chain_head,
  input  logic [4:0] status,
  output logic [4:0] status_clear,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_chain_head,
  input  logic       ring_control_write,
  input  logic       ring_clear_write,
  input  logic [4:0] ring_clear_mask,
  output logic [4:0] ring_status,
  output logic       ring_wake
);

  // Ring side
  logic       core_running;
  logic       ack_seen;
  logic       resync_seen;
  logic       core_lost;
  logic       request;
  logic [6:0] transfer;
  logic       control_pending;
  logic [4:0] clear_pending;
  logic       resync_ack;
  logic       channel_free;
  logic       start;

  // Core side
  logic       ring_running;
  logic       request_seen;
  logic       resync_ack_seen;
  logic       ack;
  logic       core_resync;
  logic       apply;

  // ==========================================================================
  // Ring side synchronizers
  // ==========================================================================
  bit_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_running)
  );

  bit_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  bit_sync u_resync_sync (
    .clk (ring_clk),
    .d   (core_resync),
    .q   (resync_seen)
  );

  for (genvar k = 0; k < 5; k++) begin : g_status_sync
    bit_sync u_status_sync (
      .clk (ring_clk),
      .d   (status[k]),
      .q   (ring_status[k])
    );
  end

  // ==========================================================================
  // Ring side sender
  // ==========================================================================
  // A core reset, seen as the reset level or as core_resync, cancels the
  // transfer in flight and marks CONTROL for sending again.
  assign core_lost    = resync_seen | ~core_running;
  assign channel_free = ~request & ~ack_seen & ~resync_ack;
  assign start        = channel_free
                      & ~core_lost
                      & (control_pending | (|clear_pending));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (core_lost) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (ack_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      transfer <= {control_pending, ring_chain_head, clear_pending};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || core_lost) begin
      control_pending <= 1'b1;
    end else begin
      control_pending <= ring_control_write | (control_pending & ~start);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || core_lost) begin
      clear_pending <= '0;
    end else begin
      clear_pending <= (ring_clear_write ? ring_clear_mask : 5'd0)
                     | (start ? 5'd0 : clear_pending);
    end
  end

  // The acknowledge rises only after the request is low for a ring cycle, so
  // the core never meets a stale request once its core_resync has fallen.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      resync_ack <= 1'b0;
    end else begin
      resync_ack <= resync_seen & ~request;
    end
  end

  assign ring_wake = resync_seen
                   | resync_ack
                   | request
                   | ack_seen
                   | control_pending
                   | (|clear_pending);

  // ==========================================================================
  // Core side synchronizers
  // ==========================================================================
  bit_sync u_ring_reset_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_running)
  );

  bit_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  bit_sync u_resync_ack_sync (
    .clk (clk),
    .d   (resync_ack),
    .q   (resync_ack_seen)
  );

  // ==========================================================================
  // Core side receiver
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_resync <= 1'b1;
    end else if (resync_ack_seen) begin
      core_resync <= 1'b0;
    end
  end

  assign apply = request_seen & ~ack & ring_running & ~core_resync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (apply) begin
      ack <= 1'b1;
    end else if (!request_seen || !ring_running) begin
      ack <= 1'b0;
    end
  end

  // The transfer bits are stable while the request is high, so they are
  // sampled here only after the synchronized request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_head <= 1'b0;
    end else if (apply && transfer[6]) begin
      chain_head <= transfer[5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_clear <= '0;
    end else begin
      status_clear <= apply ? transfer[4:0] : 5'd0;
    end
  end

endmodule

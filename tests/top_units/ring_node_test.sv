// ============================================================================
// ring_node_test.sv
// Unit bench for the ring node frames and registers
// ============================================================================

`timescale 1ps/1ps

module ring_node_test;
  import spmv_pkg::*;

  localparam int FORWARD_LATENCY = 2;

  localparam logic [1:0] WRITE     = 2'd0;
  localparam logic [1:0] READ      = 2'd1;
  localparam logic [1:0] RESPONSE  = 2'd2;
  localparam logic [1:0] BROADCAST = 2'd3;

  logic       ring_clk = 1'b0;
  logic       ring_rst_n;
  logic       scan_en = 1'b0;
  logic       ring_in_valid;
  logic [7:0] ring_in_data;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;
  logic       ring_chain_head;
  logic       ring_control_write;
  logic       ring_clear_write;
  logic [4:0] ring_clear_mask;
  logic [4:0] ring_status;
  logic       ring_wake;

  int errors = 0;
  int cycle = 0;
  int last_in_cycle;
  int byte_index = 0;
  int gap_errors = 0;
  logic [31:0] assembling;
  int first_byte_cycle;
  int previous_out_cycle = 0;
  logic [31:0] frames [$];
  int frame_latency [$];
  int control_writes = 0;
  int clear_writes = 0;
  logic [4:0] last_clear_mask;

  always #2500 ring_clk = ~ring_clk;

  ring_node dut (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_chain_head    (ring_chain_head),
    .ring_control_write (ring_control_write),
    .ring_clear_write   (ring_clear_write),
    .ring_clear_mask    (ring_clear_mask),
    .ring_status        (ring_status),
    .ring_wake          (ring_wake)
  );

  // ==========================================================================
  // Ring out framing
  // ==========================================================================
  always @(posedge ring_clk) begin
    cycle++;
    if (ring_in_valid) begin
      last_in_cycle = cycle;
    end
    if (ring_out_valid) begin
      if (byte_index == 0) begin
        first_byte_cycle = cycle;
      end else if (cycle != previous_out_cycle + 1) begin
        gap_errors++;
      end
      previous_out_cycle = cycle;
      assembling[8*byte_index +: 8] = ring_out_data;
      byte_index = (byte_index + 1) % 4;
      if (byte_index == 0) begin
        frames.push_back(assembling);
        frame_latency.push_back(first_byte_cycle - last_in_cycle);
      end
    end
    if (ring_control_write) begin
      control_writes++;
    end
    if (ring_clear_write) begin
      clear_writes++;
      last_clear_mask = ring_clear_mask;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Inputs change 100 ps after the rising edge, as they would from a flop, so
  // the bench never races the gated clock.
  task automatic tick();
    @(posedge ring_clk);
    #100;
  endtask

  function automatic logic [31:0] frame(input logic [1:0] op, input logic [13:0] hop,
                                        input logic [7:0] address, input logic [7:0] data);
    return {data, address, op, hop};
  endfunction

  task automatic send(input logic [31:0] value, input int gap);
    for (int i = 0; i < 4; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = value[8*i +: 8];
      tick();
      ring_in_valid = 1'b0;
      repeat (gap) tick();
    end
    repeat (FORWARD_LATENCY + 4) tick();
  endtask

  task automatic expect_frame(input string name, input logic [31:0] value);
    if (frames.size() == 0) begin
      $display("ERROR %s: no frame on ring_out", name);
      errors++;
    end else begin
      logic [31:0] seen;
      int latency;
      seen    = frames.pop_front();
      latency = frame_latency.pop_front();
      if (seen !== value) begin
        $display("ERROR %s: frame %08h, expected %08h", name, seen, value);
        errors++;
      end
      if (latency != FORWARD_LATENCY) begin
        $display("ERROR %s: first byte %0d cycles after the last, expected %0d",
                 name, latency, FORWARD_LATENCY);
        errors++;
      end
    end
    if (frames.size() != 0) begin
      $display("ERROR %s: %0d extra frames", name, frames.size());
      errors++;
      frames.delete();
      frame_latency.delete();
    end
  endtask

  task automatic expect_value(input string name, input int seen, input int value);
    if (seen != value) begin
      $display("ERROR %s: %0d, expected %0d", name, seen, value);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    ring_status   = 5'h00;
    ring_wake     = 1'b0;
    repeat (4) tick();
    ring_rst_n = 1'b1;
    repeat (2) tick();
    if (dut.gate_enable !== 1'b0) begin
      $display("ERROR: clock gate open while idle");
      errors++;
    end

    // Write and read CONTROL
    send(frame(WRITE, 14'd0, RING_ADDR_CONTROL, 8'h01), 0);
    expect_frame("write control", frame(RESPONSE, 14'd0, RING_ADDR_CONTROL, 8'h01));
    expect_value("chain head", ring_chain_head, 1);
    expect_value("control writes", control_writes, 1);
    send(frame(READ, 14'd0, RING_ADDR_CONTROL, 8'h00), 0);
    expect_frame("read control", frame(RESPONSE, 14'd0, RING_ADDR_CONTROL, 8'h01));
    send(frame(WRITE, 14'd0, RING_ADDR_CONTROL, 8'hFE), 2);
    expect_frame("write control 0xFE", frame(RESPONSE, 14'd0, RING_ADDR_CONTROL, 8'h00));
    expect_value("chain head", ring_chain_head, 0);
    expect_value("control writes", control_writes, 2);

    // ID, STATUS, STATUS_CLEAR, unused address
    send(frame(READ, 14'd0, RING_ADDR_ID, 8'h00), 0);
    expect_frame("read id", frame(RESPONSE, 14'd0, RING_ADDR_ID, RING_ID_VALUE));
    send(frame(WRITE, 14'd0, RING_ADDR_ID, 8'h00), 0);
    expect_frame("write id", frame(RESPONSE, 14'd0, RING_ADDR_ID, RING_ID_VALUE));
    ring_status = 5'h15;
    send(frame(READ, 14'd0, RING_ADDR_STATUS, 8'h00), 1);
    expect_frame("read status", frame(RESPONSE, 14'd0, RING_ADDR_STATUS, 8'h15));
    send(frame(WRITE, 14'd0, RING_ADDR_CLEAR, 8'hEA), 0);
    expect_frame("write clear", frame(RESPONSE, 14'd0, RING_ADDR_CLEAR, 8'h00));
    expect_value("clear writes", clear_writes, 1);
    expect_value("clear mask", last_clear_mask, 5'h0A);
    send(frame(READ, 14'd0, RING_ADDR_CLEAR, 8'h00), 0);
    expect_frame("read clear", frame(RESPONSE, 14'd0, RING_ADDR_CLEAR, 8'h00));
    send(frame(WRITE, 14'd0, 8'h47, 8'hFF), 0);
    expect_frame("write unused", frame(RESPONSE, 14'd0, 8'h47, 8'h00));
    expect_value("control writes", control_writes, 2);
    expect_value("clear writes", clear_writes, 1);

    // Forwarding with hop decrement
    send(frame(WRITE, 14'd5, RING_ADDR_CONTROL, 8'h01), 0);
    expect_frame("forward write", frame(WRITE, 14'd4, RING_ADDR_CONTROL, 8'h01));
    expect_value("chain head after forward", ring_chain_head, 0);
    send(frame(READ, 14'h1234, RING_ADDR_ID, 8'h5A), 3);
    expect_frame("forward read", frame(READ, 14'h1233, RING_ADDR_ID, 8'h5A));
    send(frame(WRITE, 14'h0100, RING_ADDR_CLEAR, 8'h1F), 0);
    expect_frame("forward borrow", frame(WRITE, 14'h00FF, RING_ADDR_CLEAR, 8'h1F));
    expect_value("clear writes", clear_writes, 1);

    // Broadcast and response pass through
    send(frame(BROADCAST, 14'd7, RING_ADDR_CONTROL, 8'h01), 0);
    expect_frame("broadcast", frame(BROADCAST, 14'd7, RING_ADDR_CONTROL, 8'h01));
    expect_value("chain head after broadcast", ring_chain_head, 1);
    expect_value("control writes", control_writes, 3);
    send(frame(RESPONSE, 14'd3, RING_ADDR_STATUS, 8'h9C), 0);
    expect_frame("response", frame(RESPONSE, 14'd3, RING_ADDR_STATUS, 8'h9C));
    send(frame(RESPONSE, 14'd0, RING_ADDR_CONTROL, 8'h00), 0);
    expect_frame("response hop 0", frame(RESPONSE, 14'd0, RING_ADDR_CONTROL, 8'h00));
    expect_value("chain head after response", ring_chain_head, 1);

    // Frames exactly 4 cycles apart
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 4; k++) begin
        ring_in_valid = 1'b1;
        ring_in_data  = frame(READ, 14'(i + 1), 8'(i), 8'(k))[8*k +: 8];
        tick();
      end
    end
    ring_in_valid = 1'b0;
    repeat (FORWARD_LATENCY + 4) tick();
    if (frames.size() != 3 || frames[0] !== frame(READ, 14'd0, 8'd0, 8'd3)
        || frames[2] !== frame(READ, 14'd2, 8'd2, 8'd3) || gap_errors != 0) begin
      $display("ERROR back to back: %0d frames, gaps %0d", frames.size(), gap_errors);
      errors++;
    end
    frames.delete();
    frame_latency.delete();

    // Ring reset in mid-frame, then a frame in the first cycle after it
    ring_in_valid = 1'b1;
    ring_in_data  = 8'h00;
    repeat (2) tick();
    ring_in_valid = 1'b0;
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b1;
    repeat (4) tick();
    ring_rst_n = 1'b1;
    send(frame(READ, 14'd0, RING_ADDR_CONTROL, 8'h00), 0);
    expect_frame("after ring reset", frame(RESPONSE, 14'd0, RING_ADDR_CONTROL, 8'h00));
    expect_value("chain head after reset", ring_chain_head, 0);

    // Reset during an outgoing frame: nothing valid while in reset
    ring_in_valid = 1'b1;
    for (int k = 0; k < 4; k++) begin
      ring_in_data = frame(READ, 14'd9, 8'd0, 8'd0)[8*k +: 8];
      tick();
    end
    ring_in_valid = 1'b0;
    tick();
    ring_rst_n = 1'b0;
    repeat (6) tick();
    ring_rst_n = 1'b1;
    repeat (4) tick();
    if (frames.size() != 0 || byte_index == 0) begin
      $display("ERROR reset in frame: output should stop mid-frame");
      errors++;
    end
    byte_index = 0;
    frames.delete();
    frame_latency.delete();

    // Clock gate closed when quiet, opened by ring_wake
    if (dut.gate_enable !== 1'b0) begin
      $display("ERROR: clock gate open while idle");
      errors++;
    end
    ring_wake = 1'b1;
    #1;
    if (dut.gate_enable !== 1'b1) begin
      $display("ERROR: ring_wake does not open the clock gate");
      errors++;
    end
    ring_wake = 1'b0;

    $display("ring forwarding latency %0d cycles to the first byte", FORWARD_LATENCY);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

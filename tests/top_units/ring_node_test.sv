// ============================================================================
// ring_node_test.sv
// Unit bench for the ring node frames and registers
// ============================================================================

`timescale 1ps/1ps

// ============================================================================
// Frame monitor on one ring output
// ============================================================================
module ring_frame_monitor (
  input logic       ring_clk,
  input logic       in_valid,
  input logic       out_valid,
  input logic [7:0] out_data
);

  int          cycle = 0;
  logic        in_valid_seen = 1'b0;
  int          in_end = -100;
  int          byte_index = 0;
  int          first_cycle = 0;
  int          frame_end = -100;
  int          spacing_errors = 0;
  logic [31:0] assembling = '0;
  logic [31:0] frames [$];
  int          latency [$];
  int          cut_bytes [$];

  // in_end is the last cycle of the latest run of valid input bytes, so the
  // latency of an output frame is counted from the end of its input frame
  always @(posedge ring_clk) begin
    cycle++;
    if (in_valid_seen && !in_valid) begin
      in_end = cycle - 1;
    end
    in_valid_seen = in_valid;

    if (out_valid) begin
      if (byte_index == 0) begin
        first_cycle = cycle;
        if (cycle == frame_end + 1) begin
          spacing_errors++;
        end
      end
      assembling[8*byte_index +: 8] = out_data;
      byte_index++;
      if (byte_index == 4) begin
        frames.push_back(assembling);
        latency.push_back(first_cycle - in_end);
        frame_end  = cycle;
        byte_index = 0;
      end
    end else if (byte_index != 0) begin
      cut_bytes.push_back(byte_index);
      byte_index = 0;
    end
  end

endmodule

// ============================================================================
// Bench
// ============================================================================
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

  // Tiles A and B in series
  logic       a_rst_n;
  logic       b_rst_n;
  logic       a_in_valid;
  logic [7:0] a_in_data;
  logic       link_valid;
  logic [7:0] link_data;
  logic       b_out_valid;
  logic [7:0] b_out_data;
  logic       a_chain_head;
  logic       b_chain_head;
  logic       b_control_write;

  int errors = 0;
  int control_writes = 0;
  int clear_writes = 0;
  int b_control_writes = 0;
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

  ring_node node_a (
    .ring_clk           (ring_clk),
    .ring_rst_n         (a_rst_n),
    .scan_en            (scan_en),
    .ring_in_valid      (a_in_valid),
    .ring_in_data       (a_in_data),
    .ring_out_valid     (link_valid),
    .ring_out_data      (link_data),
    .ring_chain_head    (a_chain_head),
    .ring_control_write (),
    .ring_clear_write   (),
    .ring_clear_mask    (),
    .ring_status        (5'h00),
    .ring_wake          (1'b0)
  );

  ring_node node_b (
    .ring_clk           (ring_clk),
    .ring_rst_n         (b_rst_n),
    .scan_en            (scan_en),
    .ring_in_valid      (link_valid),
    .ring_in_data       (link_data),
    .ring_out_valid     (b_out_valid),
    .ring_out_data      (b_out_data),
    .ring_chain_head    (b_chain_head),
    .ring_control_write (b_control_write),
    .ring_clear_write   (),
    .ring_clear_mask    (),
    .ring_status        (5'h00),
    .ring_wake          (1'b0)
  );

  ring_frame_monitor probe (
    .ring_clk  (ring_clk),
    .in_valid  (ring_in_valid),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  ring_frame_monitor link_probe (
    .ring_clk  (ring_clk),
    .in_valid  (a_in_valid),
    .out_valid (link_valid),
    .out_data  (link_data)
  );

  ring_frame_monitor b_probe (
    .ring_clk  (ring_clk),
    .in_valid  (link_valid),
    .out_valid (b_out_valid),
    .out_data  (b_out_data)
  );

  always @(posedge ring_clk) begin
    if (ring_control_write) begin
      control_writes++;
    end
    if (ring_clear_write) begin
      clear_writes++;
      last_clear_mask = ring_clear_mask;
    end
    if (b_control_write) begin
      b_control_writes++;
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

  // One byte a cycle, gap idle cycles after each byte but the last
  task automatic drive(input logic [31:0] value, input int bytes, input int gap);
    for (int i = 0; i < bytes; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = value[8*i +: 8];
      tick();
      ring_in_valid = 1'b0;
      if (i < bytes - 1) begin
        repeat (gap) tick();
      end
    end
  endtask

  task automatic send(input logic [31:0] value, input int gap);
    drive(value, 4, gap);
    repeat (FORWARD_LATENCY + 4) tick();
  endtask

  task automatic drive_a(input logic [31:0] value);
    for (int i = 0; i < 4; i++) begin
      a_in_valid = 1'b1;
      a_in_data  = value[8*i +: 8];
      tick();
    end
    a_in_valid = 1'b0;
  endtask

  // Checks of one monitor
  task automatic expect_frames(input string name, ref logic [31:0] frames [$], ref int latency [$],
                               ref int cut_bytes [$], input logic [31:0] values [$]);
    foreach (values[i]) begin
      if (frames.size() == 0) begin
        $display("ERROR %s: no frame %0d on ring_out, expected %08h", name, i, values[i]);
        errors++;
      end else begin
        logic [31:0] seen;
        int cycles;
        seen   = frames.pop_front();
        cycles = latency.pop_front();
        if (seen !== values[i]) begin
          $display("ERROR %s: frame %0d %08h, expected %08h", name, i, seen, values[i]);
          errors++;
        end
        if (cycles != FORWARD_LATENCY) begin
          $display("ERROR %s: frame %0d first byte %0d cycles after the last, expected %0d",
                   name, i, cycles, FORWARD_LATENCY);
          errors++;
        end
      end
    end
    if (frames.size() != 0) begin
      $display("ERROR %s: %0d extra frames, first %08h", name, frames.size(), frames[0]);
      errors++;
      frames.delete();
      latency.delete();
    end
    if (cut_bytes.size() != 0) begin
      $display("ERROR %s: output frame cut after %0d bytes", name, cut_bytes[0]);
      errors++;
      cut_bytes.delete();
    end
  endtask

  task automatic expect_frame(input string name, input logic [31:0] value);
    expect_frames(name, probe.frames, probe.latency, probe.cut_bytes, '{value});
  endtask

  task automatic expect_none(input string name);
    expect_frames(name, probe.frames, probe.latency, probe.cut_bytes, '{});
  endtask

  task automatic expect_value(input string name, input int seen, input int value);
    if (seen != value) begin
      $display("ERROR %s: %0d, expected %0d", name, seen, value);
      errors++;
    end
  endtask

  task automatic expect_spacing(input string name);
    if (probe.spacing_errors + link_probe.spacing_errors + b_probe.spacing_errors != 0) begin
      $display("ERROR %s: output frames without an idle cycle between them", name);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] b_id_read;
    logic [31:0] id_response;

    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    ring_status   = 5'h00;
    ring_wake     = 1'b0;
    a_rst_n       = 1'b0;
    b_rst_n       = 1'b0;
    a_in_valid    = 1'b0;
    a_in_data     = '0;
    repeat (4) tick();
    ring_rst_n = 1'b1;
    a_rst_n    = 1'b1;
    b_rst_n    = 1'b1;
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

    // A frame with gaps is dropped, and the next whole frame is taken
    send(frame(WRITE, 14'd0, RING_ADDR_CONTROL, 8'hFE), 2);
    expect_none("write control 0xFE with gaps");
    expect_value("chain head after a frame with gaps", ring_chain_head, 1);
    expect_value("control writes", control_writes, 1);
    send(frame(WRITE, 14'd0, RING_ADDR_CONTROL, 8'hFE), 0);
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
    expect_none("read status with gaps");
    send(frame(READ, 14'd0, RING_ADDR_STATUS, 8'h00), 0);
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
    expect_none("forward read with gaps");
    send(frame(READ, 14'h1234, RING_ADDR_ID, 8'h5A), 0);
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

    // One gap before the last byte, then a frame at the next idle spacing
    drive(frame(WRITE, 14'd0, RING_ADDR_CONTROL, 8'h00), 3, 0);
    tick();
    drive(8'h00, 1, 0);
    tick();
    drive(frame(READ, 14'd0, RING_ADDR_CONTROL, 8'h00), 4, 0);
    repeat (FORWARD_LATENCY + 4) tick();
    expect_frame("frame after a gap before its last byte",
                 frame(RESPONSE, 14'd0, RING_ADDR_CONTROL, 8'h01));
    expect_value("control writes", control_writes, 3);

    // Frames cut after 1 to 3 bytes, each followed by one idle cycle and a whole frame
    for (int bytes = 1; bytes <= 3; bytes++) begin
      drive(frame(WRITE, 14'd0, RING_ADDR_CONTROL, 8'h00), bytes, 0);
      tick();
      drive(frame(READ, 14'd2, RING_ADDR_ID, 8'(bytes)), 4, 0);
      tick();
      drive(frame(READ, 14'd0, RING_ADDR_CONTROL, 8'h00), 4, 0);
      repeat (FORWARD_LATENCY + 4) tick();
      expect_frames($sformatf("frames after a %0d-byte frame", bytes), probe.frames, probe.latency,
                    probe.cut_bytes, '{frame(READ, 14'd1, RING_ADDR_ID, 8'(bytes)),
                                       frame(RESPONSE, 14'd0, RING_ADDR_CONTROL, 8'h01)});
    end
    expect_value("chain head after short frames", ring_chain_head, 1);
    expect_value("control writes", control_writes, 3);

    // Frames one idle cycle apart
    for (int i = 0; i < 3; i++) begin
      drive(frame(READ, 14'(i + 1), 8'(i), 8'(3 * i)), 4, 0);
      tick();
    end
    repeat (FORWARD_LATENCY + 4) tick();
    expect_frames("one idle cycle apart", probe.frames, probe.latency, probe.cut_bytes,
                  '{frame(READ, 14'd0, 8'd0, 8'd0), frame(READ, 14'd1, 8'd1, 8'd3),
                    frame(READ, 14'd2, 8'd2, 8'd6)});
    expect_spacing("one idle cycle apart");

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
    drive(frame(READ, 14'd9, 8'd0, 8'd0), 4, 0);
    tick();
    ring_rst_n = 1'b0;
    repeat (6) tick();
    ring_rst_n = 1'b1;
    repeat (4) tick();
    if (probe.frames.size() != 0 || probe.cut_bytes.size() != 1) begin
      $display("ERROR reset in frame: output should stop mid-frame");
      errors++;
    end
    probe.cut_bytes.delete();
    send(frame(READ, 14'd0, RING_ADDR_ID, 8'h00), 0);
    expect_frame("read id after an output cut", frame(RESPONSE, 14'd0, RING_ADDR_ID, RING_ID_VALUE));

    // Reset ending inside a frame: a write of CONTROL = 1 to the next tile with
    // its first bytes in reset and its tail after, a read of ID one idle cycle
    // after the tail, and the same read again ten cycles after the first
    id_response = frame(RESPONSE, 14'd0, RING_ADDR_ID, RING_ID_VALUE);
    for (int in_reset = 1; in_reset <= 3; in_reset++) begin
      logic [31:0] cut;
      cut        = frame(WRITE, 14'd1, RING_ADDR_CONTROL, 8'h01);
      ring_rst_n = 1'b0;
      repeat (4) tick();
      for (int i = 0; i < 4; i++) begin
        if (i == in_reset) begin
          ring_rst_n = 1'b1;
        end
        drive(cut >> (8 * i), 1, 0);
      end
      tick();
      drive(frame(READ, 14'd0, RING_ADDR_ID, 8'h00), 4, 0);
      repeat (6) tick();
      drive(frame(READ, 14'd0, RING_ADDR_ID, 8'h00), 4, 0);
      repeat (FORWARD_LATENCY + 4) tick();
      expect_frames($sformatf("reset ending after %0d bytes of a frame", in_reset), probe.frames,
                    probe.latency, probe.cut_bytes, '{id_response, id_response});
      expect_value("chain head after a frame cut by a reset", ring_chain_head, 0);
    end
    expect_value("control writes", control_writes, 3);

    // Tiles A and B in series: B made a chain head through A
    drive_a(frame(WRITE, 14'd1, RING_ADDR_CONTROL, 8'h01));
    repeat (10) tick();
    expect_frames("write through A", link_probe.frames, link_probe.latency, link_probe.cut_bytes,
                  '{frame(WRITE, 14'd0, RING_ADDR_CONTROL, 8'h01)});
    expect_frames("B response", b_probe.frames, b_probe.latency, b_probe.cut_bytes,
                  '{frame(RESPONSE, 14'd0, RING_ADDR_CONTROL, 8'h01)});
    expect_value("B chain head", b_chain_head, 1);
    expect_value("B control writes", b_control_writes, 1);

    // A reset while A forwards a read of B's ID, after 1 to 3 of its bytes
    b_id_read = frame(READ, 14'd1, RING_ADDR_ID, 8'h00);
    for (int sent = 1; sent <= 3; sent++) begin
      drive_a(b_id_read);
      repeat (sent) tick();
      a_rst_n = 1'b0;
      repeat (4) tick();
      a_rst_n = 1'b1;
      repeat (4) tick();
      if (link_probe.frames.size() != 0 || link_probe.cut_bytes.size() != 1
          || link_probe.cut_bytes[0] != sent) begin
        $display("ERROR A reset after %0d bytes: link carries %0d frames, cut after %0d bytes",
                 sent, link_probe.frames.size(),
                 link_probe.cut_bytes.size() != 0 ? link_probe.cut_bytes[0] : 0);
        errors++;
      end
      link_probe.cut_bytes.delete();
      expect_frames($sformatf("B output after an A reset at byte %0d", sent), b_probe.frames, b_probe.latency,
                    b_probe.cut_bytes, '{});

      for (int i = 0; i < 4; i++) begin
        drive_a(b_id_read);
        tick();
      end
      drive_a(frame(WRITE, 14'd2, RING_ADDR_CONTROL, 8'h01));
      repeat (14) tick();
      expect_frames($sformatf("link after an A reset at byte %0d", sent), link_probe.frames,
                    link_probe.latency, link_probe.cut_bytes,
                    '{frame(READ, 14'd0, RING_ADDR_ID, 8'h00), frame(READ, 14'd0, RING_ADDR_ID, 8'h00),
                      frame(READ, 14'd0, RING_ADDR_ID, 8'h00), frame(READ, 14'd0, RING_ADDR_ID, 8'h00),
                      frame(WRITE, 14'd1, RING_ADDR_CONTROL, 8'h01)});
      expect_frames($sformatf("B after an A reset at byte %0d", sent), b_probe.frames, b_probe.latency,
                    b_probe.cut_bytes, '{id_response, id_response, id_response, id_response,
                                         frame(WRITE, 14'd0, RING_ADDR_CONTROL, 8'h01)});
      expect_value("B chain head after an A reset", b_chain_head, 1);
      expect_value("B control writes", b_control_writes, 1);
    end

    // B still a chain head
    drive_a(frame(READ, 14'd1, RING_ADDR_CONTROL, 8'h00));
    repeat (14) tick();
    link_probe.frames.delete();
    link_probe.latency.delete();
    expect_frames("B control read", b_probe.frames, b_probe.latency, b_probe.cut_bytes,
                  '{frame(RESPONSE, 14'd0, RING_ADDR_CONTROL, 8'h01)});
    expect_spacing("output spacing");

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

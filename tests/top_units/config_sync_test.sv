// ============================================================================
// config_sync_test.sv
// Unit bench for the ring to core register crossing
// ============================================================================

`timescale 1ps/1ps

module config_sync_test;
  import spmv_pkg::*;

  localparam int CORE_PERIOD = 1176;
  localparam int RING_PERIOD = 5000;
  localparam int SETTLE      = 40;

  localparam logic [1:0] WRITE = 2'd0;
  localparam logic [1:0] READ  = 2'd1;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n;
  logic       ring_rst_n;
  logic       scan_en = 1'b0;
  logic       chain_head;
  logic [4:0] status;
  logic [4:0] status_clear;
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
  int clear_pulses = 0;
  logic [4:0] cleared = '0;
  logic [4:0] clear_allowed = '0;
  logic [31:0] assembling;
  int byte_index = 0;
  logic [31:0] frames [$];
  logic core_running_low = 1'b0;
  logic previous_head = 1'b0;
  logic previous_running = 1'b0;
  logic previous_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  ring_node u_ring_node (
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

  config_sync dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .chain_head         (chain_head),
    .status             (status),
    .status_clear       (status_clear),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_chain_head    (ring_chain_head),
    .ring_control_write (ring_control_write),
    .ring_clear_write   (ring_clear_write),
    .ring_clear_mask    (ring_clear_mask),
    .ring_status        (ring_status),
    .ring_wake          (ring_wake)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================
  always @(posedge clk) begin
    if (status_clear != 5'd0) begin
      clear_pulses++;
      cleared = cleared | status_clear;
      if ((status_clear & ~clear_allowed) != 5'd0) begin
        $display("ERROR %0t: status_clear %05b, only %05b written", $time, status_clear,
                 clear_allowed);
        errors++;
      end
    end
  end

  // Nothing may be applied from a transfer seen while the ring was in reset.
  always @(posedge clk) begin
    if (previous_rst_n && !previous_running
        && (chain_head !== previous_head || status_clear != 5'd0)) begin
      $display("ERROR %0t: transfer applied while the ring side was in reset", $time);
      errors++;
    end
    previous_head    = chain_head;
    previous_running = dut.ring_running;
    previous_rst_n   = rst_n;
  end

  always @(posedge ring_clk) begin
    if (dut.core_running !== 1'b1) begin
      core_running_low = 1'b1;
    end
    if (ring_out_valid) begin
      assembling[8*byte_index +: 8] = ring_out_data;
      byte_index = (byte_index + 1) % 4;
      if (byte_index == 0) begin
        frames.push_back(assembling);
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Inputs change 100 ps after a rising edge of their own clock, as they would
  // from a flop, so the bench never races a gated clock.
  task automatic ring_tick();
    @(posedge ring_clk);
    #100;
  endtask

  task automatic core_tick();
    @(posedge clk);
    #100;
  endtask

  task automatic ring_frame(input logic [1:0] op, input logic [7:0] address,
                            input logic [7:0] data);
    logic [31:0] value;
    value = {data, address, op, 14'd0};
    for (int i = 0; i < 4; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = value[8*i +: 8];
      ring_tick();
    end
    ring_in_valid = 1'b0;
  endtask

  task automatic write_control(input logic value);
    ring_frame(WRITE, RING_ADDR_CONTROL, {7'd0, value});
  endtask

  task automatic write_clear(input logic [4:0] mask);
    clear_allowed = clear_allowed | mask;
    ring_frame(WRITE, RING_ADDR_CLEAR, {3'd0, mask});
  endtask

  task automatic core_reset(input int cycles);
    core_tick();
    rst_n = 1'b0;
    repeat (cycles) core_tick();
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    ring_tick();
    ring_rst_n = 1'b0;
    repeat (cycles) ring_tick();
    ring_rst_n = 1'b1;
  endtask

  task automatic settle();
    repeat (SETTLE) ring_tick();
    clear_allowed = '0;
    frames.delete();
    byte_index = 0;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  task automatic expect_head(input string name, input logic value);
    if (chain_head !== value || u_ring_node.ring_chain_head !== value) begin
      $display("ERROR %s: core copy %b, ring CONTROL %b, expected %b", name, chain_head,
               u_ring_node.ring_chain_head, value);
      errors++;
    end
  endtask

  task automatic expect_clears(input string name, input int pulses, input logic [4:0] mask);
    if (clear_pulses != pulses || cleared !== mask) begin
      $display("ERROR %s: %0d clear pulses for %05b, expected %0d for %05b", name,
               clear_pulses, cleared, pulses, mask);
      errors++;
    end
    clear_pulses = 0;
    cleared      = '0;
  endtask

  task automatic expect_quiet(input string name);
    if (ring_wake !== 1'b0 || dut.request !== 1'b0 || dut.ack !== 1'b0
        || dut.core_resync !== 1'b0 || u_ring_node.gate_enable !== 1'b0) begin
      $display("ERROR %s: crossing not idle after settling", name);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int latency;
    int start_time;
    int offset;

    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    status        = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    repeat (5) ring_tick();
    ring_rst_n = 1'b1;
    core_reset(3);
    settle();
    expect_head("after power-up", 1'b0);
    expect_clears("after power-up", 0, '0);
    expect_quiet("after power-up");

    // CONTROL write, latency to the core copy
    write_control(1'b1);
    start_time = $time;
    while (chain_head !== 1'b1 && $time - start_time < SETTLE * RING_PERIOD) begin
      core_tick();
    end
    latency = ($time - start_time) / CORE_PERIOD;
    $display("CONTROL write to core copy: %0d core cycles after the last frame byte", latency);
    settle();
    expect_head("control write", 1'b1);
    expect_quiet("control write");

    // STATUS read and STATUS_CLEAR
    status = 5'h15;
    repeat (3) ring_tick();
    ring_frame(READ, RING_ADDR_STATUS, 8'h00);
    repeat (8) ring_tick();
    if (frames.size() != 1 || frames[0][31:24] !== 8'h15) begin
      $display("ERROR status read: %0d frames, data %02h", frames.size(), frames[0][31:24]);
      errors++;
    end
    write_clear(5'h05);
    settle();
    expect_clears("clear 0x05", 1, 5'h05);
    write_clear(5'h02);
    write_clear(5'h08);
    write_control(1'b0);
    write_control(1'b1);
    settle();
    if (clear_pulses < 1 || clear_pulses > 2 || cleared !== 5'h0A) begin
      $display("ERROR merged clears: %0d pulses for %05b", clear_pulses, cleared);
      errors++;
    end
    clear_pulses = 0;
    cleared      = '0;
    expect_head("merged writes", 1'b1);

    // Odd and even numbers of writes, then a core reset alone
    for (int count = 1; count <= 4; count++) begin
      for (int final_value = 0; final_value < 2; final_value++) begin
        for (int i = count - 1; i >= 0; i--) begin
          write_control(1'((final_value + i) % 2));
          repeat (i % 3) ring_tick();
        end
        settle();
        expect_head($sformatf("%0d writes", count), 1'(final_value));
        core_reset(4 + count);
        if (chain_head !== 1'b0) begin
          $display("ERROR: core copy not cleared by the core reset");
          errors++;
        end
        settle();
        expect_head($sformatf("core reset after %0d writes", count), 1'(final_value));
        expect_quiet("core reset");
      end
    end
    expect_clears("core resets", 0, '0);

    // Odd and even numbers of writes, then a ring reset alone
    for (int count = 1; count <= 4; count++) begin
      for (int i = count - 1; i >= 0; i--) begin
        write_control(1'((1 + i) % 2));
      end
      settle();
      expect_head($sformatf("%0d writes", count), 1'b1);
      ring_reset(4);
      settle();
      expect_head($sformatf("ring reset after %0d writes", count), 1'b0);
      expect_quiet("ring reset");
    end
    expect_clears("ring resets", 0, '0);

    // Write in the first ring cycle after a ring reset
    ring_reset(4);
    write_control(1'b1);
    settle();
    expect_head("write right after ring reset", 1'b1);

    // A 4-cycle core reset between two ring edges, at three offsets
    for (int window = 0; window < 3; window++) begin
      do begin
        @(posedge ring_clk);
        start_time = $time;
        @(posedge clk);
        offset = $time - start_time;
      end while (offset <= 20 + 100 * window || offset >= 40 + 100 * window);
      core_running_low = 1'b0;
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      rst_n = 1'b1;
      if ($time - start_time >= RING_PERIOD) begin
        $display("ERROR: short reset not placed between two ring edges");
        errors++;
      end
      settle();
      if (core_running_low) begin
        $display("ERROR: short reset reached the ring side as a level, case not covered");
        errors++;
      end
      expect_head($sformatf("short core reset at %0d ps", offset), 1'b1);
      expect_quiet("short core reset");
    end

    // Core reset during a handshake, every phase
    for (int delay = 0; delay < 12; delay++) begin
      write_control(1'b0);
      settle();
      write_control(1'b1);
      repeat (delay / 2) ring_tick();
      #((delay % 2) * 2300);
      core_reset(4);
      settle();
      expect_head($sformatf("core reset %0d half cycles into a write", delay), 1'b1);
      expect_quiet("core reset in a write");
    end

    // Ring reset during a handshake, every phase
    for (int delay = 0; delay < 12; delay++) begin
      write_control(1'b1);
      write_clear(5'h10);
      repeat (delay / 2) ring_tick();
      #((delay % 2) * 2300);
      ring_reset(4);
      settle();
      expect_head($sformatf("ring reset %0d half cycles into a write", delay), 1'b0);
      expect_quiet("ring reset in a write");
      clear_pulses = 0;
      cleared      = '0;
    end

    // Both resets together
    write_control(1'b1);
    settle();
    fork
      core_reset(9);
      ring_reset(5);
    join
    settle();
    expect_head("both resets", 1'b0);

    // Random writes and resets of either domain
    for (int round = 0; round < 150; round++) begin
      int action;
      action = $urandom_range(0, 9);
      #($urandom_range(0, RING_PERIOD));
      if (action < 5) begin
        write_control(1'($urandom_range(0, 1)));
      end else if (action < 7) begin
        write_clear(5'($urandom_range(1, 31)));
      end else if (action < 9) begin
        core_reset($urandom_range(4, 12));
      end else begin
        ring_reset($urandom_range(4, 8));
      end
      if (round % 10 == 9) begin
        settle();
        expect_head($sformatf("random round %0d", round), u_ring_node.ring_chain_head);
        expect_quiet("random");
        clear_pulses = 0;
        cleared      = '0;
      end
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

// ============================================================================
// core_scan_tb.sv
// Scan shift bench of the top with its lanes
// ============================================================================

`timescale 1ns/1ps

module core_scan_tb;

  localparam int  CHAINS       = 21;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES  = 200;
  localparam int  WATCHDOG_NS  = 1000000;

  // The tester's two shift clocks run in phase.
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;
  logic        elem_in_credit;
  logic        elem_out_valid;
  logic [47:0] elem_out_data;
  logic        chain_out_valid;
  logic [31:0] chain_out_data;
  logic [3:0]  chain_out_tag;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;
  always #(SHIFT_PERIOD / 2.0) ring_clk = ~ring_clk;

  spmv_core dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .elem_in_valid   (1'b0),
    .elem_in_data    (48'd0),
    .elem_in_credit  (elem_in_credit),
    .elem_out_valid  (elem_out_valid),
    .elem_out_data   (elem_out_data),
    .elem_out_credit (1'b0),
    .chain_in_valid  (1'b0),
    .chain_in_data   (32'd0),
    .chain_in_tag    (4'd0),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data),
    .chain_out_tag   (chain_out_tag),
    .ring_in_valid   (1'b0),
    .ring_in_data    (8'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  `include "scan_shift.svh"

  // Both resets, then idle long enough for the ring node to resend CONTROL
  // and every gate to close
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    shift_chains();
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("SCAN FAIL: watchdog at %0d ns", WATCHDOG_NS);
    $finish;
  end

endmodule

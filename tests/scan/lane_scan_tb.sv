// ============================================================================
// lane_scan_tb.sv
// Scan shift bench of the lane netlist
// ============================================================================

`timescale 1ns/1ps

module lane_scan_tb;

  localparam int  CHAINS       = 4;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES  = 16;
  localparam int  WATCHDOG_NS  = 1000000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        busy;
  logic        elem_credit;
  logic        res_valid;
  logic [31:0] res_data;
  logic        dot_valid;
  logic [31:0] dot_data;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  spmv_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .wake        (1'b0),
    .elem_valid  (1'b0),
    .elem_data   (48'd0),
    .elem_credit (elem_credit),
    .vec_valid   (1'b0),
    .vec_op      (3'd0),
    .vec_flags   (3'd0),
    .vec_last    (1'b0),
    .vec_row     (8'd0),
    .vec_a       (32'd0),
    .vec_b       (32'd0),
    .vec_scalar  (32'd0),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .dot_valid   (dot_valid),
    .dot_data    (dot_data),
    .busy        (busy),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  `include "scan_shift.svh"

  // Reset, then let the lane fall idle so its root gate closes
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    if (busy !== 1'b0) begin
      $display("SCAN FAIL: the lane is still busy after %0d idle cycles", IDLE_CYCLES);
      $finish;
    end
    shift_chains();
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("SCAN FAIL: watchdog at %0d ns", WATCHDOG_NS);
    $finish;
  end

endmodule

// ============================================================================
// fourstate_tb.sv
// Idle bench for control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_PERIOD       = 1.176;
  localparam real RING_PERIOD       = 5.0;
  localparam real RING_PHASE        = 1.313;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RING_RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES       = 400;
  localparam int  SHOWN_ERRORS      = 10;
  localparam int  LANES             = 4;
  localparam int  INGRESS_DEPTH     = 8;

  // A reset has acted once the two-flop synchronizer and the top's lane
  // register have taken it, so checks start this many cycles into each reset.
  localparam int  SETTLE_CYCLES     = 6;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [47:0] elem_in_data;
  logic [31:0] chain_in_data;
  logic [3:0]  chain_in_tag;
  logic [7:0]  ring_in_data;
  logic [20:0] scan_in;
  logic        elem_in_credit;
  logic        elem_out_valid;
  logic [47:0] elem_out_data;
  logic        chain_out_valid;
  logic [31:0] chain_out_data;
  logic [3:0]  chain_out_tag;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [20:0] scan_out;

  // With +unknown_data the data inputs stay unknown while their valids are
  // low, so an unqualified data bit shows as an unknown control output.
  initial begin
    if ($test$plusargs("unknown_data")) begin
      elem_in_data  = 'x;
      chain_in_data = 'x;
      chain_in_tag  = 'x;
      ring_in_data  = 'x;
      scan_in       = 'x;
    end else begin
      elem_in_data  = '0;
      chain_in_data = '0;
      chain_in_tag  = '0;
      ring_in_data  = '0;
      scan_in       = '0;
    end
  end

  spmv_core dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .elem_in_valid   (1'b0),
    .elem_in_data    (elem_in_data),
    .elem_in_credit  (elem_in_credit),
    .elem_out_valid  (elem_out_valid),
    .elem_out_data   (elem_out_data),
    .elem_out_credit (1'b0),
    .chain_in_valid  (1'b0),
    .chain_in_data   (chain_in_data),
    .chain_in_tag    (chain_in_tag),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data),
    .chain_out_tag   (chain_out_tag),
    .ring_in_valid   (1'b0),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  logic [LANES-1:0] lane_credit;
  logic [LANES-1:0] lane_result;
  logic [LANES-1:0] lane_dot;
  logic [LANES-1:0] lane_busy;
  logic [3:0]       lane_scan_out [LANES];

  assign lane_credit = {dut.u_lane3.elem_credit, dut.u_lane2.elem_credit, dut.u_lane1.elem_credit, dut.u_lane0.elem_credit};
  assign lane_result = {dut.u_lane3.res_valid, dut.u_lane2.res_valid, dut.u_lane1.res_valid, dut.u_lane0.res_valid};
  assign lane_dot    = {dut.u_lane3.dot_valid, dut.u_lane2.dot_valid, dut.u_lane1.dot_valid, dut.u_lane0.dot_valid};
  assign lane_busy   = {dut.u_lane3.busy, dut.u_lane2.busy, dut.u_lane1.busy, dut.u_lane0.busy};
  assign lane_scan_out[0] = dut.u_lane0.scan_out;
  assign lane_scan_out[1] = dut.u_lane1.scan_out;
  assign lane_scan_out[2] = dut.u_lane2.scan_out;
  assign lane_scan_out[3] = dut.u_lane3.scan_out;

  int unsigned errors = 0;
  int unsigned core_samples = 0;
  int unsigned ring_samples = 0;
  int unsigned credits = 0;
  bit          core_checking = 1'b0;
  bit          ring_checking = 1'b0;
  string       activity_file;
  int          activity_cycles = 2000;

  task automatic check_bit(input string name, input logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= SHOWN_ERRORS) begin
        $display("UNKNOWN %s = %b at %0t", name, value, $time);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      check_bit("elem_in_credit", elem_in_credit);
      check_bit("elem_out_valid", elem_out_valid);
      check_bit("chain_out_valid", chain_out_valid);
      for (int i = 0; i < 21; i++) begin
        check_bit($sformatf("scan_out[%0d]", i), scan_out[i]);
      end
      for (int k = 0; k < LANES; k++) begin
        check_bit($sformatf("u_lane%0d.elem_credit", k), lane_credit[k]);
        check_bit($sformatf("u_lane%0d.res_valid", k), lane_result[k]);
        check_bit($sformatf("u_lane%0d.dot_valid", k), lane_dot[k]);
        check_bit($sformatf("u_lane%0d.busy", k), lane_busy[k]);
        for (int i = 0; i < 4; i++) begin
          check_bit($sformatf("u_lane%0d.scan_out[%0d]", k, i), lane_scan_out[k][i]);
        end
      end
      if (elem_in_credit === 1'b1 && rst_n) begin
        credits++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_samples++;
      check_bit("ring_out_valid", ring_out_valid);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        core_checking = 1'b1;
        repeat (CORE_RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge ring_clk);
        ring_checking = 1'b1;
        repeat (RING_RESET_CYCLES - SETTLE_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);

    // Idle activity for power, once every reset effect has died out
    if ($value$plusargs("activity=%s", activity_file)) begin
      void'($value$plusargs("activity_cycles=%d", activity_cycles));
      $display("activity of %0d idle cycles from %0t", activity_cycles, $time);
      $dumpfile(activity_file);
      $dumpvars(0, dut);
      repeat (activity_cycles) @(negedge clk);
    end

    $display("checked %0d core and %0d ring cycles, %0d credits returned after reset", core_samples, ring_samples, credits);
    if (credits != INGRESS_DEPTH) begin
      $display("FOURSTATE FAIL: %0d credits after reset, not %0d", credits, INGRESS_DEPTH);
    end else if (errors != 0) begin
      $display("FOURSTATE FAIL: %0d unknown control output samples", errors);
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule

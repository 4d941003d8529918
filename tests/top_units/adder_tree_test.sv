// ============================================================================
// adder_tree_test.sv
// Unit bench for the lane total adder tree
// ============================================================================

`timescale 1ps/1ps

module adder_tree_test;
  import spmv_pkg::*;

  `include "expected_values.svh"

  localparam int LATENCY = 1 + 2 * TREE_ADD_LATENCY;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en = 1'b0;
  logic [3:0]   dot_valid;
  logic [127:0] dot_data;
  logic [3:0]   dot_tag;
  logic         total_valid;
  logic [31:0]  total_data;
  logic [3:0]   total_tag;

  int errors = 0;
  int cycle = 0;
  int last_valid_cycle;
  int results = 0;
  int expected_index [$];
  int expected_cycle [$];

  always #588 clk = ~clk;

  adder_tree dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .dot_valid   (dot_valid),
    .dot_data    (dot_data),
    .dot_tag     (dot_tag),
    .total_valid (total_valid),
    .total_data  (total_data),
    .total_tag   (total_tag)
  );

  // ==========================================================================
  // Output check
  // ==========================================================================
  always @(posedge clk) begin
    cycle++;
    if (dot_valid != 4'd0) begin
      last_valid_cycle = cycle;
    end
    if (rst_n && total_valid) begin
      if (expected_index.size() == 0) begin
        $display("ERROR cycle %0d: unexpected total %08h", cycle, total_data);
        errors++;
      end else begin
        int index;
        int due;
        index = expected_index.pop_front();
        due   = expected_cycle.pop_front();
        results++;
        if (total_data !== TREE_TOTAL[index] || total_tag !== 4'(index)) begin
          $display("ERROR vector %0d: total %08h tag %0d, expected %08h tag %0d",
                   index, total_data, total_tag, TREE_TOTAL[index], index % 16);
          errors++;
        end
        if (cycle != due) begin
          $display("ERROR vector %0d: total at cycle %0d, expected %0d", index, cycle, due);
          errors++;
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Inputs change 100 ps after the rising edge, as they would from a flop, so
  // the bench never races the gated clock.
  task automatic tick();
    @(posedge clk);
    #100;
  endtask

  task automatic send_lane(input int index, input int lane);
    dot_valid[lane]         <= 1'b1;
    dot_data[32*lane +: 32] <= TREE_LANES[4*index + lane];
    dot_tag                 <= 4'(index);
  endtask

  task automatic send_vector(input int index, input int skew);
    tick();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != 2 || skew == 0) begin
        send_lane(index, lane);
      end
    end
    tick();
    dot_valid <= 4'd0;
    for (int gap = 0; gap < skew - 1; gap++) begin
      tick();
    end
    if (skew != 0) begin
      send_lane(index, 2);
      tick();
      dot_valid <= 4'd0;
    end
    tick();
    expected_index.push_back(index);
    expected_cycle.push_back(last_valid_cycle + LATENCY);
    repeat (LATENCY + 2) tick();
  endtask

  initial begin
    rst_n     = 1'b0;
    dot_valid = 4'd0;
    dot_data  = '0;
    dot_tag   = 4'd0;
    repeat (4) tick();
    rst_n <= 1'b1;
    repeat (3) tick();

    if (dut.gate_enable !== 1'b0) begin
      $display("ERROR: clock gate open while idle");
      errors++;
    end

    // Lanes together
    for (int index = 0; index < TREE_COUNT; index++) begin
      send_vector(index, 0);
    end

    // Lane 2 late by 1 and 3 cycles
    send_vector(1, 1);
    send_vector(7, 3);

    // Reset with a half-arrived total, then the other lanes first
    tick();
    send_lane(3, 0);
    tick();
    dot_valid <= 4'd0;
    rst_n     <= 1'b0;
    repeat (4) tick();
    rst_n <= 1'b1;
    for (int lane = 1; lane < 4; lane++) begin
      send_lane(3, lane);
    end
    tick();
    dot_valid <= 4'd0;
    repeat (LATENCY + 3) tick();
    send_lane(3, 0);
    tick();
    dot_valid <= 4'd0;
    tick();
    expected_index.push_back(3);
    expected_cycle.push_back(last_valid_cycle + LATENCY);
    repeat (LATENCY + 2) tick();

    repeat (10) tick();
    if (dut.gate_enable !== 1'b0) begin
      $display("ERROR: clock gate open after the last total");
      errors++;
    end
    if (expected_index.size() != 0 || results != TREE_COUNT + 3) begin
      $display("ERROR: %0d totals seen, %0d missing", results, expected_index.size());
      errors++;
    end
    $display("adder tree latency %0d cycles", LATENCY);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

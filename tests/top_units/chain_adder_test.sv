// ============================================================================
// chain_adder_test.sv
// Unit bench for the reduction chain adder
// ============================================================================

`timescale 1ps/1ps

module chain_adder_test;
  import spmv_pkg::*;

  `include "expected_values.svh"

  localparam int HOP = FP_ADD_LATENCY + 3;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        scan_en = 1'b0;
  logic        chain_in_valid;
  logic [31:0] chain_in_data;
  logic [3:0]  chain_in_tag;
  logic        chain_out_valid;
  logic [31:0] chain_out_data;
  logic [3:0]  chain_out_tag;
  logic        total_valid;
  logic [31:0] total_data;
  logic [3:0]  total_tag;
  logic        chain_head;
  logic        local_reuse;
  logic        chain_drop;

  int errors = 0;
  int cycle = 0;
  int upstream_cycles [$];
  int local_cycles [$];
  int out_cycles [$];
  logic [35:0] outs [$];
  int reuse_count = 0;
  int drop_count = 0;
  int hop_measured = -1;

  always #588 clk = ~clk;

  chain_adder dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .chain_in_valid  (chain_in_valid),
    .chain_in_data   (chain_in_data),
    .chain_in_tag    (chain_in_tag),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data),
    .chain_out_tag   (chain_out_tag),
    .total_valid     (total_valid),
    .total_data      (total_data),
    .total_tag       (total_tag),
    .chain_head      (chain_head),
    .local_reuse     (local_reuse),
    .chain_drop      (chain_drop)
  );

  // ==========================================================================
  // Port log
  // ==========================================================================
  always @(posedge clk) begin
    cycle++;
    if (chain_in_valid) begin
      upstream_cycles.push_back(cycle);
    end
    if (total_valid) begin
      local_cycles.push_back(cycle);
    end
    if (chain_out_valid) begin
      outs.push_back({chain_out_tag, chain_out_data});
      out_cycles.push_back(cycle);
    end
    if (local_reuse) begin
      reuse_count++;
    end
    if (chain_drop) begin
      drop_count++;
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

  task automatic drive_upstream(input logic [3:0] tag, input logic [31:0] value);
    chain_in_valid = 1'b1;
    chain_in_tag   = tag;
    chain_in_data  = value;
  endtask

  task automatic drive_local(input logic [3:0] tag, input logic [31:0] value);
    total_valid = 1'b1;
    total_tag   = tag;
    total_data  = value;
  endtask

  task automatic release_inputs();
    tick();
    chain_in_valid = 1'b0;
    total_valid    = 1'b0;
  endtask

  task automatic upstream(input logic [3:0] tag, input logic [31:0] value);
    drive_upstream(tag, value);
    release_inputs();
  endtask

  task automatic local_total(input logic [3:0] tag, input logic [31:0] value);
    drive_local(tag, value);
    release_inputs();
  endtask

  task automatic clear_log();
    upstream_cycles.delete();
    local_cycles.delete();
    out_cycles.delete();
    outs.delete();
    reuse_count = 0;
    drop_count  = 0;
  endtask

  task automatic drain();
    repeat (HOP + 4) tick();
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  task automatic expect_out(input string name, input int index, input logic [3:0] tag,
                            input logic [31:0] value, input int due);
    if (index >= outs.size()) begin
      $display("ERROR %s: result %0d missing", name, index);
      errors++;
    end else begin
      if (outs[index] !== {tag, value}) begin
        $display("ERROR %s: result %0d is tag %0d %08h, expected tag %0d %08h",
                 name, index, outs[index][35:32], outs[index][31:0], tag, value);
        errors++;
      end
      if (out_cycles[index] != due) begin
        $display("ERROR %s: result %0d at cycle %0d, expected %0d",
                 name, index, out_cycles[index], due);
        errors++;
      end
    end
  endtask

  task automatic expect_counts(input string name, input int results, input int reuses,
                               input int drops);
    if (outs.size() != results || reuse_count != reuses || drop_count != drops) begin
      $display("ERROR %s: %0d results %0d reuse %0d drop, expected %0d %0d %0d",
               name, outs.size(), reuse_count, drop_count, results, reuses, drops);
      errors++;
    end
  endtask

  task automatic expect_idle(input string name);
    if (dut.gate_enable !== 1'b0) begin
      $display("ERROR %s: clock gate open while idle", name);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    rst_n          = 1'b0;
    chain_head     = 1'b0;
    chain_in_valid = 1'b0;
    chain_in_data  = '0;
    chain_in_tag   = '0;
    total_valid    = 1'b0;
    total_data     = '0;
    total_tag      = '0;
    repeat (4) tick();
    rst_n = 1'b1;
    repeat (3) tick();

    // Local total first, partial later (hop)
    clear_log();
    expect_idle("local first");
    local_total(4'd3, CHAIN_LOCAL[0]);
    repeat (6) tick();
    expect_idle("local first, stored");
    upstream(4'd3, CHAIN_UPSTREAM[0]);
    drain();
    expect_counts("local first", 1, 0, 0);
    expect_out("local first", 0, 4'd3, CHAIN_SUM[0], upstream_cycles[0] + HOP);
    if (out_cycles.size() == 1) begin
      hop_measured = out_cycles[0] - upstream_cycles[0];
    end

    // Partial first, arriving while the unit is idle
    clear_log();
    expect_idle("partial first");
    upstream(4'd5, CHAIN_UPSTREAM[1]);
    repeat (9) tick();
    local_total(4'd5, CHAIN_LOCAL[1]);
    drain();
    expect_counts("partial first", 1, 0, 0);
    expect_out("partial first", 0, 4'd5, CHAIN_SUM[1], local_cycles[0] + HOP);

    // Both in one cycle, same tag
    clear_log();
    drive_upstream(4'd6, CHAIN_UPSTREAM[2]);
    drive_local(4'd6, CHAIN_LOCAL[2]);
    release_inputs();
    drain();
    expect_counts("same cycle", 1, 0, 0);
    expect_out("same cycle", 0, 4'd6, CHAIN_SUM[2], upstream_cycles[0] + HOP);

    // Both complete a pair in one cycle: the local one follows a cycle later
    clear_log();
    local_total(4'd1, CHAIN_LOCAL[3]);
    upstream(4'd4, CHAIN_UPSTREAM[4]);
    tick();
    drive_upstream(4'd1, CHAIN_UPSTREAM[3]);
    drive_local(4'd4, CHAIN_LOCAL[4]);
    release_inputs();
    drain();
    expect_counts("collision", 2, 0, 0);
    expect_out("collision", 0, 4'd1, CHAIN_SUM[3], upstream_cycles[1] + HOP);
    expect_out("collision", 1, 4'd4, CHAIN_SUM[4], upstream_cycles[1] + HOP + 1);

    // Local total reused before it was forwarded
    clear_log();
    local_total(4'd7, CHAIN_LOCAL[9]);
    tick();
    local_total(4'd7, CHAIN_LOCAL[5]);
    upstream(4'd7, CHAIN_UPSTREAM[5]);
    drain();
    expect_counts("local reuse", 1, 1, 0);
    expect_out("local reuse", 0, 4'd7, CHAIN_SUM[5], upstream_cycles[0] + HOP);

    // Upstream partial replaced before it was forwarded
    clear_log();
    upstream(4'd9, CHAIN_UPSTREAM[9]);
    upstream(4'd9, CHAIN_UPSTREAM[6]);
    tick();
    local_total(4'd9, CHAIN_LOCAL[6]);
    drain();
    expect_counts("chain drop", 1, 0, 1);
    expect_out("chain drop", 0, 4'd9, CHAIN_SUM[6], local_cycles[0] + HOP);

    // Chain head: local totals forwarded at once, partials dropped
    clear_log();
    chain_head = 1'b1;
    tick();
    for (int i = 0; i < HEAD_COUNT; i++) begin
      local_total(4'd2, HEAD_LOCAL[i]);
    end
    upstream(4'd2, CHAIN_UPSTREAM[7]);
    upstream(4'd8, CHAIN_UPSTREAM[8]);
    drain();
    expect_counts("chain head", HEAD_COUNT, 0, 2);
    for (int i = 0; i < HEAD_COUNT; i++) begin
      expect_out("chain head", i, 4'd2, HEAD_SUM[i], local_cycles[i] + HOP);
    end
    chain_head = 1'b0;
    tick();

    // Sixteen tags, partials back to back in reverse order
    clear_log();
    for (int tag = 0; tag < 16; tag++) begin
      local_total(4'(tag), CHAIN_LOCAL[8 + tag]);
    end
    for (int tag = 15; tag >= 0; tag--) begin
      drive_upstream(4'(tag), CHAIN_UPSTREAM[8 + tag]);
      tick();
    end
    chain_in_valid = 1'b0;
    drain();
    expect_counts("sixteen tags", 16, 0, 0);
    for (int i = 0; i < 16; i++) begin
      expect_out("sixteen tags", i, 4'(15 - i), CHAIN_SUM[23 - i], upstream_cycles[i] + HOP);
    end

    // Core reset: stored totals cleared, chain_in dropped up to its last cycle
    clear_log();
    local_total(4'd13, CHAIN_LOCAL[10]);
    tick();
    rst_n = 1'b0;
    drive_upstream(4'd11, CHAIN_UPSTREAM[10]);
    repeat (3) tick();
    rst_n = 1'b1;
    upstream(4'd12, CHAIN_UPSTREAM[11]);
    local_total(4'd12, CHAIN_LOCAL[11]);
    local_total(4'd11, CHAIN_LOCAL[12]);
    upstream(4'd13, CHAIN_UPSTREAM[13]);
    drain();
    expect_counts("core reset", 1, 0, 0);
    expect_out("core reset", 0, 4'd12, CHAIN_SUM[11], local_cycles[1] + HOP);
    upstream(4'd11, CHAIN_UPSTREAM[12]);
    local_total(4'd13, CHAIN_LOCAL[13]);
    drain();
    expect_counts("core reset", 3, 0, 0);
    expect_out("core reset", 1, 4'd11, CHAIN_SUM[12], upstream_cycles[5] + HOP);
    expect_out("core reset", 2, 4'd13, CHAIN_SUM[13], local_cycles[3] + HOP);
    expect_idle("end");

    $display("chain hop %0d cycles", hop_measured);
    if (hop_measured != HOP) begin
      $display("ERROR: chain hop %0d, expected %0d", hop_measured, HOP);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

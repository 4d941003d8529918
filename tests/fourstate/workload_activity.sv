// ============================================================================
// workload_activity.sv
// Workload testbench wrapped for an activity dump
// ============================================================================

`timescale 1ns/1ps

module workload_activity;

  spmv_core_tb bench ();

  string activity_file;
  int    end_ns;

  initial begin
    if ($value$plusargs("activity=%s", activity_file)) begin
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
    end
  end

  // A run cut at a given time gives the activity up to it, so a window is
  // the difference of two such runs.
  initial begin
    if ($value$plusargs("activity_end_ns=%d", end_ns)) begin
      #(end_ns * 1ns);
      $finish;
    end
  end

endmodule

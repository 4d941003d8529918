// ============================================================================
// fp32_tb.sv
// FP32 units against reference model vectors
// ============================================================================

module fp32_tb;
  import spmv_pkg::*;

  localparam int MAX_VECTORS = 1 << 20;
  localparam int SHOW_LIMIT  = 10;

  logic         clk;
  logic [31:0]  fma_a;
  logic [31:0]  fma_b;
  logic [31:0]  fma_c;
  logic [31:0]  fma_y;
  logic [31:0]  add_a;
  logic [31:0]  add_b;
  logic [31:0]  add_y;
  logic [31:0]  tree_y;
  logic [223:0] vectors [MAX_VECTORS];

  fp32_fma u_fma (
    .clk (clk),
    .a   (fma_a),
    .b   (fma_b),
    .c   (fma_c),
    .y   (fma_y)
  );

  fp32_add u_add (
    .clk (clk),
    .a   (add_a),
    .b   (add_b),
    .y   (add_y)
  );

  fp32_add #(
    .LATENCY (TREE_ADD_LATENCY)
  ) u_tree_add (
    .clk (clk),
    .a   (add_a),
    .b   (add_b),
    .y   (tree_y)
  );

  always begin
    clk = 1'b0;
    #5;
    clk = 1'b1;
    #5;
  end

  // Vector fields, most significant first
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] field(int index, int position);
    logic [19:0] row;

    row = index[19:0];
    return vectors[row][223 - 32*position -: 32];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  initial begin
    string path;
    int    count;
    int    fma_errors;
    int    add_errors;
    int    fma_checked;
    int    add_checked;
    int    tree_errors;
    int    tree_checked;

    fma_errors   = 0;
    add_errors   = 0;
    fma_checked  = 0;
    add_checked  = 0;
    tree_errors  = 0;
    tree_checked = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("count=%d", count) || count < 1 || count > MAX_VECTORS) begin
      $fatal(1, "no valid +count=N");
    end
    $readmemh(path, vectors, 0, count - 1);

    // Operands go in just after an edge, and each result is checked one edge after it is due.
    for (int t = 0; t < count + FMA_LATENCY + TREE_ADD_LATENCY + 1; t++) begin
      @(posedge clk);
      #1;

      if (t >= FMA_LATENCY && t - FMA_LATENCY < count) begin
        fma_checked++;
        if (fma_y !== field(t - FMA_LATENCY, 3)) begin
          fma_errors++;
          if (fma_errors <= SHOW_LIMIT) begin
            $display("FMA MISMATCH %0d: a %h b %h c %h got %h expected %h", t - FMA_LATENCY,
                     field(t - FMA_LATENCY, 0), field(t - FMA_LATENCY, 1), field(t - FMA_LATENCY, 2),
                     fma_y, field(t - FMA_LATENCY, 3));
          end
        end
      end

      if (t >= FP_ADD_LATENCY && t - FP_ADD_LATENCY < count) begin
        add_checked++;
        if (add_y !== field(t - FP_ADD_LATENCY, 6)) begin
          add_errors++;
          if (add_errors <= SHOW_LIMIT) begin
            $display("ADD MISMATCH %0d: a %h b %h got %h expected %h", t - FP_ADD_LATENCY,
                     field(t - FP_ADD_LATENCY, 4), field(t - FP_ADD_LATENCY, 5),
                     add_y, field(t - FP_ADD_LATENCY, 6));
          end
        end
      end

      if (t >= TREE_ADD_LATENCY && t - TREE_ADD_LATENCY < count) begin
        tree_checked++;
        if (tree_y !== field(t - TREE_ADD_LATENCY, 6)) begin
          tree_errors++;
          if (tree_errors <= SHOW_LIMIT) begin
            $display("TREE ADD MISMATCH %0d: a %h b %h got %h expected %h", t - TREE_ADD_LATENCY,
                     field(t - TREE_ADD_LATENCY, 4), field(t - TREE_ADD_LATENCY, 5),
                     tree_y, field(t - TREE_ADD_LATENCY, 6));
          end
        end
      end

      fma_a = (t < count) ? field(t, 0) : 32'hx;
      fma_b = (t < count) ? field(t, 1) : 32'hx;
      fma_c = (t >= FMA_C_DELAY && t - FMA_C_DELAY < count) ? field(t - FMA_C_DELAY, 2) : 32'hx;
      add_a = (t < count) ? field(t, 4) : 32'hx;
      add_b = (t < count) ? field(t, 5) : 32'hx;
    end

    $display("fp32_fma: %0d checked, %0d mismatches", fma_checked, fma_errors);
    $display("fp32_add: %0d checked, %0d mismatches", add_checked, add_errors);
    $display("fp32_add, latency %0d: %0d checked, %0d mismatches", TREE_ADD_LATENCY, tree_checked, tree_errors);
    if (fma_errors != 0 || add_errors != 0 || tree_errors != 0 ||
        fma_checked != count || add_checked != count || tree_checked != count) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule

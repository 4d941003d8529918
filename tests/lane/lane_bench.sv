// ============================================================================
// lane_bench.sv
// Directed lane testbench driven by a stimulus script
// ============================================================================

module lane_bench;
  import spmv_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        wake = 1'b0;
  logic        elem_valid = 1'b0;
  logic [47:0] elem_data = '0;
  logic        elem_credit;
  logic        vec_valid = 1'b0;
  logic [2:0]  vec_op = '0;
  logic [2:0]  vec_flags = '0;
  logic        vec_last = 1'b0;
  logic [7:0]  vec_row = '0;
  logic [31:0] vec_a = '0;
  logic [31:0] vec_b = '0;
  logic [31:0] vec_scalar = '0;
  logic        res_valid;
  logic [31:0] res_data;
  logic        dot_valid;
  logic [31:0] dot_data;
  logic        busy;
  logic [3:0]  scan_out;

  spmv_lane u_lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .wake       (wake),
    .elem_valid (elem_valid),
    .elem_data  (elem_data),
    .elem_credit(elem_credit),
    .vec_valid  (vec_valid),
    .vec_op     (vec_op),
    .vec_flags  (vec_flags),
    .vec_last   (vec_last),
    .vec_row    (vec_row),
    .vec_a      (vec_a),
    .vec_b      (vec_b),
    .vec_scalar (vec_scalar),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .dot_valid  (dot_valid),
    .dot_data   (dot_data),
    .busy       (busy),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // Monitors
  // ==========================================================================
  int   cycle = 0;
  int   credits = LANE_QUEUE_DEPTH;
  int   gated_edges = 0;
  logic busy_before = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (elem_credit) begin
      credits <= credits + 1;
      $display("CREDIT %0d", cycle);
    end
    if (res_valid) begin
      $display("RES %0d %08h", cycle, res_data);
    end
    if (dot_valid) begin
      $display("DOT %0d %08h", cycle, dot_data);
    end
    if (u_lane.u_accumulate.walk_go) begin
      $display("SUMREAD %0d %0d", cycle, u_lane.u_accumulate.nonzero_row);
    end
    if (u_lane.u_accumulate.nonzero_valid && u_lane.u_accumulate.stall) begin
      $display("STALL %0d %0d", cycle, u_lane.u_accumulate.nonzero_row);
    end
    if (u_lane.u_accumulate.sum_write_enable && !u_lane.u_accumulate.vector_clear) begin
      $display("SUMWRITE %0d %0d", cycle,
               {u_lane.u_accumulate.sum_write_address, u_lane.u_accumulate.sum_write_mask[32]});
    end
    if (u_lane.u_nz_bank0.enable || u_lane.u_nz_bank1.enable) begin
      if (!u_lane.u_nz_bank0.write && !u_lane.u_nz_bank1.write) begin
        $display("NZREAD %0d", cycle);
      end
    end
    if (vec_valid) begin
      $display("BEAT %0d", cycle);
    end
    if (elem_valid && elem_data[47:45] == KIND_X) begin
      $display("XIN %0d", cycle);
    end
    busy_before <= busy;
    if (rst_n && busy_before != busy) begin
      $display("BUSY %0d %0d", cycle, busy);
    end
  end

  always @(posedge u_lane.gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Script lines: E hex48 | V op flags last row a b scalar | I cycles | W | K wake | Q
  int          file;
  int          status;
  string       command;
  logic [47:0] element;
  int          op;
  int          flags;
  int          last;
  int          row;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] scalar;
  int          count;
  int          idle_edges;

  task automatic step();
    @(negedge clk);
  endtask

  initial begin
    string path;
    if (!$value$plusargs("stim=%s", path)) begin
      $fatal(1, "no +stim= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (6) step();
    rst_n = 1'b1;
    step();

    forever begin
      status = $fscanf(file, "%s", command);
      if (status != 1) begin
        $fatal(1, "stimulus ends without Q");
      end
      case (command)
        "E": begin
          status = $fscanf(file, "%h", element);
          if (element[47:45] == KIND_X) begin
            while (credits == 0) begin
              step();
            end
            credits = credits - 1;
          end
          elem_valid = 1'b1;
          elem_data  = element;
          step();
          elem_valid = 1'b0;
        end
        "V": begin
          status = $fscanf(file, "%d %d %d %d %h %h %h", op, flags, last, row, a, b, scalar);
          vec_valid  = 1'b1;
          vec_op     = op[2:0];
          vec_flags  = flags[2:0];
          vec_last   = last[0];
          vec_row    = row[7:0];
          vec_a      = a;
          vec_b      = b;
          vec_scalar = scalar;
          step();
          vec_valid = 1'b0;
        end
        "I": begin
          status = $fscanf(file, "%d", count);
          repeat (count) step();
        end
        "K": begin
          status = $fscanf(file, "%d", count);
          wake = count[0];
        end
        "W": begin
          repeat (3) step();
          while (busy) begin
            step();
          end
          $display("IDLE %0d", cycle);
        end
        "Q": begin
          repeat (4) step();
          idle_edges = gated_edges;
          repeat (20) step();
          $display("GATED_IDLE_EDGES %0d", gated_edges - idle_edges);
          $display("CREDITS %0d", credits);
          $display("END %0d", cycle);
          $finish;
        end
        default: $fatal(1, "unknown stimulus command %s", command);
      endcase
    end
  end

  initial begin
    #2000000;
    $fatal(1, "time-out");
  end

endmodule

// ============================================================================
// top_smoke_tb.sv
// Smoke test of the top units around the lanes
// ============================================================================

`timescale 1ns / 1ps

module top_smoke_tb;

  import spmv_pkg::*;

  // ==========================================================================
  // Clocks and device
  // ==========================================================================
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic        elem_in_valid = 1'b0;
  logic [47:0] elem_in_data = '0;
  logic        elem_in_credit;
  logic        elem_out_valid;
  logic [47:0] elem_out_data;
  logic        elem_out_credit = 1'b0;
  logic        chain_in_valid = 1'b0;
  logic [31:0] chain_in_data = '0;
  logic [3:0]  chain_in_tag = '0;
  logic        chain_out_valid;
  logic [31:0] chain_out_data;
  logic [3:0]  chain_out_tag;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [20:0] scan_out;

  always #0.588 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  spmv_core u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .elem_in_valid   (elem_in_valid),
    .elem_in_data    (elem_in_data),
    .elem_in_credit  (elem_in_credit),
    .elem_out_valid  (elem_out_valid),
    .elem_out_data   (elem_out_data),
    .elem_out_credit (elem_out_credit),
    .chain_in_valid  (chain_in_valid),
    .chain_in_data   (chain_in_data),
    .chain_in_tag    (chain_in_tag),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data),
    .chain_out_tag   (chain_out_tag),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .scan_in         (21'b0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Router model
  // ==========================================================================
  int          cycle = 0;
  int          errors = 0;
  int          credits_held = 0;
  int          credit_cycles [$];
  bit          tile_up = 1'b0;
  int          buffer_slots_to_return = 0;
  int          out_received = 0;
  logic [47:0] out_seen [$];
  int          out_cycle [$];
  int          chain_seen_count = 0;
  logic [35:0] chain_seen [$];

  localparam int ROUTER_BUFFER = 6;

  int last_in_cycle;
  int credit_after_in = -1;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (elem_in_valid) begin
      last_in_cycle <= cycle;
    end
    if (elem_in_credit && credit_after_in < 0 && last_in_cycle > 0) begin
      credit_after_in <= cycle - last_in_cycle;
    end
    if (elem_in_credit) begin
      credits_held <= credits_held + 1;
      credit_cycles.push_back(cycle);
      if (!tile_up) begin
        tile_up <= 1'b1;
        buffer_slots_to_return <= ROUTER_BUFFER;
      end
    end
    if (elem_out_valid) begin
      out_seen.push_back(elem_out_data);
      out_cycle.push_back(cycle);
      out_received <= out_received + 1;
    end
    if (chain_out_valid) begin
      chain_seen.push_back({chain_out_tag, chain_out_data});
      chain_seen_count <= chain_seen_count + 1;
    end
  end

  // The router hands the tile one credit per slot, then one per element.
  int out_pending_credits = 0;
  bit hold_credits = 1'b0;
  always @(posedge clk) begin
    int add;
    add = elem_out_valid ? 1 : 0;
    #0.1;
    if (hold_credits) begin
      elem_out_credit <= 1'b0;
      out_pending_credits <= out_pending_credits + add;
    end else if (buffer_slots_to_return > 0) begin
      elem_out_credit <= 1'b1;
      buffer_slots_to_return <= buffer_slots_to_return - 1;
      out_pending_credits <= out_pending_credits + add;
    end else if (out_pending_credits + add > 0) begin
      elem_out_credit <= 1'b1;
      out_pending_credits <= out_pending_credits + add - 1;
    end else begin
      elem_out_credit <= 1'b0;
    end
  end

  task automatic send(input logic [47:0] element);
    while (credits_held == 0) begin
      @(posedge clk);
    end
    #0.1;
    elem_in_valid = 1'b1;
    elem_in_data  = element;
    credits_held  = credits_held - 1;
    @(posedge clk);
    #0.1;
    elem_in_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_out(input int count);
    int limit;
    limit = 0;
    while (out_received < count && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    if (out_received < count) begin
      $display("ERROR timeout waiting for %0d outputs, got %0d", count, out_received);
      errors++;
    end
  endtask

  // ==========================================================================
  // Element builders
  // ==========================================================================
  function automatic real to_real(input logic [31:0] bits);
    logic [63:0] wide;
    if (bits[30:23] == 8'd0) begin
      return 0.0;
    end
    wide = {bits[31], 11'(int'(bits[30:23]) - 127 + 1023), bits[22:0], 29'b0};
    return $bitstoreal(wide);
  endfunction

  // Rounds to nearest even, flushes small results to zero and keeps signed zeros.
  function automatic logic [31:0] to_float(input real value);
    logic [63:0] wide;
    int          exponent;
    logic [23:0] mantissa;
    logic [28:0] rest;
    wide     = $realtobits(value);
    exponent = int'(wide[62:52]) - 1023 + 127;
    if (wide[62:52] == 11'd0 || exponent <= 0) begin
      return {wide[63], 31'b0};
    end
    mantissa = {1'b1, wide[51:29]};
    rest     = wide[28:0];
    if (rest[28] && (rest[27:0] != 0 || mantissa[0])) begin
      mantissa = mantissa + 24'd1;
      if (mantissa == 24'd0) begin
        exponent = exponent + 1;
      end
    end
    return {wide[63], 8'(exponent), mantissa[22:0]};
  endfunction

  function automatic logic [31:0] fbits(input real value);
    return to_float(value);
  endfunction

  function automatic logic [47:0] x_element(input int column, input logic [31:0] value);
    return {KIND_X, 5'b0, 8'(column), value};
  endfunction

  function automatic logic [47:0] nz_element(input int lane, input bit end_of_column, input int row, input logic [31:0] value);
    return {KIND_NZ, 2'b0, end_of_column, 2'(lane), 8'(row), value};
  endfunction

  function automatic logic [47:0] col_element(input int lane, input int column, input int start, input int length);
    return {KIND_COL, 3'b0, 2'(lane), 8'(column), 13'b0, 10'(length), 9'(start)};
  endfunction

  function automatic logic [47:0] vwr_element(input int bank, input int index, input logic [31:0] value);
    return {KIND_VWR, 1'b0, 2'(bank), 10'(index), value};
  endfunction

  function automatic logic [47:0] vrd_element(input int bank, input int index);
    return {KIND_VRD, 1'b0, 2'(bank), 10'(index), 32'h0};
  endfunction

  function automatic logic [47:0] command(input logic [3:0] opcode, input logic [7:0] operands, input logic [31:0] data);
    return {KIND_CMD, 1'b0, opcode, operands, data};
  endfunction

  // ==========================================================================
  // Expected output
  // ==========================================================================
  logic [47:0] expected [$];
  int          checked = 0;
  int          checked_earlier = 0;

  task automatic expect_element(input logic [47:0] element);
    expected.push_back(element);
  endtask

  task automatic check_outputs();
    wait_out(expected.size());
    for (int i = checked; i < expected.size(); i++) begin
      if (out_seen[i] !== expected[i]) begin
        if (errors < 20) begin
          $display("ERROR out %0d: got %012h expected %012h", i, out_seen[i], expected[i]);
        end
        errors++;
      end
    end
    checked = expected.size();
  endtask

  // ==========================================================================
  // Test matrix and vectors
  // ==========================================================================
  int     nz_row    [4][256][$];
  int     nz_value  [4][256][$];
  real    x_value   [256];
  real    q_value   [1024];
  real    bank_x    [1024];
  real    bank_r    [1024];
  real    bank_p    [1024];
  int     total_nonzeros = 0;

  task automatic build_matrix();
    int count;
    int row;
    bit used [256];
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 256; c++) begin
        count = $urandom_range(0, 3);
        for (int r = 0; r < 256; r++) used[r] = 1'b0;
        for (int n = 0; n < count; n++) begin
          do row = $urandom_range(0, 255); while (used[row]);
          used[row] = 1'b1;
          nz_row[k][c].push_back(row);
          nz_value[k][c].push_back($urandom_range(1, 4));
          total_nonzeros++;
        end
      end
    end
    for (int c = 0; c < 256; c++) begin
      x_value[c] = real'($urandom_range(0, 6)) - 3.0;
    end
  endtask

  task automatic load_matrix();
    int pointer;
    int length;
    for (int k = 0; k < 4; k++) begin
      pointer = 0;
      for (int c = 0; c < 256; c++) begin
        length = nz_row[k][c].size();
        send(col_element(k, c, pointer, length));
        for (int n = 0; n < length; n++) begin
          send(nz_element(k, n == length - 1, nz_row[k][c][n], fbits(real'(nz_value[k][c][n]))));
        end
        pointer += length;
      end
    end
  endtask

  task automatic expect_sums();
    for (int r = 0; r < 1024; r++) q_value[r] = 0.0;
    for (int c = 0; c < 256; c++) begin
      for (int k = 0; k < 4; k++) begin
        for (int n = 0; n < nz_row[k][c].size(); n++) begin
          q_value[4 * nz_row[k][c][n] + k] += real'(nz_value[k][c][n]) * x_value[c];
        end
      end
    end
  endtask

  // ==========================================================================
  // Measurements
  // ==========================================================================
  int mark;
  int vrd_start;
  int first_x_cycle;

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [47:0] fence;
    real         dot;
    int          row;

    build_matrix();

    // reset
    idle(8);
    #0.1;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    mark       = cycle;
    idle(40);
    if (credit_cycles.size() != 8) begin
      $display("ERROR %0d credits after reset", credit_cycles.size());
      errors++;
    end else if (credit_cycles[7] - credit_cycles[0] != 7) begin
      $display("ERROR credits not in consecutive cycles");
      errors++;
    end
    $display("INFO credits in cycles %0d..%0d after rst_n rose", credit_cycles[0] - mark, credit_cycles[7] - mark);
    // two synchronizer edges, then cycles 4 to 11 out of reset
    if (credit_cycles[0] - mark != 6) begin
      $display("ERROR first credit %0d cycles after rst_n rose, expected 6", credit_cycles[0] - mark);
      errors++;
    end

    // element write and read
    for (int i = 0; i < 1024; i++) begin
      bank_x[i] = real'(i % 13);
      send(vwr_element(0, i, fbits(bank_x[i])));
    end
    for (int i = 0; i < 1024; i += 37) begin
      bank_r[i] = real'(i % 5) + 0.5;
      send(vwr_element(1, i, fbits(bank_r[i])));
    end
    idle(200);
    send(vrd_element(0, 5));
    vrd_start = last_in_cycle;
    expect_element({KIND_VRD, 1'b0, 2'd0, 10'd5, fbits(5.0)});
    check_outputs();
    $display("INFO VRD x latency %0d cycles (valid at elem_in to valid at elem_out)", out_cycle[0] - vrd_start);
    send(vrd_element(1, 37));
    expect_element({KIND_VRD, 1'b0, 2'd1, 10'd37, fbits(bank_r[37])});
    send(vrd_element(0, 1023));
    expect_element({KIND_VRD, 1'b0, 2'd0, 10'd1023, fbits(bank_x[1023])});
    check_outputs();

    idle(20);
    credit_after_in = -1;
    send(vwr_element(2, 999, fbits(0.0)));
    idle(10);
    $display("INFO credit %0d cycles after its element (valid at elem_in to credit at elem_in_credit)", credit_after_in);
    bank_p[999] = 0.0;

    // matrix load, clear, fence
    mark = cycle;
    load_matrix();
    $display("INFO loaded %0d nonzeros in %0d cycles", total_nonzeros, cycle - mark);
    send(command(OP_CLEAR, 8'h00, 32'h0));
    fence = command(OP_FENCE, 8'h5a, 32'd0);
    send(fence);
    expect_element({fence[47:32], 32'h0});
    check_outputs();

    // one SpMV pass
    first_x_cycle = cycle;
    for (int c = 0; c < 256; c++) begin
      send(x_element(c, fbits(x_value[c])));
    end
    fence = command(OP_FENCE, 8'h01, 32'd256);
    send(fence);
    expect_element({fence[47:32], 32'h0});
    check_outputs();
    $display("INFO pass of 256 X and %0d nonzeros took %0d cycles to the FENCE response",
             total_nonzeros, out_cycle[out_cycle.size() - 1] - first_x_cycle);
    expect_sums();

    // sum reads
    for (int i = 0; i < 8; i++) begin
      row = (i * 131) % 1024;
      send(vrd_element(3, row));
      vrd_start = last_in_cycle;
      expect_element({KIND_VRD, 1'b0, 2'd3, 10'(row), fbits(q_value[row])});
      check_outputs();
      if (i == 0) begin
        $display("INFO VRD q latency %0d cycles", out_cycle[out_cycle.size() - 1] - vrd_start);
      end
    end

    // SCALE q into p with clear, then send p
    mark = cycle;
    send(command(OP_SCALE, {VEC_Q, 2'b00, VEC_P, 2'b01}, fbits(1.0)));
    fence = command(OP_FENCE, 8'h02, 32'd0);
    send(fence);
    expect_element({fence[47:32], 32'h0});
    check_outputs();
    $display("INFO SCALE q to p: %0d cycles to the FENCE response", out_cycle[out_cycle.size() - 1] - mark);
    for (int i = 0; i < 1024; i++) bank_p[i] = q_value[i];
    // with the router buffer full, two reads queue ahead of the send
    hold_credits = 1'b1;
    for (int i = 0; i < ROUTER_BUFFER; i++) begin
      send(vrd_element(0, i));
      expect_element({KIND_VRD, 1'b0, 2'd0, 10'(i), fbits(bank_x[i])});
    end
    check_outputs();
    send(vrd_element(3, 4));
    expect_element({KIND_VRD, 1'b0, 2'd3, 10'd4, 32'h0});
    send(vrd_element(1, 37));
    expect_element({KIND_VRD, 1'b0, 2'd1, 10'd37, fbits(bank_r[37])});
    mark = cycle;
    send(command(OP_SEND, {4'b0, VEC_P, 2'b00}, 32'h0));
    idle(40);
    hold_credits = 1'b0;
    for (int i = 0; i < 1024; i++) begin
      expect_element({KIND_X, 3'b000, 10'(i), fbits(bank_p[i])});
    end
    fence = command(OP_FENCE, 8'h03, 32'd0);
    send(fence);
    expect_element({fence[47:32], 32'h0});
    check_outputs();
    $display("INFO SEND of 1024 elements: %0d cycles", out_cycle[out_cycle.size() - 1] - mark);

    // AXPY r = 2 x + p (three banks, one cycle a word)
    mark = cycle;
    send(command(OP_AXPY, {VEC_X, VEC_P, VEC_R, 2'b00}, fbits(2.0)));
    fence = command(OP_FENCE, 8'h04, 32'd0);
    send(fence);
    expect_element({fence[47:32], 32'h0});
    check_outputs();
    $display("INFO AXPY x,p to r: %0d cycles to the FENCE response", out_cycle[out_cycle.size() - 1] - mark);
    for (int i = 0; i < 1024; i++) bank_r[i] = 2.0 * bank_x[i] + bank_p[i];

    // AXPY x = 1 x + r (x read and written, two cycles a word)
    mark = cycle;
    send(command(OP_AXPY, {VEC_X, VEC_R, VEC_X, 2'b00}, fbits(1.0)));
    fence = command(OP_FENCE, 8'h05, 32'd0);
    send(fence);
    expect_element({fence[47:32], 32'h0});
    check_outputs();
    $display("INFO AXPY x,r to x: %0d cycles to the FENCE response", out_cycle[out_cycle.size() - 1] - mark);
    for (int i = 0; i < 1024; i++) bank_x[i] = bank_x[i] + bank_r[i];
    for (int i = 0; i < 1024; i += 97) begin
      send(vrd_element(0, i));
      expect_element({KIND_VRD, 1'b0, 2'd0, 10'(i), fbits(bank_x[i])});
      send(vrd_element(1, i + 1));
      expect_element({KIND_VRD, 1'b0, 2'd1, 10'(i + 1), fbits(bank_r[i + 1])});
    end
    check_outputs();

    // DOT p.p, chain tag 6, upstream partial 0.5
    mark = cycle;
    send(command(OP_DOT, {4'd6, VEC_P, VEC_P}, 32'd0));
    chain_in_valid = 1'b1;
    chain_in_tag   = 4'd6;
    chain_in_data  = fbits(0.5);
    @(posedge clk);
    #0.1;
    chain_in_valid = 1'b0;
    dot = 0.5;
    begin
      real partial [4];
      real lane_total [4];
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 4; j++) partial[j] = 0.0;
        for (int n = 0; n < 256; n++) partial[n % 4] += bank_p[4 * n + k] * bank_p[4 * n + k];
        lane_total[k] = (partial[0] + partial[1]) + (partial[2] + partial[3]);
      end
      dot = ((lane_total[0] + lane_total[1]) + (lane_total[2] + lane_total[3])) + 0.5;
    end
    while (chain_seen_count == 0 && cycle - mark < 5000) @(posedge clk);
    if (chain_seen_count == 0 || chain_seen[0] !== {4'd6, fbits(dot)}) begin
      $display("ERROR chain out %09h expected %09h", chain_seen_count ? chain_seen[0] : 36'h0, {4'd6, fbits(dot)});
      errors++;
    end
    $display("INFO DOT to chain_out: %0d cycles", cycle - mark);

    // closer ahead of its X elements, then unsupported kind
    send(command(OP_CLEAR, 8'h00, 32'h0));
    fence = command(OP_FENCE, 8'h06, 32'd4);
    send(fence);
    for (int c = 0; c < 4; c++) send(x_element(c, fbits(1.0)));
    expect_element({fence[47:32], 32'h0});
    send({3'd6, 45'h0});
    fence = command(OP_FENCE, 8'h07, 32'd0);
    send(fence);
    expect_element({fence[47:32], 27'h0, 5'b00001});
    check_outputs();

    // queue filled behind a pass, then one element without a credit
    send(command(OP_AXPY, {VEC_X, VEC_P, VEC_R, 2'b00}, fbits(0.0)));
    for (int i = 0; i < 8; i++) begin
      send(vwr_element(2, i, fbits(real'(i))));
    end
    while (credits_held != 0) begin
      send(vwr_element(2, 100, fbits(1.0)));
    end
    #0.1;
    elem_in_valid = 1'b1;
    elem_in_data  = vwr_element(2, 200, fbits(9.0));
    @(posedge clk);
    #0.1;
    elem_in_valid = 1'b0;
    send(vrd_element(2, 200));
    expect_element({KIND_VRD, 1'b0, 2'd2, 10'd200, fbits(bank_p[200])});
    fence = command(OP_FENCE, 8'h08, 32'd0);
    send(fence);
    expect_element({fence[47:32], 27'h0, 5'b10001});
    check_outputs();

    // core reset in mid traffic
    for (int c = 0; c < 6; c++) send(x_element(c, fbits(1.0)));
    #0.1;
    rst_n = 1'b0;
    idle(4);
    #0.1;
    rst_n = 1'b1;
    credits_held           = 0;
    tile_up                = 1'b0;
    out_pending_credits    = 0;
    buffer_slots_to_return = 0;
    credit_cycles.delete();
    mark = cycle;
    idle(30);
    if (credit_cycles.size() != 8) begin
      $display("ERROR %0d credits after the second reset", credit_cycles.size());
      errors++;
    end
    checked_earlier = checked;
    out_seen.delete();
    out_cycle.delete();
    expected.delete();
    checked      = 0;
    out_received = 0;
    send(vrd_element(0, 97));
    expect_element({KIND_VRD, 1'b0, 2'd0, 10'd97, fbits(bank_x[97])});
    fence = command(OP_FENCE, 8'h09, 32'd0);
    send(fence);
    expect_element({fence[47:32], 32'h0});
    check_outputs();

    // workload: 1800 nonzeros, four passes of X elements at full rate
    send(command(OP_LOAD, 8'h00, 32'h0));
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 256; c++) begin
        nz_row[k][c].delete();
        nz_value[k][c].delete();
      end
    end
    total_nonzeros = 0;
    while (total_nonzeros < 1800) begin
      int lane;
      int column;
      int lane_row;
      bit taken;
      lane     = $urandom_range(0, 3);
      column   = $urandom_range(0, 255);
      lane_row = $urandom_range(0, 255);
      taken    = 1'b0;
      foreach (nz_row[lane][column][n]) begin
        if (nz_row[lane][column][n] == lane_row) taken = 1'b1;
      end
      if (!taken) begin
        nz_row[lane][column].push_back(lane_row);
        nz_value[lane][column].push_back($urandom_range(1, 4));
        total_nonzeros++;
      end
    end
    load_matrix();
    send(command(OP_CLEAR, 8'h00, 32'h0));
    fence = command(OP_FENCE, 8'h0a, 32'd0);
    send(fence);
    expect_element({fence[47:32], 32'h0});
    check_outputs();
    first_x_cycle = cycle;
    for (int pass = 0; pass < 4; pass++) begin
      for (int c = 0; c < 256; c++) send(x_element(c, fbits(x_value[c])));
    end
    fence = command(OP_FENCE, 8'h0b, 32'd1024);
    send(fence);
    expect_element({fence[47:32], 32'h0});
    check_outputs();
    $display("INFO workload: %0d nonzeros x 4 in %0d cycles, %.2f a cycle", total_nonzeros,
             out_cycle[out_cycle.size() - 1] - first_x_cycle,
             real'(4 * total_nonzeros) / real'(out_cycle[out_cycle.size() - 1] - first_x_cycle));
    for (int i = 0; i < 4; i++) begin
      expect_sums();
      row = 4 * 77 + i;
      send(vrd_element(3, row));
      expect_element({KIND_VRD, 1'b0, 2'd3, 10'(row), fbits(4.0 * q_value[row])});
    end
    check_outputs();

    idle(50);
    if (out_seen.size() != expected.size()) begin
      $display("ERROR %0d outputs, expected %0d", out_seen.size(), expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS top smoke test, %0d outputs checked", checked_earlier + expected.size());
    end else begin
      $display("FAIL top smoke test, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL time-out");
    $finish;
  end

endmodule

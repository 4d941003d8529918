// ============================================================================
// scan_shift.svh
// Chain flush procedure shared by the scan benches
// ============================================================================

// The including bench declares CHAINS, clk, scan_en, scan_in and scan_out.
// +chains=FILE holds one line a chain: its flop count and the number of
// inversions from scan_in to scan_out.

localparam int EXTRA_CYCLES = 128;
localparam int SHOWN_ERRORS = 5;

int unsigned chain_length     [CHAINS];
bit          chain_invert     [CHAINS];
int unsigned chain_errors     [CHAINS];
int unsigned chain_checked    [CHAINS];
logic [31:0] pattern_state    [CHAINS];
logic [CHAINS-1:0] driven     [$];

task automatic read_chain_table();
  string path;
  int    file;
  int    length;
  int    inversions;
  if (!$value$plusargs("chains=%s", path)) begin
    $display("SCAN FAIL: no +chains=FILE");
    $finish;
  end
  file = $fopen(path, "r");
  if (file == 0) begin
    $display("SCAN FAIL: cannot open %s", path);
    $finish;
  end
  for (int k = 0; k < CHAINS; k++) begin
    if ($fscanf(file, "%d %d", length, inversions) != 2) begin
      $display("SCAN FAIL: %s has no line for chain %0d", path, k);
      $finish;
    end
    chain_length[k] = length;
    chain_invert[k] = inversions[0];
  end
  $fclose(file);
endtask

// Each chain gets its own 32-bit LFSR, so no two chains carry one pattern.
function automatic logic [31:0] next_pattern(logic [31:0] state);
  return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
endfunction

task automatic shift_chains();
  int unsigned longest;
  int unsigned cycles;
  int unsigned failed;
  logic [CHAINS-1:0] bits;
  logic expected;

  read_chain_table();
  longest = 0;
  for (int k = 0; k < CHAINS; k++) begin
    if (chain_length[k] > longest) longest = chain_length[k];
    chain_errors[k] = 0;
    chain_checked[k] = 0;
    pattern_state[k] = 32'h1234_5678 ^ (32'h9E37_79B9 * (k + 1));
  end
  cycles = longest + EXTRA_CYCLES;

  @(negedge clk);
  scan_en = 1'b1;

  // After n rising edges the last flop of a chain of length L holds the bit
  // driven n - L negative edges into the shift.
  for (int unsigned n = 0; n <= cycles; n++) begin
    for (int k = 0; k < CHAINS; k++) begin
      if (n >= chain_length[k] && chain_length[k] > 0) begin
        expected = driven[n - chain_length[k]][k] ^ chain_invert[k];
        chain_checked[k]++;
        if (scan_out[k] !== expected) begin
          chain_errors[k]++;
          if (chain_errors[k] <= SHOWN_ERRORS) begin
            $display("MISMATCH chain %0d cycle %0d scan_out=%b expected=%b", k, n, scan_out[k], expected);
          end
        end
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      pattern_state[k] = next_pattern(pattern_state[k]);
      bits[k] = pattern_state[k][0];
    end
    scan_in = bits;
    driven.push_back(bits);
    @(negedge clk);
  end

  failed = 0;
  for (int k = 0; k < CHAINS; k++) begin
    $display("CHAIN %0d length %0d checked %0d errors %0d", k, chain_length[k], chain_checked[k], chain_errors[k]);
    if (chain_errors[k] != 0 || chain_checked[k] == 0) failed++;
  end
  if (failed != 0) begin
    $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
  end else begin
    $display("SCAN PASS");
  end
endtask

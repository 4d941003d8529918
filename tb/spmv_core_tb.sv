// ============================================================================
// spmv_core_tb.sv
// Self-checking testbench of the tile core
// ============================================================================

`timescale 1ns/1ps

module spmv_core_tb;

  localparam int  STIMULUS_WORDS = 65536;
  localparam int  OUT_WORDS      = 16384;
  localparam int  CHAIN_WORDS    = 4096;
  localparam int  RING_WORDS     = 4096;
  localparam int  INGRESS_DEPTH  = 8;
  localparam int  MAX_ERRORS     = 10;
  localparam int  WAIT_LIMIT     = 100000;
  localparam int  RUN_LIMIT      = 1000000;
  localparam int  DRAIN_CYCLES   = 200;
  localparam int  IDLE_CYCLES    = 50;
  localparam real RING_PERIOD    = 5.0;
  localparam real RING_PHASE     = 1.313;

  // Figure limits
  localparam real SPMV_RATE_LEAST = 3.2;
  localparam int  LOOP_MOST       = 7;
  localparam int  CHAIN_HOP_MOST  = 6;

  localparam logic [3:0] OP_END         = 4'd0;
  localparam logic [3:0] OP_ELEM        = 4'd1;
  localparam logic [3:0] OP_WAIT_OUT    = 4'd2;
  localparam logic [3:0] OP_CHAIN       = 4'd3;
  localparam logic [3:0] OP_RING        = 4'd4;
  localparam logic [3:0] OP_IDLE        = 4'd5;
  localparam logic [3:0] OP_WAIT_CHAIN  = 4'd6;
  localparam logic [3:0] OP_WAIT_RING   = 4'd7;
  localparam logic [3:0] OP_CORE_RESET  = 4'd8;
  localparam logic [3:0] OP_RING_RESET  = 4'd9;
  localparam logic [3:0] OP_CREDIT_MODE = 4'd10;
  localparam logic [3:0] OP_LOOPBACK    = 4'd11;
  localparam logic [3:0] OP_MARK        = 4'd12;
  localparam logic [3:0] OP_CHECK_IDLE  = 4'd13;
  localparam logic [3:0] OP_ELEM_RAW    = 4'd14;
  localparam logic [3:0] OP_CHAIN_TIMED = 4'd15;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  core_period;
  logic clk;
  logic ring_clk;

  initial begin
    core_period = 1.176;
    void'($value$plusargs("period_ns=%f", core_period));
    clk = 1'b0;
    forever #(core_period / 2.0) clk = ~clk;
  end

  // Ring edges fall on odd picoseconds and core edges (1.176 ns period) on even ones, so the two
  // never meet and neither clock samples the other's pin changes on an edge.
  initial begin
    ring_clk = 1'b0;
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
  logic        rst_n;
  logic        ring_rst_n;
  logic        elem_in_valid;
  logic [47:0] elem_in_data;
  logic        elem_in_credit;
  logic        elem_out_valid;
  logic [47:0] elem_out_data;
  logic        elem_out_credit;
  logic        chain_in_valid;
  logic [31:0] chain_in_data;
  logic [3:0]  chain_in_tag;
  logic        chain_out_valid;
  logic [31:0] chain_out_data;
  logic [3:0]  chain_out_tag;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  spmv_core dut (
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
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
  end

  // ==========================================================================
  // Router and ring agents
  // ==========================================================================
  logic [47:0] element_request;
  logic        element_raw;
  int          element_requests;
  int          elements_served;
  int          router_skew;
  int          buffer_slots;
  logic        credit_hold;
  int          loopback_slots;
  int          credits_held;
  int          credits_owed;
  int          buffer_used;
  int          router_errors;

  router_model #(
    .INGRESS_DEPTH (INGRESS_DEPTH)
  ) u_router (
    .clk             (clk),
    .rst_n           (rst_n),
    .release_skew    (router_skew),
    .elem_in_valid   (elem_in_valid),
    .elem_in_data    (elem_in_data),
    .elem_in_credit  (elem_in_credit),
    .elem_out_valid  (elem_out_valid),
    .elem_out_data   (elem_out_data),
    .elem_out_credit (elem_out_credit),
    .request_data    (element_request),
    .request_raw     (element_raw),
    .request_count   (element_requests),
    .served_count    (elements_served),
    .buffer_slots    (buffer_slots),
    .hold            (credit_hold),
    .loopback_slots  (loopback_slots),
    .credits_held    (credits_held),
    .credits_owed    (credits_owed),
    .buffer_used     (buffer_used),
    .errors          (router_errors)
  );

  logic [31:0] frame_request;
  int          frame_bytes;
  int          frame_gap;
  int          frame_edge;
  int          frame_requests;
  int          frames_served;
  int          ring_edges;
  int          ring_release_edge;
  logic        frame_valid;
  logic [31:0] frame_data;
  int          ring_errors;

  ring_agent u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request_frame  (frame_request),
    .request_bytes  (frame_bytes),
    .request_gap    (frame_gap),
    .request_edge   (frame_edge),
    .request_count  (frame_requests),
    .served_count   (frames_served),
    .ring_edges     (ring_edges),
    .frame_valid    (frame_valid),
    .frame_data     (frame_data),
    .errors         (ring_errors)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================
  string       test_name;
  string       case_folder;
  logic [63:0] stimulus       [STIMULUS_WORDS];
  logic [47:0] expected_out   [OUT_WORDS];
  logic [35:0] expected_chain [CHAIN_WORDS];
  logic [31:0] expected_ring  [RING_WORDS];
  logic [31:0] counts         [3];
  int          out_expected;
  int          chain_expected;
  int          ring_expected;
  string       case_files [5] = '{"stim.hex", "out.hex", "chain.hex", "ring.hex", "counts.hex"};

  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string base;
    base = "tests/cases";
    void'($value$plusargs("cases=%s", base));
    case_folder = {base, "/", test_name};
    foreach (stimulus[i])
      stimulus[i] = '0;
    foreach (counts[i])
      counts[i] = '0;
    foreach (expected_out[i])
      expected_out[i] = '0;
    foreach (expected_chain[i])
      expected_chain[i] = '0;
    foreach (expected_ring[i])
      expected_ring[i] = '0;
    foreach (case_files[i]) begin
      if (!file_exists({case_folder, "/", case_files[i]})) begin
        $display("ERROR case file %s/%s is missing", case_folder, case_files[i]);
        verdict(1'b1);
      end
    end
    $readmemh({case_folder, "/stim.hex"}, stimulus);
    $readmemh({case_folder, "/out.hex"}, expected_out);
    $readmemh({case_folder, "/chain.hex"}, expected_chain);
    $readmemh({case_folder, "/ring.hex"}, expected_ring);
    $readmemh({case_folder, "/counts.hex"}, counts);
    out_expected   = int'(counts[0]);
    chain_expected = int'(counts[1]);
    ring_expected  = int'(counts[2]);
    if (out_expected > OUT_WORDS || chain_expected > CHAIN_WORDS || ring_expected > RING_WORDS) begin
      $display("ERROR counts.hex of %s asks for %0d, %0d, %0d expected words, more than the bench holds", case_folder,
               out_expected, chain_expected, ring_expected);
      verdict(1'b1);
    end
    $display("INFO case %s: %0d elements, %0d chain values, %0d ring frames expected", case_folder, out_expected,
             chain_expected, ring_expected);
  endtask

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================
  int  errors;
  bit  finished;

  task automatic error(input string text);
    $display("ERROR %0.3f ns %s", $realtime, text);
    errors++;
  endtask

  function automatic int all_errors();
    return errors + router_errors + ring_errors;
  endfunction

  always @(negedge clk)
    if (all_errors() >= MAX_ERRORS && !finished) begin
      $display("ERROR %0d errors, run stopped", all_errors());
      verdict(1'b1);
    end

  task automatic verdict(input logic failed);
    finished = 1'b1;
    if (failed || all_errors() > 0)
      $display("BENCH FAIL %s: %0d errors", test_name, all_errors());
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Reset views
  // ==========================================================================
  // core_history[j] is 1 when rst_n was low at the core edge j edges back. A two-flop synchronizer
  // puts the tile in reset at the edges where core_history[2] is 1, so its output registers are
  // cleared where core_history[3] is 1.
  logic [3:0] core_history;
  logic       core_reset_acted;
  int         core_reset_edges;
  int         core_run_edges;
  logic [3:0] ring_history;
  logic       ring_reset_acted;

  initial begin
    core_history     = '0;
    core_reset_acted = 1'b0;
    core_reset_edges = 0;
    core_run_edges   = 0;
    ring_history     = '0;
    ring_reset_acted = 1'b0;
  end

  // ==========================================================================
  // Port monitor (core clock)
  // ==========================================================================
  longint      cycle;
  int          out_count;
  int          chain_count;
  int          ring_count;
  int          idle_until;
  longint      first_x_cycle;
  longint      last_response_cycle;
  longint      spmv_start_ns;
  longint      spmv_end_ns;
  int          x_sent;
  int          nz_sent;
  logic        spmv_closed;
  longint      chain_in_cycle [16];
  logic        chain_in_pending [16];
  logic        chain_in_timed [16];
  logic        chain_timed_pin;
  int          chain_hop_timed;
  int          chain_hop_least;
  int          latency_expected;
  int          latency_ahead;
  longint      latency_start;
  int          latency_mark;

  initial begin
    cycle               = 0;
    out_count           = 0;
    chain_count         = 0;
    ring_count          = 0;
    idle_until          = 0;
    first_x_cycle       = -1;
    last_response_cycle = -1;
    spmv_start_ns       = 0;
    spmv_end_ns         = 0;
    x_sent              = 0;
    nz_sent             = 0;
    spmv_closed         = 1'b0;
    chain_hop_timed     = -1;
    chain_hop_least     = -1;
    latency_expected    = 0;
    latency_ahead       = 0;
    latency_start       = -1;
    latency_mark        = 0;
    foreach (chain_in_pending[i]) begin
      chain_in_pending[i] = 1'b0;
      chain_in_timed[i]   = 1'b0;
      chain_in_cycle[i]   = 0;
    end
  end

  function automatic string element_text(input logic [47:0] element);
    return $sformatf("tag 0x%04h data 0x%08h", element[47:32], element[31:0]);
  endfunction

  always @(posedge clk) begin
    logic [3:0] history;
    logic       tile_in_reset;
    logic       outputs_cleared;
    int         hop;

    cycle <= cycle + 1;
    history         = {core_history[2:0], ~rst_n};
    core_history    = history;
    tile_in_reset   = history[2];
    outputs_cleared = history[3];

    // Reset length and edges since release
    if (tile_in_reset) begin
      core_reset_edges = core_run_edges > 0 ? 1 : core_reset_edges + 1;
      core_run_edges   = 0;
    end else begin
      core_run_edges++;
    end
    if (outputs_cleared)
      core_reset_acted = 1'b1;

    // Quiet outputs during reset
    if (outputs_cleared) begin
      if (elem_out_valid)
        error("elem_out_valid: high during core reset");
      if (chain_out_valid)
        error("chain_out_valid: high during core reset");
      if (elem_in_credit)
        error("elem_in_credit: high during core reset");
    end

    // Credits after reset, cycle c after the release is sampled with core_run_edges = c + 1
    if (core_reset_acted && !tile_in_reset && core_reset_edges >= 4 && core_run_edges <= 12) begin
      if (core_run_edges <= 4 && elem_in_credit)
        error($sformatf("elem_in_credit: expected 0 in cycle %0d after the core reset, seen 1", core_run_edges - 1));
      if (core_run_edges >= 5 && !elem_in_credit)
        error($sformatf("elem_in_credit: expected 1 in cycle %0d after the core reset, seen 0", core_run_edges - 1));
      if (core_run_edges == 1 && (elem_out_valid || chain_out_valid))
        error("elem_out_valid or chain_out_valid: high in the first cycle after the core reset");
    end

    // Known outputs once reset has acted
    if (core_reset_acted && !outputs_cleared) begin
      if ($isunknown({elem_in_credit, elem_out_valid, chain_out_valid, scan_out}))
        error($sformatf("X or Z on a core output: elem_in_credit %b elem_out_valid %b chain_out_valid %b scan_out %b",
                        elem_in_credit, elem_out_valid, chain_out_valid, scan_out));
      if (elem_out_valid && $isunknown(elem_out_data))
        error($sformatf("elem_out_data: X or Z, seen 0x%012h", elem_out_data));
      if (chain_out_valid && $isunknown({chain_out_tag, chain_out_data}))
        error($sformatf("chain_out: X or Z, seen tag %h data 0x%08h", chain_out_tag, chain_out_data));
    end

    // Elements sent to the tile
    if (elem_in_valid && !spmv_closed) begin
      if (elem_in_data[47:45] == 3'd0) begin
        x_sent++;
        if (first_x_cycle < 0) begin
          first_x_cycle = cycle;
          spmv_start_ns = longint'($realtime);
        end
      end
      if (elem_in_data[47:45] == 3'd1)
        nz_sent++;
    end

    // Timed element, up to the first output after it
    if (latency_expected > 0 && core_reset_acted && !outputs_cleared) begin
      if (latency_start < 0) begin
        if (elem_in_valid && latency_ahead > 0)
          latency_ahead--;
        else if (elem_in_valid)
          latency_start = cycle;
      end else if (elem_out_valid || chain_out_valid) begin
        if (cycle - latency_start != longint'(latency_expected))
          error($sformatf("MARK %0d: expected the first output %0d cycles after the timed element at elem_in, seen after %0d",
                          latency_mark, latency_expected, cycle - latency_start));
        latency_expected = 0;
      end
    end

    // Elements from the tile, compared in order
    if (elem_out_valid && core_reset_acted && !outputs_cleared) begin
      if (cycle < idle_until)
        error($sformatf("elem_out_valid: expected no output while checking idle, seen %s", element_text(elem_out_data)));
      if (out_count >= out_expected)
        error($sformatf("elem_out element %0d: expected none, seen %s", out_count, element_text(elem_out_data)));
      else if (elem_out_data !== expected_out[out_count])
        error($sformatf("elem_out element %0d: expected %s, seen %s", out_count, element_text(expected_out[out_count]),
                        element_text(elem_out_data)));
      if (elem_out_data[47:45] == 3'd5 && !spmv_closed) begin
        last_response_cycle = cycle;
        spmv_end_ns         = longint'($realtime);
      end
      out_count++;
    end

    // Chain partials in, for the hop figure
    if (chain_in_valid) begin
      chain_in_cycle[chain_in_tag]   = cycle;
      chain_in_pending[chain_in_tag] = 1'b1;
      chain_in_timed[chain_in_tag]   = chain_timed_pin;
    end

    // Chain results, compared in order
    if (chain_out_valid && core_reset_acted && !outputs_cleared) begin
      if (cycle < idle_until)
        error($sformatf("chain_out_valid: expected no output while checking idle, seen tag %0d data 0x%08h", chain_out_tag,
                        chain_out_data));
      if (chain_count >= chain_expected)
        error($sformatf("chain_out value %0d: expected none, seen tag %0d data 0x%08h", chain_count, chain_out_tag,
                        chain_out_data));
      else if ({chain_out_tag, chain_out_data} !== expected_chain[chain_count])
        error($sformatf("chain_out value %0d: expected tag %0d data 0x%08h, seen tag %0d data 0x%08h", chain_count,
                        expected_chain[chain_count][35:32], expected_chain[chain_count][31:0], chain_out_tag, chain_out_data));
      if (chain_in_pending[chain_out_tag]) begin
        hop = int'(cycle - chain_in_cycle[chain_out_tag]);
        if (chain_in_timed[chain_out_tag])
          chain_hop_timed = hop;
        if (chain_hop_least < 0 || hop < chain_hop_least)
          chain_hop_least = hop;
        chain_in_pending[chain_out_tag] = 1'b0;
      end
      chain_count++;
    end
  end

  // ==========================================================================
  // Port monitor (ring clock)
  // ==========================================================================
  always @(posedge ring_clk) begin
    logic [3:0] history;

    history      = {ring_history[2:0], ~ring_rst_n};
    ring_history = history;
    if (history[3])
      ring_reset_acted = 1'b1;
    if (history[3] && ring_out_valid)
      error("ring_out_valid: high during ring reset");
    if (ring_reset_acted && !history[3] && $isunknown(ring_out_valid))
      error("ring_out_valid: X or Z");
    if (ring_reset_acted && ring_out_valid && cycle < idle_until)
      error($sformatf("ring_out_valid: expected no output while checking idle, seen byte 0x%02h", ring_out_data));
    if (ring_out_valid && ring_reset_acted && !history[3] && $isunknown(ring_out_data))
      error("ring_out_data: X or Z");

    if (frame_valid) begin
      if (ring_count >= ring_expected)
        error($sformatf("ring frame %0d: expected none, seen 0x%08h", ring_count, frame_data));
      else if (frame_data !== expected_ring[ring_count])
        error($sformatf("ring frame %0d: expected 0x%08h, seen 0x%08h", ring_count, expected_ring[ring_count], frame_data));
      ring_count++;
    end
  end

  // ==========================================================================
  // Chain driver
  // ==========================================================================
  logic [35:0] chain_request;
  logic        chain_request_timed;
  int          chain_requests;
  int          chain_served;

  initial begin
    chain_in_valid  = 1'b0;
    chain_in_data   = '0;
    chain_in_tag    = '0;
    chain_timed_pin = 1'b0;
    chain_requests  = 0;
    chain_served    = 0;
  end

  always @(posedge clk) begin
    chain_in_valid  <= 1'b0;
    chain_timed_pin <= 1'b0;
    if (chain_requests != chain_served) begin
      chain_in_valid  <= 1'b1;
      chain_in_tag    <= chain_request[35:32];
      chain_in_data   <= chain_request[31:0];
      chain_timed_pin <= chain_request_timed;
      chain_served++;
    end
  end

  // ==========================================================================
  // Stimulus operations (run on the falling core edge)
  // ==========================================================================
  longint mark_cycle [int];
  int     mark_count [int];

  task automatic wait_for(input string what, input int target, ref int seen);
    int waited;
    waited = 0;
    while (seen < target) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        error($sformatf("time-out after %0d cycles waiting for %0d %s, seen %0d", WAIT_LIMIT, target, what, seen));
        verdict(1'b1);
      end
    end
  endtask

  task automatic send_element(input logic [47:0] element, input logic raw);
    int waited;
    element_request = element;
    element_raw     = raw;
    element_requests++;
    waited = 0;
    while (elements_served != element_requests) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        error($sformatf("time-out after %0d cycles waiting for an elem_in credit to send %s (router holds %0d credits)",
                        WAIT_LIMIT, element_text(element), credits_held));
        verdict(1'b1);
      end
    end
  endtask

  task automatic send_chain(input logic [35:0] value, input logic timed);
    chain_request       = value;
    chain_request_timed = timed;
    chain_requests++;
    while (chain_served != chain_requests)
      @(negedge clk);
  endtask

  // A frame with bytes in reset is placed against the release of the ring reset running beside it.
  // The tile takes ring_in from the third ring edge after the pin rises (two synchronizer stages and
  // the input register), and a byte that the agent drives at one edge is sampled at the next, so
  // byte 0 is driven at the edge 2 - in_reset after the one that the pin rises behind.
  task automatic send_frame(input logic [31:0] frame, input int bytes, input int gap, input int in_reset);
    int waited;
    frame_edge = 0;
    if (in_reset > 0) begin
      waited = 0;
      while (ring_release_edge < 0) begin
        @(negedge clk);
        waited++;
        if (waited > WAIT_LIMIT) begin
          error("time-out waiting for a ring reset beside a frame with bytes in reset");
          verdict(1'b1);
        end
      end
      frame_edge        = ring_release_edge + 2 - in_reset;
      ring_release_edge = -1;
    end
    frame_request = frame;
    frame_bytes   = bytes;
    frame_gap     = gap;
    frame_requests++;
    waited = 0;
    while (frames_served != frame_requests) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        error("time-out sending a ring frame");
        verdict(1'b1);
      end
    end
  endtask

  // A core reset pin changes offset ps after a core edge (1 ps when aligned), or after a ring edge
  // when asked, so that a pulse shorter than a ring period can lie between two ring edges. The task
  // returns after the first core edge that samples the pin high, so the next operation acts in the
  // first cycle out of reset.
  task automatic core_reset(input logic [63:0] word);
    int  low_cycles;
    int  offset_ps;
    real offset;
    low_cycles  = int'(word[15:0]);
    offset_ps   = int'(word[31:16]);
    offset      = offset_ps / 1000.0;
    router_skew = int'($signed(word[39:36]));
    if (word[32]) begin
      if (offset <= 0.0)
        offset = 0.1;
      @(posedge ring_clk);
      #(offset);
      clear_of_core_edges();
      rst_n = 1'b0;
      #(low_cycles * core_period);
      rst_n = 1'b1;
    end else begin
      if (offset <= 0.0 || offset >= core_period)
        offset = 0.001;
      @(posedge clk);
      #(offset);
      rst_n = 1'b0;
      repeat (low_cycles)
        @(posedge clk);
      #(offset);
      rst_n = 1'b1;
    end
    @(posedge clk);
    @(negedge clk);
    foreach (chain_in_pending[i])
      chain_in_pending[i] = 1'b0;
  endtask

  task automatic ring_reset(input logic [63:0] word);
    int  low_cycles;
    int  offset_ps;
    real offset;
    low_cycles = int'(word[15:0]);
    offset_ps  = int'(word[31:16]);
    offset     = offset_ps / 1000.0;
    if (offset <= 0.0 || offset >= RING_PERIOD)
      offset = 0.001;
    @(posedge ring_clk);
    #(offset);
    ring_release_edge = ring_edges + low_cycles;
    ring_rst_n        = 1'b0;
    repeat (low_cycles)
      @(posedge ring_clk);
    #(offset);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(negedge clk);
  endtask

  // A pin change exactly on a core edge would race the edge, so it is moved by 1 ps.
  task automatic clear_of_core_edges();
    longint now_ps;
    longint half_ps;
    now_ps  = longint'($realtime * 1000.0);
    half_ps = longint'(core_period * 500.0);
    if (half_ps > 0 && now_ps % half_ps == 0)
      #0.001;
  endtask

  logic [63:0] core_reset_word;
  logic [63:0] ring_reset_word;
  event        core_reset_start;
  event        ring_reset_start;

  initial
    forever begin
      @(core_reset_start);
      core_reset(core_reset_word);
    end

  initial
    forever begin
      @(ring_reset_start);
      ring_reset(ring_reset_word);
    end

  task automatic check_idle();
    idle_until = int'(cycle) + IDLE_CYCLES;
    repeat (IDLE_CYCLES)
      @(negedge clk);
  endtask

  // MARK 1 starts the SpMV measurement, so X elements sent before it are not counted, and MARK 2
  // ends it, so later work leaves the figures alone. A MARK with a latency times the next element
  // sent, which must find the tile idle, or the element that follows count others sent back to back.
  task automatic mark(input int id, input int count, input int latency);
    $display("MARK %0d %0d", id, cycle);
    mark_cycle[id] = cycle;
    mark_count[id] = count;
    if (latency_expected > 0)
      error($sformatf("MARK %0d: the element timed by MARK %0d has seen no output yet", id, latency_mark));
    latency_expected = latency;
    latency_ahead    = latency > 0 ? count : 0;
    latency_start    = -1;
    latency_mark     = id;
    if (id == 1) begin
      first_x_cycle = -1;
      x_sent        = 0;
      spmv_closed   = 1'b0;
    end
    if (id == 2 && test_name == "workload")
      spmv_closed = 1'b1;
  endtask

  // ==========================================================================
  // Replay
  // ==========================================================================
  task automatic replay();
    logic [63:0] word;
    int          step;
    for (step = 0; step < STIMULUS_WORDS; step++) begin
      word = stimulus[step];
      case (word[63:60])
        OP_END:
          return;
        OP_ELEM:
          send_element(word[47:0], 1'b0);
        OP_ELEM_RAW:
          send_element(word[47:0], 1'b1);
        OP_WAIT_OUT:
          wait_for("elem_out elements", int'(word[15:0]), out_count);
        OP_CHAIN:
          send_chain(word[35:0], 1'b0);
        OP_CHAIN_TIMED:
          send_chain(word[35:0], 1'b1);
        OP_RING:
          send_frame(word[31:0], word[42:40] == 3'd0 ? 4 : int'(word[42:40]), int'(word[39:32]), int'(word[45:44]));
        OP_IDLE:
          repeat (int'(word[31:0]))
            @(negedge clk);
        OP_WAIT_CHAIN:
          wait_for("chain_out values", int'(word[15:0]), chain_count);
        OP_WAIT_RING:
          wait_for("ring frames", int'(word[15:0]), ring_count);
        OP_CORE_RESET: begin
          core_reset_word = word;
          if (word[40])
            -> core_reset_start;
          else
            core_reset(word);
        end
        OP_RING_RESET: begin
          ring_reset_word   = word;
          ring_release_edge = -1;
          if (word[40])
            -> ring_reset_start;
          else
            ring_reset(word);
        end
        OP_CREDIT_MODE: begin
          if (word[3:0] != 4'd0)
            buffer_slots = int'(word[3:0]);
          if (word[8])
            credit_hold = 1'b1;
          if (word[9])
            credit_hold = 1'b0;
          @(negedge clk);
        end
        OP_LOOPBACK: begin
          loopback_slots = int'(word[3:0]);
          @(negedge clk);
        end
        OP_MARK:
          mark(int'(word[15:0]), int'(word[31:16]), int'(word[47:32]));
        OP_CHECK_IDLE:
          check_idle();
        default: begin
          error($sformatf("stim.hex line %0d: unknown operation 0x%016h", step + 1, word));
          verdict(1'b1);
        end
      endcase
    end
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================
  task automatic report_figures();
    longint same;
    longint distinct;
    real    loop;
    longint nonzeros;
    longint spmv;
    real    rate;
    int     hop;

    if (test_name == "workload") begin
      if (first_x_cycle < 0 || last_response_cycle < first_x_cycle || x_sent % 256 != 0) begin
        error($sformatf("workload: no X elements and final FENCE response to measure (%0d X, %0d NZ)", x_sent, nz_sent));
      end else begin
        nonzeros = nz_sent * (x_sent / 256);
        spmv     = last_response_cycle - first_x_cycle;
        rate     = real'(nonzeros) / real'(spmv);
        $display("FIGURE spmv_nonzeros %0d", nonzeros);
        $display("FIGURE spmv_cycles %0d", spmv);
        $display("FIGURE spmv_start_ns %0d", spmv_start_ns);
        $display("FIGURE spmv_end_ns %0d", spmv_end_ns);
        if (rate < SPMV_RATE_LEAST)
          error($sformatf("workload: %0.3f nonzeros a cycle (%0d in %0d cycles), expected at least %0.1f", rate, nonzeros,
                          spmv, SPMV_RATE_LEAST));
      end
    end

    if (test_name == "loop") begin
      if (!(mark_cycle.exists(1) && mark_cycle.exists(2) && mark_cycle.exists(3) && mark_cycle.exists(4)) || mark_count[1] <= 0) begin
        error("loop: MARK 1 to 4 with the X count in MARK 1 are needed for the accumulate loop figure");
      end else begin
        same     = mark_cycle[2] - mark_cycle[1];
        distinct = mark_cycle[4] - mark_cycle[3];
        loop     = 1.0 + real'(same - distinct) / real'(mark_count[1]);
        $display("INFO accumulate loop: %0d X elements, %0d cycles on one row, %0d on distinct rows, %0.2f cycles a nonzero",
                 mark_count[1], same, distinct, loop);
        $display("FIGURE accumulate_loop_cycles %0d", longint'(loop));
        if (longint'(loop) > LOOP_MOST)
          error($sformatf("loop: accumulate loop of %0d cycles, expected at most %0d", longint'(loop), LOOP_MOST));
      end
    end

    if (test_name == "chain" || chain_hop_timed >= 0) begin
      hop = chain_hop_timed >= 0 ? chain_hop_timed : chain_hop_least;
      if (hop >= 0) begin
        $display("FIGURE chain_hop_cycles %0d", hop);
        if (hop > CHAIN_HOP_MOST)
          error($sformatf("chain: hop of %0d cycles, expected at most %0d", hop, CHAIN_HOP_MOST));
      end else begin
        error("chain: no chain_in partial was followed by a chain_out result of its tag");
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    rst_n            = 1'b0;
    ring_rst_n       = 1'b0;
    errors           = 0;
    finished         = 1'b0;
    element_request  = '0;
    element_raw      = 1'b0;
    element_requests = 0;
    router_skew      = 0;
    buffer_slots     = 8;
    credit_hold      = 1'b0;
    loopback_slots   = 0;
    frame_request    = '0;
    frame_bytes      = 4;
    frame_gap        = 0;
    frame_edge       = 0;
    frame_requests   = 0;
    ring_release_edge = -1;
    chain_request    = '0;
    chain_request_timed = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      $display("ERROR no +test=NAME given");
      verdict(1'b1);
    end
    load_case();

    // Power-on resets, both released before the first operation
    fork
      begin
        repeat (16)
          @(posedge clk);
        #0.001;
        rst_n = 1'b1;
        @(posedge clk);
      end
      begin
        repeat (5)
          @(posedge ring_clk);
        #0.001;
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
      end
    join
    @(negedge clk);

    replay();

    // Drain, then watch for extra outputs
    wait_for("elem_out elements", out_expected, out_count);
    wait_for("chain_out values", chain_expected, chain_count);
    wait_for("ring frames", ring_expected, ring_count);
    repeat (DRAIN_CYCLES)
      @(negedge clk);

    if (latency_expected > 0)
      error($sformatf("MARK %0d: no output followed the timed element", latency_mark));
    if (rst_n && credits_held != INGRESS_DEPTH)
      error($sformatf("elem_in_credit: the router holds %0d credits at the end, expected %0d (entries never freed)",
                      credits_held, INGRESS_DEPTH));
    report_figures();
    $display("INFO %s: %0d elements, %0d chain values, %0d ring frames checked in %0d cycles", test_name, out_count,
             chain_count, ring_count, cycle);
    verdict(1'b0);
  end

  // Watchdog
  initial begin
    repeat (RUN_LIMIT)
      @(posedge clk);
    error($sformatf("watchdog: time-out after %0d core cycles", RUN_LIMIT));
    verdict(1'b1);
  end

endmodule

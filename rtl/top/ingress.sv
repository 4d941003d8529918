// ============================================================================
// ingress.sv
// Element intake, queue and in-order dispatch
// ============================================================================

module ingress
  import spmv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Router port
  input  logic        elem_in_valid,
  input  logic [47:0] elem_in_data,
  output logic        elem_in_credit,

  // Lanes, through broadcast
  output logic        lane_send_valid,
  output logic [3:0]  lane_send_mask,
  output logic [47:0] lane_send_data,
  input  logic        lane_x_ready,
  input  logic [3:0]  lane_idle,

  // Sequencer
  output logic        job_valid,
  output logic [15:0] job_tag,
  output logic [31:0] job_data,
  input  logic        lane_job_busy,
  input  logic        bank_job_busy,
  input  logic        egress_job_busy,

  // Vector bank writes
  output logic        vwr_valid,
  output logic [1:0]  vwr_bank,
  output logic [9:0]  vwr_index,
  output logic [31:0] vwr_value,
  input  logic        vwr_busy,

  // Egress
  output logic        fence_valid,
  output logic [15:0] fence_tag,
  output logic [4:0]  fence_status,
  input  logic [3:0]  fence_owed,
  input  logic        vrd_queue_full,

  // Status
  input  logic        local_reuse,
  input  logic        chain_drop,
  input  logic [4:0]  status_clear,
  output logic [4:0]  status
);

  // The queue is a head register and a body behind it, so the dispatch
  // decision starts from flops rather than from a read multiplexer.
  localparam int BODY_DEPTH  = INGRESS_DEPTH - 1;
  localparam int FENCE_LIMIT = 15;

  // Element classes
  localparam logic [3:0] CLASS_X         = 4'd0;
  localparam logic [3:0] CLASS_NZ        = 4'd1;
  localparam logic [3:0] CLASS_COL       = 4'd2;
  localparam logic [3:0] CLASS_VWR       = 4'd3;
  localparam logic [3:0] CLASS_READ_BANK = 4'd4;
  localparam logic [3:0] CLASS_READ_SUM  = 4'd5;
  localparam logic [3:0] CLASS_CLEAR     = 4'd6;
  localparam logic [3:0] CLASS_LOAD      = 4'd7;
  localparam logic [3:0] CLASS_PASS      = 4'd8;
  localparam logic [3:0] CLASS_SEND      = 4'd9;
  localparam logic [3:0] CLASS_DOT       = 4'd10;
  localparam logic [3:0] CLASS_FENCE     = 4'd11;
  localparam logic [3:0] CLASS_DROP      = 4'd12;

  // Lane modes
  localparam logic [1:0] MODE_X    = 2'd0;
  localparam logic [1:0] MODE_LOAD = 2'd1;
  localparam logic [1:0] MODE_JOB  = 2'd2;

  // Closer phases
  localparam logic [1:0] PHASE_COUNT = 2'd0;
  localparam logic [1:0] PHASE_DRAIN = 2'd1;
  localparam logic [1:0] PHASE_RUN   = 2'd2;

  // ==========================================================================
  // Element classes
  // ==========================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [3:0] classify(input logic [47:0] element);
    logic [2:0] kind;
    logic [3:0] opcode;
    logic [1:0] field_bank;
    logic [1:0] field_target;
    logic [3:0] result;
    kind              = element[47:45];
    opcode            = element[43:40];
    field_bank        = element[43:42];
    field_target = element[35:34];
    result            = CLASS_DROP;
    case (kind)
      KIND_X: begin
        result = CLASS_X;
      end
      KIND_NZ: begin
        result = CLASS_NZ;
      end
      KIND_COL: begin
        result = CLASS_COL;
      end
      KIND_VWR: begin
        result = (field_bank == VEC_Q) ? CLASS_DROP : CLASS_VWR;
      end
      KIND_VRD: begin
        result = (field_bank == VEC_Q) ? CLASS_READ_SUM : CLASS_READ_BANK;
      end
      KIND_CMD: begin
        case (opcode)
          OP_CLEAR: result = CLASS_CLEAR;
          OP_AXPY:  result = (field_target == VEC_Q) ? CLASS_DROP : CLASS_PASS;
          OP_SCALE: result = (field_target == VEC_Q) ? CLASS_DROP : CLASS_PASS;
          OP_DOT:   result = CLASS_DOT;
          OP_FENCE: result = CLASS_FENCE;
          OP_SEND:  result = (field_target == VEC_Q) ? CLASS_DROP : CLASS_SEND;
          OP_LOAD:  result = CLASS_LOAD;
          default:  result = CLASS_DROP;
        endcase
      end
      default: begin
        result = CLASS_DROP;
      end
    endcase
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic                  port_valid;
  logic [47:0]           port_data;

  logic                  gated_clk;
  logic                  gate_enable;
  logic                  busy;

  logic [3:0]            router_credits;
  logic                  accept;
  logic                  refuse;

  logic [3:0]            port_class;
  logic [3:0]            body_class [BODY_DEPTH];
  logic [47:0]           body_data  [BODY_DEPTH];
  logic [2:0]            body_write_pointer;
  logic [2:0]            body_read_pointer;
  logic [2:0]            body_count;
  logic                  body_empty;
  logic                  head_from_port;
  logic                  head_from_body;
  logic                  body_push;

  logic [1:0]            startup_count;
  logic                  startup_grant;
  logic [3:0]            credits_owed;
  logic                  credit_send;

  logic [12:0]           head_kind;
  logic [47:0]           head_data;
  logic                  head_valid;
  logic [1:0]            head_lane;
  logic [15:0]           head_count;

  logic [1:0]            lane_mode;
  logic                  lane_pending;
  logic                  bank_pending;
  logic                  egress_pending;
  logic                  lanes_quiet;
  logic                  banks_free;
  logic                  egress_free;
  logic                  fence_room;
  logic                  x_open;

  logic                  slot_valid;
  logic                  slot_is_dot;
  logic [1:0]            slot_phase;
  logic [15:0]           slot_tag;
  logic [31:0]           slot_data;
  logic [15:0]           slot_need;
  logic [15:0]           x_banked;
  logic [16:0]           count_shortfall;

  logic [9:0]            nonzero_count [4];
  logic [3:0]            nonzero_full;
  logic                  lane_full;

  logic                  pop;
  logic                  load_open;
  logic                  to_lanes;
  logic                  to_job;
  logic                  to_bank_write;
  logic                  to_slot;
  logic                  drop_unsupported;
  logic                  drop_overflow;
  logic                  dot_start;
  logic                  dot_done;
  logic                  fence_handoff;
  logic                  head_is_x;
  logic                  head_is_lane_job;

  logic                  job_lanes;
  logic                  job_banks;
  logic                  job_egress;

  logic [4:0]            status_set;

  // ==========================================================================
  // Router port registers (ungated)
  // ==========================================================================
  always_ff @(posedge clk) begin
    port_valid <= rst_n & elem_in_valid;
  end

  always_ff @(posedge clk) begin
    if (elem_in_valid) begin
      port_data <= elem_in_data;
    end
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  // Gated state can only start to change after a captured element, a reset
  // or a cycle in which it was already active, so busy may come from a
  // register and the gate stays open one cycle too long. A chain drop or a
  // status clear can arrive at any time and opens the gate itself. A local
  // reuse needs no term, because the sequencer holds its DOT in the closer
  // slot until the pulse has reached STATUS.
  always_ff @(posedge clk) begin
    busy <= port_valid
          | head_valid
          | slot_valid
          | (credits_owed != 4'd0)
          | (startup_count != 2'd3);
  end

  assign gate_enable = busy
                     | port_valid
                     | chain_drop
                     | (|status_clear)
                     | ~rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Router credits held
  // ==========================================================================
  // Every credit sent is counted at once, so an element can never arrive
  // before its credit has been counted.
  assign accept = port_valid & (router_credits != 4'd0);
  assign refuse = port_valid & (router_credits == 4'd0);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      router_credits <= '0;
    end else begin
      router_credits <= router_credits + {3'b0, credit_send} - {3'b0, accept};
    end
  end

  // ==========================================================================
  // Queue
  // ==========================================================================
  assign port_class = classify(port_data);
  assign body_empty = (body_count == 3'd0);

  // head refill
  assign head_from_body = head_valid & pop & ~body_empty;
  assign head_from_port = accept & (~head_valid | (pop & body_empty));
  assign body_push      = accept & ~head_from_port;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_from_body || head_from_port) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (head_from_body) begin
      head_kind <= 13'b1 << body_class[body_read_pointer];
      head_data <= body_data[body_read_pointer];
    end else if (head_from_port) begin
      head_kind <= 13'b1 << port_class;
      head_data <= port_data;
    end
  end

  // body
  always_ff @(posedge gated_clk) begin
    if (body_push) begin
      body_class[body_write_pointer] <= port_class;
      body_data[body_write_pointer]  <= port_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      body_write_pointer <= '0;
      body_read_pointer  <= '0;
      body_count         <= '0;
    end else begin
      if (body_push) begin
        body_write_pointer <= (body_write_pointer == 3'(BODY_DEPTH - 1)) ? 3'd0 : body_write_pointer + 3'd1;
      end
      if (head_from_body) begin
        body_read_pointer <= (body_read_pointer == 3'(BODY_DEPTH - 1)) ? 3'd0 : body_read_pointer + 3'd1;
      end
      body_count <= body_count + {2'b0, body_push} - {2'b0, head_from_body};
    end
  end

  assign head_lane  = head_data[41:40];
  assign head_count = head_data[15:0];

  // ==========================================================================
  // Credit return
  // ==========================================================================
  // The queue's eight credits go out in cycles 4 to 11 after the first cycle
  // out of reset, then one for every entry that leaves the queue.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      startup_count <= '0;
    end else if (startup_count != 2'd3) begin
      startup_count <= startup_count + 2'd1;
    end
  end

  assign startup_grant = (startup_count == 2'd2);
  assign credit_send   = (credits_owed != 4'd0) | pop;

  // A pop is passed straight on, so the count only falls by the credit sent
  // for an older entry.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      credits_owed <= '0;
    end else begin
      credits_owed <= (pop || credits_owed == 4'd0 ? credits_owed : credits_owed - 4'd1)
                    + (startup_grant ? 4'd8 : 4'd0);
    end
  end

  // credit pulse (ungated)
  always_ff @(posedge clk) begin
    elem_in_credit <= rst_n & credit_send;
  end

  // ==========================================================================
  // Resource state
  // ==========================================================================
  // Work that sits in this unit's issue registers is not yet visible in the
  // busy flags of the receiving units, so it is counted here.
  assign lane_pending   = lane_send_valid | (job_valid & job_lanes);
  assign bank_pending   = vwr_valid | (job_valid & job_banks);
  assign egress_pending = job_valid & job_egress;

  assign lanes_quiet = (&lane_idle) & ~lane_job_busy & ~lane_pending;
  assign banks_free  = ~vwr_busy & ~bank_job_busy & ~bank_pending;
  assign egress_free = ~egress_job_busy
                     & ~egress_pending
                     & (fence_owed == 4'd0)
                     & ~fence_valid;
  assign fence_room  = ({1'b0, fence_owed} + {4'b0, fence_valid}) < 5'(FENCE_LIMIT);

  assign x_open    = ~slot_valid | (slot_phase == PHASE_COUNT);
  assign lane_full = nonzero_full[head_lane];

  // ==========================================================================
  // Dispatch of the queue head
  // ==========================================================================
  assign load_open = lanes_quiet | (lane_mode == MODE_LOAD);

  assign to_lanes = head_valid
                  & ((head_kind[CLASS_X] & x_open & (lanes_quiet | (lane_mode == MODE_X)) & lane_x_ready)
                   | (head_kind[CLASS_NZ] & ~slot_valid & ~lane_full & load_open)
                   | (head_kind[CLASS_COL] & ~slot_valid & load_open));

  assign to_job = head_valid
                & ~slot_valid
                & ((head_kind[CLASS_READ_BANK] & banks_free & egress_free & ~vrd_queue_full)
                 | (head_kind[CLASS_READ_SUM] & lanes_quiet & egress_free & ~vrd_queue_full)
                 | (head_kind[CLASS_CLEAR] & lanes_quiet)
                 | (head_kind[CLASS_LOAD] & lanes_quiet)
                 | (head_kind[CLASS_PASS] & lanes_quiet & banks_free)
                 | (head_kind[CLASS_SEND] & banks_free & egress_free));

  assign to_bank_write    = head_valid & ~slot_valid & head_kind[CLASS_VWR] & banks_free;
  assign to_slot          = head_valid & ~slot_valid & (head_kind[CLASS_DOT] | head_kind[CLASS_FENCE]);
  assign drop_unsupported = head_valid & ~slot_valid & head_kind[CLASS_DROP];
  assign drop_overflow    = head_valid & ~slot_valid & head_kind[CLASS_NZ] & lane_full;

  assign pop = to_lanes
             | to_job
             | to_bank_write
             | to_slot
             | drop_unsupported
             | drop_overflow;

  assign head_is_x        = head_kind[CLASS_X];
  assign head_is_lane_job = head_kind[CLASS_READ_SUM]
                          | head_kind[CLASS_CLEAR]
                          | head_kind[CLASS_LOAD]
                          | head_kind[CLASS_PASS];

  // ==========================================================================
  // Closer slot
  // ==========================================================================
  assign dot_start     = slot_valid & slot_is_dot & (slot_phase == PHASE_DRAIN)
                       & lanes_quiet & banks_free;
  assign dot_done      = slot_valid & (slot_phase == PHASE_RUN)
                       & ~job_valid & ~lane_job_busy & ~bank_job_busy;
  assign fence_handoff = slot_valid & ~slot_is_dot & (slot_phase == PHASE_DRAIN)
                       & lanes_quiet & fence_room;

  assign count_shortfall = {1'b0, head_count} - {1'b0, x_banked};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_phase <= PHASE_COUNT;
      x_banked   <= '0;
    end else begin
      // closer enters
      if (to_slot) begin
        slot_valid <= 1'b1;
        if (count_shortfall[16] || count_shortfall == 17'd0) begin
          slot_phase <= PHASE_DRAIN;
          x_banked   <= x_banked - head_count;
        end else begin
          slot_phase <= PHASE_COUNT;
          x_banked   <= '0;
        end
      end

      // X counting
      if (to_lanes && head_is_x) begin
        if (slot_valid && slot_phase == PHASE_COUNT) begin
          if (slot_need == 16'd1) begin
            slot_phase <= PHASE_DRAIN;
          end
        end else if (x_banked != 16'hffff) begin
          x_banked <= x_banked + 16'd1;
        end
      end

      // closer leaves
      if (dot_start) begin
        slot_phase <= PHASE_RUN;
      end
      if (fence_handoff || dot_done) begin
        slot_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (to_slot) begin
      slot_is_dot <= head_kind[CLASS_DOT];
      slot_tag    <= head_data[47:32];
      slot_data   <= head_data[31:0];
      slot_need   <= count_shortfall[15:0];
    end else if (to_lanes && head_is_x && slot_valid && slot_phase == PHASE_COUNT) begin
      slot_need <= slot_need - 16'd1;
    end
  end

  // ==========================================================================
  // Lane mode
  // ==========================================================================
  // The mode names the kind of lane work issued last. X elements stream
  // behind X elements, and NZ and COL behind NZ and COL, because a lane
  // takes its elements in order. Anything else waits for quiet lanes.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      lane_mode <= MODE_X;
    end else if (to_lanes) begin
      lane_mode <= head_is_x ? MODE_X : MODE_LOAD;
    end else if ((to_job && head_is_lane_job) || dot_start) begin
      lane_mode <= MODE_JOB;
    end
  end

  // ==========================================================================
  // Nonzero capacity per lane
  // ==========================================================================
  for (genvar k = 0; k < 4; k++) begin : g_nonzero_count
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        nonzero_count[k] <= '0;
        nonzero_full[k]  <= 1'b0;
      end else if (to_job && head_kind[CLASS_LOAD]) begin
        nonzero_count[k] <= '0;
        nonzero_full[k]  <= 1'b0;
      end else if (to_lanes && head_kind[CLASS_NZ] && head_lane == 2'(k)) begin
        nonzero_count[k] <= nonzero_count[k] + 10'd1;
        nonzero_full[k]  <= (nonzero_count[k] == 10'(NZ_CAPACITY - 1));
      end
    end
  end

  // ==========================================================================
  // Issue registers
  // ==========================================================================
  // valid pulses (ungated)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_send_valid <= 1'b0;
      job_valid       <= 1'b0;
      vwr_valid       <= 1'b0;
      fence_valid     <= 1'b0;
    end else begin
      lane_send_valid <= to_lanes;
      job_valid       <= to_job | dot_start;
      vwr_valid       <= to_bank_write;
      fence_valid     <= fence_handoff;
    end
  end

  // The data registers follow the head and the closer slot in every cycle,
  // and only the valid bits wait for the dispatch decision, which keeps that
  // decision off some 200 enable pins. Receivers read data only with valid.
  always_ff @(posedge gated_clk) begin
    lane_send_mask <= head_is_x ? 4'b1111 : (4'b0001 << head_lane);
    lane_send_data <= head_data;
  end

  always_ff @(posedge gated_clk) begin
    if (slot_valid) begin
      job_tag    <= slot_tag;
      job_data   <= slot_data;
      job_lanes  <= 1'b1;
      job_banks  <= 1'b1;
      job_egress <= 1'b0;
    end else begin
      job_tag    <= head_data[47:32];
      job_data   <= head_data[31:0];
      job_lanes  <= head_is_lane_job;
      job_banks  <= head_kind[CLASS_READ_BANK]
                  | head_kind[CLASS_PASS]
                  | head_kind[CLASS_SEND];
      job_egress <= head_kind[CLASS_READ_BANK]
                  | head_kind[CLASS_READ_SUM]
                  | head_kind[CLASS_SEND];
    end
  end

  always_ff @(posedge gated_clk) begin
    vwr_bank  <= head_data[43:42];
    vwr_index <= head_data[41:32];
    vwr_value <= head_data[31:0];
  end

  always_ff @(posedge gated_clk) begin
    fence_tag    <= slot_tag;
    fence_status <= status;
  end

  // ==========================================================================
  // Sticky status
  // ==========================================================================
  // A bit set and cleared in the same cycle stays set, so no event is lost.
  assign status_set[STATUS_UNSUPPORTED] = drop_unsupported;
  assign status_set[STATUS_OVERFLOW]    = drop_overflow;
  assign status_set[STATUS_LOCAL_REUSE] = local_reuse;
  assign status_set[STATUS_CHAIN_DROP]  = chain_drop;
  assign status_set[STATUS_NO_CREDIT]   = refuse;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

endmodule

// ============================================================================
// spmv_pkg.sv
// Shared constants, element kinds and opcodes
// ============================================================================

package spmv_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int LANE_QUEUE_DEPTH = 32;
  localparam int INGRESS_DEPTH    = 8;
  localparam int LANE_ROWS        = 256;
  localparam int TILE_ROWS        = 1024;
  localparam int NZ_CAPACITY      = 512;
  localparam int CHAIN_TAGS       = 16;

  // ==========================================================================
  // FP32 pipeline latencies
  // ==========================================================================
  localparam int FMA_C_DELAY      = 1;
  localparam int FMA_LATENCY      = 4;
  localparam int FP_ADD_LATENCY   = 2;
  localparam int TREE_ADD_LATENCY = 3;

  // ==========================================================================
  // Element kinds, tag[15:13]
  // ==========================================================================
  localparam logic [2:0] KIND_X   = 3'd0;
  localparam logic [2:0] KIND_NZ  = 3'd1;
  localparam logic [2:0] KIND_COL = 3'd2;
  localparam logic [2:0] KIND_VWR = 3'd3;
  localparam logic [2:0] KIND_VRD = 3'd4;
  localparam logic [2:0] KIND_CMD = 3'd5;

  // ==========================================================================
  // Command opcodes, tag[11:8]
  // ==========================================================================
  localparam logic [3:0] OP_CLEAR = 4'd1;
  localparam logic [3:0] OP_AXPY  = 4'd2;
  localparam logic [3:0] OP_SCALE = 4'd3;
  localparam logic [3:0] OP_DOT   = 4'd4;
  localparam logic [3:0] OP_FENCE = 4'd5;
  localparam logic [3:0] OP_SEND  = 4'd6;
  localparam logic [3:0] OP_LOAD  = 4'd7;

  // ==========================================================================
  // Vector operand and bank codes
  // ==========================================================================
  localparam logic [1:0] VEC_X = 2'd0;
  localparam logic [1:0] VEC_R = 2'd1;
  localparam logic [1:0] VEC_P = 2'd2;
  localparam logic [1:0] VEC_Q = 2'd3;

  // ==========================================================================
  // Lane beat opcodes, vec_op
  // ==========================================================================
  localparam logic [2:0] LANE_CLEAR = 3'd0;
  localparam logic [2:0] LANE_AXPY  = 3'd1;
  localparam logic [2:0] LANE_SCALE = 3'd2;
  localparam logic [2:0] LANE_DOT   = 3'd3;
  localparam logic [2:0] LANE_READQ = 3'd4;
  localparam logic [2:0] LANE_LOAD  = 3'd5;

  // ==========================================================================
  // Status bits
  // ==========================================================================
  localparam int STATUS_UNSUPPORTED = 0;
  localparam int STATUS_OVERFLOW    = 1;
  localparam int STATUS_LOCAL_REUSE = 2;
  localparam int STATUS_CHAIN_DROP  = 3;
  localparam int STATUS_NO_CREDIT   = 4;

  // ==========================================================================
  // Ring registers
  // ==========================================================================
  localparam logic [7:0] RING_ID_VALUE     = 8'h51;
  localparam logic [7:0] RING_ADDR_ID      = 8'h00;
  localparam logic [7:0] RING_ADDR_CONTROL = 8'h01;
  localparam logic [7:0] RING_ADDR_STATUS  = 8'h02;
  localparam logic [7:0] RING_ADDR_CLEAR   = 8'h03;

endpackage

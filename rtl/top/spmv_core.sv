// ============================================================================
// spmv_core.sv
// Beaune-SPMV tile core top level
// ============================================================================

module spmv_core
  import spmv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        elem_in_valid,
  input  logic [47:0] elem_in_data,
  output logic        elem_in_credit,

  output logic        elem_out_valid,
  output logic [47:0] elem_out_data,
  input  logic        elem_out_credit,

  input  logic        chain_in_valid,
  input  logic [31:0] chain_in_data,
  input  logic [3:0]  chain_in_tag,
  output logic        chain_out_valid,
  output logic [31:0] chain_out_data,
  output logic [3:0]  chain_out_tag,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  // scan_in[20:16] feed the top's own chains, which scan insertion stitches.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0] scan_out
);

  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic               core_reset_n;
  logic               ring_reset_n;

  logic               bank_clk;
  logic               sequencer_clk;
  logic               egress_clk;
  logic               bank_clock_enable;
  logic               sequencer_clock_enable;
  logic               egress_clock_enable;

  logic               lane_send_valid;
  logic [3:0]         lane_send_mask;
  logic [47:0]        lane_send_data;
  logic               lane_x_ready;
  logic [3:0]         lane_idle;

  logic               job_valid;
  logic [15:0]        job_tag;
  logic [31:0]        job_data;
  logic               lane_job_busy;
  logic               bank_job_busy;
  logic               egress_job_busy;

  logic               vwr_valid;
  logic [1:0]         vwr_bank;
  logic [9:0]         vwr_index;
  logic [31:0]        vwr_value;
  logic               vwr_busy;

  logic               fence_valid;
  logic [15:0]        fence_tag;
  logic [4:0]         fence_status;
  logic [3:0]         fence_owed;
  logic               vrd_queue_full;

  logic [2:0]         access_enable;
  logic [2:0]         access_write;
  logic [2:0][7:0]    access_address;
  logic [127:0]       access_write_data;
  logic [2:0][127:0]  read_data;

  logic [3:0]         beat_valid;
  logic [2:0]         beat_op;
  logic [2:0]         beat_flags;
  logic               beat_last;
  logic [7:0]         beat_row;
  logic [1:0]         beat_a_select;
  logic [1:0]         beat_b_select;
  logic [31:0]        beat_scalar;
  logic [3:0]         res_valid;
  logic [127:0]       res_data;

  logic               vrd_push_valid;
  logic [47:0]        vrd_push_data;
  logic               send_push_valid;
  logic [127:0]       send_push_word;
  logic               send_word_taken;

  logic [3:0]         dot_tag;
  logic               total_valid;
  logic [31:0]        total_data;
  logic [3:0]         total_tag;

  logic               chain_head;
  logic               local_reuse;
  logic               chain_drop;
  logic [4:0]         status;
  logic [4:0]         status_clear;

  logic               ring_chain_head;
  logic               ring_control_write;
  logic               ring_clear_write;
  logic [4:0]         ring_clear_mask;
  logic [4:0]         ring_status;
  logic               ring_wake;

  logic [3:0]         lane_rst_n;
  logic [3:0]         lane_wake;
  logic [3:0]         lane_elem_valid;
  logic [3:0][47:0]   lane_elem_data;
  logic [3:0]         lane_elem_credit;
  logic [3:0]         lane_vec_valid;
  logic [3:0][2:0]    lane_vec_op;
  logic [3:0][2:0]    lane_vec_flags;
  logic [3:0]         lane_vec_last;
  logic [3:0][7:0]    lane_vec_row;
  logic [3:0][31:0]   lane_vec_a;
  logic [3:0][31:0]   lane_vec_b;
  logic [3:0][31:0]   lane_vec_scalar;
  logic [3:0]         lane_res_valid;
  logic [3:0][31:0]   lane_res_data;
  logic [3:0]         lane_dot_valid;
  logic [3:0][31:0]   lane_dot_data;
  logic [3:0]         lane_busy;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_reset_n)
  );

  // ==========================================================================
  // Clock gates
  // ==========================================================================
  clock_gate u_bank_clock_gate (
    .clk         (clk),
    .enable      (bank_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  clock_gate u_sequencer_clock_gate (
    .clk         (clk),
    .enable      (sequencer_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  clock_gate u_egress_clock_gate (
    .clk         (clk),
    .enable      (egress_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================
  ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .elem_in_valid   (elem_in_valid),
    .elem_in_data    (elem_in_data),
    .elem_in_credit  (elem_in_credit),
    .lane_send_valid (lane_send_valid),
    .lane_send_mask  (lane_send_mask),
    .lane_send_data  (lane_send_data),
    .lane_x_ready    (lane_x_ready),
    .lane_idle       (lane_idle),
    .job_valid       (job_valid),
    .job_tag         (job_tag),
    .job_data        (job_data),
    .lane_job_busy   (lane_job_busy),
    .bank_job_busy   (bank_job_busy),
    .egress_job_busy (egress_job_busy),
    .vwr_valid       (vwr_valid),
    .vwr_bank        (vwr_bank),
    .vwr_index       (vwr_index),
    .vwr_value       (vwr_value),
    .vwr_busy        (vwr_busy),
    .fence_valid     (fence_valid),
    .fence_tag       (fence_tag),
    .fence_status    (fence_status),
    .fence_owed      (fence_owed),
    .vrd_queue_full  (vrd_queue_full),
    .local_reuse     (local_reuse),
    .chain_drop      (chain_drop),
    .status_clear    (status_clear),
    .status          (status)
  );

  // ==========================================================================
  // Broadcast
  // ==========================================================================
  broadcast u_broadcast (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .lane_send_valid  (lane_send_valid),
    .lane_send_mask   (lane_send_mask),
    .lane_send_data   (lane_send_data),
    .lane_x_ready     (lane_x_ready),
    .lane_idle        (lane_idle),
    .beat_valid       (beat_valid),
    .beat_op          (beat_op),
    .beat_flags       (beat_flags),
    .beat_last        (beat_last),
    .beat_row         (beat_row),
    .beat_a_select    (beat_a_select),
    .beat_b_select    (beat_b_select),
    .beat_scalar      (beat_scalar),
    .read_data        (read_data),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .lane_rst_n       (lane_rst_n),
    .lane_wake        (lane_wake),
    .lane_elem_valid  (lane_elem_valid),
    .lane_elem_data   (lane_elem_data),
    .lane_elem_credit (lane_elem_credit),
    .lane_vec_valid   (lane_vec_valid),
    .lane_vec_op      (lane_vec_op),
    .lane_vec_flags   (lane_vec_flags),
    .lane_vec_last    (lane_vec_last),
    .lane_vec_row     (lane_vec_row),
    .lane_vec_a       (lane_vec_a),
    .lane_vec_b       (lane_vec_b),
    .lane_vec_scalar  (lane_vec_scalar),
    .lane_res_valid   (lane_res_valid),
    .lane_res_data    (lane_res_data),
    .lane_busy        (lane_busy)
  );

  // ==========================================================================
  // Vector banks
  // ==========================================================================
  vector_banks u_vector_banks (
    .clk               (bank_clk),
    .rst_n             (core_reset_n),
    .access_enable     (access_enable),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .vwr_valid         (vwr_valid),
    .vwr_bank          (vwr_bank),
    .vwr_index         (vwr_index),
    .vwr_value         (vwr_value),
    .vwr_busy          (vwr_busy),
    .read_data         (read_data),
    .clock_enable      (bank_clock_enable)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  sequencer u_sequencer (
    .clk               (sequencer_clk),
    .rst_n             (core_reset_n),
    .job_valid         (job_valid),
    .job_tag           (job_tag),
    .job_data          (job_data),
    .lane_job_busy     (lane_job_busy),
    .bank_job_busy     (bank_job_busy),
    .egress_job_busy   (egress_job_busy),
    .clock_enable      (sequencer_clock_enable),
    .access_enable     (access_enable),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .read_data         (read_data),
    .beat_valid        (beat_valid),
    .beat_op           (beat_op),
    .beat_flags        (beat_flags),
    .beat_last         (beat_last),
    .beat_row          (beat_row),
    .beat_a_select     (beat_a_select),
    .beat_b_select     (beat_b_select),
    .beat_scalar       (beat_scalar),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .dot_tag           (dot_tag),
    .total_valid       (total_valid),
    .vrd_push_valid    (vrd_push_valid),
    .vrd_push_data     (vrd_push_data),
    .send_push_valid   (send_push_valid),
    .send_push_word    (send_push_word),
    .send_word_taken   (send_word_taken)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================
  egress u_egress (
    .clk             (clk),
    .gated_clk       (egress_clk),
    .rst_n           (core_reset_n),
    .elem_out_valid  (elem_out_valid),
    .elem_out_data   (elem_out_data),
    .elem_out_credit (elem_out_credit),
    .vrd_push_valid  (vrd_push_valid),
    .vrd_push_data   (vrd_push_data),
    .vrd_queue_full  (vrd_queue_full),
    .send_push_valid (send_push_valid),
    .send_push_word  (send_push_word),
    .send_word_taken (send_word_taken),
    .fence_valid     (fence_valid),
    .fence_tag       (fence_tag),
    .fence_status    (fence_status),
    .fence_owed      (fence_owed),
    .egress_job_busy (egress_job_busy),
    .clock_enable    (egress_clock_enable)
  );

  // ==========================================================================
  // DOT reduction
  // ==========================================================================
  adder_tree u_adder_tree (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .dot_valid   (lane_dot_valid),
    .dot_data    (lane_dot_data),
    .dot_tag     (dot_tag),
    .total_valid (total_valid),
    .total_data  (total_data),
    .total_tag   (total_tag)
  );

  chain_adder u_chain_adder (
    .clk             (clk),
    .rst_n           (core_reset_n),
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
  // Ring
  // ==========================================================================
  ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_chain_head    (ring_chain_head),
    .ring_control_write (ring_control_write),
    .ring_clear_write   (ring_clear_write),
    .ring_clear_mask    (ring_clear_mask),
    .ring_status        (ring_status),
    .ring_wake          (ring_wake)
  );

  config_sync u_config_sync (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .chain_head         (chain_head),
    .status             (status),
    .status_clear       (status_clear),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .ring_chain_head    (ring_chain_head),
    .ring_control_write (ring_control_write),
    .ring_clear_write   (ring_clear_write),
    .ring_clear_mask    (ring_clear_mask),
    .ring_status        (ring_status),
    .ring_wake          (ring_wake)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  spmv_lane u_lane0 (
    .clk         (clk),
    .rst_n       (lane_rst_n[0]),
    .wake        (lane_wake[0]),
    .elem_valid  (lane_elem_valid[0]),
    .elem_data   (lane_elem_data[0]),
    .elem_credit (lane_elem_credit[0]),
    .vec_valid   (lane_vec_valid[0]),
    .vec_op      (lane_vec_op[0]),
    .vec_flags   (lane_vec_flags[0]),
    .vec_last    (lane_vec_last[0]),
    .vec_row     (lane_vec_row[0]),
    .vec_a       (lane_vec_a[0]),
    .vec_b       (lane_vec_b[0]),
    .vec_scalar  (lane_vec_scalar[0]),
    .res_valid   (lane_res_valid[0]),
    .res_data    (lane_res_data[0]),
    .dot_valid   (lane_dot_valid[0]),
    .dot_data    (lane_dot_data[0]),
    .busy        (lane_busy[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  spmv_lane u_lane1 (
    .clk         (clk),
    .rst_n       (lane_rst_n[1]),
    .wake        (lane_wake[1]),
    .elem_valid  (lane_elem_valid[1]),
    .elem_data   (lane_elem_data[1]),
    .elem_credit (lane_elem_credit[1]),
    .vec_valid   (lane_vec_valid[1]),
    .vec_op      (lane_vec_op[1]),
    .vec_flags   (lane_vec_flags[1]),
    .vec_last    (lane_vec_last[1]),
    .vec_row     (lane_vec_row[1]),
    .vec_a       (lane_vec_a[1]),
    .vec_b       (lane_vec_b[1]),
    .vec_scalar  (lane_vec_scalar[1]),
    .res_valid   (lane_res_valid[1]),
    .res_data    (lane_res_data[1]),
    .dot_valid   (lane_dot_valid[1]),
    .dot_data    (lane_dot_data[1]),
    .busy        (lane_busy[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  spmv_lane u_lane2 (
    .clk         (clk),
    .rst_n       (lane_rst_n[2]),
    .wake        (lane_wake[2]),
    .elem_valid  (lane_elem_valid[2]),
    .elem_data   (lane_elem_data[2]),
    .elem_credit (lane_elem_credit[2]),
    .vec_valid   (lane_vec_valid[2]),
    .vec_op      (lane_vec_op[2]),
    .vec_flags   (lane_vec_flags[2]),
    .vec_last    (lane_vec_last[2]),
    .vec_row     (lane_vec_row[2]),
    .vec_a       (lane_vec_a[2]),
    .vec_b       (lane_vec_b[2]),
    .vec_scalar  (lane_vec_scalar[2]),
    .res_valid   (lane_res_valid[2]),
    .res_data    (lane_res_data[2]),
    .dot_valid   (lane_dot_valid[2]),
    .dot_data    (lane_dot_data[2]),
    .busy        (lane_busy[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  spmv_lane u_lane3 (
    .clk         (clk),
    .rst_n       (lane_rst_n[3]),
    .wake        (lane_wake[3]),
    .elem_valid  (lane_elem_valid[3]),
    .elem_data   (lane_elem_data[3]),
    .elem_credit (lane_elem_credit[3]),
    .vec_valid   (lane_vec_valid[3]),
    .vec_op      (lane_vec_op[3]),
    .vec_flags   (lane_vec_flags[3]),
    .vec_last    (lane_vec_last[3]),
    .vec_row     (lane_vec_row[3]),
    .vec_a       (lane_vec_a[3]),
    .vec_b       (lane_vec_b[3]),
    .vec_scalar  (lane_vec_scalar[3]),
    .res_valid   (lane_res_valid[3]),
    .res_data    (lane_res_data[3]),
    .dot_valid   (lane_dot_valid[3]),
    .dot_data    (lane_dot_data[3]),
    .busy        (lane_busy[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // ==========================================================================
  // Top scan chains
  // ==========================================================================
  // The top's own chains are stitched at scan insertion.
  assign scan_out[20:16] = '0;

endmodule

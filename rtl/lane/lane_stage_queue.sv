// ============================================================================
// lane_stage_queue.sv
// Staging queue of X elements
// ============================================================================

module lane_stage_queue
  import spmv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // push from the element port
  input  logic        push,
  input  logic [7:0]  push_column,
  input  logic [31:0] push_value,

  // head
  output logic        head_valid,
  output logic [7:0]  head_column,
  output logic [31:0] head_value,
  input  logic        pop,

  output logic        active
);

  localparam int POINTER_BITS = $clog2(LANE_QUEUE_DEPTH);

  logic [7:0]            column_store [LANE_QUEUE_DEPTH];
  logic [31:0]           value_store  [LANE_QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      column_store[write_pointer] <= push_column;
      value_store[write_pointer]  <= push_value;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(LANE_QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(LANE_QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  assign head_valid  = (count != '0);
  assign head_column = column_store[read_pointer];
  assign head_value  = value_store[read_pointer];
  assign active      = head_valid;

endmodule

// ============================================================================
// lane_column_lookup.sv
// Column table lookup ahead of the walk
// ============================================================================

module lane_column_lookup (
  input  logic        clk,
  input  logic        rst_n,

  // staging queue head
  input  logic        queue_valid,
  input  logic [7:0]  queue_column,
  input  logic [31:0] queue_value,
  output logic        queue_pop,

  // column table read port
  output logic        table_read,
  output logic [7:0]  table_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] table_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // next column for the walk
  output logic        column_valid,
  output logic [8:0]  column_start,
  output logic [9:0]  column_length,
  output logic [31:0] column_value,
  input  logic        column_pop,

  output logic        active
);

  localparam int BUFFER_DEPTH = 4;

  logic        lookup_valid;
  logic [31:0] lookup_value;
  logic [8:0]  entry_start;
  logic [9:0]  entry_length;
  logic        entry_push;

  logic [8:0]  start_store  [BUFFER_DEPTH];
  logic [9:0]  length_store [BUFFER_DEPTH];
  logic [31:0] value_store  [BUFFER_DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;

  // Issue only on registered occupancy, counting the read in flight, so the
  // walk's stall never reaches the queue or the table in the same cycle.
  assign queue_pop     = queue_valid && ({1'b0, count} + {3'b000, lookup_valid} < 4'(BUFFER_DEPTH));
  assign table_read    = queue_pop;
  assign table_address = queue_column;

  // table read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      lookup_value <= queue_value;
    end
  end

  // Empty columns are dropped here and never reach the walk.
  assign entry_start  = table_data[8:0];
  assign entry_length = table_data[18:9];
  assign entry_push   = lookup_valid && (entry_length != 10'd0);

  // column buffer
  always_ff @(posedge clk) begin
    if (entry_push) begin
      start_store[write_pointer]  <= entry_start;
      length_store[write_pointer] <= entry_length;
      value_store[write_pointer]  <= lookup_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (entry_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (column_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {2'b00, entry_push} - {2'b00, column_pop};
    end
  end

  assign column_valid  = (count != '0);
  assign column_start  = start_store[read_pointer];
  assign column_length = length_store[read_pointer];
  assign column_value  = value_store[read_pointer];

  assign active = lookup_valid || column_valid;

endmodule

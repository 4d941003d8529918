// ============================================================================
// lane_walk.sv
// Nonzero address walk, one nonzero a cycle
// ============================================================================

module lane_walk (
  input  logic        clk,
  input  logic        rst_n,

  // next column from the lookup
  input  logic        column_valid,
  input  logic [8:0]  column_start,
  input  logic [9:0]  column_length,
  input  logic [31:0] column_value,
  output logic        column_pop,

  input  logic        stall,

  // nonzero bank reads
  output logic [1:0]  bank_read,
  output logic [7:0]  bank_address,

  // nonzero at the bank outputs
  output logic        fetch_valid,
  output logic        fetch_bank,
  output logic [31:0] fetch_value,

  output logic        active
);

  logic        walk_active;
  logic        walk_last;
  logic [8:0]  walk_index;
  logic [9:0]  walk_remaining;
  logic [31:0] walk_value;
  logic        issue;
  logic        load;

  // The next column is taken in the cycle that issues the last nonzero of the
  // current one, so a column change costs no cycle.
  assign issue      = walk_active && !stall;
  assign load       = column_valid && (!walk_active || (walk_last && !stall));
  assign column_pop = load;

  // walk state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_last   <= 1'b0;
    end else if (load) begin
      walk_active <= 1'b1;
      walk_last   <= (column_length == 10'd1);
    end else if (issue) begin
      walk_active <= !walk_last;
      walk_last   <= (walk_remaining == 10'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      walk_index     <= column_start;
      walk_remaining <= column_length;
      walk_value     <= column_value;
    end else if (issue) begin
      walk_index     <= walk_index + 1'b1;
      walk_remaining <= walk_remaining - 1'b1;
    end
  end

  // bank read, interleaved on index bit 0
  assign bank_read[0]  = issue && !walk_index[0];
  assign bank_read[1]  = issue && walk_index[0];
  assign bank_address  = walk_index[8:1];

  // The bank output holds while stalled, so it serves as this stage's data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (!stall) begin
      fetch_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_bank  <= walk_index[0];
      fetch_value <= walk_value;
    end
  end

  assign active = walk_active || fetch_valid;

endmodule

// ============================================================================
// lane_loader.sv
// Element decode, nonzero and column table loads
// ============================================================================

module lane_loader
  import spmv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // captured element
  input  logic        element_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] element_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        load_reset,

  // X to the staging queue
  output logic        x_push,
  output logic [7:0]  x_column,
  output logic [31:0] x_value,

  // nonzero bank write
  output logic [1:0]  nonzero_write,
  output logic [7:0]  nonzero_address,
  output logic [63:0] nonzero_data,

  // column table write
  output logic        column_write,
  output logic [7:0]  column_address,
  output logic [31:0] column_data
);

  logic [2:0] kind;
  logic       is_nonzero;
  logic [9:0] load_pointer;

  assign kind       = element_data[47:45];
  assign is_nonzero = element_valid && (kind == KIND_NZ);

  // X
  assign x_push   = element_valid && (kind == KIND_X);
  assign x_column = element_data[39:32];
  assign x_value  = element_data[31:0];

  // NZ at the load pointer, {eoc, row, value}
  always_ff @(posedge clk) begin
    if (!rst_n || load_reset) begin
      load_pointer <= '0;
    end else if (is_nonzero && !load_pointer[9]) begin
      load_pointer <= load_pointer + 1'b1;
    end
  end

  assign nonzero_write[0] = is_nonzero && !load_pointer[9] && !load_pointer[0];
  assign nonzero_write[1] = is_nonzero && !load_pointer[9] && load_pointer[0];
  assign nonzero_address  = load_pointer[8:1];
  assign nonzero_data     = {23'd0, element_data[42], element_data[39:32], element_data[31:0]};

  // COL, {length, start}
  assign column_write   = element_valid && (kind == KIND_COL);
  assign column_address = element_data[39:32];
  assign column_data    = {13'd0, element_data[18:0]};

endmodule

// ============================================================================
// vector_banks.sv
// x, r and p banks with element write merge
// ============================================================================

module vector_banks
  import spmv_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Sequencer access
  input  logic [2:0]        access_enable,
  input  logic [2:0]        access_write,
  input  logic [2:0][7:0]   access_address,
  input  logic [127:0]      access_write_data,

  // Element write from the ingress
  input  logic              vwr_valid,
  input  logic [1:0]        vwr_bank,
  input  logic [9:0]        vwr_index,
  input  logic [31:0]       vwr_value,
  output logic              vwr_busy,

  output logic [2:0][127:0] read_data,
  output logic              clock_enable
);

  typedef enum logic [1:0] {
    MERGE_IDLE,
    MERGE_WAIT,
    MERGE_WRITE
  } merge_state_t;

  merge_state_t     merge_state;
  logic [1:0]       merge_bank;
  logic [9:0]       merge_index;
  logic [31:0]      merge_value;
  logic [127:0]     merge_word;
  logic [7:0]       merge_address;
  logic [1:0]       merge_slot;
  logic [7:0]       vwr_address;

  logic [2:0]       macro_enable;
  logic [2:0]       macro_write;
  logic [2:0][7:0]  macro_address;
  logic [127:0]     macro_write_data;
  logic [2:0][127:0] macro_read_data;
  logic [2:0]       read_pending;

  // ==========================================================================
  // Element write merge
  // ==========================================================================
  // The macros have no write mask, so an element write reads its word, puts
  // the new value into its lane's quarter and writes the word back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_state <= MERGE_IDLE;
    end else begin
      case (merge_state)
        MERGE_IDLE: begin
          if (vwr_valid) begin
            merge_state <= MERGE_WAIT;
          end
        end
        MERGE_WAIT: begin
          merge_state <= MERGE_WRITE;
        end
        default: begin
          merge_state <= MERGE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (vwr_valid) begin
      merge_bank  <= vwr_bank;
      merge_index <= vwr_index;
      merge_value <= vwr_value;
    end
  end

  assign merge_address = merge_index[9:2];
  assign merge_slot    = merge_index[1:0];
  assign vwr_address   = vwr_index[9:2];

  always_comb begin
    merge_word = read_data[merge_bank];
    case (merge_slot)
      2'd0:    merge_word[31:0]   = merge_value;
      2'd1:    merge_word[63:32]  = merge_value;
      2'd2:    merge_word[95:64]  = merge_value;
      default: merge_word[127:96] = merge_value;
    endcase
  end

  assign vwr_busy = (merge_state != MERGE_IDLE);

  // ==========================================================================
  // Macro inputs
  // ==========================================================================
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      macro_enable[b]  = access_enable[b];
      macro_write[b]   = access_write[b];
      macro_address[b] = access_address[b];
      if (vwr_valid && vwr_bank == 2'(b)) begin
        macro_enable[b]  = 1'b1;
        macro_write[b]   = 1'b0;
        macro_address[b] = vwr_address;
      end
      if (merge_state == MERGE_WRITE && merge_bank == 2'(b)) begin
        macro_enable[b]  = 1'b1;
        macro_write[b]   = 1'b1;
        macro_address[b] = merge_address;
      end
    end
    macro_write_data = (merge_state == MERGE_WRITE) ? merge_word : access_write_data;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  vector_bank_ram u_bank_x (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_write_data),
    .read_data  (macro_read_data[0])
  );

  vector_bank_ram u_bank_r (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_write_data),
    .read_data  (macro_read_data[1])
  );

  vector_bank_ram u_bank_p (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (macro_write_data),
    .read_data  (macro_read_data[2])
  );

  // ==========================================================================
  // Read data registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= macro_enable & ~macro_write;
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_read_register
    always_ff @(posedge clk) begin
      if (read_pending[b]) begin
        read_data[b] <= macro_read_data[b];
      end
    end
  end

  // ==========================================================================
  // Clock enable
  // ==========================================================================
  assign clock_enable = ~rst_n
                      | (|access_enable)
                      | vwr_valid
                      | (merge_state != MERGE_IDLE)
                      | (|read_pending);

endmodule

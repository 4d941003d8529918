// ============================================================================
// router_model.sv
// Fabric router model for the element ports
// ============================================================================

`timescale 1ns/1ps

module router_model #(
  parameter int INGRESS_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  int          release_skew,

  output logic        elem_in_valid,
  output logic [47:0] elem_in_data,
  input  logic        elem_in_credit,
  input  logic        elem_out_valid,
  input  logic [47:0] elem_out_data,
  output logic        elem_out_credit,

  input  logic [47:0] request_data,
  input  logic        request_raw,
  input  int          request_count,
  output int          served_count,

  input  int          buffer_slots,
  input  logic        hold,
  input  int          loopback_slots,

  output int          credits_held,
  output int          credits_owed,
  output int          buffer_used,
  output int          errors
);

  logic [47:0] buffer [$];
  logic [9:0]  history;
  logic        in_reset;
  logic        first_credit_seen;
  int          capacity;

  initial begin
    elem_in_valid     = 1'b0;
    elem_in_data      = '0;
    elem_out_credit   = 1'b0;
    served_count      = 0;
    credits_held      = 0;
    credits_owed      = 0;
    buffer_used       = 0;
    errors            = 0;
    history           = '1;
    in_reset          = 1'b1;
    first_credit_seen = 1'b0;
  end

  task automatic error(input string text);
    $display("ERROR %0.3f ns router: %s", $realtime, text);
    errors++;
  endtask

  function automatic logic is_x_element(input logic [47:0] element);
    return element[47:45] == 3'd0;
  endfunction

  // The router synchronizes the shared reset pin like the tile does, shifted by release_skew edges.
  // history[j] is 1 when rst_n was low at the edge j edges back. It starts as in reset, so nothing
  // the tile drives before its reset has acted is judged.
  always @(posedge clk) begin
    logic sent;
    logic drained;
    int   tap;

    history  = {history[8:0], ~rst_n};
    tap      = 2 + release_skew;
    tap      = tap < 0 ? 0 : tap > 9 ? 9 : tap;
    in_reset = history[tap];
    capacity = loopback_slots > 0 ? loopback_slots : buffer_slots;
    sent     = 1'b0;
    drained  = 1'b0;
    elem_in_valid   <= 1'b0;
    elem_out_credit <= 1'b0;

    // Credits from the tile
    if (in_reset) begin
      credits_held      = 0;
      credits_owed      = 0;
      first_credit_seen = 1'b0;
    end else if (elem_in_credit) begin
      credits_held++;
      first_credit_seen = 1'b1;
      if (credits_held > INGRESS_DEPTH)
        error($sformatf("elem_in_credit: %0d credits held, the ingress queue has %0d entries", credits_held, INGRESS_DEPTH));
    end

    // Elements from the tile
    if (elem_out_valid && !in_reset) begin
      if (credits_owed == 0)
        error($sformatf("elem_out_valid: element tag 0x%04h data 0x%08h sent with no credit", elem_out_data[47:32], elem_out_data[31:0]));
      else
        credits_owed--;
      buffer.push_back(elem_out_data);
    end

    // Raw elements ignore credits and reset
    if (request_count != served_count && request_raw) begin
      elem_in_valid <= 1'b1;
      elem_in_data  <= request_data;
      served_count++;
      sent = 1'b1;
    end

    // Buffer drain and loopback
    if (!in_reset && !hold && buffer.size() > 0) begin
      if (loopback_slots > 0 && is_x_element(buffer[0])) begin
        if (!sent && credits_held > 0) begin
          elem_in_valid <= 1'b1;
          elem_in_data  <= {3'd0, 5'd0, buffer[0][39:32], buffer[0][31:0]};
          credits_held--;
          sent    = 1'b1;
          drained = 1'b1;
        end
      end else begin
        drained = 1'b1;
      end
    end
    if (drained)
      void'(buffer.pop_front());

    // Elements from the stimulus
    if (!in_reset && !sent && request_count != served_count && !request_raw && credits_held > 0) begin
      elem_in_valid <= 1'b1;
      elem_in_data  <= request_data;
      credits_held--;
      served_count++;
    end

    // Credits to the tile, first only after the tile has shown it is out of reset
    if (!in_reset && first_credit_seen && !hold && buffer.size() + credits_owed < capacity) begin
      elem_out_credit <= 1'b1;
      credits_owed++;
    end

    buffer_used = buffer.size();
  end

endmodule

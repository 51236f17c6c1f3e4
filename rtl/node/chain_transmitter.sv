// Send end of the chain link. Unloaded words wait in a 16-entry FIFO and leave through the
// east-edge registers whenever we hold a credit for the next node. The credit count is loaded
// from CHAIN_CREDITS on each credit_load that arrives after a core reset and before the first
// word is sent (no credit has been spent or returned by then), and from that word on counts
// down for every word sent and up for every credit pulse, which is registered at the pin
// before it counts. The APB registers raise credit_load for the first snapshot after a core
// reset and for each later one that carries a CHAIN_CREDITS written since the last APB reset.

module chain_transmitter (
  input  logic         clk,
  input  logic         rst,
  input  logic         push_valid,
  input  logic         push_first,
  input  logic [127:0] push_data,
  output logic [4:0]   free_count,
  input  logic         credit_load,
  input  logic [5:0]   credit_init,
  output logic [127:0] chain_out_data,
  output logic         chain_out_first,
  output logic         chain_out_valid,
  input  logic         chain_out_credit
);

  // Transmit FIFO
  logic [128:0] entries [16];
  logic [15:0]  write_select;
  logic [3:0]   read_pointer;
  logic         send;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if (push_valid && write_select[index])
        entries[index] <= {push_first, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= 16'd1;
      read_pointer <= 4'd0;
      free_count <= 5'd16;
    end else begin
      if (push_valid)
        write_select <= {write_select[14:0], write_select[15]};
      if (send)
        read_pointer <= read_pointer + 4'd1;
      if (push_valid && !send)
        free_count <= free_count - 5'd1;
      else if (send && !push_valid)
        free_count <= free_count + 5'd1;
    end
  end

  // Credits
  logic       credit_returned;
  logic [5:0] credits;
  logic [5:0] credit_limit;
  logic       word_sent;

  always_comb begin
    if (credit_init == 6'd0)
      credit_limit = 6'd1;
    else if (credit_init > 6'd32)
      credit_limit = 6'd32;
    else
      credit_limit = credit_init;
  end

  assign send = free_count != 5'd16 && credits != 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_returned <= 1'b0;
      credits <= 6'd0;
      word_sent <= 1'b0;
    end else begin
      credit_returned <= chain_out_credit;
      if (send)
        word_sent <= 1'b1;
      // A snapshot in the cycle of the first send or later is not loaded.
      if (credit_load && !word_sent && !send)
        credits <= credit_limit;
      else if (credit_returned && !send)
        credits <= credits + 6'd1;
      else if (send && !credit_returned)
        credits <= credits - 6'd1;
    end
  end

  // East-edge registers
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_out_valid <= 1'b0;
      chain_out_first <= 1'b0;
    end
    else begin
      chain_out_valid <= send;
      chain_out_first <= send && entries[read_pointer][128];
    end
  end

  // Data follows the FIFO head with no reset; first is a control output and
  // must be known after reset, so it is qualified by the send above.
  always_ff @(posedge clk) begin
    chain_out_data <= entries[read_pointer][127:0];
  end

endmodule

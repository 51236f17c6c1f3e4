// Receive end of the chain link. Words are registered at the pins, queued in a 16-entry FIFO and
// returned upstream as one credit for each entry that leaves the FIFO for the output register.
// There we check that word 0 of every 64 carries first and no other word does. A misframed word
// sets the sticky framing error, after which every word is dropped, as on the first node.

module chain_receiver (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] chain_in_data,
  input  logic         chain_in_first,
  input  logic         chain_in_valid,
  output logic         chain_in_credit,
  input  logic         first_node,
  output logic         framing_error,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic         word_first,
  input  logic         word_ready
);

  // Pin registers
  logic         input_valid;
  logic         input_first;
  logic [127:0] input_data;

  always_ff @(posedge clk) begin
    if (rst)
      input_valid <= 1'b0;
    else
      input_valid <= chain_in_valid;
  end

  always_ff @(posedge clk) begin
    input_first <= chain_in_first;
    input_data <= chain_in_data;
  end

  // Receive FIFO
  logic [128:0] entries [16];
  logic [15:0]  write_select;
  logic [3:0]   read_pointer;
  logic [4:0]   occupancy;
  logic         pop;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if (input_valid && write_select[index])
        entries[index] <= {input_first, input_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= 16'd1;
      read_pointer <= 4'd0;
      occupancy <= 5'd0;
    end else begin
      if (input_valid)
        write_select <= {write_select[14:0], write_select[15]};
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      if (input_valid && !pop)
        occupancy <= occupancy + 5'd1;
      else if (pop && !input_valid)
        occupancy <= occupancy - 5'd1;
    end
  end

  // Output register
  logic       head_valid;
  logic       output_valid;
  logic       misframed;
  logic       discard;
  logic       leave;
  logic [5:0] word_count;
  logic       expect_first;

  assign head_valid = occupancy != 5'd0;
  assign misframed = word_first != expect_first;
  assign discard = first_node || framing_error || misframed;
  assign word_valid = output_valid && !discard;
  assign leave = output_valid && (discard || word_ready);
  assign pop = head_valid && (!output_valid || leave);

  always_ff @(posedge clk) begin
    if (pop)
      {word_first, word_data} <= entries[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      word_count <= 6'd0;
      expect_first <= 1'b1;
      framing_error <= 1'b0;
      chain_in_credit <= 1'b0;
    end else begin
      if (pop)
        output_valid <= 1'b1;
      else if (leave)
        output_valid <= 1'b0;

      if (word_valid && word_ready) begin
        word_count <= word_count + 6'd1;
        expect_first <= word_count == 6'd63;
      end
      if (output_valid && !first_node && misframed)
        framing_error <= 1'b1;
      chain_in_credit <= pop;
    end
  end

endmodule

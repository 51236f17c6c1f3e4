// Group counter of the chain output, read on APB as GROUP_COUNT. It counts
// the words that leave the east-edge registers and, at each group's word 63,
// the groups, modulo 65,536, from zero after each core reset. The count is
// kept in Gray code as well, in a register of its own, so that each step
// changes one bit; that register alone crosses to pclk, and a read there
// always returns a value that the count has held.

module group_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        word_sent,
  output logic [15:0] groups_sent_gray
);

  logic [5:0]  word_index;
  logic [15:0] groups_sent;
  logic [15:0] groups_next;
  logic        group_done;

  assign group_done = word_sent && word_index == 6'd63;
  assign groups_next = groups_sent + 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_index <= 6'd0;
      groups_sent <= 16'd0;
      groups_sent_gray <= 16'd0;
    end else begin
      if (word_sent)
        word_index <= word_index + 6'd1;
      if (group_done) begin
        groups_sent <= groups_next;
        groups_sent_gray <= groups_next ^ (groups_next >> 1);
      end
    end
  end

endmodule

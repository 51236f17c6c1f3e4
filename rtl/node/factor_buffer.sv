// Incoming factors of up to eight groups, 64 words each, from the chain
// receiver. Complete groups are read out in order by a prefetcher into the
// read FIFO, from which the sequencer takes load words, and a group's space
// is freed when its last word is taken.
module factor_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,

  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         word_first,
  output logic         word_ready,

  output logic         read_valid,
  output logic [127:0] read_data,
  input  logic         read_pop
);

  localparam int READ_DEPTH = 5;

  logic       take;
  logic [5:0] take_word;
  logic [3:0] take_group;
  logic [3:0] next_take_group;
  logic [3:0] freed_groups;
  logic [3:0] groups_held;
  logic [2:0] write_count;
  logic       write_done;
  logic [5:0] written_word;
  logic [3:0] complete_groups;

  logic       read_request;
  logic       read_ready;
  logic [5:0] read_word;
  logic [3:0] read_group;
  logic [5:0] pop_word;

  assign take = word_valid && word_ready;

  // receiver side
  always_ff @(posedge clk) begin
    if (rst) begin
      take_word <= '0;
      take_group <= '0;
    end else if (take) begin
      take_word <= take_word + 1'b1;
      if (take_word == 6'd63)
        take_group <= take_group + 1'b1;
    end
  end

  assign next_take_group = take_group + 4'(take && take_word == 6'd63);
  assign groups_held = next_take_group - freed_groups;

  always_ff @(posedge clk) begin
    if (rst)
      word_ready <= 1'b0;
    else
      word_ready <= (write_count + 3'(take) < 3'd4) && groups_held < 4'd8;
  end

  // macros
  buffer_memory #(
    .READ_DEPTH(READ_DEPTH)
  ) u_memory (
    .clk         (clk),
    .rst         (rst),
    .stall       (stall),
    .write_valid (take),
    .write_data  (word_data),
    .write_count (write_count),
    .write_done  (write_done),
    .read_request(read_request),
    .read_address({read_group[2:0], read_word}),
    .read_ready  (read_ready),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .read_pop    (read_pop)
  );

  // complete groups
  always_ff @(posedge clk) begin
    if (rst) begin
      written_word <= '0;
      complete_groups <= '0;
    end else if (write_done) begin
      written_word <= written_word + 1'b1;
      if (written_word == 6'd63)
        complete_groups <= complete_groups + 1'b1;
    end
  end

  // prefetch of complete groups
  assign read_request = read_group != complete_groups;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_word <= '0;
      read_group <= '0;
    end else if (read_request && read_ready && !stall) begin
      read_word <= read_word + 1'b1;
      if (read_word == 6'd63)
        read_group <= read_group + 1'b1;
    end
  end

  // space freed as the last word of a group is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      pop_word <= '0;
      freed_groups <= '0;
    end else if (read_pop) begin
      pop_word <= pop_word + 1'b1;
      if (pop_word == 6'd63)
        freed_groups <= freed_groups + 1'b1;
    end
  end

  // Checks start after the first reset, so that a random power-up state
  // is never judged. The register has no load in the netlist.
  logic checks_armed = 1'b0;
  always @(posedge clk)
    if (rst === 1'b1)
      checks_armed <= 1'b1;

  framed_in_order: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
    !take || word_first == (take_word == '0));

endmodule

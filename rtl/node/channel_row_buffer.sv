// Channel rows of up to 16 groups, 32 words each, written from the channel-row
// port and read one coefficient row at a time by the sequencer. The buffer
// counts words into groups, records each group's noise variance as its first
// word is taken, and frees a group when the sequencer releases it.
module channel_row_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,

  input  logic         config_valid,
  input  logic [16:0]  config_noise_variance,

  input  logic [127:0] channel_row_data,
  input  logic         channel_row_valid,
  output logic         channel_row_ready,

  output logic [4:0]   complete_groups,
  input  logic         release_group,

  input  logic         read_request,
  input  logic [8:0]   read_address,
  output logic         read_ready,
  output logic         read_valid,
  output logic [127:0] read_data,
  input  logic         read_pop,

  input  logic [3:0]   variance_group,
  output logic [16:0]  variance
);

  logic       take;
  logic [4:0] take_word;
  logic [4:0] take_group;
  logic [4:0] next_take_group;
  logic [4:0] freed_groups;
  logic [4:0] groups_held;
  logic [2:0] write_count;
  logic       write_done;
  logic [4:0] written_word;

  logic [16:0] group_variance [16];

  assign take = channel_row_valid && channel_row_ready;

  // port side
  always_ff @(posedge clk) begin
    if (rst) begin
      take_word <= '0;
      take_group <= '0;
    end else if (take) begin
      take_word <= take_word + 1'b1;
      if (take_word == 5'd31)
        take_group <= take_group + 1'b1;
    end
  end

  assign next_take_group = take_group + 5'(take && take_word == 5'd31);
  assign groups_held = next_take_group - freed_groups;

  // Ready is registered for the port budget. It assumes no FIFO word leaves
  // in this cycle, which at worst costs one cycle after a read conflict.
  always_ff @(posedge clk) begin
    if (rst)
      channel_row_ready <= 1'b0;
    else
      channel_row_ready <= config_valid
                           && (write_count + 3'(take) < 3'd4)
                           && groups_held < 5'd16;
  end

  always_ff @(posedge clk) begin
    if (rst)
      freed_groups <= '0;
    else if (release_group)
      freed_groups <= freed_groups + 1'b1;
  end

  // noise variance of each group
  always_ff @(posedge clk) begin
    if (take && take_word == '0)
      group_variance[take_group[3:0]] <= config_noise_variance;
  end

  assign variance = group_variance[variance_group];

  // macros
  buffer_memory #(
    .READ_DEPTH(4)
  ) u_memory (
    .clk         (clk),
    .rst         (rst),
    .stall       (stall),
    .write_valid (take),
    .write_data  (channel_row_data),
    .write_count (write_count),
    .write_done  (write_done),
    .read_request(read_request),
    .read_address(read_address),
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
      if (written_word == 5'd31)
        complete_groups <= complete_groups + 1'b1;
    end
  end

endmodule

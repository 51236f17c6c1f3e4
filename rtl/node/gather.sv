// Sums the 16 tiles' projection terms of each operation and collects the
// entries of each unload into link words. The operation's tag follows the
// command through a delay line as long as the tile's own pipeline, so the
// terms and their slot and entry reach the capture registers together. Sums
// are formed exactly over array rows first and saturated once at the end.
module gather (
  input  logic              clk,
  input  logic              rst,
  input  logic              stall,

  input  logic              command_valid,
  input  logic [1:0]        command_operation,
  input  logic              command_slot,
  input  logic [3:0]        command_entry,

  input  logic [16*24-1:0]  term_real,
  input  logic [16*24-1:0]  term_imag,
  input  logic [16*32-1:0]  term_unload_data,

  output logic              projection_valid,
  output logic              projection_slot,
  output logic [3:0]        projection_entry,
  output logic [23:0]       projection_real,
  output logic [23:0]       projection_imag,

  output logic              push_pending,
  output logic              push_valid,
  output logic              push_first,
  output logic [127:0]      push_data
);

  localparam int TILE_LATENCY = 10;
  localparam int SUM_STAGES = 3;

  logic       tag_projection [TILE_LATENCY];
  logic       tag_unload [TILE_LATENCY];
  logic       tag_slot [TILE_LATENCY];
  logic [3:0] tag_entry [TILE_LATENCY];
  logic       capture_projection;
  logic       capture_unload;
  logic       capture_slot;
  logic [3:0] capture_entry;

  logic signed [23:0] capture_real [16];
  logic signed [23:0] capture_imag [16];
  logic signed [25:0] row_real [4];
  logic signed [25:0] row_imag [4];
  logic signed [27:0] total_real;
  logic signed [27:0] total_imag;

  logic             sum_valid [SUM_STAGES];
  logic             sum_slot [SUM_STAGES];
  logic [3:0]       sum_entry [SUM_STAGES];

  logic [127:0] unload_words [4];
  logic [2:0]   unload_left;
  logic         unload_first;

  function automatic logic [23:0] saturate_24(input logic signed [27:0] value);
    if (value > 28'sd8388607)
      return 24'h7fffff;
    if (value < -28'sd8388608)
      return 24'h800000;
    return value[23:0];
  endfunction

  // tag delay line, as long as the tile
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < TILE_LATENCY; stage++) begin
        tag_projection[stage] <= 1'b0;
        tag_unload[stage] <= 1'b0;
      end
    end else if (!stall) begin
      tag_projection[0] <= command_valid && command_operation != 2'd2;
      tag_unload[0] <= command_valid && command_operation[1];
      for (int stage = 1; stage < TILE_LATENCY; stage++) begin
        tag_projection[stage] <= tag_projection[stage-1];
        tag_unload[stage] <= tag_unload[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      tag_slot[0] <= command_slot;
      tag_entry[0] <= command_entry;
      for (int stage = 1; stage < TILE_LATENCY; stage++) begin
        tag_slot[stage] <= tag_slot[stage-1];
        tag_entry[stage] <= tag_entry[stage-1];
      end
    end
  end

  assign capture_projection = tag_projection[TILE_LATENCY-1];
  assign capture_unload = tag_unload[TILE_LATENCY-1];
  assign capture_slot = tag_slot[TILE_LATENCY-1];
  assign capture_entry = tag_entry[TILE_LATENCY-1];

  // term capture
  always_ff @(posedge clk) begin
    if (!stall && capture_projection) begin
      for (int tile = 0; tile < 16; tile++) begin
        capture_real[tile] <= term_real[24*tile +: 24];
        capture_imag[tile] <= term_imag[24*tile +: 24];
      end
    end
  end

  // adder tree, tiles 4r..4r+3 first
  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int row = 0; row < 4; row++) begin
        row_real[row] <= 26'(capture_real[4*row]) + 26'(capture_real[4*row+1])
                         + 26'(capture_real[4*row+2]) + 26'(capture_real[4*row+3]);
        row_imag[row] <= 26'(capture_imag[4*row]) + 26'(capture_imag[4*row+1])
                         + 26'(capture_imag[4*row+2]) + 26'(capture_imag[4*row+3]);
      end
      projection_real <= saturate_24(total_real);
      projection_imag <= saturate_24(total_imag);
    end
  end

  assign total_real = 28'(row_real[0]) + 28'(row_real[1]) + 28'(row_real[2]) + 28'(row_real[3]);
  assign total_imag = 28'(row_imag[0]) + 28'(row_imag[1]) + 28'(row_imag[2]) + 28'(row_imag[3]);

  // tag through the adder tree
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < SUM_STAGES; stage++)
        sum_valid[stage] <= 1'b0;
    end else if (!stall) begin
      sum_valid[0] <= capture_projection;
      for (int stage = 1; stage < SUM_STAGES; stage++)
        sum_valid[stage] <= sum_valid[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      sum_slot[0] <= capture_slot;
      sum_entry[0] <= capture_entry;
      for (int stage = 1; stage < SUM_STAGES; stage++) begin
        sum_slot[stage] <= sum_slot[stage-1];
        sum_entry[stage] <= sum_entry[stage-1];
      end
    end
  end

  assign projection_valid = sum_valid[SUM_STAGES-1];
  assign projection_slot = sum_slot[SUM_STAGES-1];
  assign projection_entry = sum_entry[SUM_STAGES-1];

  // unload words, one a cycle
  // Tile k's entry is lane k mod 4 of word k div 4, so each word is four
  // neighbouring tiles. The next unload of the slot arrives four cycles later,
  // just as the last word leaves.
  always_ff @(posedge clk) begin
    if (rst) begin
      unload_left <= '0;
    end else if (!stall) begin
      if (capture_unload)
        unload_left <= 3'd4;
      else if (unload_left != '0)
        unload_left <= unload_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (capture_unload) begin
        for (int word = 0; word < 4; word++)
          unload_words[word] <= term_unload_data[128*word +: 128];
        unload_first <= capture_entry == '0;
      end else if (unload_left != '0) begin
        for (int word = 0; word < 3; word++)
          unload_words[word] <= unload_words[word+1];
        unload_first <= 1'b0;
      end
    end
  end

  assign push_pending = unload_left != '0;
  assign push_valid = push_pending && !stall;
  assign push_first = unload_first;
  assign push_data = unload_words[0];

  // Checks start after the first reset, so that a random power-up state
  // is never judged. The register has no load in the netlist.
  logic checks_armed = 1'b0;
  always @(posedge clk)
    if (rst === 1'b1)
      checks_armed <= 1'b1;

  unload_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
    stall || !capture_unload || unload_left <= 3'd1);

endmodule

// Channel-row source, standing in for the channel estimator
`timescale 1ns / 1ps

module row_source (
    input  logic         clk,
    input  logic         rst_n,
    output logic [127:0] data,
    output logic         valid,
    input  logic         ready
);

  localparam int WORDS_PER_GROUP = 32;

  logic [127:0] words[$];
  int           pending_kind[$];
  int           pending_index[$];

  // groups whose first word has been taken, oldest first
  int           taken_kind[$];
  int           taken_index[$];
  realtime      taken_time[$];

  int           idle_percent = 0;
  int           idle_longest = 1;
  int           idle_left = 0;
  int           words_taken = 0;
  int           reset_cycles = 0;
  int           errors = 0;

  initial begin
    data  = '0;
    valid = 1'b0;
  end

  function automatic void push_group(input int kind, input int index, input logic [127:0] group[$]);
    foreach (group[i]) words.push_back(group[i]);
    pending_kind.push_back(kind);
    pending_index.push_back(index);
  endfunction

  function automatic bit idle();
    return words.size() == 0 && taken_kind.size() == 0;
  endfunction

  // the estimator shares the chain-wide reset
  always @(negedge rst_n) begin
    words.delete();
    pending_kind.delete();
    pending_index.delete();
    taken_kind.delete();
    taken_index.delete();
    taken_time.delete();
    words_taken = 0;
    idle_left   = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      reset_cycles++;

      // The reset input is synchronized inside the node, so we allow five cycles for its assertion to reach the port.
      if (reset_cycles > 5 && ready) begin
        $display("ERROR %0t row_source: channel_row_ready high during core reset", $realtime);
        errors++;
      end
    end else begin
      reset_cycles = 0;

      if (valid && ready) begin
        if (words_taken % WORDS_PER_GROUP == 0) begin
          taken_kind.push_back(pending_kind.pop_front());
          taken_index.push_back(pending_index.pop_front());
          taken_time.push_back($realtime);
        end
        words_taken++;
        void'(words.pop_front());
      end

      // present the next word once the last one is taken
      if (!valid || ready) begin
        if (idle_left > 0) begin
          idle_left--;
          valid <= 1'b0;
        end else if (words.size() > 0 && $urandom_range(99) < idle_percent) begin
          idle_left = $urandom_range(idle_longest, 1) - 1;
          valid <= 1'b0;
        end else if (words.size() > 0) begin
          valid <= 1'b1;
          data  <= words[0];
        end else begin
          valid <= 1'b0;
        end
      end
    end
  end

endmodule

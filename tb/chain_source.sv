// Upstream node model on the chain input
`timescale 1ns / 1ps

module chain_source (
    input  logic         clk,
    input  logic         rst_n,
    output logic [127:0] data,
    output logic         first,
    output logic         valid,
    input  logic         credit
);

  localparam int RECEIVE_ENTRIES = 16;

  logic [127:0] words[$];
  bit           firsts[$];

  int           credits = RECEIVE_ENTRIES;
  int           idle_percent = 0;
  int           idle_longest = 1;
  int           idle_left = 0;
  bit           junk_in_reset = 0;
  int           words_sent = 0;
  int           reset_cycles = 0;
  int           released_cycles = 0;
  int           errors = 0;

  initial begin
    data  = '0;
    first = 1'b0;
    valid = 1'b0;
  end

  function automatic void push_word(input logic [127:0] word, input bit is_first);
    words.push_back(word);
    firsts.push_back(is_first);
  endfunction

  function automatic void push_group(input logic [127:0] group[$]);
    foreach (group[i]) push_word(group[i], i == 0);
  endfunction

  function automatic bit idle();
    return words.size() == 0 && credits == RECEIVE_ENTRIES;
  endfunction

  always @(negedge rst_n) begin
    words.delete();
    firsts.delete();
    idle_left = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      credits = RECEIVE_ENTRIES;
      reset_cycles++;
      released_cycles = 0;

      if (reset_cycles > 5 && credit) begin
        $display("ERROR %0t chain_source: chain_in_credit high during core reset", $realtime);
        errors++;
      end

      // Words sent while the node is in reset must be ignored, so some runs drive junk here.
      if (junk_in_reset && reset_cycles > 5) begin
        valid <= 1'b1;
        first <= 1'($urandom);
        data  <= {$urandom, $urandom, $urandom, $urandom};
      end else begin
        valid <= 1'b0;
      end
    end else begin
      reset_cycles = 0;
      released_cycles++;

      if (credit) begin
        credits++;
        if (credits > RECEIVE_ENTRIES) begin
          $display("ERROR %0t chain_source: credit returned with no word outstanding", $realtime);
          errors++;
          credits = RECEIVE_ENTRIES;
        end
      end

      // the node ignores chain-in words for up to four cycles after the reset
      valid <= 1'b0;
      if (released_cycles > 5 && credits > 0 && words.size() > 0) begin
        if (idle_left > 0) begin
          idle_left--;
        end else if ($urandom_range(99) < idle_percent) begin
          idle_left = $urandom_range(idle_longest, 1) - 1;
        end else begin
          valid <= 1'b1;
          data  <= words.pop_front();
          first <= firsts.pop_front();
          credits--;
          words_sent++;
        end
      end
    end
  end

endmodule

// Downstream receiver model and chain-out scoreboard
`timescale 1ns / 1ps

module chain_sink (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [127:0] data,
    input  logic         first,
    input  logic         valid,
    output logic         credit
);

  localparam int WORDS_PER_GROUP = 64;
  localparam int MOST_CANDIDATES = 3;

  // Each expected group has up to three acceptable outcomes (a group seeded near a noise-variance write
  // may use the old or the new value), so every candidate is kept and the group is judged at its end.
  logic [127:0] expected[$];
  int           expected_candidates[$];
  string        expected_label[$];

  // a variable, so the simulator pops in a loop rather than unrolling it
  int           group_span = MOST_CANDIDATES * WORDS_PER_GROUP;

  int           depth = 16;
  int           occupancy = 0;
  bit           withhold = 0;
  int           hold_percent = 0;
  int           hold_longest = 1;
  int           hold_left = 0;
  bit           checking = 1;

  int           position = 0;
  bit           mismatch[MOST_CANDIDATES];
  int           first_bad_word = -1;
  logic [127:0] first_bad_seen;
  logic [127:0] first_bad_expected;
  realtime      first_bad_time;

  int           words_received = 0;
  int           groups_received = 0;
  int           unexpected_words = 0;
  realtime      group_done_time[$];
  int           reset_cycles = 0;
  int           errors = 0;

  initial credit = 1'b0;

  // candidates after the first are padded with copies of it
  function automatic void expect_group(input string label, input int candidates, input logic [127:0] group[$]);
    foreach (group[i]) expected.push_back(group[i]);
    for (int i = group.size(); i < group_span; i++) expected.push_back(group[i % WORDS_PER_GROUP]);
    expected_candidates.push_back(candidates);
    expected_label.push_back(label);
  endfunction

  function automatic int groups_expected();
    return expected_label.size();
  endfunction

  function automatic void report(input string message);
    $display("ERROR %0t chain_sink: %s", $realtime, message);
    errors++;
  endfunction

  function automatic void drop_group();
    for (int w = 0; w < group_span; w++) void'(expected.pop_front());
    void'(expected_candidates.pop_front());
    void'(expected_label.pop_front());
  endfunction

  function automatic void check_word();
    int candidates;

    if (!checking) return;

    if (expected_label.size() == 0) begin
      if (unexpected_words % WORDS_PER_GROUP == 0)
        report($sformatf("unexpected chain-out word %032h (first %0b)", data, first));
      unexpected_words++;
      return;
    end

    if (first != (position == 0))
      report($sformatf("%s word %0d: chain_out_first is %0b", expected_label[0], position, first));

    candidates = expected_candidates[0];
    for (int c = 0; c < candidates; c++) begin
      if (data !== expected[c * WORDS_PER_GROUP + position]) begin
        if (c == 0 && !mismatch[0]) begin
          first_bad_word     = position;
          first_bad_seen     = data;
          first_bad_expected = expected[position];
          first_bad_time     = $realtime;
          if (candidates == 1)
            report($sformatf("%s word %0d: expected %032h, seen %032h", expected_label[0], position,
                             expected[position], data));
        end
        mismatch[c] = 1'b1;
      end
    end

    position++;
    if (position == WORDS_PER_GROUP) begin
      bit matched = 1'b0;
      for (int c = 0; c < candidates; c++) if (!mismatch[c]) matched = 1'b1;
      if (!matched && candidates > 1)
        report($sformatf("%s matches none of its %0d outcomes; against the first, word %0d at %0t: expected %032h, seen %032h",
                         expected_label[0], candidates, first_bad_word, first_bad_time, first_bad_expected,
                         first_bad_seen));
      drop_group();
      group_done_time.push_back($realtime);
      groups_received++;
      position = 0;
      mismatch = '{default: 1'b0};
    end
  endfunction

  // the receiver shares the chain-wide reset
  always @(negedge rst_n) begin
    expected.delete();
    expected_candidates.delete();
    expected_label.delete();
    position  = 0;
    mismatch  = '{default: 1'b0};
    hold_left = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
      occupancy = 0;
      reset_cycles++;
      if (reset_cycles > 5 && valid) report("chain_out_valid high during core reset");
    end else begin
      reset_cycles = 0;

      if (valid) begin
        words_received++;
        occupancy++;
        if (occupancy > depth) report($sformatf("overrun, %0d words in a receiver of %0d entries", occupancy, depth));
        check_word();
      end

      // consumer, one entry a cycle
      credit <= 1'b0;
      if (occupancy > 0 && !withhold) begin
        if (hold_left > 0) begin
          hold_left--;
        end else if ($urandom_range(99) < hold_percent) begin
          hold_left = $urandom_range(hold_longest, 1) - 1;
        end else begin
          occupancy--;
          credit <= 1'b1;
        end
      end
    end
  end

endmodule

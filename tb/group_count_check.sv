// GROUP_COUNT reference from the chain output, and the judge of its reads
`timescale 1ns / 1ps

module group_count_check (
    input logic clk,
    input logic rst_n,
    input logic valid
);

  localparam int WORDS_PER_GROUP = 64;
  localparam int COUNT_MODULUS = 65536;

  // the read latency, set by the bench
  realtime window = 0;

  int      position = 0;
  int      groups = 0;
  int      groups_total = 0;
  realtime last_edge = 0;

  // The count as a series of steps: it holds step_value[i] from step_time[i] on. A group's
  // step is at the clk edge that put its word 63 on the output, one edge before we see it.
  realtime step_time[$];
  int      step_value[$];

  // core resets, with the counts that words still sent in their first cycles may add
  realtime fall_time[$];
  int      fall_before[$];
  int      fall_after[$];

  // Reads are judged once every word put out before their end has been seen.
  string       read_label[$];
  realtime     read_end[$];
  logic [31:0] read_value[$];

  int          reads_judged = 0;
  int          reads_wrapped = 0;
  bit          judged_any = 0;
  realtime     judged_end;
  int          judged_value;
  int          errors = 0;

  // rst_n is low from time zero, which counts as the first core reset
  initial begin
    step_time.push_back(0);
    step_value.push_back(0);
    fall_time.push_back(0);
    fall_before.push_back(0);
    fall_after.push_back(0);
  end

  function automatic void report(input string message);
    if (errors < 10) $display("ERROR %0t group_count_check: %s", $realtime, message);
    errors++;
  endfunction

  function automatic void read(input string label, input realtime ended, input logic [31:0] value);
    read_label.push_back(label);
    read_end.push_back(ended);
    read_value.push_back(value);
  endfunction

  function automatic bit pending();
    return read_end.size() > 0;
  endfunction

  // Every count held from one moment to another. A core reset inside that time also admits
  // 0 and the counts of words sent while it took hold.
  function automatic void counts_held(input realtime from, input realtime to, ref int allowed[$]);
    int value = step_value[0];

    foreach (step_time[i]) if (step_time[i] <= from) value = step_value[i];
    allowed.push_back(value);
    foreach (step_time[i]) if (step_time[i] > from && step_time[i] <= to) allowed.push_back(step_value[i]);
    foreach (fall_time[i]) begin
      if (fall_time[i] > from && fall_time[i] <= to) begin
        allowed.push_back(0);
        for (int v = fall_before[i]; v != fall_after[i]; v = (v + 1) % COUNT_MODULUS)
          allowed.push_back((v + 1) % COUNT_MODULUS);
      end
    end
  endfunction

  function automatic bit held(input realtime from, input realtime to, input logic [31:0] value, output string listed);
    int allowed[$];
    bit found = 1'b0;

    counts_held(from, to, allowed);
    allowed = allowed.unique();
    listed = "";
    foreach (allowed[i]) begin
      if (value === 32'(allowed[i])) found = 1'b1;
      listed = {listed, i == 0 ? "" : " ", $sformatf("%0d", allowed[i])};
    end
    return found;
  endfunction

  function automatic bit reset_between(input realtime from, input realtime to);
    foreach (fall_time[i]) if (fall_time[i] > from && fall_time[i] <= to) return 1'b1;
    return 1'b0;
  endfunction

  // Steps and resets older than every window still to be judged are dropped, so that long
  // runs stay fast. The last step before that time is kept, since it holds the count then.
  function automatic void forget_before(input realtime moment);
    while (step_time.size() > 1 && step_time[1] <= moment) begin
      void'(step_time.pop_front());
      void'(step_value.pop_front());
    end
    while (fall_time.size() > 0 && fall_time[0] <= moment) begin
      void'(fall_time.pop_front());
      void'(fall_before.pop_front());
      void'(fall_after.pop_front());
    end
  endfunction

  // A read returns a count held within the window before its end, and between core resets
  // the count only runs forward, or wraps.
  function automatic void judge(input string label, input realtime ended, input logic [31:0] value);
    realtime from = ended - window;
    string   listed;

    reads_judged++;
    if (!held(from, ended, value, listed)) begin
      report($sformatf("GROUP_COUNT read %s ended at %0t with 0x%08h, expected one of the counts held since %0t: %s",
                       label, ended, value, from, listed));
      return;
    end

    if (judged_any && !reset_between(judged_end - window, ended)) begin
      int step = (int'(value) - judged_value + COUNT_MODULUS) % COUNT_MODULUS;
      if (step >= COUNT_MODULUS / 2)
        report($sformatf("GROUP_COUNT read %s ended at %0t with %0d, after a read of %0d at %0t", label, ended,
                         value, judged_value, judged_end));
      else if (int'(value) < judged_value)
        reads_wrapped++;
    end
    judged_any   = 1'b1;
    judged_end   = ended;
    judged_value = value;
    forget_before(from < judged_end ? from : judged_end);
  endfunction

  always @(negedge rst_n) begin
    fall_time.push_back($realtime);
    fall_before.push_back(groups);
    fall_after.push_back(groups);
    step_time.push_back($realtime);
    step_value.push_back(0);
  end

  always @(posedge rst_n) begin
    position = 0;
    groups   = 0;
  end

  always @(posedge clk) begin
    realtime launched;

    launched = last_edge;
    if (valid) begin
      position++;
      if (position == WORDS_PER_GROUP) begin
        position = 0;
        groups = (groups + 1) % COUNT_MODULUS;
        groups_total++;
        if (rst_n) begin
          step_time.push_back(launched);
          step_value.push_back(groups);
        end else if (fall_after.size() > 0) begin
          fall_after[$] = groups;
        end
      end
    end
    last_edge = $realtime;

    while (read_end.size() > 0 && read_end[0] <= launched) begin
      judge(read_label.pop_front(), read_end.pop_front(), read_value.pop_front());
    end
  end

endmodule

diff -ruN a/designs/iqr_node.json b/designs/iqr_node.json
--- a/designs/iqr_node.json
+++ b/designs/iqr_node.json
@@ -13,6 +13,7 @@
     "rtl/node/channel_row_buffer.sv",
     "rtl/node/factor_buffer.sv",
     "rtl/node/gather.sv",
+    "rtl/node/group_counter.sv",
     "rtl/node/iqr_node.sv",
     "rtl/node/pass_through.sv",
     "rtl/node/register_fifo.sv",
@@ -56,6 +57,7 @@
       "tb/chain_sink.sv",
       "tb/apb_master.sv",
       "tb/pass_through_check.sv",
+      "tb/group_count_check.sv",
       "tb/iqr_node_tb.sv"
     ],
     "inc": [],
diff -ruN a/rtl/node/apb_registers.sv b/rtl/node/apb_registers.sv
--- a/rtl/node/apb_registers.sv
+++ b/rtl/node/apb_registers.sv
@@ -3,6 +3,11 @@
 // snapshot and hand it to clk with a four-phase request and acknowledge. The snapshot is held
 // while the request is high, and the core takes it in a single cycle, so it never sees half of
 // a write.
+//
+// GROUP_COUNT (added in release 1.2) reads the core's count of groups sent on
+// chain out. The count arrives as a Gray code and crosses through its own
+// synchronizer and a filter of two equal samples, with no reset on the pclk
+// side, so an APB reset leaves it as it is.
 
 module apb_registers (
   input  logic        pclk,
@@ -25,13 +30,15 @@
   output logic        config_first_node,
   output logic [16:0] config_noise_variance,
   output logic [5:0]  config_credits,
-  input  logic        status_framing_error
+  input  logic        status_framing_error,
+  input  logic [15:0] groups_sent_gray
 );
 
   localparam logic [1:0]  CONTROL_OFFSET = 2'd0;
   localparam logic [1:0]  NOISE_VARIANCE_OFFSET = 2'd1;
   localparam logic [1:0]  CHAIN_CREDITS_OFFSET = 2'd2;
   localparam logic [1:0]  STATUS_OFFSET = 2'd3;
+  localparam logic [1:0]  GROUP_COUNT_OFFSET = 2'd0;
   localparam logic [16:0] NOISE_VARIANCE_RESET = 17'h10000;
   localparam logic [5:0]  CHAIN_CREDITS_RESET = 6'd16;
 
@@ -56,15 +63,49 @@
     .data_out ({acknowledge_pclk, framing_error_pclk, core_ready_pclk})
   );
 
+  // Group count crossing: the Gray code changes one bit at a time, at most
+  // once a group, so each value taken on pclk is one that the core held.
+  // A core reset clears it in one step, which may change several bits at
+  // once, so a value is read only once two samples in a row agree; a sample
+  // taken while the bits were changing is never followed by an equal one.
+  logic [15:0] groups_gray_sampled;
+  logic [15:0] groups_gray_previous;
+  logic [15:0] groups_gray_held;
+  logic [15:0] groups_gray_read;
+  logic [15:0] groups_sent_read;
+
+  synchronizer #(
+    .WIDTH (16)
+  ) u_group_sync (
+    .clk      (pclk),
+    .data_in  (groups_sent_gray),
+    .data_out (groups_gray_sampled)
+  );
+
+  assign groups_gray_read = groups_gray_sampled == groups_gray_previous ? groups_gray_previous : groups_gray_held;
+
+  always_ff @(posedge pclk) begin
+    groups_gray_previous <= groups_gray_sampled;
+    groups_gray_held <= groups_gray_read;
+  end
+
+  // Binary bit i is the parity of Gray bits 15 down to i.
+  always_comb begin
+    for (int bit_index = 0; bit_index < 16; bit_index++)
+      groups_sent_read[bit_index] = ^(groups_gray_read >> bit_index);
+  end
+
   // Access decode
   logic       mapped;
+  logic       group_count_select;
   logic [1:0] offset;
   logic       access_error;
   logic       register_write;
 
-  assign mapped = apb_paddr[11:4] == 8'd0;
   assign offset = apb_paddr[3:2];
-  assign access_error = !mapped || (apb_pwrite && offset == STATUS_OFFSET);
+  assign group_count_select = apb_paddr[11:4] == 8'd1 && offset == GROUP_COUNT_OFFSET;
+  assign mapped = apb_paddr[11:4] == 8'd0 || group_count_select;
+  assign access_error = !mapped || (apb_pwrite && (group_count_select || offset == STATUS_OFFSET));
   assign register_write = apb_psel && apb_penable && apb_active && apb_pwrite && !access_error;
 
   assign apb_pready = apb_active;
@@ -110,7 +151,9 @@
   // Read data
   always_comb begin
     apb_prdata = 32'd0;
-    if (mapped) begin
+    if (group_count_select)
+      apb_prdata[15:0] = groups_sent_read;
+    else if (mapped) begin
       case (offset)
         CONTROL_OFFSET: apb_prdata[1:0] = {control_first_node, control_enable};
         NOISE_VARIANCE_OFFSET: apb_prdata[16:0] = noise_variance;
diff -ruN a/rtl/node/group_counter.sv b/rtl/node/group_counter.sv
--- a/rtl/node/group_counter.sv
+++ b/rtl/node/group_counter.sv
@@ -0,0 +1,38 @@
+// Group counter of the chain output, read on APB as GROUP_COUNT. It counts
+// the words that leave the east-edge registers and, at each group's word 63,
+// the groups, modulo 65,536, from zero after each core reset. The count is
+// kept in Gray code as well, in a register of its own, so that each step
+// changes one bit; that register alone crosses to pclk, and a read there
+// always returns a value that the count has held.
+
+module group_counter (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        word_sent,
+  output logic [15:0] groups_sent_gray
+);
+
+  logic [5:0]  word_index;
+  logic [15:0] groups_sent;
+  logic [15:0] groups_next;
+  logic        group_done;
+
+  assign group_done = word_sent && word_index == 6'd63;
+  assign groups_next = groups_sent + 16'd1;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      word_index <= 6'd0;
+      groups_sent <= 16'd0;
+      groups_sent_gray <= 16'd0;
+    end else begin
+      if (word_sent)
+        word_index <= word_index + 6'd1;
+      if (group_done) begin
+        groups_sent <= groups_next;
+        groups_sent_gray <= groups_next ^ (groups_next >> 1);
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/node/iqr_node.sv b/rtl/node/iqr_node.sv
--- a/rtl/node/iqr_node.sv
+++ b/rtl/node/iqr_node.sv
@@ -52,6 +52,7 @@
   logic [16:0] config_noise_variance;
   logic [5:0]  config_credits;
   logic        framing_error;
+  logic [15:0] groups_sent_gray;
 
   logic         row_release;
   logic [4:0]   row_complete_groups;
@@ -155,7 +156,8 @@
     .config_first_node    (config_first_node),
     .config_noise_variance(config_noise_variance),
     .config_credits       (config_credits),
-    .status_framing_error (framing_error)
+    .status_framing_error (framing_error),
+    .groups_sent_gray     (groups_sent_gray)
   );
 
   // channel rows
@@ -325,6 +327,14 @@
     .chain_out_credit(chain_out_credit)
   );
 
+  // groups sent, read on APB as GROUP_COUNT (release 1.2)
+  group_counter u_group_counter (
+    .clk             (clk),
+    .rst             (rst),
+    .word_sent       (chain_out_valid),
+    .groups_sent_gray(groups_sent_gray)
+  );
+
   // sample bus
   pass_through u_pass_through (
     .clk          (clk),
diff -ruN a/tb/apb_master.sv b/tb/apb_master.sv
--- a/tb/apb_master.sv
+++ b/tb/apb_master.sv
@@ -32,7 +32,7 @@
     pprot   = '0;
   end
 
-  // One access, setup phase in the next pclk cycle. The caller keeps presetn high throughout.
+  // One access, setup phase in the next pclk cycle. An access begun in an APB reset waits for pready.
   task automatic access(input bit write, input logic [11:0] address, input logic [31:0] value,
                         input logic [3:0] strobe, output logic [31:0] read_value, output bit error);
     wait (!busy);
diff -ruN a/tb/group_count_check.sv b/tb/group_count_check.sv
--- a/tb/group_count_check.sv
+++ b/tb/group_count_check.sv
@@ -0,0 +1,182 @@
+// GROUP_COUNT reference from the chain output, and the judge of its reads
+`timescale 1ns / 1ps
+
+module group_count_check (
+    input logic clk,
+    input logic rst_n,
+    input logic valid
+);
+
+  localparam int WORDS_PER_GROUP = 64;
+  localparam int COUNT_MODULUS = 65536;
+
+  // the read latency, set by the bench
+  realtime window = 0;
+
+  int      position = 0;
+  int      groups = 0;
+  int      groups_total = 0;
+  realtime last_edge = 0;
+
+  // The count as a series of steps: it holds step_value[i] from step_time[i] on. A group's
+  // step is at the clk edge that put its word 63 on the output, one edge before we see it.
+  realtime step_time[$];
+  int      step_value[$];
+
+  // core resets, with the counts that words still sent in their first cycles may add
+  realtime fall_time[$];
+  int      fall_before[$];
+  int      fall_after[$];
+
+  // Reads are judged once every word put out before their end has been seen.
+  string       read_label[$];
+  realtime     read_end[$];
+  logic [31:0] read_value[$];
+
+  int          reads_judged = 0;
+  int          reads_wrapped = 0;
+  bit          judged_any = 0;
+  realtime     judged_end;
+  int          judged_value;
+  int          errors = 0;
+
+  // rst_n is low from time zero, which counts as the first core reset
+  initial begin
+    step_time.push_back(0);
+    step_value.push_back(0);
+    fall_time.push_back(0);
+    fall_before.push_back(0);
+    fall_after.push_back(0);
+  end
+
+  function automatic void report(input string message);
+    if (errors < 10) $display("ERROR %0t group_count_check: %s", $realtime, message);
+    errors++;
+  endfunction
+
+  function automatic void read(input string label, input realtime ended, input logic [31:0] value);
+    read_label.push_back(label);
+    read_end.push_back(ended);
+    read_value.push_back(value);
+  endfunction
+
+  function automatic bit pending();
+    return read_end.size() > 0;
+  endfunction
+
+  // Every count held from one moment to another. A core reset inside that time also admits
+  // 0 and the counts of words sent while it took hold.
+  function automatic void counts_held(input realtime from, input realtime to, ref int allowed[$]);
+    int value = step_value[0];
+
+    foreach (step_time[i]) if (step_time[i] <= from) value = step_value[i];
+    allowed.push_back(value);
+    foreach (step_time[i]) if (step_time[i] > from && step_time[i] <= to) allowed.push_back(step_value[i]);
+    foreach (fall_time[i]) begin
+      if (fall_time[i] > from && fall_time[i] <= to) begin
+        allowed.push_back(0);
+        for (int v = fall_before[i]; v != fall_after[i]; v = (v + 1) % COUNT_MODULUS)
+          allowed.push_back((v + 1) % COUNT_MODULUS);
+      end
+    end
+  endfunction
+
+  function automatic bit held(input realtime from, input realtime to, input logic [31:0] value, output string listed);
+    int allowed[$];
+    bit found = 1'b0;
+
+    counts_held(from, to, allowed);
+    allowed = allowed.unique();
+    listed = "";
+    foreach (allowed[i]) begin
+      if (value === 32'(allowed[i])) found = 1'b1;
+      listed = {listed, i == 0 ? "" : " ", $sformatf("%0d", allowed[i])};
+    end
+    return found;
+  endfunction
+
+  function automatic bit reset_between(input realtime from, input realtime to);
+    foreach (fall_time[i]) if (fall_time[i] > from && fall_time[i] <= to) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Steps and resets older than every window still to be judged are dropped, so that long
+  // runs stay fast. The last step before that time is kept, since it holds the count then.
+  function automatic void forget_before(input realtime moment);
+    while (step_time.size() > 1 && step_time[1] <= moment) begin
+      void'(step_time.pop_front());
+      void'(step_value.pop_front());
+    end
+    while (fall_time.size() > 0 && fall_time[0] <= moment) begin
+      void'(fall_time.pop_front());
+      void'(fall_before.pop_front());
+      void'(fall_after.pop_front());
+    end
+  endfunction
+
+  // A read returns a count held within the window before its end, and between core resets
+  // the count only runs forward, or wraps.
+  function automatic void judge(input string label, input realtime ended, input logic [31:0] value);
+    realtime from = ended - window;
+    string   listed;
+
+    reads_judged++;
+    if (!held(from, ended, value, listed)) begin
+      report($sformatf("GROUP_COUNT read %s ended at %0t with 0x%08h, expected one of the counts held since %0t: %s",
+                       label, ended, value, from, listed));
+      return;
+    end
+
+    if (judged_any && !reset_between(judged_end - window, ended)) begin
+      int step = (int'(value) - judged_value + COUNT_MODULUS) % COUNT_MODULUS;
+      if (step >= COUNT_MODULUS / 2)
+        report($sformatf("GROUP_COUNT read %s ended at %0t with %0d, after a read of %0d at %0t", label, ended,
+                         value, judged_value, judged_end));
+      else if (int'(value) < judged_value)
+        reads_wrapped++;
+    end
+    judged_any   = 1'b1;
+    judged_end   = ended;
+    judged_value = value;
+    forget_before(from < judged_end ? from : judged_end);
+  endfunction
+
+  always @(negedge rst_n) begin
+    fall_time.push_back($realtime);
+    fall_before.push_back(groups);
+    fall_after.push_back(groups);
+    step_time.push_back($realtime);
+    step_value.push_back(0);
+  end
+
+  always @(posedge rst_n) begin
+    position = 0;
+    groups   = 0;
+  end
+
+  always @(posedge clk) begin
+    realtime launched;
+
+    launched = last_edge;
+    if (valid) begin
+      position++;
+      if (position == WORDS_PER_GROUP) begin
+        position = 0;
+        groups = (groups + 1) % COUNT_MODULUS;
+        groups_total++;
+        if (rst_n) begin
+          step_time.push_back(launched);
+          step_value.push_back(groups);
+        end else if (fall_after.size() > 0) begin
+          fall_after[$] = groups;
+        end
+      end
+    end
+    last_edge = $realtime;
+
+    while (read_end.size() > 0 && read_end[0] <= launched) begin
+      judge(read_label.pop_front(), read_end.pop_front(), read_value.pop_front());
+    end
+  end
+
+endmodule
diff -ruN a/tb/group_count_tb.sv b/tb/group_count_tb.sv
--- a/tb/group_count_tb.sv
+++ b/tb/group_count_tb.sv
@@ -0,0 +1,339 @@
+// Unit testbench of the group counter and its crossing to the APB registers
+`timescale 1ns / 1ps
+
+module group_count_tb;
+
+  localparam logic [11:0] GROUP_COUNT = 12'h010;
+  localparam int          WORDS_PER_GROUP = 64;
+  localparam int          COUNT_MODULUS = 65536;
+  localparam int          PHASES = 160;
+
+  // the largest delay of any Gray bit between the two clock domains
+  localparam real CROSSING_NS = 1.0;
+
+  int  seed = 1;
+  bit  wrap = 0;
+  real clk_period;
+  real pclk_period;
+  real bit_delay[16];
+  int  density = 100;
+  int  errors = 0;
+
+  logic clk = 1'b0;
+  logic pclk = 1'b0;
+  logic rst = 1'b1;
+  logic presetn = 1'b0;
+  logic word_sent = 1'b0;
+
+  logic [15:0] groups_sent_gray;
+  wire  [15:0] gray_late;
+
+  logic [11:0] apb_paddr;
+  logic        apb_psel;
+  logic        apb_penable;
+  logic        apb_pwrite;
+  logic [31:0] apb_pwdata;
+  logic [3:0]  apb_pstrb;
+  logic [2:0]  apb_pprot;
+  logic [31:0] apb_prdata;
+  logic        apb_pready;
+  logic        apb_pslverr;
+  logic        config_valid;
+  logic        config_load;
+  logic        config_enable;
+  logic        config_first_node;
+  logic [16:0] config_noise_variance;
+  logic [5:0]  config_credits;
+
+  group_counter counter (
+      .clk              (clk),
+      .rst              (rst),
+      .word_sent        (word_sent),
+      .groups_sent_gray (groups_sent_gray)
+  );
+
+  // Each Gray bit reaches pclk after a delay of its own, so a step of several bits can be
+  // sampled half done.
+  for (genvar b = 0; b < 16; b++) begin : skew
+    logic late = 1'b0;
+    always @(groups_sent_gray[b]) late <= #(bit_delay[b]) groups_sent_gray[b];
+    assign gray_late[b] = late;
+  end
+
+  apb_registers registers (
+      .pclk                  (pclk),
+      .presetn               (presetn),
+      .apb_paddr             (apb_paddr),
+      .apb_psel              (apb_psel),
+      .apb_penable           (apb_penable),
+      .apb_pwrite            (apb_pwrite),
+      .apb_pwdata            (apb_pwdata),
+      .apb_pstrb             (apb_pstrb),
+      .apb_pprot             (apb_pprot),
+      .apb_prdata            (apb_prdata),
+      .apb_pready            (apb_pready),
+      .apb_pslverr           (apb_pslverr),
+      .clk                   (clk),
+      .rst                   (rst),
+      .config_valid          (config_valid),
+      .config_load           (config_load),
+      .config_enable         (config_enable),
+      .config_first_node     (config_first_node),
+      .config_noise_variance (config_noise_variance),
+      .config_credits        (config_credits),
+      .status_framing_error  (1'b0),
+      .groups_sent_gray      (gray_late)
+  );
+
+  apb_master apb (
+      .pclk    (pclk),
+      .presetn (presetn),
+      .paddr   (apb_paddr),
+      .psel    (apb_psel),
+      .penable (apb_penable),
+      .pwrite  (apb_pwrite),
+      .pwdata  (apb_pwdata),
+      .pstrb   (apb_pstrb),
+      .pprot   (apb_pprot),
+      .prdata  (apb_prdata),
+      .pready  (apb_pready),
+      .pslverr (apb_pslverr)
+  );
+
+  // the counter's reset is active high, the reference's active low
+  group_count_check counts (
+      .clk   (clk),
+      .rst_n (!rst),
+      .valid (word_sent)
+  );
+
+  function automatic void fail(input string message);
+    if (errors < 10) $display("ERROR %0t group_count_tb: %s", $realtime, message);
+    errors++;
+  endfunction
+
+  function automatic int total_errors();
+    return errors + apb.errors + counts.errors;
+  endfunction
+
+  // Gray output: one bit at a time, except at a core reset, and always a count held in the
+  // last two clk cycles
+  logic [15:0] gray_before = '0;
+  logic [15:0] gray_now = '0;
+  bit          reset_edge = 1'b0;
+  int          gray_steps = 0;
+  int          gray_clears = 0;
+
+  always @(posedge clk) reset_edge = rst;
+
+  always @(groups_sent_gray) begin
+    if ($realtime > 0 && !$isunknown(gray_now)) begin
+      if (reset_edge) begin
+        if (groups_sent_gray !== 16'h0) fail($sformatf("groups_sent_gray %04h at a core reset, expected 0", groups_sent_gray));
+        gray_clears++;
+      end else if ($countones(groups_sent_gray ^ gray_now) != 1 || $isunknown(groups_sent_gray)) begin
+        fail($sformatf("groups_sent_gray steps from %04h to %04h", gray_now, groups_sent_gray));
+      end else begin
+        gray_steps++;
+      end
+    end
+    gray_before = gray_now;
+    gray_now    = groups_sent_gray;
+  end
+
+  function automatic logic [15:0] binary(input logic [15:0] gray);
+    logic [15:0] value;
+    value[15] = gray[15];
+    for (int i = 14; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
+    return value;
+  endfunction
+
+  always @(posedge clk) begin
+    string listed;
+    if (!rst && !reset_edge && !counts.held($realtime - 2 * clk_period, $realtime, binary(groups_sent_gray), listed))
+      fail($sformatf("groups_sent_gray %04h is count %0d, expected one of %s", groups_sent_gray,
+                     binary(groups_sent_gray), listed));
+  end
+
+  // pclk edges that found the delayed bus between two codes
+  int mixed_samples = 0;
+
+  always @(posedge pclk) if (gray_late !== gray_now && gray_late !== gray_before) mixed_samples++;
+
+  // stimulus
+  bit running = 1'b1;
+  bit reading = 1'b1;
+  int core_resets = 0;
+  int apb_resets = 0;
+
+  always @(posedge clk) begin
+    if (rst || !running) word_sent <= 1'b0;
+    else word_sent <= $urandom_range(99) < density;
+  end
+
+  task automatic reads();
+    logic [31:0] value;
+    bit          error;
+    while (running) begin
+      if (!reading) begin
+        @(posedge pclk);
+        continue;
+      end
+      if ($urandom_range(3) == 0) repeat ($urandom_range(6)) @(posedge pclk);
+      apb.access(1'b0, GROUP_COUNT, 32'h0, 4'h0, value, error);
+      if (error) fail("read of GROUP_COUNT: pslverr");
+      counts.read("in traffic", apb.completed_time, value);
+    end
+  endtask
+
+  realtime pclk_rise = 0;
+
+  always @(posedge pclk) pclk_rise = $realtime;
+
+  // The clear of a core reset comes at random, or so that a pclk edge falls between the
+  // first and the last of the cleared bits to arrive. rst changes on the falling clk edge,
+  // so the counter clears on the rising edge after it.
+  task automatic core_reset(input bit aimed);
+    for (int tries = 0; tries < 10000; tries++) begin
+      realtime clear;
+      realtime next_edge;
+      real     first = CROSSING_NS;
+      real     last = 0;
+
+      @(negedge clk);
+      if (!aimed) break;
+      foreach (bit_delay[b]) begin
+        if (gray_now[b] && bit_delay[b] < first) first = bit_delay[b];
+        if (gray_now[b] && bit_delay[b] > last) last = bit_delay[b];
+      end
+      if (first >= last) begin
+        first = 0;
+        last  = CROSSING_NS;
+      end
+      clear = $realtime + clk_period / 2;
+      next_edge = pclk_rise + pclk_period;
+      while (next_edge <= clear + first) next_edge += pclk_period;
+      if (next_edge < clear + last) break;
+    end
+
+    rst = 1'b1;
+    repeat ($urandom_range(1) ? $urandom_range(40, 16) : $urandom_range(int'(8 * pclk_period / clk_period), 16))
+      @(negedge clk);
+    rst = 1'b0;
+    core_resets++;
+  endtask
+
+  // A read started in an APB reset waits for pready and is judged like any other.
+  task automatic apb_reset();
+    reading = 1'b0;
+    while (apb.busy) @(posedge pclk);
+    #($urandom_range(900, 100) / 1000.0 * pclk_period);
+    presetn = 1'b0;
+    fork
+      begin
+        repeat (2) @(posedge pclk);
+        reading = 1'b1;
+      end
+    join_none
+    #($urandom_range(8, 4) * pclk_period);
+    presetn = 1'b1;
+    apb_resets++;
+  endtask
+
+  task automatic phases();
+    for (int phase = 0; phase < PHASES; phase++) begin
+      case ($urandom_range(3))
+        0: density = 100;
+        1: density = $urandom_range(99, 50);
+        2: density = $urandom_range(20, 1);
+        default: density = 0;
+      endcase
+      repeat ($urandom_range(3000, 200)) @(posedge clk);
+      case ($urandom_range(5))
+        0, 1, 2: core_reset(1'b1);
+        3:       core_reset(1'b0);
+        4:       apb_reset();
+        default: ;
+      endcase
+    end
+  endtask
+
+  // Words in every cycle for more than 65,536 groups, with no reset, so that the count wraps.
+  task automatic wrap_around();
+    density = 100;
+    while (counts.groups_total < COUNT_MODULUS + 200) @(posedge clk);
+    if (counts.reads_wrapped == 0) fail("no read saw the count wrap to 0");
+  endtask
+
+  initial begin
+    realtime limit;
+
+    if ($value$plusargs("seed=%d", seed)) ;
+    wrap = $test$plusargs("wrap");
+    void'($urandom(seed));
+
+    // even numbers of ps, so that every half period is exact
+    clk_period  = 2 * $urandom_range(1000, 350) / 1000.0;
+    pclk_period = 2 * $urandom_range(10000, 2000) / 1000.0;
+    foreach (bit_delay[b]) bit_delay[b] = $urandom_range(1000) / 1000.0 * CROSSING_NS;
+    counts.window = 5 * pclk_period + 2 * clk_period + CROSSING_NS;
+    $display("clk %0.3f ns, pclk %0.3f ns, Gray bit delays up to %0.3f ns", clk_period, pclk_period, CROSSING_NS);
+
+    limit = wrap ? 5.0e6 * clk_period + 1.0e6 : PHASES * 8000 * (clk_period + 0.2 * pclk_period);
+    fork
+      begin
+        #(limit);
+        fail($sformatf("watchdog: still going after %0t", limit));
+        finish_run();
+      end
+    join_none
+
+    fork
+      forever #(clk_period / 2) clk = ~clk;
+      begin
+        #($urandom_range(1000) / 1000.0 * pclk_period);
+        forever #(pclk_period / 2) pclk = ~pclk;
+      end
+    join_none
+
+    // the first core reset lasts 6 pclk cycles or more
+    #(7 * pclk_period);
+    presetn = 1'b1;
+    @(negedge clk);
+    rst = 1'b0;
+    repeat (5) @(posedge pclk);
+
+    fork
+      reads();
+    join_none
+    if (wrap) wrap_around();
+    else phases();
+
+    density = 0;
+    repeat (2) @(posedge clk);
+    running = 1'b0;
+    while (apb.busy) @(posedge pclk);
+    repeat (int'(counts.window / pclk_period) + 2) @(posedge pclk);
+    begin
+      logic [31:0] value;
+      bit          error;
+      apb.access(1'b0, GROUP_COUNT, 32'h0, 4'h0, value, error);
+      counts.read("at the end", apb.completed_time, value);
+      if (value !== counts.groups) fail($sformatf("GROUP_COUNT reads %0d at the end, %0d groups sent", value, counts.groups));
+    end
+    while (counts.pending()) @(posedge clk);
+
+    $display("%0d groups, %0d reads judged, %0d core resets, %0d APB resets, %0d Gray steps, %0d clears, %0d mixed samples, %0d wraps read",
+             counts.groups_total, counts.reads_judged, core_resets, apb_resets, gray_steps, gray_clears, mixed_samples,
+             counts.reads_wrapped);
+    if (!wrap && mixed_samples == 0) fail("no pclk edge found the Gray bus between two codes");
+    finish_run();
+  end
+
+  function automatic void finish_run();
+    if (total_errors() == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL: %0d errors", total_errors());
+    $finish;
+  endfunction
+
+endmodule
diff -ruN a/tb/iqr_node_tb.sv b/tb/iqr_node_tb.sv
--- a/tb/iqr_node_tb.sv
+++ b/tb/iqr_node_tb.sv
@@ -8,6 +8,7 @@
   localparam logic [11:0] NOISE_VARIANCE = 12'h004;
   localparam logic [11:0] CHAIN_CREDITS  = 12'h008;
   localparam logic [11:0] STATUS         = 12'h00C;
+  localparam logic [11:0] GROUP_COUNT    = 12'h010;
 
   localparam logic [31:0] ENABLE        = 32'h1;
   localparam logic [31:0] FIRST_NODE    = 32'h2;
@@ -155,6 +156,12 @@
       .out_valid (fft_out_valid)
   );
 
+  group_count_check counts (
+      .clk   (clk),
+      .rst_n (rst_n),
+      .valid (chain_out_valid)
+  );
+
   // vectors
   logic [127:0] workload_rows[WORKLOAD_GROUPS * ROW_WORDS];
   logic [127:0] workload_in[WORKLOAD_GROUPS * FACTOR_WORDS];
@@ -173,7 +180,7 @@
   endfunction
 
   function automatic int total_errors();
-    return errors + rows.errors + upstream.errors + downstream.errors + apb.errors + fft.errors;
+    return errors + rows.errors + upstream.errors + downstream.errors + apb.errors + fft.errors + counts.errors;
   endfunction
 
   function automatic void finish_run();
@@ -262,7 +269,11 @@
   endfunction
 
   function automatic bit unmapped(input logic [11:0] address);
-    return address[11:4] != 0;
+    return address[11:4] != 0 && address[11:2] != GROUP_COUNT[11:2];
+  endfunction
+
+  function automatic bit read_only(input logic [11:0] address);
+    return address[11:2] inside {STATUS[11:2], GROUP_COUNT[11:2]};
   endfunction
 
   function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] value,
@@ -275,13 +286,13 @@
   task automatic reg_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe = 4'hF);
     logic [31:0] unused;
     bit          error;
-    bit          refused = unmapped(address) || address[3:2] == 2'd3;
+    bit          refused = unmapped(address) || read_only(address);
 
     apb.access(1'b1, address, value, strobe, unused, error);
     if (error != refused)
       fail($sformatf("write of 0x%03h: pslverr %0b, expected %0b", address, error, refused));
 
-    if (!unmapped(address)) begin
+    if (!refused) begin
       case (address[3:2])
         2'd0: register_control = merge(register_control, value, strobe) & 32'h3;
         2'd1: register_noise = merge(register_noise, value, strobe) & 32'h1FFFF;
@@ -293,11 +304,20 @@
     noise_mask.push_back(noise_bit(register_noise));
   endtask
 
-  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
+  // Every read of GROUP_COUNT goes to the count's judge.
+  task automatic reg_read(input logic [11:0] address, output logic [31:0] value, input string label = "");
     bit error;
     apb.access(1'b0, address, 32'h0, 4'h0, value, error);
     if (error != unmapped(address))
       fail($sformatf("read of 0x%03h: pslverr %0b, expected %0b", address, error, unmapped(address)));
+    if (unmapped(address) && value !== 32'h0)
+      fail($sformatf("read of unmapped 0x%03h returns 0x%08h, expected 0", address, value));
+    if (address[11:2] == GROUP_COUNT[11:2])
+      counts.read(label == "" ? $sformatf("of 0x%03h", address) : label, apb.completed_time, value);
+  endtask
+
+  task automatic count_read(input string label, output logic [31:0] value);
+    reg_read(GROUP_COUNT, value, label);
   endtask
 
   task automatic reg_check(input logic [11:0] address, input logic [31:0] expected);
@@ -316,10 +336,20 @@
     reg_check(STATUS, expected);
   endtask
 
+  // GROUP_COUNT refuses writes, and the words above it stay unmapped
   task automatic unmapped_check();
     logic [31:0] value;
-    reg_read(12'h010, value);
-    reg_read(12'hFFC, value);
+    logic [11:0] above[5] = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'hFFC};
+
+    count_read("before a write to it", value);
+    reg_write(GROUP_COUNT, $urandom);
+    count_read("after a write to it", value);
+    reg_read(GROUP_COUNT | 12'h2, value);
+
+    foreach (above[i]) begin
+      reg_read(above[i], value);
+      reg_write(above[i], $urandom);
+    end
     reg_write(12'h7F0, $urandom);
     reg_check_model();
   endtask
@@ -333,7 +363,10 @@
     register_credits = CHAIN_CREDITS_RESET;
   endfunction
 
+  int received_at_reset = 0;
+
   function automatic void core_reset_ends();
+    received_at_reset = downstream.groups_received;
     noise_time.delete();
     noise_mask.delete();
     noise_time.push_back($realtime - 12 * pclk_period);
@@ -517,6 +550,41 @@
     reg_write(CONTROL, control);
   endtask
 
+  // GROUP_COUNT reads at random times while groups flow
+  bit background_counts = 0;
+
+  task automatic count_reads();
+    logic [31:0] value;
+    while (background_counts) begin
+      repeat ($urandom_range(40, 2)) @(posedge pclk);
+      if (!background_counts) break;
+      count_read("in traffic", value);
+    end
+  endtask
+
+  task automatic stop_count_reads();
+    background_counts = 0;
+    while (apb.busy) @(posedge pclk);
+  endtask
+
+  // Every run ends with a read of the groups received since the last core reset, once
+  // the last of them is older than the read's latency.
+  task automatic final_count_check();
+    logic [31:0] value;
+    int          received = (downstream.groups_received - received_at_reset) % 65536;
+
+    if (counts.groups != received)
+      fail($sformatf("%0d groups received since the core reset, but %0d counted on chain_out", received,
+                     counts.groups));
+    repeat (7) @(posedge pclk);
+    count_read("at the end of the run", value);
+    if (value !== received)
+      fail($sformatf("GROUP_COUNT reads 0x%08h at the end of the run, expected %0d groups received", value,
+                     received));
+    while (counts.pending()) @(posedge clk);
+    $display("GROUP_COUNT %0d at the end, %0d reads judged", value, counts.reads_judged);
+  endtask
+
   // runs
   task automatic run_workload();
     realtime start;
@@ -525,8 +593,13 @@
 
     bring_up(ENABLE);
     start = $realtime;
+    background_counts = 1;
+    fork
+      count_reads();
+    join_none
     for (int g = 0; g < WORKLOAD_GROUPS; g++) send_chain_group(WORKLOAD, g);
     wait_drained(WORKLOAD_GROUPS * 1200);
+    stop_count_reads();
 
     // steady state over the middle half of the run
     steady_from = downstream.group_done_time[10];
@@ -567,10 +640,14 @@
   task automatic apb_traffic();
     logic [31:0] value;
     while (background_apb) begin
-      repeat ($urandom_range(200, 30)) @(posedge pclk);
+      repeat ($urandom_range(100, 2)) @(posedge pclk);
       if (!background_apb) break;
-      if ($urandom_range(1)) reg_write(CONTROL, register_control);
-      else reg_read(STATUS, value);
+      case ($urandom_range(5))
+        0: reg_write(CONTROL, register_control);
+        1: reg_read(STATUS, value);
+        2: reg_write(GROUP_COUNT, $urandom);
+        default: count_read("in stalled traffic", value);
+      endcase
     end
   endtask
 
@@ -634,18 +711,65 @@
     status_check(CORE_READY);
   endtask
 
+  // A core reset in traffic, released between the access phase of a GROUP_COUNT read and the
+  // pclk edge that ends it, so that the read falls in the first cycle after the reset. A long
+  // reset lasts over 6 pclk cycles and is read once more before its end.
+  task automatic core_reset_read(input bit long_reset, output realtime released);
+    logic [31:0] value;
+    realtime     fell;
+
+    @(posedge clk);
+    #(clk_fraction());
+    rst_n = 1'b0;
+    fell = $realtime;
+    if (long_reset) begin
+      #(6 * pclk_period);
+      count_read("late in a core reset", value);
+      if (value !== 0) fail($sformatf("GROUP_COUNT reads 0x%08h 6 pclk cycles into a core reset, expected 0", value));
+    end else begin
+      #($urandom_range(30, 16) * clk_period);
+    end
+
+    while (apb.busy) @(posedge pclk);
+    fork
+      count_read("in the first cycle after a core reset", value);
+      begin
+        @(posedge pclk);
+        @(posedge pclk);
+        #(pclk_fraction());
+        rst_n = 1'b1;
+        released = $realtime;
+        core_reset_ends();
+      end
+    join
+    if (apb.completed_time < released || apb.completed_time > released + pclk_period)
+      fail("the GROUP_COUNT read missed the first cycle after the core reset");
+    if (released - fell >= 6 * pclk_period && value !== 0)
+      fail($sformatf("GROUP_COUNT reads 0x%08h in the first cycle after a core reset of %0.1f ns, expected 0", value,
+                     released - fell));
+  endtask
+
   task automatic run_core_reset();
+    logic [31:0] value;
+    realtime     released;
+
     bring_up(ENABLE);
     upstream.junk_in_reset = 1;
 
-    for (int round = 0; round < 2; round++) begin
+    for (int round = 0; round < 3; round++) begin
       int base = $urandom_range(WORKLOAD_GROUPS - 1);
       for (int g = 0; g < 10; g++) send_chain_group(WORKLOAD, (base + g) % WORKLOAD_GROUPS);
+      background_counts = 1;
+      fork
+        count_reads();
+      join_none
       wait_groups_received(downstream.groups_received + $urandom_range(3, 1), 6000);
       repeat ($urandom_range(500)) @(posedge clk);
+      stop_count_reads();
+      count_read("before a core reset", value);
 
-      core_reset($urandom_range(40, 16));
-      core_comes_up($realtime);
+      core_reset_read(round == 2, released);
+      core_comes_up(released);
       reg_check_model();
     end
 
@@ -677,11 +801,12 @@
     reg_check(CHAIN_CREDITS | 12'h2, register_credits);
     reg_check_model();
 
-    // STATUS and unmapped addresses refuse writes
+    // STATUS, GROUP_COUNT and unmapped addresses refuse writes
     reg_write(STATUS, 32'hFFFF_FFFF);
-    reg_write(12'h010, 32'hFFFF_FFFF);
+    reg_write(GROUP_COUNT, 32'hFFFF_FFFF);
     reg_write(12'hFFC, 32'hFFFF_FFFF);
     reg_read(12'h100, value);
+    count_read("after writes to it", value);
     status_check(CORE_READY);
     reg_check_model();
 
@@ -691,14 +816,28 @@
   endtask
 
   task automatic run_apb_reset();
+    logic [31:0] value;
+
     register_test();
     bring_up(ENABLE);
     for (int g = 0; g < 14; g++) send_chain_group(WORKLOAD, (5 * g + 2) % WORKLOAD_GROUPS);
     wait_groups_received(downstream.groups_received + $urandom_range(3, 1), 6000);
     repeat ($urandom_range(500)) @(posedge clk);
 
+    // The count goes on through an APB reset. A read whose access phase starts once the reset
+    // has taken hold waits for pready and is the first access after the reset.
+    count_read("before an APB reset", value);
+    fork
+      apb_reset($urandom_range(7, 4));
+      begin
+        wait (!presetn);
+        repeat (2) @(posedge pclk);
+        count_read("across an APB reset", value);
+        if (!presetn) fail("a GROUP_COUNT read completed during the APB reset");
+      end
+    join
+
     // a read, because any write would send the reset values to the core
-    apb_reset($urandom_range(7, 4));
     reg_check(CONTROL, 32'h0);
     reg_check_model();
     wait_drained(14 * 800 + 2000);
@@ -930,6 +1069,7 @@
   endtask
 
   task automatic power_up();
+    counts.window = 6 * pclk_period;
     #(5.3 * pclk_period);
     presetn = 1'b1;
     #(7.4 * clk_period);
@@ -972,6 +1112,7 @@
       "extreme":     run_extreme();
       default:       fail($sformatf("no run named %s", test));
     endcase
+    final_count_check();
     finish_run();
   end
 

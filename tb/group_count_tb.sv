// Unit testbench of the group counter and its crossing to the APB registers
`timescale 1ns / 1ps

module group_count_tb;

  localparam logic [11:0] GROUP_COUNT = 12'h010;
  localparam int          WORDS_PER_GROUP = 64;
  localparam int          COUNT_MODULUS = 65536;
  localparam int          PHASES = 160;

  // the largest delay of any Gray bit between the two clock domains
  localparam real CROSSING_NS = 1.0;

  int  seed = 1;
  bit  wrap = 0;
  real clk_period;
  real pclk_period;
  real bit_delay[16];
  int  density = 100;
  int  errors = 0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst = 1'b1;
  logic presetn = 1'b0;
  logic word_sent = 1'b0;

  logic [15:0] groups_sent_gray;
  wire  [15:0] gray_late;

  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        config_valid;
  logic        config_load;
  logic        config_enable;
  logic        config_first_node;
  logic [16:0] config_noise_variance;
  logic [5:0]  config_credits;

  group_counter counter (
      .clk              (clk),
      .rst              (rst),
      .word_sent        (word_sent),
      .groups_sent_gray (groups_sent_gray)
  );

  // Each Gray bit reaches pclk after a delay of its own, so a step of several bits can be
  // sampled half done.
  for (genvar b = 0; b < 16; b++) begin : skew
    logic late = 1'b0;
    always @(groups_sent_gray[b]) late <= #(bit_delay[b]) groups_sent_gray[b];
    assign gray_late[b] = late;
  end

  apb_registers registers (
      .pclk                  (pclk),
      .presetn               (presetn),
      .apb_paddr             (apb_paddr),
      .apb_psel              (apb_psel),
      .apb_penable           (apb_penable),
      .apb_pwrite            (apb_pwrite),
      .apb_pwdata            (apb_pwdata),
      .apb_pstrb             (apb_pstrb),
      .apb_pprot             (apb_pprot),
      .apb_prdata            (apb_prdata),
      .apb_pready            (apb_pready),
      .apb_pslverr           (apb_pslverr),
      .clk                   (clk),
      .rst                   (rst),
      .config_valid          (config_valid),
      .config_load           (config_load),
      .config_enable         (config_enable),
      .config_first_node     (config_first_node),
      .config_noise_variance (config_noise_variance),
      .config_credits        (config_credits),
      .status_framing_error  (1'b0),
      .groups_sent_gray      (gray_late)
  );

  apb_master apb (
      .pclk    (pclk),
      .presetn (presetn),
      .paddr   (apb_paddr),
      .psel    (apb_psel),
      .penable (apb_penable),
      .pwrite  (apb_pwrite),
      .pwdata  (apb_pwdata),
      .pstrb   (apb_pstrb),
      .pprot   (apb_pprot),
      .prdata  (apb_prdata),
      .pready  (apb_pready),
      .pslverr (apb_pslverr)
  );

  // the counter's reset is active high, the reference's active low
  group_count_check counts (
      .clk   (clk),
      .rst_n (!rst),
      .valid (word_sent)
  );

  function automatic void fail(input string message);
    if (errors < 10) $display("ERROR %0t group_count_tb: %s", $realtime, message);
    errors++;
  endfunction

  function automatic int total_errors();
    return errors + apb.errors + counts.errors;
  endfunction

  // Gray output: one bit at a time, except at a core reset, and always a count held in the
  // last two clk cycles
  logic [15:0] gray_before = '0;
  logic [15:0] gray_now = '0;
  bit          reset_edge = 1'b0;
  int          gray_steps = 0;
  int          gray_clears = 0;

  always @(posedge clk) reset_edge = rst;

  always @(groups_sent_gray) begin
    if ($realtime > 0 && !$isunknown(gray_now)) begin
      if (reset_edge) begin
        if (groups_sent_gray !== 16'h0) fail($sformatf("groups_sent_gray %04h at a core reset, expected 0", groups_sent_gray));
        gray_clears++;
      end else if ($countones(groups_sent_gray ^ gray_now) != 1 || $isunknown(groups_sent_gray)) begin
        fail($sformatf("groups_sent_gray steps from %04h to %04h", gray_now, groups_sent_gray));
      end else begin
        gray_steps++;
      end
    end
    gray_before = gray_now;
    gray_now    = groups_sent_gray;
  end

  function automatic logic [15:0] binary(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  always @(posedge clk) begin
    string listed;
    if (!rst && !reset_edge && !counts.held($realtime - 2 * clk_period, $realtime, binary(groups_sent_gray), listed))
      fail($sformatf("groups_sent_gray %04h is count %0d, expected one of %s", groups_sent_gray,
                     binary(groups_sent_gray), listed));
  end

  // pclk edges that found the delayed bus between two codes
  int mixed_samples = 0;

  always @(posedge pclk) if (gray_late !== gray_now && gray_late !== gray_before) mixed_samples++;

  // stimulus
  bit running = 1'b1;
  bit reading = 1'b1;
  int core_resets = 0;
  int apb_resets = 0;

  always @(posedge clk) begin
    if (rst || !running) word_sent <= 1'b0;
    else word_sent <= $urandom_range(99) < density;
  end

  task automatic reads();
    logic [31:0] value;
    bit          error;
    while (running) begin
      if (!reading) begin
        @(posedge pclk);
        continue;
      end
      if ($urandom_range(3) == 0) repeat ($urandom_range(6)) @(posedge pclk);
      apb.access(1'b0, GROUP_COUNT, 32'h0, 4'h0, value, error);
      if (error) fail("read of GROUP_COUNT: pslverr");
      counts.read("in traffic", apb.completed_time, value);
    end
  endtask

  realtime pclk_rise = 0;

  always @(posedge pclk) pclk_rise = $realtime;

  // The clear of a core reset comes at random, or so that a pclk edge falls between the
  // first and the last of the cleared bits to arrive. rst changes on the falling clk edge,
  // so the counter clears on the rising edge after it.
  task automatic core_reset(input bit aimed);
    for (int tries = 0; tries < 10000; tries++) begin
      realtime clear;
      realtime next_edge;
      real     first = CROSSING_NS;
      real     last = 0;

      @(negedge clk);
      if (!aimed) break;
      foreach (bit_delay[b]) begin
        if (gray_now[b] && bit_delay[b] < first) first = bit_delay[b];
        if (gray_now[b] && bit_delay[b] > last) last = bit_delay[b];
      end
      if (first >= last) begin
        first = 0;
        last  = CROSSING_NS;
      end
      clear = $realtime + clk_period / 2;
      next_edge = pclk_rise + pclk_period;
      while (next_edge <= clear + first) next_edge += pclk_period;
      if (next_edge < clear + last) break;
    end

    rst = 1'b1;
    repeat ($urandom_range(1) ? $urandom_range(40, 16) : $urandom_range(int'(8 * pclk_period / clk_period), 16))
      @(negedge clk);
    rst = 1'b0;
    core_resets++;
  endtask

  // A read started in an APB reset waits for pready and is judged like any other.
  task automatic apb_reset();
    reading = 1'b0;
    while (apb.busy) @(posedge pclk);
    #($urandom_range(900, 100) / 1000.0 * pclk_period);
    presetn = 1'b0;
    fork
      begin
        repeat (2) @(posedge pclk);
        reading = 1'b1;
      end
    join_none
    #($urandom_range(8, 4) * pclk_period);
    presetn = 1'b1;
    apb_resets++;
  endtask

  task automatic phases();
    for (int phase = 0; phase < PHASES; phase++) begin
      case ($urandom_range(3))
        0: density = 100;
        1: density = $urandom_range(99, 50);
        2: density = $urandom_range(20, 1);
        default: density = 0;
      endcase
      repeat ($urandom_range(3000, 200)) @(posedge clk);
      case ($urandom_range(5))
        0, 1, 2: core_reset(1'b1);
        3:       core_reset(1'b0);
        4:       apb_reset();
        default: ;
      endcase
    end
  endtask

  // Words in every cycle for more than 65,536 groups, with no reset, so that the count wraps.
  task automatic wrap_around();
    density = 100;
    while (counts.groups_total < COUNT_MODULUS + 200) @(posedge clk);
    if (counts.reads_wrapped == 0) fail("no read saw the count wrap to 0");
  endtask

  initial begin
    realtime limit;

    if ($value$plusargs("seed=%d", seed)) ;
    wrap = $test$plusargs("wrap");
    void'($urandom(seed));

    // even numbers of ps, so that every half period is exact
    clk_period  = 2 * $urandom_range(1000, 350) / 1000.0;
    pclk_period = 2 * $urandom_range(10000, 2000) / 1000.0;
    foreach (bit_delay[b]) bit_delay[b] = $urandom_range(1000) / 1000.0 * CROSSING_NS;
    counts.window = 5 * pclk_period + 2 * clk_period + CROSSING_NS;
    $display("clk %0.3f ns, pclk %0.3f ns, Gray bit delays up to %0.3f ns", clk_period, pclk_period, CROSSING_NS);

    limit = wrap ? 5.0e6 * clk_period + 1.0e6 : PHASES * 8000 * (clk_period + 0.2 * pclk_period);
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: still going after %0t", limit));
        finish_run();
      end
    join_none

    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #($urandom_range(1000) / 1000.0 * pclk_period);
        forever #(pclk_period / 2) pclk = ~pclk;
      end
    join_none

    // the first core reset lasts 6 pclk cycles or more
    #(7 * pclk_period);
    presetn = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    repeat (5) @(posedge pclk);

    fork
      reads();
    join_none
    if (wrap) wrap_around();
    else phases();

    density = 0;
    repeat (2) @(posedge clk);
    running = 1'b0;
    while (apb.busy) @(posedge pclk);
    repeat (int'(counts.window / pclk_period) + 2) @(posedge pclk);
    begin
      logic [31:0] value;
      bit          error;
      apb.access(1'b0, GROUP_COUNT, 32'h0, 4'h0, value, error);
      counts.read("at the end", apb.completed_time, value);
      if (value !== counts.groups) fail($sformatf("GROUP_COUNT reads %0d at the end, %0d groups sent", value, counts.groups));
    end
    while (counts.pending()) @(posedge clk);

    $display("%0d groups, %0d reads judged, %0d core resets, %0d APB resets, %0d Gray steps, %0d clears, %0d mixed samples, %0d wraps read",
             counts.groups_total, counts.reads_judged, core_resets, apb_resets, gray_steps, gray_clears, mixed_samples,
             counts.reads_wrapped);
    if (!wrap && mixed_samples == 0) fail("no pclk edge found the Gray bus between two codes");
    finish_run();
  end

  function automatic void finish_run();
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  endfunction

endmodule

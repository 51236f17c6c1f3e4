// Node bench for the configuration after core and APB resets
`timescale 1ns / 1ps

module config_reset_tb;

  // register map
  localparam logic [11:0] CONTROL        = 12'h000;
  localparam logic [11:0] NOISE_VARIANCE = 12'h004;
  localparam logic [11:0] CHAIN_CREDITS  = 12'h008;
  localparam logic [11:0] STATUS         = 12'h00C;

  localparam logic [31:0] ENABLE               = 32'h1;
  localparam logic [31:0] FIRST_NODE           = 32'h2;
  localparam logic [31:0] CORE_READY           = 32'h2;
  localparam logic [31:0] NOISE_VARIANCE_RESET = 32'h10000;

  localparam int GROUPS          = 8;
  localparam int WORKLOAD_GROUPS = 40;
  localparam int ROW_WORDS       = 32;
  localparam int FACTOR_WORDS    = 64;
  localparam int SILENCE_LIMIT   = 20000;
  localparam int ERROR_LIMIT     = 200;
  localparam real NEVER          = 1.0e12;

  // group kinds, as the row source carries them
  localparam int SEEDED  = 0;
  localparam int CHAINED = 1;

  // noise variances with vectors, as mask bits
  localparam int NOISE_64    = 1;
  localparam int NOISE_1000  = 2;
  localparam int NOISE_65536 = 4;
  localparam int NOISE_OTHER = 8;

  real   clk_period = 1.0;
  real   pclk_period = 10.03;
  string cases = "tests/cases";
  string test = "";
  int    seed = 1;
  int    errors = 0;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [127:0] channel_row_data;
  logic         channel_row_valid;
  logic         channel_row_ready;
  logic [127:0] chain_in_data = '0;
  logic         chain_in_first = 1'b0;
  logic         chain_in_valid = 1'b0;
  logic         chain_in_credit;
  logic [127:0] chain_out_data;
  logic         chain_out_first;
  logic         chain_out_valid;
  logic         chain_out_credit;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [255:0] fft_out_data;
  logic         fft_out_valid;
  logic [16:0]  scan_out;

  iqr_node dut (
      .clk               (clk),
      .rst_n             (rst_n),
      .pclk              (pclk),
      .presetn           (presetn),
      .channel_row_data  (channel_row_data),
      .channel_row_valid (channel_row_valid),
      .channel_row_ready (channel_row_ready),
      .chain_in_data     (chain_in_data),
      .chain_in_first    (chain_in_first),
      .chain_in_valid    (chain_in_valid),
      .chain_in_credit   (chain_in_credit),
      .chain_out_data    (chain_out_data),
      .chain_out_first   (chain_out_first),
      .chain_out_valid   (chain_out_valid),
      .chain_out_credit  (chain_out_credit),
      .apb_paddr         (apb_paddr),
      .apb_psel          (apb_psel),
      .apb_penable       (apb_penable),
      .apb_pwrite        (apb_pwrite),
      .apb_pwdata        (apb_pwdata),
      .apb_pstrb         (apb_pstrb),
      .apb_pprot         (apb_pprot),
      .apb_prdata        (apb_prdata),
      .apb_pready        (apb_pready),
      .apb_pslverr       (apb_pslverr),
      .fft_in_data       (256'd0),
      .fft_in_valid      (1'b0),
      .fft_out_data      (fft_out_data),
      .fft_out_valid     (fft_out_valid),
      .scan_en           (1'b0),
      .scan_in           (17'd0),
      .scan_out          (scan_out)
  );

  row_source rows (
      .clk   (clk),
      .rst_n (rst_n),
      .data  (channel_row_data),
      .valid (channel_row_valid),
      .ready (channel_row_ready)
  );

  // Receiver and credits only. The words and the credits in flight are judged here, with
  // the receiver's depth set to the most credits a node can hold.
  chain_sink downstream (
      .clk    (clk),
      .rst_n  (rst_n),
      .data   (chain_out_data),
      .first  (chain_out_first),
      .valid  (chain_out_valid),
      .credit (chain_out_credit)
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

  initial begin
    downstream.checking = 0;
    downstream.depth    = 32;
  end

  // vectors
  logic [127:0] row_vectors[GROUPS * ROW_WORDS];
  logic [127:0] factors_64[GROUPS * FACTOR_WORDS];
  logic [127:0] factors_1000[GROUPS * FACTOR_WORDS];
  logic [127:0] factors_65536[GROUPS * FACTOR_WORDS];
  logic [127:0] workload_rows[WORKLOAD_GROUPS * ROW_WORDS];
  logic [127:0] workload_in[WORKLOAD_GROUPS * FACTOR_WORDS];
  logic [127:0] workload_out[WORKLOAD_GROUPS * FACTOR_WORDS];

  function automatic int total_errors();
    return errors + rows.errors + downstream.errors + apb.errors;
  endfunction

  function automatic void finish_run();
    int total = total_errors();
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", total, test);
    $finish;
  endfunction

  function automatic void fail(input string message);
    $display("ERROR %0t config_reset_tb: %s", $realtime, message);
    errors++;
  endfunction

  // $readmemh leaves the tail of a short file at zero, so the words are counted first.
  function automatic void check_file(input string path, input int words);
    int    handle;
    int    count = 0;
    string line;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, handle) != 0) begin
      if (line.len() >= 32 && line.substr(0, 1) != "//") count++;
    end
    $fclose(handle);
    if (count != words) fail($sformatf("%s holds %0d words, expected %0d", path, count, words));
  endfunction

  task automatic load_vectors();
    check_file({cases, "/first_node/rows.hex"}, GROUPS * ROW_WORDS);
    check_file({cases, "/first_node/out_nv64.hex"}, GROUPS * FACTOR_WORDS);
    check_file({cases, "/first_node/out_nv1000.hex"}, GROUPS * FACTOR_WORDS);
    check_file({cases, "/first_node/out_nv65536.hex"}, GROUPS * FACTOR_WORDS);
    check_file({cases, "/workload/rows.hex"}, WORKLOAD_GROUPS * ROW_WORDS);
    check_file({cases, "/workload/factor_in.hex"}, WORKLOAD_GROUPS * FACTOR_WORDS);
    check_file({cases, "/workload/factor_out.hex"}, WORKLOAD_GROUPS * FACTOR_WORDS);
    if (errors > 0) finish_run();

    $readmemh({cases, "/first_node/rows.hex"}, row_vectors);
    $readmemh({cases, "/first_node/out_nv64.hex"}, factors_64);
    $readmemh({cases, "/first_node/out_nv1000.hex"}, factors_1000);
    $readmemh({cases, "/first_node/out_nv65536.hex"}, factors_65536);
    $readmemh({cases, "/workload/rows.hex"}, workload_rows);
    $readmemh({cases, "/workload/factor_in.hex"}, workload_in);
    $readmemh({cases, "/workload/factor_out.hex"}, workload_out);
  endtask

  function automatic logic [127:0] factor_word(input int noise, input int index, input int word);
    int address = index * FACTOR_WORDS + word;
    case (noise)
      NOISE_64:   return factors_64[address];
      NOISE_1000: return factors_1000[address];
      default:    return factors_65536[address];
    endcase
  endfunction

  function automatic string noise_names(input int mask);
    string names = "";
    if ((mask & NOISE_64) != 0) names = {names, " 64"};
    if ((mask & NOISE_1000) != 0) names = {names, " 1000"};
    if ((mask & NOISE_65536) != 0) names = {names, " 65536"};
    if ((mask & NOISE_OTHER) != 0) names = {names, " unlisted"};
    if (names.len() == 0) return "none";
    return names.substr(1, names.len() - 1);
  endfunction

  // iteration state
  string   label = "";
  string   outcome = "";
  int      next_rows = 0;
  int      next_chained = 0;
  int      groups_offered = 0;
  realtime released = 0;

  // register model
  logic [31:0] register_noise = NOISE_VARIANCE_RESET;
  realtime     rows_from = NEVER;
  realtime     first_snapshot_due = NEVER;
  realtime     apb_reset_began = 0;

  // Noise variances that the core's copy may hold. Each entry starts where a snapshot
  // carrying it may land.
  realtime noise_time[$];
  int      noise_mask[$];

  function automatic int noise_bit(input logic [31:0] value);
    int unsigned clamped = 32'(value[16:0]);
    if (clamped < 64) clamped = 64;
    if (clamped > 65536) clamped = 65536;
    case (clamped)
      64:      return NOISE_64;
      1000:    return NOISE_1000;
      65536:   return NOISE_65536;
      default: return NOISE_OTHER;
    endcase
  endfunction

  // An entry is certain 12 pclk cycles after it starts, and until then the core may
  // still hold the value before it.
  function automatic int noise_candidates(input realtime taken);
    realtime settle = taken - 12 * pclk_period;
    int      settled = 0;
    int      recent = 0;
    foreach (noise_time[i]) begin
      if (noise_time[i] <= settle) settled = noise_mask[i];
      else if (noise_time[i] <= taken) recent |= noise_mask[i];
    end
    return settled | recent;
  endfunction

  function automatic void snapshot_may_land(input realtime at, input int mask);
    noise_time.push_back(at);
    noise_mask.push_back(mask);
  endfunction

  // An APB reset can cut a transfer short, so we keep every value the core might have
  // had at that moment until the next write.
  function automatic void apb_reset_starts();
    apb_reset_began = $realtime;
    snapshot_may_land($realtime, noise_candidates($realtime));
    register_noise = NOISE_VARIANCE_RESET;
  endfunction

  // If the core may still be waiting for its first snapshot, the APB side sends its reset
  // values as its own reset ends. That snapshot is certain only when the core's reset ended
  // during the APB reset, so we add it to the values the core may already hold.
  function automatic void release_apb();
    presetn = 1'b1;
    if (!rst_n || apb_reset_began >= first_snapshot_due) return;
    snapshot_may_land($realtime, NOISE_65536 | noise_candidates($realtime));
    if (rows_from > $realtime) rows_from = $realtime;
    first_snapshot_due = $realtime + 12 * pclk_period;
  endfunction

  // APB access
  realtime last_write_time = 0;
  realtime control_written = 0;

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value, input bit back_to_back = 0);
    logic [31:0] unused;
    bit          error;

    apb.access(1'b1, address, value, 4'hF, unused, error, -1, back_to_back);
    if (error) begin
      fail($sformatf("%s: privileged write of 0x%08h to 0x%03h refused", label, value, address));
      return;
    end
    if (address == NOISE_VARIANCE) register_noise = value & 32'h1FFFF;
    last_write_time = apb.completed_time;
    snapshot_may_land(apb.completed_time, noise_bit(register_noise));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb.access(1'b0, address, 32'h0, 4'h0, value, error);
    if (error) fail($sformatf("%s: read of 0x%03h gets apb_pslverr", label, address));
  endtask

  task automatic status_check(input logic [31:0] expected);
    logic [31:0] value;
    reg_read(STATUS, value);
    if (value !== expected) fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", label, value, expected));
  endtask

  function automatic real clk_fraction();
    return $urandom_range(900, 100) / 1000.0 * clk_period;
  endfunction

  function automatic real pclk_fraction();
    return $urandom_range(900, 100) / 1000.0 * pclk_period;
  endfunction

  typedef logic [127:0] words_t[$];

  // variable bounds, so that the simulator copies in a loop rather than unrolled
  int row_words = ROW_WORDS;
  int factor_words = FACTOR_WORDS;

  function automatic words_t row_group(input int kind, input int index);
    words_t words;
    for (int w = 0; w < row_words; w++)
      words.push_back(kind == CHAINED ? workload_rows[index * row_words + w] : row_vectors[index * row_words + w]);
    return words;
  endfunction

  function automatic void offer_group();
    rows.push_group(SEEDED, next_rows, row_group(SEEDED, next_rows));
    next_rows = (next_rows + 1) % GROUPS;
    groups_offered++;
  endfunction

  // a group for a last node, its rows and its factor from upstream
  logic [127:0] chain_in_words[$];

  function automatic void offer_chained_group();
    rows.push_group(CHAINED, next_chained, row_group(CHAINED, next_chained));
    for (int w = 0; w < factor_words; w++) chain_in_words.push_back(workload_in[next_chained * factor_words + w]);
    next_chained = (next_chained + 1) % WORKLOAD_GROUPS;
    groups_offered++;
  endfunction

  // Upstream node with a receive FIFO of 16 entries. The node ignores chain-in words for up to
  // four cycles after rst_n rises, so we start on the sixth.
  localparam int UPSTREAM_CREDITS = 16;

  int chain_in_credits = UPSTREAM_CREDITS;
  int chain_in_sent = 0;
  int chain_in_released = 0;

  always @(posedge clk) begin
    chain_in_valid <= 1'b0;
    if (!rst_n) begin
      chain_in_credits  = UPSTREAM_CREDITS;
      chain_in_sent     = 0;
      chain_in_released = 0;
    end else begin
      chain_in_released++;
      if (chain_in_credit === 1'b1) chain_in_credits++;
      if (chain_in_credits > UPSTREAM_CREDITS) begin
        fail($sformatf("%s: chain-in credit returned with no word outstanding", label));
        chain_in_credits = UPSTREAM_CREDITS;
      end
      if (chain_in_released > 5 && chain_in_credits > 0 && chain_in_words.size() > 0) begin
        chain_in_valid <= 1'b1;
        chain_in_first <= chain_in_sent % FACTOR_WORDS == 0;
        chain_in_data  <= chain_in_words.pop_front();
        chain_in_credits--;
        chain_in_sent++;
      end
    end
  end

  // chain-out scoreboard
  int           expected_kind[$];
  int           expected_index[$];
  int           expected_mask[$];
  logic [127:0] group_words[$];
  int           groups_received = 0;
  int           words_received = 0;
  bit           early_take_seen = 0;
  int           receiver_entries = 16;
  int           in_flight = 0;
  int           most_in_flight = 0;
  realtime      first_row_taken = NEVER;
  realtime      first_word_time = NEVER;

  // a last node's group is judged against the workload vectors
  function automatic void judge_chained_group(input int index);
    int bad = -1;
    for (int w = 0; w < FACTOR_WORDS && bad < 0; w++)
      if (group_words[w] !== workload_out[index * FACTOR_WORDS + w]) bad = w;
    if (bad >= 0)
      fail($sformatf("%s: group %0d (workload %0d) word %0d: expected %032h, seen %032h", label, groups_received,
                     index, bad, workload_out[index * FACTOR_WORDS + bad], group_words[bad]));
    outcome = {outcome, $sformatf("%sgroup %0d (workload %0d) %s", outcome.len() > 0 ? ", " : "", groups_received,
                                  index, bad < 0 ? "matches" : "MISMATCH")};
    groups_received++;
  endfunction

  function automatic void judge_group();
    int kind;
    int index;
    int mask;
    int matched = 0;
    int seen_as = 0;
    int first_bad = -1;
    int first_bad_noise = 0;

    if (expected_index.size() == 0) begin
      fail($sformatf("%s: a chain-out group arrived with no group of rows taken for it", label));
      return;
    end
    kind  = expected_kind.pop_front();
    index = expected_index.pop_front();
    mask  = expected_mask.pop_front();
    if (kind == CHAINED) begin
      judge_chained_group(index);
      return;
    end

    for (int noise = NOISE_64; noise <= NOISE_65536; noise = noise << 1) begin
      int bad = -1;
      for (int w = 0; w < FACTOR_WORDS && bad < 0; w++)
        if (group_words[w] !== factor_word(noise, index, w)) bad = w;
      if (bad < 0) begin
        seen_as |= noise;
        if ((mask & noise) != 0 && matched == 0) matched = noise;
      end else if ((mask & noise) != 0 && first_bad < 0) begin
        first_bad       = bad;
        first_bad_noise = noise;
      end
    end

    if (mask == 0)
      fail($sformatf("%s: group %0d (rows %0d) was taken while the core could hold no snapshot, seeded from %s", label,
                     groups_received, index, noise_names(seen_as)));
    else if (matched == 0 && seen_as != 0)
      fail($sformatf("%s: group %0d (rows %0d) is seeded from noise variance %s, allowed %s", label, groups_received,
                     index, noise_names(seen_as), noise_names(mask)));
    else if (matched == 0)
      fail($sformatf("%s: group %0d (rows %0d) matches no noise variance, word %0d against %s: expected %032h, seen %032h",
                     label, groups_received, index, first_bad, noise_names(first_bad_noise),
                     factor_word(first_bad_noise, index, first_bad), group_words[first_bad]));

    outcome = {outcome, $sformatf("%sgroup %0d (rows %0d) %s of {%s}", outcome.len() > 0 ? ", " : "", groups_received,
                                  index, matched != 0 ? noise_names(matched) : "MISMATCH", noise_names(mask))};
    groups_received++;
  endfunction

  // Expected outcomes are fixed when a group's first row word is taken, because that
  // cycle decides its noise variance.
  always @(posedge clk) begin
    while (rows.taken_index.size() > 0) begin
      automatic int      kind = rows.taken_kind.pop_front();
      automatic int      index = rows.taken_index.pop_front();
      automatic realtime taken = rows.taken_time.pop_front();
      automatic int      mask = kind == SEEDED ? noise_candidates(taken) : 0;
      if ((mask & NOISE_OTHER) != 0)
        fail($sformatf("%s: rows %0d may be seeded from a noise variance with no vectors", label, index));
      if (first_row_taken == NEVER) first_row_taken = taken;
      expected_kind.push_back(kind);
      expected_index.push_back(index);
      expected_mask.push_back(mask);
    end
  end

  always @(posedge clk) begin
    if (rst_n && chain_out_credit) in_flight--;
    if (rst_n && chain_out_valid === 1'b1) begin
      if (words_received == 0) first_word_time = $realtime;
      in_flight++;
      if (in_flight > most_in_flight) most_in_flight = in_flight;
      if (chain_out_first !== (group_words.size() == 0))
        fail($sformatf("%s: word %0d of group %0d has chain_out_first %b", label, group_words.size(), groups_received,
                       chain_out_first));
      group_words.push_back(chain_out_data);
      words_received++;
      if (group_words.size() == FACTOR_WORDS) begin
        judge_group();
        group_words.delete();
      end
    end
  end

  // no row word before the core can have a snapshot
  always @(posedge clk) begin
    if (rst_n && channel_row_valid && channel_row_ready === 1'b1 && $realtime < rows_from && !early_take_seen) begin
      fail($sformatf("%s: a row word is taken before the core can hold a snapshot", label));
      early_take_seen = 1;
    end
  end

  always @(posedge clk) if (total_errors() >= ERROR_LIMIT) finish_run();

  // resets
  // The APB side falls first, so that it stays low for its minimum through the shortest core reset.
  task automatic power_down();
    @(posedge pclk);
    #(pclk_fraction());
    presetn         = 1'b0;
    apb_reset_began = $realtime;
    #(3 * pclk_period + clk_fraction());
    rst_n = 1'b0;

    // A snapshot still on its way as the APB reset began may reach the core after its reset.
    while (noise_time.size() > 0 && noise_time[0] <= apb_reset_began - 12 * pclk_period) begin
      void'(noise_time.pop_front());
      void'(noise_mask.pop_front());
    end

    register_noise     = NOISE_VARIANCE_RESET;
    rows_from          = NEVER;
    first_snapshot_due = NEVER;
    expected_kind.delete();
    expected_index.delete();
    expected_mask.delete();
    group_words.delete();
    chain_in_words.delete();
    groups_received     = 0;
    groups_offered      = 0;
    words_received      = 0;
    early_take_seen     = 0;
    outcome             = "";
    receiver_entries    = 16;
    in_flight           = 0;
    most_in_flight      = 0;
    first_row_taken     = NEVER;
    first_word_time     = NEVER;
    downstream.withhold = 0;
  endtask

  // With presetn low the first snapshot waits for the end of the APB reset.
  task automatic release_core();
    rst_n    = 1'b1;
    released = $realtime;
    if (presetn) begin
      snapshot_may_land($realtime, noise_bit(register_noise));
      rows_from          = $realtime;
      first_snapshot_due = $realtime + 12 * pclk_period;
    end else if (noise_time.size() > 0) begin
      rows_from = $realtime;
    end
  endtask

  task automatic apb_reset(input real low_cycles);
    presetn = 1'b0;
    apb_reset_starts();
    #(low_cycles * pclk_period);
    release_apb();
  endtask

  // channel_row_ready must be high by then, or a row word already taken
  task automatic rows_taken_by(input realtime deadline, input string what);
    if ($realtime < deadline) #(deadline - $realtime);
    if (rows.words_taken == 0 && channel_row_ready !== 1'b1)
      fail($sformatf("%s: channel_row_ready still low 12 pclk and 4 clk cycles after %s", label, what));
  endtask

  task automatic wait_rows_taken(input int words);
    int cycles = 0;
    while (rows.words_taken < words && cycles < SILENCE_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (rows.words_taken < words)
      fail($sformatf("%s: only %0d of %0d row words taken after %0d clk cycles", label, rows.words_taken, words,
                     SILENCE_LIMIT));
  endtask

  function automatic void credits_check();
    if (most_in_flight > receiver_entries)
      fail($sformatf("%s: up to %0d words in flight to a receiver of %0d entries", label, most_in_flight,
                     receiver_entries));
  endfunction

  // Every offered group must come out. We give up after SILENCE_LIMIT cycles without a chain-out word.
  task automatic wait_groups();
    int          silent = 0;
    int          seen = words_received;
    logic [31:0] status;

    while (groups_received < groups_offered) begin
      @(posedge clk);
      if (words_received != seen) begin
        seen   = words_received;
        silent = 0;
      end else begin
        silent++;
      end
      if (silent >= SILENCE_LIMIT) begin
        reg_read(STATUS, status);
        fail($sformatf("%s: no chain output for %0d clk cycles, %0d of %0d groups and %0d words received, %0d row words taken, channel_row_ready %b, STATUS 0x%08h",
                       label, SILENCE_LIMIT, groups_received, groups_offered, words_received, rows.words_taken,
                       channel_row_ready, status));
        credits_check();
        return;
      end
    end
    credits_check();

    repeat (500) @(posedge clk);
    if (words_received != groups_offered * FACTOR_WORDS)
      fail($sformatf("%s: %0d chain-out words for %0d groups", label, words_received, groups_offered));
    if (downstream.occupancy != 0) fail($sformatf("%s: receiver not empty at the end", label));
    if (chain_in_credits != UPSTREAM_CREDITS)
      fail($sformatf("%s: %0d chain-in credits not returned", label, UPSTREAM_CREDITS - chain_in_credits));
    status_check(CORE_READY);
  endtask

  function automatic void report_iteration();
    $display("%s: %s", label, outcome.len() > 0 ? outcome : "no group received");
  endfunction

  // Case A and the credit case: the APB reset falls just after the core reset ends, while the
  // core may be taking its first snapshot.
  task automatic apb_reset_after_core(input string name, input logic [31:0] control, input real offset,
                                      input int credits);
    real delay;

    power_down();
    label = $sformatf("%s control 0x%0h, presetn down %0.2f pclk after rst_n", name, control, offset);
    #(pclk_period + pclk_fraction());
    release_apb();
    if (credits != 16) begin
      receiver_entries    = credits;
      downstream.withhold = 1;
    end

    reg_write(CHAIN_CREDITS, credits);
    reg_write(NOISE_VARIANCE, 1000);
    reg_write(CONTROL, control);
    delay = $urandom_range(120, 2) * clk_period + clk_fraction();
    #(delay);
    label = $sformatf("%s control 0x%0h, rst_n up %0.1f ns after the last write, presetn down %0.2f pclk after rst_n",
                      name, control, delay, offset);
    release_core();
    if (credits == 16) repeat (2) offer_group();

    #(offset * pclk_period);
    apb_reset(6);

    reg_write(CONTROL, ENABLE | FIRST_NODE);
    control_written = last_write_time;
    reg_write(NOISE_VARIANCE, 1000);
    if (credits == 16) begin
      // The APB reset may cut the first transfer short and leave the core with no snapshot, so we
      // count from the CONTROL write, whose snapshot is certain. The 12 pclk and 4 clk are the
      // interface's figures for a snapshot and for channel_row_ready after it (Resets).
      rows_taken_by(control_written + 12 * pclk_period + 4 * clk_period, "the CONTROL write");
    end else begin
      reg_write(CHAIN_CREDITS, credits);
      repeat (13) @(posedge pclk);
      repeat (2) offer_group();

      repeat (3000) @(posedge clk);
      if (words_received > credits)
        fail($sformatf("%s: %0d words sent with no credit returned, at most %0d allowed", label, words_received,
                       credits));
      outcome = $sformatf("%0d words before the first credit", words_received);
      downstream.withhold = 0;
    end

    wait_groups();
    report_iteration();
  endtask

  task automatic sweep_apb_reset_after_core(input string name, input int credits);
    real         offsets[5] = '{0.04, 0.1, 0.3, 0.6, 0.9};
    logic [31:0] controls[2] = '{FIRST_NODE, ENABLE | FIRST_NODE};
    foreach (controls[c])
      foreach (offsets[o]) apb_reset_after_core(name, controls[c], offsets[o], credits);
  endtask

  // Case B: the core reset ends while the APB side is still in reset. The core takes the reset
  // values as the APB reset ends, so rows are taken with first_node and enable clear and the groups
  // wait for the chain input until CONTROL is written. They must then be seeded and sent.
  task automatic core_before_apb(input int core_cycles, input int apb_cycles);
    realtime apb_released;
    real     core_low;

    power_down();
    core_low = core_cycles * clk_period + clk_fraction();
    label    = $sformatf("case_b rst_n low %0.1f clk, presetn up %0d pclk after rst_n", core_low / clk_period,
                         apb_cycles);
    #(core_low);
    release_core();
    repeat (2) offer_group();
    #(apb_cycles * pclk_period);
    release_apb();
    apb_released = $realtime;

    // The interface allows 12 pclk plus 4 clk for channel_row_ready and 15 pclk for core_ready after
    // rst_n rises (Resets). Here the first snapshot waits for the APB reset, so we count from presetn.
    rows_taken_by(apb_released + 12 * pclk_period + 4 * clk_period, "presetn rose");
    if ($realtime < apb_released + 15 * pclk_period) #(apb_released + 15 * pclk_period - $realtime);
    status_check(CORE_READY);

    reg_write(CONTROL, ENABLE | FIRST_NODE);
    if (words_received != 0)
      fail($sformatf("%s: %0d chain-out words before CONTROL was written", label, words_received));
    reg_write(NOISE_VARIANCE, 1000);

    wait_groups();
    report_iteration();
  endtask

  task automatic run_case_b();
    for (int core_cycles = 20; core_cycles <= 40; core_cycles += 5)
      for (int apb_cycles = 1; apb_cycles <= 5; apb_cycles++) core_before_apb(core_cycles, apb_cycles);
  endtask

  // Case C: after an APB reset the first write is NOISE_VARIANCE, whose snapshot clears
  // first_node and enable in the core. A group offered then waits until CONTROL is written.
  task automatic noise_before_control(input int apb_cycles, input int delay);
    power_down();
    label = $sformatf("case_c bring-up before presetn low %0d pclk, CONTROL %0d clk after the last row", apb_cycles,
                      delay);

    // first node, up as usual
    #(pclk_period + pclk_fraction());
    release_apb();
    reg_write(NOISE_VARIANCE, 64);
    reg_write(CONTROL, ENABLE | FIRST_NODE);
    #($urandom_range(60, 2) * clk_period + clk_fraction());
    release_core();
    offer_group();
    rows_taken_by(released + 12 * pclk_period + 4 * clk_period, "rst_n rose");
    wait_groups();
    repeat (200) @(posedge clk);

    label = $sformatf("case_c presetn low %0d pclk, CONTROL %0d clk after the last row", apb_cycles, delay);
    @(posedge pclk);
    #(pclk_fraction());
    apb_reset(apb_cycles);
    reg_write(NOISE_VARIANCE, 1000);
    repeat (13) @(posedge pclk);
    offer_group();
    wait_rows_taken(2 * ROW_WORDS);
    repeat (delay) @(posedge clk);
    reg_write(CONTROL, ENABLE | FIRST_NODE);
    if (words_received != FACTOR_WORDS)
      fail($sformatf("%s: %0d chain-out words before CONTROL was written", label, words_received - FACTOR_WORDS));
    offer_group();

    wait_groups();
    report_iteration();
  endtask

  task automatic run_case_c();
    int delays[10] = '{0, 1, 2, 5, 20, 50, 100, 170, 240, 300};
    foreach (delays[d]) noise_before_control(4 + d % 4, delays[d]);
  endtask

  // Credit run: CHAIN_CREDITS holds the receiver's depth from before the core reset, and an APB
  // reset alone falls shortly before the first chain-out word. Until CHAIN_CREDITS is written again
  // the rewrite's snapshots carry its reset value of 16, and none of them may raise the count.
  localparam int RECEIVER_DEPTH = 2;
  localparam int CONTROL_FIRST  = 0;
  localparam int NOISE_FIRST    = 1;
  localparam int TAKEN_TO_RESET = 400;

  // The first chain-out word follows the first row word by a time that varies over some 30 ns
  // with the phases of the two clocks, so we place the APB reset from the mean of a few
  // undisturbed passes.
  localparam int LATENCY_PASSES = 4;

  realtime latency_sum[2] = '{0, 0};
  int      latency_count[2] = '{0, 0};

  function automatic string kind_name(input int kind);
    return kind == SEEDED ? "first node" : "last node";
  endfunction

  // An access that is not back to back already leaves one idle pclk cycle before its setup phase.
  task automatic rewrite_registers(input int order, input logic [31:0] control, input int idle[2]);
    logic [11:0] addresses[3];
    logic [31:0] values[3];

    if (order == CONTROL_FIRST) begin
      addresses = '{CONTROL, NOISE_VARIANCE, CHAIN_CREDITS};
      values    = '{control, 1000, RECEIVER_DEPTH};
    end else begin
      addresses = '{NOISE_VARIANCE, CONTROL, CHAIN_CREDITS};
      values    = '{1000, control, RECEIVER_DEPTH};
    end
    reg_write(addresses[0], values[0]);
    for (int i = 1; i < 3; i++) begin
      if (idle[i-1] > 1) repeat (idle[i-1] - 1) @(posedge pclk);
      reg_write(addresses[i], values[i], idle[i-1] == 0);
    end
  endtask

  // presetn falls the given number of pclk cycles before the expected first chain-out word. At 0
  // there is no APB reset, and the pass adds to the latency's mean. Each gap between the three
  // writes is 0 to 3 idle pclk cycles, drawn from the seed.
  task automatic credits_after_apb_reset(input int kind, input int order, input real lead);
    logic [31:0] node = kind == SEEDED ? FIRST_NODE : 32'h0;
    int          idle[2];
    realtime     falls = NEVER;

    power_down();
    foreach (idle[i]) idle[i] = $urandom_range(3);
    if (lead > 0)
      label = $sformatf("credits_apb_reset %s, %s first, %0d and %0d idle pclk, presetn down %0.1f pclk before the first chain-out word",
                        kind_name(kind), order == CONTROL_FIRST ? "CONTROL" : "NOISE_VARIANCE", idle[0], idle[1],
                        lead);
    else
      label = $sformatf("credits_apb_reset %s, no APB reset", kind_name(kind));

    // configured during the core reset
    #(pclk_period + pclk_fraction());
    release_apb();
    receiver_entries    = RECEIVER_DEPTH;
    downstream.withhold = 1;
    reg_write(CHAIN_CREDITS, RECEIVER_DEPTH);
    reg_write(NOISE_VARIANCE, 1000);
    reg_write(CONTROL, node);
    #($urandom_range(60, 2) * clk_period + clk_fraction());

    release_core();
    if (kind == SEEDED) offer_group();
    else offer_chained_group();
    reg_write(CONTROL, ENABLE | node);
    wait_rows_taken(1);
    if (rows.words_taken == 0) return;
    repeat (2) @(posedge clk);

    // APB reset and rewrite
    if (lead > 0) begin
      falls = first_row_taken + latency_sum[kind] / latency_count[kind] - lead * pclk_period;
      if (falls < $realtime) begin
        fail($sformatf("%s: presetn should have fallen %0.1f ns ago", label, $realtime - falls));
      end else begin
        #(falls - $realtime);
        apb_reset(5.5);
        rewrite_registers(order, ENABLE | node, idle);
      end
    end

    // A late write's snapshot may land 12 pclk cycles after it, so we count the words for 15.
    for (int cycles = 0; first_word_time == NEVER && cycles < SILENCE_LIMIT; cycles++) @(posedge clk);
    repeat (15) @(posedge pclk);
    if (first_word_time == NEVER)
      fail($sformatf("%s: no chain-out word %0d clk cycles after the first row word", label, SILENCE_LIMIT));
    else if (words_received > RECEIVER_DEPTH)
      fail($sformatf("%s: %0d words sent with no credit returned, at most %0d allowed", label, words_received,
                     RECEIVER_DEPTH));
    if (lead == 0 && first_word_time != NEVER) begin
      latency_sum[kind] += first_word_time - first_row_taken;
      latency_count[kind]++;
    end

    outcome = $sformatf("%0d words before the first credit", words_received);
    if (falls != NEVER && first_word_time != NEVER)
      outcome = {outcome, $sformatf(" (presetn down %0.1f pclk before the first)", (first_word_time - falls) / pclk_period)};
    else if (first_word_time != NEVER)
      outcome = {outcome, $sformatf(" (the first %0.1f ns after the first row word)", first_word_time - first_row_taken)};
    downstream.withhold = 0;

    wait_groups();
    report_iteration();
  endtask

  // The first placement is 400 clk cycles after the first row word, the others are whole pclk cycles.
  task automatic run_credits_apb_reset();
    int kinds[2] = '{CHAINED, SEEDED};
    foreach (kinds[k]) begin
      repeat (LATENCY_PASSES) credits_after_apb_reset(kinds[k], CONTROL_FIRST, 0);
      if (latency_count[kinds[k]] == 0) finish_run();
      credits_after_apb_reset(kinds[k], CONTROL_FIRST,
                              latency_sum[kinds[k]] / latency_count[kinds[k]] / pclk_period
                              - TAKEN_TO_RESET * clk_period / pclk_period);
      for (int order = CONTROL_FIRST; order <= NOISE_FIRST; order++)
        for (int lead = 12; lead <= 26; lead++) credits_after_apb_reset(kinds[k], order, lead);
    end
  endtask

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) ;
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    if ($value$plusargs("pclk_ns=%f", pclk_period)) ;
    #(0.37);
    forever #(pclk_period / 2) pclk = ~pclk;
  end

  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("cases=%s", cases)) ;
    if ($value$plusargs("test=%s", test)) ;
    void'($urandom(seed));
    load_vectors();

    case (test)
      "case_a":  sweep_apb_reset_after_core("case_a", 16);
      "case_b":  run_case_b();
      "case_c":  run_case_c();
      "credits": sweep_apb_reset_after_core("credits", 2);
      "credits_apb_reset": run_credits_apb_reset();
      default:   fail($sformatf("no run named '%s'", test));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #(2_000_000.0);
    fail($sformatf("watchdog: run %s still going after 2 ms", test));
    finish_run();
  end

endmodule

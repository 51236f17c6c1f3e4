// Top-level testbench of the SHIBATA-IQR node
`timescale 1ns / 1ps

module iqr_node_tb;

  // register map
  localparam logic [11:0] CONTROL        = 12'h000;
  localparam logic [11:0] NOISE_VARIANCE = 12'h004;
  localparam logic [11:0] CHAIN_CREDITS  = 12'h008;
  localparam logic [11:0] STATUS         = 12'h00C;
  localparam logic [11:0] GROUP_COUNT    = 12'h010;

  localparam logic [31:0] ENABLE        = 32'h1;
  localparam logic [31:0] FIRST_NODE    = 32'h2;
  localparam logic [31:0] FRAMING_ERROR = 32'h1;
  localparam logic [31:0] CORE_READY    = 32'h2;
  localparam logic [31:0] WRITE_REFUSED = 32'h4;

  localparam logic [31:0] NOISE_VARIANCE_RESET = 32'h10000;
  localparam int          CHAIN_CREDITS_RESET  = 16;

  // group kinds
  localparam int NO_OUTPUT = 0;
  localparam int WORKLOAD  = 1;
  localparam int EXTREME   = 2;
  localparam int SEEDED    = 3;

  localparam int WORKLOAD_GROUPS   = 40;
  localparam int FIRST_NODE_GROUPS = 8;
  localparam int EXTREME_GROUPS    = 8;
  localparam int ROW_WORDS         = 32;
  localparam int FACTOR_WORDS      = 64;

  localparam int ERROR_LIMIT = 20;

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
  logic [127:0] chain_in_data;
  logic         chain_in_first;
  logic         chain_in_valid;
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
  logic [255:0] fft_in_data;
  logic         fft_in_valid;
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
      .fft_in_data       (fft_in_data),
      .fft_in_valid      (fft_in_valid),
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

  chain_source upstream (
      .clk    (clk),
      .rst_n  (rst_n),
      .data   (chain_in_data),
      .first  (chain_in_first),
      .valid  (chain_in_valid),
      .credit (chain_in_credit)
  );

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

  pass_through_check fft (
      .clk       (clk),
      .in_data   (fft_in_data),
      .in_valid  (fft_in_valid),
      .out_data  (fft_out_data),
      .out_valid (fft_out_valid)
  );

  group_count_check counts (
      .clk   (clk),
      .rst_n (rst_n),
      .valid (chain_out_valid)
  );

  // vectors
  logic [127:0] workload_rows[WORKLOAD_GROUPS * ROW_WORDS];
  logic [127:0] workload_in[WORKLOAD_GROUPS * FACTOR_WORDS];
  logic [127:0] workload_out[WORKLOAD_GROUPS * FACTOR_WORDS];
  logic [127:0] first_node_rows[FIRST_NODE_GROUPS * ROW_WORDS];
  logic [127:0] first_node_out_64[FIRST_NODE_GROUPS * FACTOR_WORDS];
  logic [127:0] first_node_out_1000[FIRST_NODE_GROUPS * FACTOR_WORDS];
  logic [127:0] first_node_out_65536[FIRST_NODE_GROUPS * FACTOR_WORDS];
  logic [127:0] extreme_rows[EXTREME_GROUPS * ROW_WORDS];
  logic [127:0] extreme_in[EXTREME_GROUPS * FACTOR_WORDS];
  logic [127:0] extreme_out[EXTREME_GROUPS * FACTOR_WORDS];

  function automatic void fail(input string message);
    $display("ERROR %0t iqr_node_tb: %s", $realtime, message);
    errors++;
  endfunction

  function automatic int total_errors();
    return errors + rows.errors + upstream.errors + downstream.errors + apb.errors + fft.errors + counts.errors;
  endfunction

  function automatic void finish_run();
    int total = total_errors();
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", total, test);
    $finish;
  endfunction

  // A vector file must exist and hold exactly the expected number of words, because $readmemh
  // would silently leave a short file's tail at zero.
  function automatic void check_file(input string path, input int words);
    int    handle;
    int    count = 0;
    string line;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, handle)) begin
      if (line.len() >= 32 && line.substr(0, 1) != "//") count++;
    end
    $fclose(handle);
    if (count != words) fail($sformatf("%s holds %0d words, expected %0d", path, count, words));
  endfunction

  task automatic load_vectors();
    check_file({cases, "/workload/rows.hex"}, WORKLOAD_GROUPS * ROW_WORDS);
    check_file({cases, "/workload/factor_in.hex"}, WORKLOAD_GROUPS * FACTOR_WORDS);
    check_file({cases, "/workload/factor_out.hex"}, WORKLOAD_GROUPS * FACTOR_WORDS);
    check_file({cases, "/first_node/rows.hex"}, FIRST_NODE_GROUPS * ROW_WORDS);
    check_file({cases, "/first_node/out_nv64.hex"}, FIRST_NODE_GROUPS * FACTOR_WORDS);
    check_file({cases, "/first_node/out_nv1000.hex"}, FIRST_NODE_GROUPS * FACTOR_WORDS);
    check_file({cases, "/first_node/out_nv65536.hex"}, FIRST_NODE_GROUPS * FACTOR_WORDS);
    check_file({cases, "/extreme/rows.hex"}, EXTREME_GROUPS * ROW_WORDS);
    check_file({cases, "/extreme/factor_in.hex"}, EXTREME_GROUPS * FACTOR_WORDS);
    check_file({cases, "/extreme/factor_out.hex"}, EXTREME_GROUPS * FACTOR_WORDS);
    if (errors > 0) finish_run();

    $readmemh({cases, "/workload/rows.hex"}, workload_rows);
    $readmemh({cases, "/workload/factor_in.hex"}, workload_in);
    $readmemh({cases, "/workload/factor_out.hex"}, workload_out);
    $readmemh({cases, "/first_node/rows.hex"}, first_node_rows);
    $readmemh({cases, "/first_node/out_nv64.hex"}, first_node_out_64);
    $readmemh({cases, "/first_node/out_nv1000.hex"}, first_node_out_1000);
    $readmemh({cases, "/first_node/out_nv65536.hex"}, first_node_out_65536);
    $readmemh({cases, "/extreme/rows.hex"}, extreme_rows);
    $readmemh({cases, "/extreme/factor_in.hex"}, extreme_in);
    $readmemh({cases, "/extreme/factor_out.hex"}, extreme_out);
  endtask

  // APB register model
  logic [31:0] register_control = 0;
  logic [31:0] register_noise = NOISE_VARIANCE_RESET;
  logic [31:0] register_credits = CHAIN_CREDITS_RESET;
  bit          write_refused = 0;

  // Noise variance held by the core over time, as a mask of the values with vectors
  // (1: 64, 2: 1000, 4: 65536, 8: any other). Each entry starts when its snapshot may arrive.
  realtime noise_time[$];
  int      noise_mask[$];

  function automatic int noise_bit(input logic [31:0] value);
    int unsigned clamped = value[16:0];
    if (clamped < 64) clamped = 64;
    if (clamped > 65536) clamped = 65536;
    case (clamped)
      64:      return 1;
      1000:    return 2;
      65536:   return 4;
      default: return 8;
    endcase
  endfunction

  // A group taken 12 or more pclk cycles after a write uses the new value, one taken earlier may use either.
  function automatic int noise_candidates(input realtime taken);
    realtime settle = taken - 12 * pclk_period;
    int      settled = 0;
    int      window = 0;
    foreach (noise_time[i]) begin
      if (noise_time[i] <= settle) settled = noise_mask[i];
      else if (noise_time[i] <= taken) window |= noise_mask[i];
    end
    return settled | window;
  endfunction

  function automatic bit unmapped(input logic [11:0] address);
    return address[11:4] != 0 && address[11:2] != GROUP_COUNT[11:2];
  endfunction

  function automatic bit read_only(input logic [11:0] address);
    return address[11:2] inside {STATUS[11:2], GROUP_COUNT[11:2]};
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] value,
                                        input logic [3:0] strobe);
    logic [31:0] result = old_value;
    for (int b = 0; b < 4; b++) if (strobe[b]) result[8*b+:8] = value[8*b+:8];
    return result;
  endfunction

  // A protection below 0 is a random privileged one. A refused write sends no snapshot.
  task automatic reg_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe = 4'hF,
                           input int protection = -1);
    logic [31:0] unused;
    bit          error;
    bit          unprivileged = protection >= 0 && protection[0] == 1'b0;
    bit          refused = unmapped(address) || read_only(address) || unprivileged;

    apb.access(1'b1, address, value, strobe, unused, error, protection);
    if (error != refused)
      fail($sformatf("write of 0x%03h with pprot %0d: pslverr %0b, expected %0b", address, protection, error,
                     refused));

    if (refused) begin
      write_refused = 1;
    end else begin
      case (address[3:2])
        2'd0: register_control = merge(register_control, value, strobe) & 32'h3;
        2'd1: register_noise = merge(register_noise, value, strobe) & 32'h1FFFF;
        2'd2: register_credits = merge(register_credits, value, strobe) & 32'h3F;
        default: ;
      endcase
      noise_time.push_back(apb.completed_time);
      noise_mask.push_back(noise_bit(register_noise));
    end
  endtask

  // Every read of GROUP_COUNT goes to the count's judge.
  task automatic reg_read(input logic [11:0] address, output logic [31:0] value, input string label = "",
                          input int protection = -1, input bit back_to_back = 0);
    bit error;
    apb.access(1'b0, address, 32'h0, 4'h0, value, error, protection, back_to_back);
    if (error != unmapped(address))
      fail($sformatf("read of 0x%03h: pslverr %0b, expected %0b", address, error, unmapped(address)));
    if (unmapped(address) && value !== 32'h0)
      fail($sformatf("read of unmapped 0x%03h returns 0x%08h, expected 0", address, value));
    if (address[11:2] == GROUP_COUNT[11:2])
      counts.read(label == "" ? $sformatf("of 0x%03h", address) : label, apb.completed_time, value);
  endtask

  task automatic count_read(input string label, output logic [31:0] value);
    reg_read(GROUP_COUNT, value, label);
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input bit back_to_back = 0);
    logic [31:0] value;
    reg_read(address, value, "", -1, back_to_back);
    if (value !== expected) fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  task automatic reg_check_model();
    reg_check(CONTROL, register_control);
    reg_check(NOISE_VARIANCE, register_noise);
    reg_check(CHAIN_CREDITS, register_credits);
  endtask

  // write_refused holds from any refused write until the next APB reset
  task automatic status_check(input logic [31:0] expected, input bit back_to_back = 0);
    reg_check(STATUS, write_refused ? expected | WRITE_REFUSED : expected, back_to_back);
  endtask

  // GROUP_COUNT refuses writes, and the words above it stay unmapped
  task automatic unmapped_check();
    logic [31:0] value;
    logic [11:0] above[5] = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'hFFC};

    count_read("before a write to it", value);
    reg_write(GROUP_COUNT, $urandom);
    count_read("after a write to it", value);
    reg_read(GROUP_COUNT | 12'h2, value);

    foreach (above[i]) begin
      reg_read(above[i], value);
      reg_write(above[i], $urandom);
    end
    reg_write(12'h7F0, $urandom);
    reg_check_model();
  endtask

  // resets
  function automatic void apb_reset_starts();
    noise_time.push_back($realtime);
    noise_mask.push_back(noise_candidates($realtime));
    register_control = 0;
    register_noise   = NOISE_VARIANCE_RESET;
    register_credits = CHAIN_CREDITS_RESET;
    write_refused    = 0;
  endfunction

  int received_at_reset = 0;

  function automatic void core_reset_ends();
    received_at_reset = downstream.groups_received;
    noise_time.delete();
    noise_mask.delete();
    noise_time.push_back($realtime - 12 * pclk_period);
    noise_mask.push_back(noise_bit(register_noise));
  endfunction

  function automatic real clk_fraction();
    return $urandom_range(900, 100) / 1000.0 * clk_period;
  endfunction

  function automatic real pclk_fraction();
    return $urandom_range(900, 100) / 1000.0 * pclk_period;
  endfunction

  // Both resets start between clock edges and last exactly the given number of periods.
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(clk_fraction());
    rst_n = 1'b0;
    #(cycles * clk_period);
    rst_n = 1'b1;
    core_reset_ends();
  endtask

  task automatic apb_reset(input int cycles);
    @(posedge pclk);
    #(pclk_fraction());
    presetn = 1'b0;
    apb_reset_starts();
    #(cycles * pclk_period);
    presetn = 1'b1;
  endtask

  // The buffer is empty after a core reset, so ready must rise once the first snapshot is in.
  task automatic core_comes_up(input realtime released);
    realtime limit = released + 12 * pclk_period + 4 * clk_period;
    while (!channel_row_ready && $realtime < limit) @(posedge clk);
    if (!channel_row_ready) fail("channel_row_ready still low 12 pclk cycles after rst_n rose");
    if ($realtime < released + 15 * pclk_period) #(released + 15 * pclk_period - $realtime);
    status_check(CORE_READY);
  endtask

  // traffic
  typedef logic [127:0] words_t[$];

  localparam int WORKLOAD_ROWS       = 0;
  localparam int WORKLOAD_IN         = 1;
  localparam int WORKLOAD_OUT        = 2;
  localparam int FIRST_NODE_ROWS     = 3;
  localparam int FIRST_NODE_OUT_64   = 4;
  localparam int FIRST_NODE_OUT_1000 = 5;
  localparam int FIRST_NODE_OUT_65536 = 6;
  localparam int EXTREME_ROWS        = 7;
  localparam int EXTREME_IN          = 8;
  localparam int EXTREME_OUT         = 9;

  // Group sizes are variables so that the simulator copies words in a loop instead of unrolling
  // every copy at every call, which made the bench take many minutes to compile.
  int row_words = ROW_WORDS;
  int factor_words = FACTOR_WORDS;

  function automatic words_t vector_group(input int file, input int index);
    words_t words;
    int     count = file inside {WORKLOAD_ROWS, FIRST_NODE_ROWS, EXTREME_ROWS} ? row_words : factor_words;
    for (int w = 0; w < count; w++) begin
      int address = index * count + w;
      case (file)
        WORKLOAD_ROWS:        words.push_back(workload_rows[address]);
        WORKLOAD_IN:          words.push_back(workload_in[address]);
        WORKLOAD_OUT:         words.push_back(workload_out[address]);
        FIRST_NODE_ROWS:      words.push_back(first_node_rows[address]);
        FIRST_NODE_OUT_64:    words.push_back(first_node_out_64[address]);
        FIRST_NODE_OUT_1000:  words.push_back(first_node_out_1000[address]);
        FIRST_NODE_OUT_65536: words.push_back(first_node_out_65536[address]);
        EXTREME_ROWS:         words.push_back(extreme_rows[address]);
        EXTREME_IN:           words.push_back(extreme_in[address]);
        default:              words.push_back(extreme_out[address]);
      endcase
    end
    return words;
  endfunction

  function automatic void send_chain_group(input int kind, input int index, input bit with_output = 1);
    rows.push_group(with_output ? kind : NO_OUTPUT, index, vector_group(kind == EXTREME ? EXTREME_ROWS : WORKLOAD_ROWS, index));
    upstream.push_group(vector_group(kind == EXTREME ? EXTREME_IN : WORKLOAD_IN, index));
  endfunction

  function automatic void send_seeded_group(input int index);
    rows.push_group(SEEDED, index, vector_group(FIRST_NODE_ROWS, index));
  endfunction

  // Expected outcomes are fixed when a group's first row word is taken, since that cycle
  // decides a first node's noise variance.
  int groups_resolved = 0;

  function automatic void resolve(input int kind, input int index, input realtime taken);
    words_t outcomes;
    int     count = 0;
    string  label;

    if (kind == NO_OUTPUT) return;

    if (kind == SEEDED) begin
      int mask = noise_candidates(taken);
      label = $sformatf("group %0d (first_node %0d, noise variance", groups_resolved, index);
      if (mask & 8) fail($sformatf("group %0d is seeded from a noise variance with no vectors", groups_resolved));
      if (mask & 1) begin
        outcomes = {outcomes, vector_group(FIRST_NODE_OUT_64, index)};
        label = {label, " 64"};
        count++;
      end
      if (mask & 2) begin
        outcomes = {outcomes, vector_group(FIRST_NODE_OUT_1000, index)};
        label = {label, " 1000"};
        count++;
      end
      if (mask & 4) begin
        outcomes = {outcomes, vector_group(FIRST_NODE_OUT_65536, index)};
        label = {label, " 65536"};
        count++;
      end
      label = {label, ")"};
    end else begin
      outcomes = vector_group(kind == EXTREME ? EXTREME_OUT : WORKLOAD_OUT, index);
      label = $sformatf("group %0d (%s %0d)", groups_resolved, kind == EXTREME ? "extreme" : "workload", index);
      count = 1;
    end

    if (count > 0) downstream.expect_group(label, count, outcomes);
    groups_resolved++;
  endfunction

  always @(posedge clk) begin
    while (rows.taken_kind.size() > 0) resolve(rows.taken_kind.pop_front(), rows.taken_index.pop_front(), rows.taken_time.pop_front());
  end

  always @(posedge clk) if (total_errors() >= ERROR_LIMIT) finish_run();

  function automatic bit drained();
    return rows.idle() && upstream.words.size() == 0 && downstream.groups_expected() == 0;
  endfunction

  // Waits for every expected group, then checks that the link partners got all their credits back.
  task automatic wait_drained(input int limit_cycles);
    int cycles = 0;
    while (!drained()) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("not drained after %0d cycles: %0d row words, %0d chain-in words, %0d chain-in credits and %0d groups outstanding, %0d groups received",
                       limit_cycles, rows.words.size(),
                       upstream.words.size(), 16 - upstream.credits, downstream.groups_expected(),
                       downstream.groups_received));
        finish_run();
      end
    end
    cycles = 0;
    while ((upstream.credits != 16 || downstream.occupancy != 0 || downstream.hold_left > 0) && cycles < 1000) begin
      @(posedge clk);
      cycles++;
    end
    if (upstream.credits != 16) fail($sformatf("%0d chain-in credits not returned", 16 - upstream.credits));
    if (downstream.occupancy != 0) fail("downstream receiver not empty");
  endtask

  task automatic wait_groups_received(input int count, input int limit_cycles);
    int cycles = 0;
    while (downstream.groups_received < count) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("only %0d groups received after %0d cycles, waiting for %0d", downstream.groups_received,
                       limit_cycles, count));
        finish_run();
      end
    end
  endtask

  task automatic bring_up(input logic [31:0] control);
    unmapped_check();
    reg_write(CONTROL, control);
  endtask

  // GROUP_COUNT reads at random times while groups flow
  bit background_counts = 0;

  task automatic count_reads();
    logic [31:0] value;
    while (background_counts) begin
      repeat ($urandom_range(40, 2)) @(posedge pclk);
      if (!background_counts) break;
      count_read("in traffic", value);
    end
  endtask

  task automatic stop_count_reads();
    background_counts = 0;
    while (apb.busy) @(posedge pclk);
  endtask

  // Every run ends with a read of the groups received since the last core reset, once
  // the last of them is older than the read's latency.
  task automatic final_count_check();
    logic [31:0] value;
    int          received = (downstream.groups_received - received_at_reset) % 65536;

    if (counts.groups != received)
      fail($sformatf("%0d groups received since the core reset, but %0d counted on chain_out", received,
                     counts.groups));
    repeat (7) @(posedge pclk);
    count_read("at the end of the run", value);
    if (value !== received)
      fail($sformatf("GROUP_COUNT reads 0x%08h at the end of the run, expected %0d groups received", value,
                     received));
    while (counts.pending()) @(posedge clk);
    $display("GROUP_COUNT %0d at the end, %0d reads judged", value, counts.reads_judged);
  endtask

  // runs
  task automatic run_workload();
    realtime start;
    realtime steady_from;
    realtime steady_to;

    bring_up(ENABLE);
    start = $realtime;
    background_counts = 1;
    fork
      count_reads();
    join_none
    for (int g = 0; g < WORKLOAD_GROUPS; g++) send_chain_group(WORKLOAD, g);
    wait_drained(WORKLOAD_GROUPS * 1200);
    stop_count_reads();

    // steady state over the middle half of the run
    steady_from = downstream.group_done_time[10];
    steady_to   = downstream.group_done_time[30];
    $display("FIGURE cycles_per_group %0d", $rtoi((steady_to - steady_from) / (20 * clk_period) + 0.5));
    $display("FIGURE cycles %0d", $rtoi((downstream.group_done_time[WORKLOAD_GROUPS-1] - start) / clk_period + 0.5));
    $display("FIGURE steady_from_ns %0d", $rtoi(steady_from));
    $display("FIGURE steady_to_ns %0d", $rtoi(steady_to));
    status_check(CORE_READY);
  endtask

  task automatic run_seeding();
    bring_up(ENABLE | FIRST_NODE);

    // The unused chain input discards its words and returns their credits. They are sent only once
    // first_node has reached the core, because earlier ones are framing-checked.
    repeat (13) @(posedge pclk);
    for (int w = 0; w < 96; w++) upstream.push_word({$urandom, $urandom, $urandom, $urandom}, 1'($urandom));

    for (int g = 0; g < FIRST_NODE_GROUPS; g++) send_seeded_group(g);
    while (rows.words.size() > 0) @(posedge clk);

    // groups still buffered keep 65536
    reg_write(NOISE_VARIANCE, 64);
    repeat (13) @(posedge pclk);
    for (int g = 0; g < FIRST_NODE_GROUPS; g++) send_seeded_group(g);
    while (rows.words.size() > 0) @(posedge clk);

    // groups taken inside the window may use either value
    reg_write(NOISE_VARIANCE, 1000);
    for (int g = 0; g < FIRST_NODE_GROUPS; g++) send_seeded_group(g);
    wait_drained(3 * FIRST_NODE_GROUPS * 600);
    status_check(CORE_READY);
  endtask

  bit background_apb = 0;

  task automatic apb_traffic();
    logic [31:0] value;
    while (background_apb) begin
      repeat ($urandom_range(100, 2)) @(posedge pclk);
      if (!background_apb) break;
      case ($urandom_range(5))
        0: reg_write(CONTROL, register_control);
        1: reg_read(STATUS, value);
        2: reg_write(GROUP_COUNT, $urandom);
        default: count_read("in stalled traffic", value);
      endcase
    end
  endtask

  task automatic run_stalls();
    int base = $urandom_range(WORKLOAD_GROUPS - 1);

    bring_up(ENABLE);
    rows.idle_percent           = 20;
    rows.idle_longest           = 60;
    upstream.idle_percent       = 20;
    upstream.idle_longest       = 80;
    downstream.hold_percent     = 30;
    downstream.hold_longest     = 120;

    background_apb = 1;
    fork
      apb_traffic();
    join_none
    for (int g = 0; g < 16; g++) send_chain_group(WORKLOAD, (base + g) % WORKLOAD_GROUPS);
    wait_drained(16 * 3000);
    background_apb = 0;
    while (apb.busy) @(posedge pclk);
    status_check(CORE_READY);

    stalled_seeds();
  endtask

  // A first node under the same back-pressure. Seeds are formed at the end of a row 8,
  // while unloads are stalled, and every group gets another noise variance than the
  // one before, so that a seed taken from the previous group is seen.
  task automatic stalled_seeds();
    logic [31:0] variances[3] = '{32'd64, 32'd1000, 32'd65536};
    int          first = $urandom_range(2);

    reg_write(CONTROL, ENABLE | FIRST_NODE);
    for (int g = 0; g < FIRST_NODE_GROUPS; g++) begin
      reg_write(NOISE_VARIANCE, variances[(first + g) % 3]);
      repeat (13) @(posedge pclk);
      send_seeded_group(g);
      while (rows.words.size() > 0) @(posedge clk);
    end
    wait_drained(FIRST_NODE_GROUPS * 3000);
    status_check(CORE_READY);
  endtask

  task automatic run_drain();
    int received;

    bring_up(ENABLE);
    send_chain_group(WORKLOAD, 0);
    wait_drained(3000);
    received = downstream.words_received;
    repeat (2000) @(posedge clk);
    if (downstream.words_received != received) fail("chain-out words after the single group");

    for (int g = 1; g <= 5; g++) send_chain_group(WORKLOAD, g);
    wait_drained(5 * 800 + 2000);
    received = downstream.words_received;
    repeat (2000) @(posedge clk);
    if (downstream.words_received != received) fail("chain-out words after the burst");
    status_check(CORE_READY);
  endtask

  // A core reset in traffic, released between the access phase of a GROUP_COUNT read and the
  // pclk edge that ends it, so that the read falls in the first cycle after the reset. A long
  // reset lasts over 6 pclk cycles and is read once more before its end.
  task automatic core_reset_read(input bit long_reset, output realtime released);
    logic [31:0] value;
    realtime     fell;

    @(posedge clk);
    #(clk_fraction());
    rst_n = 1'b0;
    fell = $realtime;
    if (long_reset) begin
      #(6 * pclk_period);
      count_read("late in a core reset", value);
      if (value !== 0) fail($sformatf("GROUP_COUNT reads 0x%08h 6 pclk cycles into a core reset, expected 0", value));
    end else begin
      #($urandom_range(30, 16) * clk_period);
    end

    while (apb.busy) @(posedge pclk);
    fork
      count_read("in the first cycle after a core reset", value);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #(pclk_fraction());
        rst_n = 1'b1;
        released = $realtime;
        core_reset_ends();
      end
    join
    if (apb.completed_time < released || apb.completed_time > released + pclk_period)
      fail("the GROUP_COUNT read missed the first cycle after the core reset");
    if (released - fell >= 6 * pclk_period && value !== 0)
      fail($sformatf("GROUP_COUNT reads 0x%08h in the first cycle after a core reset of %0.1f ns, expected 0", value,
                     released - fell));
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    realtime     released;

    bring_up(ENABLE);
    upstream.junk_in_reset = 1;

    for (int round = 0; round < 3; round++) begin
      int base = $urandom_range(WORKLOAD_GROUPS - 1);
      for (int g = 0; g < 10; g++) send_chain_group(WORKLOAD, (base + g) % WORKLOAD_GROUPS);
      background_counts = 1;
      fork
        count_reads();
      join_none
      wait_groups_received(downstream.groups_received + $urandom_range(3, 1), 6000);
      repeat ($urandom_range(500)) @(posedge clk);
      stop_count_reads();
      count_read("before a core reset", value);

      core_reset_read(round == 2, released);
      core_comes_up(released);
      reg_check_model();
    end

    for (int g = 0; g < 8; g++) send_chain_group(WORKLOAD, (3 * g + 1) % WORKLOAD_GROUPS);
    wait_drained(8 * 800 + 2000);
    status_check(CORE_READY);
  endtask

  task automatic register_test();
    logic [31:0] value;

    reg_check_model();
    status_check(CORE_READY);

    // unlisted bits read as zero
    reg_write(CONTROL, 32'hFFFF_FFFC);
    reg_write(NOISE_VARIANCE, 32'hFFFF_FFFF);
    reg_write(CHAIN_CREDITS, 32'hFFFF_FFFF);
    reg_check_model();

    // byte strobes
    reg_write(NOISE_VARIANCE, 32'h0000_0000, 4'b0001);
    reg_write(NOISE_VARIANCE, 32'h0000_0000, 4'b0100);
    reg_write(CHAIN_CREDITS, 32'h0000_0000, 4'b1110);
    reg_check_model();

    // address bits 1:0 are ignored
    reg_write(NOISE_VARIANCE | 12'h3, 32'h0000_1234);
    reg_check(CHAIN_CREDITS | 12'h2, register_credits);
    reg_check_model();

    // STATUS, GROUP_COUNT and unmapped addresses refuse writes
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(GROUP_COUNT, 32'hFFFF_FFFF);
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    reg_read(12'h100, value);
    count_read("after writes to it", value);
    status_check(CORE_READY);
    reg_check_model();

    reg_write(NOISE_VARIANCE, NOISE_VARIANCE_RESET);
    reg_write(CHAIN_CREDITS, CHAIN_CREDITS_RESET);
    reg_check_model();
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;

    register_test();
    bring_up(ENABLE);
    for (int g = 0; g < 14; g++) send_chain_group(WORKLOAD, (5 * g + 2) % WORKLOAD_GROUPS);
    wait_groups_received(downstream.groups_received + $urandom_range(3, 1), 6000);
    repeat ($urandom_range(500)) @(posedge clk);

    // The count goes on through an APB reset. A read whose access phase starts once the reset
    // has taken hold waits for pready and is the first access after the reset.
    count_read("before an APB reset", value);
    fork
      apb_reset($urandom_range(7, 4));
      begin
        wait (!presetn);
        repeat (2) @(posedge pclk);
        count_read("across an APB reset", value);
        if (!presetn) fail("a GROUP_COUNT read completed during the APB reset");
      end
    join

    // a read, because any write would send the reset values to the core
    reg_check(CONTROL, 32'h0);
    reg_check_model();
    wait_drained(14 * 800 + 2000);

    reg_write(CONTROL, ENABLE);
    for (int g = 0; g < 2; g++) send_chain_group(WORKLOAD, g);
    wait_drained(2 * 800 + 2000);
    status_check(CORE_READY);
  endtask

  task automatic random_register_writes();
    repeat ($urandom_range(8, 3)) begin
      repeat ($urandom_range(100, 5)) @(posedge pclk);
      case ($urandom_range(2))
        0: reg_write(CONTROL, $urandom);
        1: reg_write(NOISE_VARIANCE, $urandom);
        default: reg_write(CHAIN_CREDITS, $urandom);
      endcase
    end
  endtask

  task automatic run_both_resets();
    int received;

    bring_up(ENABLE);

    // random start state, judged only by the protocol checks
    downstream.checking     = 0;
    rows.idle_percent       = 20;
    rows.idle_longest       = 40;
    upstream.idle_percent   = 20;
    upstream.idle_longest   = 40;
    downstream.hold_percent = 30;
    downstream.hold_longest = 60;
    for (int g = 0; g < 12; g++) send_chain_group(WORKLOAD, $urandom_range(WORKLOAD_GROUPS - 1), 0);
    random_register_writes();
    repeat ($urandom_range(3000, 10)) @(posedge clk);

    @(posedge pclk);
    #(pclk_fraction());
    rst_n   = 1'b0;
    presetn = 1'b0;
    apb_reset_starts();
    downstream.checking = 1;
    fork
      begin
        #($urandom_range(50, 16) * clk_period);
        rst_n = 1'b1;
      end
      begin
        #($urandom_range(8, 4) * pclk_period);
        presetn = 1'b1;
      end
    join
    core_reset_ends();

    reg_check_model();
    #(15 * pclk_period);
    status_check(CORE_READY);

    // nothing starts while enable is low
    rows.idle_percent       = 0;
    upstream.idle_percent   = 0;
    downstream.hold_percent = 0;
    received = downstream.words_received;
    for (int g = 0; g < 2; g++) send_chain_group(WORKLOAD, g + 10);
    repeat (1500) @(posedge clk);
    if (downstream.words_received != received) fail("chain-out words while CONTROL.enable is low");

    reg_write(CONTROL, ENABLE);
    wait_drained(2 * 800 + 2000);
    for (int g = 0; g < 4; g++) send_chain_group(WORKLOAD, g + 20);
    wait_drained(4 * 800 + 2000);
    status_check(CORE_READY);
  endtask

  // Each reset at its minimum length, swept across the configuration transfer that follows a write.
  // The APB reset goes while the group offered after the core reset is still in flight, which
  // saves one drain for each offset.
  task automatic run_reset_sweep();
    logic [31:0] noise;
    realtime     released;

    bring_up(ENABLE | FIRST_NODE);

    for (int offset = 0; offset <= 12; offset++) begin
      noise = offset % 2 ? 64 : 1000;

      // core reset alone, the transfer is repeated after it
      reg_write(NOISE_VARIANCE, noise);
      repeat (offset) @(posedge pclk);
      #(pclk_fraction());
      rst_n = 1'b0;
      #(16 * clk_period);
      rst_n = 1'b1;
      released = $realtime;
      core_reset_ends();
      fork
        send_seeded_group(offset % FIRST_NODE_GROUPS);
        reg_check(NOISE_VARIANCE, noise);
      join
      core_comes_up(released);

      // APB reset alone, the core may keep the old or the new value
      reg_write(NOISE_VARIANCE, noise == 64 ? 1000 : 64);
      repeat (offset) @(posedge pclk);
      #(pclk_fraction());
      presetn = 1'b0;
      apb_reset_starts();
      #(4 * pclk_period);
      presetn = 1'b1;
      fork
        send_seeded_group((offset + 3) % FIRST_NODE_GROUPS);
        reg_check(CONTROL, 32'h0);
      join
      reg_check_model();
      reg_write(CONTROL, ENABLE | FIRST_NODE);
      wait_drained(4000);

      // both, the node returns to its reset state
      reg_write(NOISE_VARIANCE, noise);
      repeat (offset) @(posedge pclk);
      #(pclk_fraction());
      rst_n   = 1'b0;
      presetn = 1'b0;
      apb_reset_starts();
      fork
        begin
          #(16 * clk_period);
          rst_n = 1'b1;
          core_reset_ends();
          send_chain_group(WORKLOAD, offset);
        end
        begin
          #(4 * pclk_period);
          presetn = 1'b1;
          reg_write(CONTROL, ENABLE);
        end
      join
      reg_check_model();
      wait_drained(3000);
      reg_write(CONTROL, ENABLE | FIRST_NODE);
    end
    status_check(CORE_READY);
  endtask

  task automatic run_framing();
    bring_up(ENABLE);

    for (int g = 0; g < 2; g++) send_chain_group(WORKLOAD, g);
    while (downstream.words_received <= FACTOR_WORDS) @(posedge clk);

    // group 2 loses word 37, so group 3's first word arrives as word 63
    begin
      words_t factor = vector_group(WORKLOAD_IN, 2);
      rows.push_group(NO_OUTPUT, 2, vector_group(WORKLOAD_ROWS, 2));
      foreach (factor[w]) if (w != 37) upstream.push_word(factor[w], w == 0);
    end
    for (int g = 3; g < 6; g++) send_chain_group(WORKLOAD, g, 0);

    wait_drained(4000);
    repeat (2000) @(posedge clk);
    status_check(CORE_READY | FRAMING_ERROR);

    core_reset($urandom_range(30, 16));
    core_comes_up($realtime);
    for (int g = 6; g < 10; g++) send_chain_group(WORKLOAD, g);
    wait_drained(4 * 800 + 2000);
    status_check(CORE_READY);
  endtask

  // Withholds every credit to count the words the node sends, then runs groups against that depth.
  task automatic credit_case(input logic [31:0] programmed, input int effective, input int groups);
    int base = $urandom_range(WORKLOAD_GROUPS - 1);

    reg_write(CHAIN_CREDITS, programmed);
    core_reset(20);
    core_comes_up($realtime);
    downstream.depth        = effective;
    downstream.withhold     = 1;
    downstream.hold_percent = 0;

    send_chain_group(WORKLOAD, base);
    begin
      int cycles = 0;
      int received_before = downstream.words_received;
      while (downstream.words_received - received_before < effective && cycles < 3000) begin
        @(posedge clk);
        cycles++;
      end
      repeat (300) @(posedge clk);
      if (downstream.words_received - received_before != effective)
        fail($sformatf("CHAIN_CREDITS %0d: %0d words sent with no credit returned, expected %0d", programmed,
                       downstream.words_received - received_before, effective));
    end

    downstream.withhold     = 0;
    downstream.hold_percent = 40;
    downstream.hold_longest = 20;
    for (int g = 1; g < groups; g++) send_chain_group(WORKLOAD, (base + g) % WORKLOAD_GROUPS);
    wait_drained(groups * 2000 + 2000);
  endtask

  task automatic run_credits();
    bring_up(ENABLE);
    credit_case(5, 5, 6);
    credit_case(0, 1, 2);
    credit_case(40, 32, 3);
    status_check(CORE_READY);
  endtask

  task automatic run_extreme();
    bring_up(ENABLE);
    for (int g = 0; g < EXTREME_GROUPS; g++) send_chain_group(EXTREME, g);
    wait_drained(EXTREME_GROUPS * 800 + 2000);

    // both ends of the noise variance range, and values clamped to them
    reg_write(CONTROL, ENABLE | FIRST_NODE);
    begin
      logic [31:0] ends[4] = '{32'd64, 32'd0, 32'd65536, 32'h1FFFF};
      foreach (ends[i]) begin
        reg_write(NOISE_VARIANCE, ends[i]);
        repeat (13) @(posedge pclk);
        for (int g = 0; g < 2; g++) send_seeded_group(2 * i + g);
        wait_drained(2 * 800 + 2000);
      end
    end
    status_check(CORE_READY);
  endtask

  // Only writes with pprot[0] set may change the configuration. pprot[2:1] are ignored, so every
  // check runs at all eight values.
  task automatic run_privilege();
    logic [11:0] addresses[6] = '{CONTROL, NOISE_VARIANCE, CHAIN_CREDITS, STATUS, GROUP_COUNT, 12'h014};
    logic [31:0] values[6] = '{ENABLE, 32'd1000, 32'd5, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    logic [11:0] read_addresses[8] = '{CONTROL, NOISE_VARIANCE, CHAIN_CREDITS, STATUS, GROUP_COUNT, 12'h014, 12'h7F0,
                                       12'hFFC};
    logic [31:0] value;

    // reads at every level leave write_refused clear
    foreach (read_addresses[i])
      for (int protection = 0; protection < 8; protection++) reg_read(read_addresses[i], value, "", protection);
    status_check(CORE_READY);

    // One write after each APB reset, so that write_refused shows that write alone. STATUS is
    // read back to back with it, in the cycle after it completes.
    for (int protection = 0; protection < 8; protection++) begin
      foreach (addresses[i]) begin
        apb_reset(4);
        status_check(CORE_READY);
        reg_write(addresses[i], values[i], 4'hF, protection);
        status_check(CORE_READY, 1);
        reg_check_model();
      end
    end

    // an unprivileged write begun during an APB reset, and one in the first cycle after it
    fork
      apb_reset(5);
      begin
        wait (!presetn);
        repeat (2) @(posedge pclk);
        reg_write(CONTROL, ENABLE, 4'hF, 2 * $urandom_range(3));
        if (!presetn) fail("a write completed during the APB reset");
      end
    join
    status_check(CORE_READY);
    reg_check_model();
    apb_reset(4);
    reg_write(CONTROL, ENABLE, 4'hF, 2 * $urandom_range(3));
    status_check(CORE_READY, 1);
    reg_check_model();

    // write_refused survives a core reset
    core_reset(20);
    core_comes_up($realtime);
    reg_check_model();
    apb_reset(4);
    status_check(CORE_READY);

    // After an APB reset the registers hold their reset values while the core keeps its own,
    // so any snapshot from a refused write would stop the seeded groups or change their seed.
    reg_write(CONTROL, ENABLE | FIRST_NODE);
    reg_write(NOISE_VARIANCE, 64);
    repeat (13) @(posedge pclk);
    apb_reset(4);
    for (int protection = 0; protection < 8; protection++) begin
      foreach (addresses[i]) if (!protection[0] || i >= 3) reg_write(addresses[i], values[i], 4'hF, protection);
      reg_write(CONTROL, ENABLE | FIRST_NODE, 4'hF, protection & 6);
    end
    reg_check_model();
    status_check(CORE_READY);
    repeat (13) @(posedge pclk);
    for (int g = 0; g < 4; g++) send_seeded_group(g);
    wait_drained(4 * 800 + 2000);
    status_check(CORE_READY);
  endtask

  task automatic power_up();
    counts.window = 6 * pclk_period;
    #(5.3 * pclk_period);
    presetn = 1'b1;
    #(7.4 * clk_period);
    rst_n = 1'b1;
    core_reset_ends();
    core_comes_up($realtime);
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
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($urandom(seed));
    load_vectors();
    power_up();

    case (test)
      "workload":    run_workload();
      "seeding":     run_seeding();
      "stalls":      run_stalls();
      "drain":       run_drain();
      "core_reset":  run_core_reset();
      "apb_reset":   run_apb_reset();
      "both_resets": run_both_resets();
      "reset_sweep": run_reset_sweep();
      "framing":     run_framing();
      "credits":     run_credits();
      "extreme":     run_extreme();
      "privilege":   run_privilege();
      default:       fail($sformatf("no run named %s", test));
    endcase
    final_count_check();
    finish_run();
  end

  // watchdog
  initial begin
    int limit_us = 60;
    if ($test$plusargs("test=workload") || $test$plusargs("test=stalls")) limit_us = 100;
    if ($test$plusargs("test=reset_sweep")) limit_us = 150;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0d us", test, limit_us));
    finish_run();
  end

endmodule

// A first node whose core takes its configuration late or partly after a reset
`timescale 1ns / 1ps

module first_node_lockstep;

  localparam logic [11:0] CONTROL        = 12'h000;
  localparam logic [11:0] NOISE_VARIANCE = 12'h004;
  localparam logic [11:0] CHAIN_CREDITS  = 12'h008;
  localparam logic [31:0] FIRST_NODE     = 32'h2;
  localparam logic [31:0] ENABLE         = 32'h1;
  localparam int ROW_WORDS    = 32;
  localparam int FACTOR_WORDS = 64;
  localparam int GROUP_LIMIT  = 3000;

  string name = "first_node";
  longint cycle = 0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [127:0] channel_row_data = '0;
  logic         channel_row_valid = 1'b0;
  logic         chain_out_credit = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;

  typedef struct packed {
    logic         channel_row_ready;
    logic         chain_in_credit;
    logic [127:0] chain_out_data;
    logic         chain_out_first;
    logic         chain_out_valid;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic [255:0] fft_out_data;
    logic         fft_out_valid;
    logic [16:0]  scan_out;
  } outputs_t;

  outputs_t new_out, base_out;

  // The chain input is tied low, as on the first node of a chip.
  iqr_node dut (
      .clk, .rst_n, .pclk, .presetn,
      .channel_row_data, .channel_row_valid,
      .channel_row_ready (new_out.channel_row_ready),
      .chain_in_data     ('0),
      .chain_in_first    (1'b0),
      .chain_in_valid    (1'b0),
      .chain_in_credit   (new_out.chain_in_credit),
      .chain_out_data    (new_out.chain_out_data),
      .chain_out_first   (new_out.chain_out_first),
      .chain_out_valid   (new_out.chain_out_valid),
      .chain_out_credit,
      .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata, .apb_pstrb, .apb_pprot,
      .apb_prdata        (new_out.apb_prdata),
      .apb_pready        (new_out.apb_pready),
      .apb_pslverr       (new_out.apb_pslverr),
      .fft_in_data       ('0),
      .fft_in_valid      (1'b0),
      .fft_out_data      (new_out.fft_out_data),
      .fft_out_valid     (new_out.fft_out_valid),
      .scan_en           (1'b0),
      .scan_in           ('0),
      .scan_out          (new_out.scan_out)
  );

  iqr_node_base base (
      .clk, .rst_n, .pclk, .presetn,
      .channel_row_data, .channel_row_valid,
      .channel_row_ready (base_out.channel_row_ready),
      .chain_in_data     ('0),
      .chain_in_first    (1'b0),
      .chain_in_valid    (1'b0),
      .chain_in_credit   (base_out.chain_in_credit),
      .chain_out_data    (base_out.chain_out_data),
      .chain_out_first   (base_out.chain_out_first),
      .chain_out_valid   (base_out.chain_out_valid),
      .chain_out_credit,
      .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata, .apb_pstrb, .apb_pprot,
      .apb_prdata        (base_out.apb_prdata),
      .apb_pready        (base_out.apb_pready),
      .apb_pslverr       (base_out.apb_pslverr),
      .fft_in_data       ('0),
      .fft_in_valid      (1'b0),
      .fft_out_data      (base_out.fft_out_data),
      .fft_out_valid     (base_out.fft_out_valid),
      .scan_en           (1'b0),
      .scan_in           ('0),
      .scan_out          (base_out.scan_out)
  );

  always #0.5 clk = ~clk;
  always #5.015 pclk = ~pclk;
  always @(posedge clk) cycle++;

  `include "accepted_differences.svh"

  // port comparison
  task automatic compare(input string edge_name);
    if (new_out !== base_out) begin
      $display("LOCKSTEP FAIL %s: ports differ in clk cycle %0d (%s)", name, cycle, edge_name);
      $display("  new  %h", new_out);
      $display("  base %h", base_out);
      $fatal(1, "lockstep %s stopped at clk cycle %0d", name, cycle);
    end
  endtask

  always @(negedge clk) compare("clk fall");
  always @(negedge pclk) compare("pclk fall");

  // channel rows: one group at a time, valid held until ready takes the word
  int rows_wanted = 0;
  int rows_taken = 0;

  always @(negedge clk) begin
    if (channel_row_valid && new_out.channel_row_ready) begin
      rows_taken++;
      rows_wanted--;
    end
    channel_row_valid <= rows_wanted > 0 && !(channel_row_valid && new_out.channel_row_ready && rows_wanted == 1);
    if (!channel_row_valid || new_out.channel_row_ready) channel_row_data <= {$urandom, $urandom, $urandom, $urandom};
  end

  task automatic send_group();
    int target = rows_taken + ROW_WORDS;
    rows_wanted = ROW_WORDS;
    while (rows_taken < target) @(posedge clk);
  endtask

  // chain output: one credit back for each word
  longint words_out = 0;

  always @(negedge clk) begin
    chain_out_credit <= new_out.chain_out_valid;
    if (new_out.chain_out_valid) words_out++;
  end

  // APB writes, privileged, at the falling edge of pclk
  task automatic write(input logic [11:0] address, input logic [31:0] value);
    int waits = 0;
    @(negedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b1;
    apb_paddr   <= address;
    apb_pwdata  <= value;
    apb_pstrb   <= 4'hF;
    apb_pprot   <= 3'b001;
    @(negedge pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (new_out.apb_pready === 1'b1) break;
      if (++waits > 100) $fatal(1, "lockstep %s: write of 0x%03h still waits", name, address);
    end
    if (new_out.apb_pslverr !== 1'b0) $fatal(1, "lockstep %s: write of 0x%03h refused", name, address);
    @(negedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // A write reaches the core within 12 pclk cycles.
  task automatic write_taken(input logic [11:0] address, input logic [31:0] value);
    write(address, value);
    repeat (13) @(negedge pclk);
  endtask

  // results
  task automatic group_leaves(input string label);
    longint start = words_out;
    longint deadline = cycle + GROUP_LIMIT;
    while (words_out - start < FACTOR_WORDS && cycle < deadline) @(posedge clk);
    if (words_out - start < FACTOR_WORDS)
      $fatal(1, "lockstep %s: %s: %0d of %0d words sent in %0d cycles", name, label, words_out - start,
             FACTOR_WORDS, GROUP_LIMIT);
    $display("lockstep %s: %s: group sent by cycle %0d", name, label, cycle);
  endtask

  // Each order must reach the decision that it is written for.
  task automatic expect_more(input string label, input string what, input longint previous, input longint now);
    if (now <= previous) $fatal(1, "lockstep %s: %s: no %s", name, label, what);
  endtask

  // core configuration and feeder, for the log
  always @(posedge clk) begin
    if (dut.u_apb_registers.config_load === 1'b1)
      $display("lockstep %s: cycle %0d: snapshot in the core, enable %b, first_node %b", name, cycle,
               dut.u_apb_registers.config_enable, dut.u_apb_registers.config_first_node);
    if (dut.u_sequencer.feed_state === 2'd0 && dut.u_sequencer.group_complete(dut.u_sequencer.row_complete_groups,
                                                                              dut.u_sequencer.feed_group)
        && dut.u_sequencer.stall === 1'b0)
      $display("lockstep %s: cycle %0d: group %0d complete, feeder takes it from the %s", name, cycle,
               dut.u_sequencer.feed_group, dut.u_sequencer.config_first_node ? "seed" : "chain input");
  end

  // resets
  task automatic both_resets(input bit core_first);
    @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(negedge pclk);
    if (core_first) begin
      rst_n = 1'b1;
      repeat (4) @(negedge pclk);
      presetn = 1'b1;
    end else begin
      presetn = 1'b1;
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (13) @(negedge pclk);
  endtask

  initial begin
    longint previous;

    // usual order: first_node written while the core is held in reset
    both_resets(0);
    write(CONTROL, FIRST_NODE);
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (13) @(negedge pclk);
    write_taken(CONTROL, ENABLE | FIRST_NODE);
    send_group();
    group_leaves("usual order");

    // rst_n rises before presetn, so the core takes CONTROL's reset value
    // and the rows complete before software sets first_node
    previous = groups_rearmed;
    both_resets(1);
    repeat (13) @(negedge pclk);
    send_group();
    repeat (20) @(posedge clk);
    $display("lockstep %s: core reset released first: rows taken by cycle %0d", name, cycle);
    write_taken(CONTROL, ENABLE | FIRST_NODE);
    group_leaves("core reset released first");
    expect_more("core reset released first", "group re-armed", previous, groups_rearmed);

    // a core reset alone
    core_reset();
    send_group();
    group_leaves("core reset alone");

    // APB reset alone, rewritten from NOISE_VARIANCE while a group arrives
    previous = groups_rearmed;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    write_taken(NOISE_VARIANCE, 32'h10000);
    send_group();
    repeat (20) @(posedge clk);
    $display("lockstep %s: APB reset alone: rows taken by cycle %0d", name, cycle);
    write_taken(CONTROL, ENABLE | FIRST_NODE);
    group_leaves("APB reset alone");
    expect_more("APB reset alone", "group re-armed", previous, groups_rearmed);

    // both resets, rst_n first; CHAIN_CREDITS written after the first
    // snapshot and before the first word
    previous = credit_loads;
    both_resets(1);
    write_taken(CONTROL, ENABLE | FIRST_NODE);
    write_taken(CHAIN_CREDITS, 32'd2);
    send_group();
    group_leaves("credits written after the first snapshot");
    expect_more("credits written after the first snapshot", "credit load after the first", previous, credit_loads);

    // CHAIN_CREDITS written while the core is held, then an APB reset alone
    // after the first snapshot, rewritten from CONTROL; the group that
    // follows is sent on the count of 2
    previous = credit_snapshots_kept;
    both_resets(0);
    write(CHAIN_CREDITS, 32'd2);
    write(CONTROL, ENABLE | FIRST_NODE);
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (13) @(negedge pclk);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    write_taken(CONTROL, ENABLE | FIRST_NODE);
    send_group();
    group_leaves("APB reset alone before the first word");
    expect_more("APB reset alone before the first word", "later snapshot kept from the count", previous,
                credit_snapshots_kept);

    $display("lockstep %s: accepted decisions: %s", name, accepted_counts());
    $display("LOCKSTEP PASS %s: %0d clk cycles, sent after every order", name, cycle);
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "lockstep %s: still running at %0t", name, $realtime);
  end

endmodule

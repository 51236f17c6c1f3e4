// Lockstep of the node against the base node, each with its own tiles
`timescale 1ns / 1ps

module node_lockstep;

  localparam logic [11:0] CONTROL        = 12'h000;
  localparam logic [11:0] NOISE_VARIANCE = 12'h004;
  localparam logic [11:0] CHAIN_CREDITS  = 12'h008;
  localparam logic [11:0] STATUS         = 12'h00C;
  localparam logic [11:0] GROUP_COUNT    = 12'h010;
  localparam int ROW_WORDS    = 32;
  localparam int FACTOR_WORDS = 64;
  localparam int RECEIVE_ENTRIES = 16;
  localparam int STALL_LIMIT = 50000;

  int    groups = 100;
  int    seed = 1;
  longint cycle = 0;
  string name = "node";

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [127:0] channel_row_data = '0;
  logic         channel_row_valid = 1'b0;
  logic [127:0] chain_in_data = '0;
  logic         chain_in_first = 1'b0;
  logic         chain_in_valid = 1'b0;
  logic         chain_out_credit = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [255:0] fft_in_data = '0;
  logic         fft_in_valid = 1'b0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;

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

  iqr_node dut (
      .clk, .rst_n, .pclk, .presetn,
      .channel_row_data, .channel_row_valid,
      .channel_row_ready (new_out.channel_row_ready),
      .chain_in_data, .chain_in_first, .chain_in_valid,
      .chain_in_credit   (new_out.chain_in_credit),
      .chain_out_data    (new_out.chain_out_data),
      .chain_out_first   (new_out.chain_out_first),
      .chain_out_valid   (new_out.chain_out_valid),
      .chain_out_credit,
      .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata, .apb_pstrb, .apb_pprot,
      .apb_prdata        (new_out.apb_prdata),
      .apb_pready        (new_out.apb_pready),
      .apb_pslverr       (new_out.apb_pslverr),
      .fft_in_data, .fft_in_valid,
      .fft_out_data      (new_out.fft_out_data),
      .fft_out_valid     (new_out.fft_out_valid),
      .scan_en, .scan_in,
      .scan_out          (new_out.scan_out)
  );

  iqr_node_base base (
      .clk, .rst_n, .pclk, .presetn,
      .channel_row_data, .channel_row_valid,
      .channel_row_ready (base_out.channel_row_ready),
      .chain_in_data, .chain_in_first, .chain_in_valid,
      .chain_in_credit   (base_out.chain_in_credit),
      .chain_out_data    (base_out.chain_out_data),
      .chain_out_first   (base_out.chain_out_first),
      .chain_out_valid   (base_out.chain_out_valid),
      .chain_out_credit,
      .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata, .apb_pstrb, .apb_pprot,
      .apb_prdata        (base_out.apb_prdata),
      .apb_pready        (base_out.apb_pready),
      .apb_pslverr       (base_out.apb_pslverr),
      .fft_in_data, .fft_in_valid,
      .fft_out_data      (base_out.fft_out_data),
      .fft_out_valid     (base_out.fft_out_valid),
      .scan_en, .scan_in,
      .scan_out          (base_out.scan_out)
  );

  `include "accepted_differences.svh"

  // comparison, at every falling edge of either clock
  task automatic differ(input string port, input string edge_name, input logic [255:0] new_value,
                        input logic [255:0] base_value);
    $display("LOCKSTEP FAIL %s: port %s differs in clk cycle %0d (%s at %0t): new %h, base %h", name, port, cycle,
             edge_name, $realtime, new_value, base_value);
    $fatal(1, "lockstep %s stopped at clk cycle %0d", name, cycle);
  endtask

  task automatic compare(input string edge_name);
    if (new_out.channel_row_ready !== base_out.channel_row_ready)
      differ("channel_row_ready", edge_name, 256'(new_out.channel_row_ready), 256'(base_out.channel_row_ready));
    if (new_out.chain_in_credit !== base_out.chain_in_credit)
      differ("chain_in_credit", edge_name, 256'(new_out.chain_in_credit), 256'(base_out.chain_in_credit));
    if (new_out.chain_out_data !== base_out.chain_out_data)
      differ("chain_out_data", edge_name, 256'(new_out.chain_out_data), 256'(base_out.chain_out_data));
    if (new_out.chain_out_first !== base_out.chain_out_first)
      differ("chain_out_first", edge_name, 256'(new_out.chain_out_first), 256'(base_out.chain_out_first));
    if (new_out.chain_out_valid !== base_out.chain_out_valid)
      differ("chain_out_valid", edge_name, 256'(new_out.chain_out_valid), 256'(base_out.chain_out_valid));
    if (new_out.apb_prdata !== base_out.apb_prdata)
      differ("apb_prdata", edge_name, 256'(new_out.apb_prdata), 256'(base_out.apb_prdata));
    if (new_out.apb_pready !== base_out.apb_pready)
      differ("apb_pready", edge_name, 256'(new_out.apb_pready), 256'(base_out.apb_pready));
    if (new_out.apb_pslverr !== base_out.apb_pslverr)
      differ("apb_pslverr", edge_name, 256'(new_out.apb_pslverr), 256'(base_out.apb_pslverr));
    if (new_out.fft_out_data !== base_out.fft_out_data)
      differ("fft_out_data", edge_name, new_out.fft_out_data, base_out.fft_out_data);
    if (new_out.fft_out_valid !== base_out.fft_out_valid)
      differ("fft_out_valid", edge_name, 256'(new_out.fft_out_valid), 256'(base_out.fft_out_valid));
    if (new_out.scan_out !== base_out.scan_out)
      differ("scan_out", edge_name, 256'(new_out.scan_out), 256'(base_out.scan_out));
  endtask

  always @(negedge clk) compare("clk fall");
  always @(negedge pclk) compare("pclk fall");

  // words
  // Lanes are full-scale, small or random, so that saturations and small
  // rotations both occur.
  function automatic logic [15:0] lane();
    case ($urandom_range(9))
      0: return 16'h7FFF;
      1: return 16'h8000;
      2: return 16'h8001;
      3: return 16'(1) << $urandom_range(15);
      4: return 16'($signed(16'($urandom)) >>> $urandom_range(15));
      default: return 16'($urandom);
    endcase
  endfunction

  int word_style = 0;

  function automatic logic [127:0] word();
    logic [127:0] value;
    for (int index = 0; index < 8; index++) value[16 * index +: 16] = word_style == 0 ? lane() : 16'($urandom);
    return value;
  endfunction

  // channel rows: valid holds until ready takes the word
  int row_idle_percent = 10;
  int rows_taken = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      channel_row_valid <= 1'b0;
      rows_taken = 0;
    end else begin
      if (channel_row_valid && new_out.channel_row_ready) rows_taken++;
      if (!channel_row_valid || new_out.channel_row_ready) begin
        channel_row_valid <= $urandom_range(99) >= row_idle_percent;
        channel_row_data  <= word();
      end
    end
  end

  // chain input: credits from the node, first on word 0 of each group
  int chain_credits = RECEIVE_ENTRIES;
  int chain_words = 0;
  int chain_idle_percent = 10;
  int released = 0;
  int reset_cycles = 0;
  bit framing_fault = 0;
  int framing_faults = 0;

  always @(negedge clk) begin
    chain_in_valid <= 1'b0;
    chain_in_data  <= word();
    chain_in_first <= 1'($urandom);
    if (!rst_n) begin
      chain_credits = RECEIVE_ENTRIES;
      chain_words = 0;
      released = 0;
      if (++reset_cycles > 5 && $urandom_range(3) == 0) chain_in_valid <= 1'($urandom);
    end else begin
      reset_cycles = 0;
      released++;
      if (new_out.chain_in_credit) chain_credits++;
      if (released > 5 && chain_credits > 0 && $urandom_range(99) >= chain_idle_percent) begin
        chain_in_valid <= 1'b1;
        chain_in_first <= chain_words % FACTOR_WORDS == 0;
        if (framing_fault) begin
          chain_in_first <= chain_words % FACTOR_WORDS != 0;
          framing_fault = 0;
        end
        chain_credits--;
        chain_words++;
      end
    end
  end

  // chain output: the receiver returns one credit per word, and now and then
  // withholds them for a while
  int out_held = 0;
  int out_withheld = 0;
  longint out_words_total = 0;
  int group_words = 0;
  longint complete_groups = 0;

  always @(negedge clk) begin
    chain_out_credit <= 1'b0;
    if (!rst_n) begin
      out_held = 0;
      out_withheld = 0;
      group_words = 0;
    end else begin
      if (out_withheld > 0) begin
        out_withheld--;
      end else if ($urandom_range(9999) < 5) begin
        out_withheld = $urandom_range(3000, 50);
      end else if (out_held > 0 && $urandom_range(99) < 70) begin
        chain_out_credit <= 1'b1;
        out_held--;
      end
      if (new_out.chain_out_valid) begin
        out_held++;
        out_words_total++;
        group_words = new_out.chain_out_first ? 1 : group_words + 1;
        if (group_words == FACTOR_WORDS) complete_groups++;
      end
    end
  end

  // The interface counts on more than 500 cycles from the first row word
  // taken after a core reset to the first chain-out word.
  localparam int FIRST_WORD_LIMIT = 500;
  longint first_row_cycle = -1;
  bit     first_word_seen = 0;
  longint first_word_least = -1;

  always @(negedge clk) begin
    if (!rst_n) begin
      first_row_cycle = -1;
      first_word_seen = 0;
    end else begin
      if (first_row_cycle < 0 && channel_row_valid && new_out.channel_row_ready) first_row_cycle = cycle;
      if (!first_word_seen && new_out.chain_out_valid) begin
        first_word_seen = 1;
        if (first_row_cycle < 0 || cycle - first_row_cycle <= FIRST_WORD_LIMIT)
          $fatal(1, "lockstep %s: first chain-out word at cycle %0d, first row word at cycle %0d", name, cycle,
                 first_row_cycle);
        if (first_word_least < 0 || cycle - first_row_cycle < first_word_least)
          first_word_least = cycle - first_row_cycle;
      end
    end
  end

  always @(negedge clk) begin
    fft_in_valid <= 1'($urandom);
    fft_in_data  <= {8{$urandom}};
    scan_in      <= 17'($urandom);
  end

  always #0.5 clk = ~clk;
  always #5.015 pclk = ~pclk;
  always @(posedge clk) cycle++;

  // APB accesses, driven at the falling edge of pclk
  longint accesses = 0;
  longint refused_writes = 0;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] value,
                        input logic [3:0] strobe, input logic [2:0] protection);
    int waits = 0;
    @(negedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? value : $urandom;
    apb_pstrb   <= write ? strobe : 4'h0;
    apb_pprot   <= protection;
    @(negedge pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (new_out.apb_pready === 1'b1) break;
      if (++waits > 1000) $fatal(1, "lockstep %s: APB access of 0x%03h still waits after 1000 pclk cycles", name,
                                 address);
    end
    if (write && (new_out.apb_pslverr === 1'b1)) refused_writes++;
    accesses++;
    @(negedge pclk);
    apb_psel    <= $urandom_range(3) == 0;
    apb_penable <= 1'b0;
    apb_paddr   <= 12'($urandom);
  endtask

  function automatic logic [11:0] address();
    case ($urandom_range(9))
      0, 1: return CONTROL;
      2: return NOISE_VARIANCE;
      3: return CHAIN_CREDITS;
      4: return STATUS;
      5, 6: return GROUP_COUNT | 12'($urandom_range(3));
      7: return 12'h014 + 12'(4 * $urandom_range(2));
      8: return 12'hFFC;
      default: return 12'($urandom);
    endcase
  endfunction

  bit first_node = 0;

  function automatic logic [31:0] noise_variance();
    case ($urandom_range(5))
      0: return 32'd64;
      1: return 32'd65536;
      2: return 32'd0;
      3: return 32'h1FFFF;
      default: return 32'($urandom_range(70000));
    endcase
  endfunction

  task automatic configure();
    access(1, NOISE_VARIANCE, noise_variance(), 4'hF, 3'b001 | 3'($urandom_range(3) << 1));
    access(1, CHAIN_CREDITS, $urandom_range(2) == 0 ? 32'($urandom_range(40)) : 32'd16, 4'hF, 3'b111);
    access(1, CONTROL, {30'($urandom), first_node, 1'b1}, 4'hF, 3'b001);
  endtask

  // Privileged writes keep enable set and first_node as chosen, apart from a
  // few that clear enable for a while.
  task automatic apb_traffic();
    logic [11:0] target = address();
    logic [2:0]  protection = 3'($urandom);
    logic [31:0] value = $urandom;
    if ($urandom_range(1)) begin
      access(0, target, 0, 0, protection);
    end else begin
      if (target[11:2] == CONTROL[11:2] && protection[0]) value[1:0] = {first_node, $urandom_range(19) != 0};
      if (target[11:2] == CHAIN_CREDITS[11:2]) value[5:0] = 6'($urandom_range(33));
      access(1, target, value, 4'($urandom), protection);
    end
  endtask

  bit reconfigure = 0;

  initial begin
    forever begin
      if (!presetn) begin
        @(negedge pclk);
      end else begin
        configure();
        while (presetn) begin
          if ($urandom_range(7) == 0) apb_traffic();
          else @(negedge pclk);
          if (reconfigure || $urandom_range(200) == 0) begin
            configure();
            reconfigure = 0;
          end
        end
      end
    end
  end

  // resets
  longint core_resets = 0;
  longint apb_resets = 0;

  task automatic core_reset();
    @(negedge clk);
    #0.25;
    rst_n = 1'b0;
    repeat ($urandom_range(40, 16)) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    core_resets++;
  endtask

  task automatic apb_reset();
    @(negedge pclk);
    presetn = 1'b0;
    repeat ($urandom_range(8, 4)) @(negedge pclk);
    presetn = 1'b1;
    apb_resets++;
  endtask

  // One segment: resets, then traffic until some groups have left, with a
  // reset now and then in mid-traffic.
  int segment_groups = 0;
  longint last_words = 0;
  longint last_progress = 0;
  int framing_stops = 0;

  function automatic longint groups_sent();
    return complete_groups;
  endfunction

  task automatic segment(input int target);
    longint start = groups_sent();
    // Only a core reset clears a framing error.
    if (framing_faults > 0) begin
      framing_faults = 0;
      core_reset();
    end
    else case ($urandom_range(2))
      0: core_reset();
      1: apb_reset();
      default: fork core_reset(); apb_reset(); join
    endcase
    last_progress = cycle;
    while (groups_sent() - start < target) begin
      @(negedge clk);
      if (out_words_total != last_words) begin
        last_words = out_words_total;
        last_progress = cycle;
      end
      if (cycle - last_progress > STALL_LIMIT) begin
        $display("lockstep %s: enable %b, first_node %b, framing_error %b, start_rounds %b, next_group %0d, complete_groups %0d, feed_state %0d, feed_group %0d, feed_from_seed %b, feed_delivered %0d, factor_read_valid %b, stall %b, credits %0d",
                 name, dut.u_sequencer.config_enable, dut.u_sequencer.config_first_node,
                 dut.u_sequencer.framing_error, dut.u_sequencer.start_rounds, dut.u_sequencer.next_group,
                 dut.u_sequencer.row_complete_groups, dut.u_sequencer.feed_state, dut.u_sequencer.feed_group,
                 dut.u_sequencer.feed_from_seed, dut.u_sequencer.feed_delivered, dut.u_sequencer.factor_read_valid,
                 dut.u_sequencer.stall, dut.u_chain_transmitter.credits);
        // The bench drives the chain input of a first node too. Words taken
        // while its core held CONTROL's reset value are framed against a
        // count that missed the discarded ones, and the framing error then
        // stops both nodes until a core reset, as the interface states.
        if (!(dut.u_sequencer.framing_error === 1'b1 && base.u_sequencer.framing_error === 1'b1 && first_node))
          $fatal(1, "lockstep %s: no chain output for %0d clk cycles at cycle %0d (rows %0d, first_node %b)",
                 name, STALL_LIMIT, cycle, rows_taken, first_node);
        if (++framing_stops > 5) $fatal(1, "lockstep %s: too many framing stops", name);
        $display("lockstep %s: framing stop of a first node at cycle %0d, core reset", name, cycle);
        core_reset();
        last_progress = cycle;
      end
    end
  endtask

  initial begin
    if ($value$plusargs("groups=%d", groups)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));

    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;

    while (groups_sent() < groups) begin
      // A change of mode takes effect through a core reset, as the framing
      // count of the chain input starts there.
      if ($urandom_range(2) == 0) begin
        first_node = !first_node;
        reconfigure = 1;
        wait (!reconfigure);
        core_reset();
      end
      word_style = $urandom_range(1);
      row_idle_percent = $urandom_range(50);
      chain_idle_percent = $urandom_range(50);
      segment($urandom_range(5, 2));

      // a reset during traffic, part way into a group
      fork
        begin
          repeat ($urandom_range(3000, 200)) @(posedge clk);
          case ($urandom_range(3))
            0: core_reset();
            1: apb_reset();
            2: fork core_reset(); apb_reset(); join
            default: begin
              framing_fault = 1;
              framing_faults++;
              wait (!framing_fault);
              repeat (2000) @(posedge clk);
            end
          endcase
        end
      join
    end

    // drain what is in flight
    repeat (20000) @(posedge clk);
    @(negedge clk);
    $display("lockstep %s: %0d groups sent, %0d chain-in words, %0d rows taken in the last segment", name,
             groups_sent(), chain_words, rows_taken);
    $display("lockstep %s: %0d APB accesses (%0d writes refused), %0d core resets, %0d APB resets", name,
             accesses, refused_writes, core_resets, apb_resets);
    $display("lockstep %s: accepted decisions: %s; %0d framing stops of a first node", name, accepted_counts(),
             framing_stops);
    $display("lockstep %s: first chain-out word after a core reset at least %0d cycles after the first row word",
             name, first_word_least);
    $display("LOCKSTEP PASS %s: %0d clk cycles, %0d groups", name, cycle, groups_sent());
    $finish;
  end

endmodule

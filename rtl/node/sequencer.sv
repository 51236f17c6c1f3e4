// Issues the tiles' operations for two groups in flight, slot 0 in cycles 4i
// and slot 1 in cycles 4i+2, and feeds them coefficient rows, load words and
// rotation parameters. A group runs a load pass, rotates rows 1 to 7 and
// unloads in row 8, which also loads the slot's next group when that group
// is ready and 64 issue rounds have passed since the last start. An operation
// whose inputs are missing is skipped for that round. The global stall
// register lives here too.
module sequencer (
  input  logic         clk,
  input  logic         rst,

  input  logic         config_enable,
  input  logic         config_first_node,
  input  logic         framing_error,

  // channel-row buffer
  input  logic [4:0]   row_complete_groups,
  output logic         row_release,
  output logic         row_read_request,
  output logic [8:0]   row_read_address,
  input  logic         row_read_ready,
  input  logic         row_read_valid,
  input  logic [127:0] row_read_data,
  output logic         row_read_pop,
  output logic [3:0]   variance_group,
  input  logic [16:0]  variance,

  // factor buffer
  input  logic         factor_read_valid,
  input  logic [127:0] factor_read_data,
  output logic         factor_read_pop,

  // seed unit
  output logic         seed_request_valid,
  output logic [16:0]  seed_request_noise_variance,
  input  logic         seed_valid,
  input  logic [15:0]  seed_value,

  // rotation unit
  input  logic         parameter_valid,
  input  logic         parameter_slot,
  input  logic [3:0]   parameter_entry,
  input  logic [17:0]  parameter_cosine,
  input  logic [17:0]  parameter_sine_real,
  input  logic [17:0]  parameter_sine_imag,

  // chain-out back-pressure
  input  logic [4:0]   free_count,
  input  logic         push_pending,
  output logic         stall,

  // broadcast registers
  output logic         command_valid,
  output logic [1:0]   command_operation,
  output logic         command_slot,
  output logic [3:0]   command_entry,
  output logic [17:0]  rotation_cosine,
  output logic [17:0]  rotation_sine_real,
  output logic [17:0]  rotation_sine_imag,
  output logic         coefficient_valid,
  output logic         coefficient_slot,
  output logic [1:0]   coefficient_quad,
  output logic [127:0] coefficient_data,
  output logic         load_valid,
  output logic         load_slot,
  output logic [1:0]   load_quad,
  output logic [127:0] load_data
);

  localparam logic [1:0] OPERATION_LOAD = 2'd0;
  localparam logic [1:0] OPERATION_ROTATE = 2'd1;
  localparam logic [1:0] OPERATION_UNLOAD = 2'd2;
  localparam logic [1:0] OPERATION_UNLOAD_LOAD = 2'd3;

  localparam logic [3:0] PASS_LOAD = 4'd0;
  localparam logic [3:0] PASS_UNLOAD = 4'd8;

  function automatic logic group_complete(input logic [4:0] complete, input logic [4:0] group);
    logic [4:0] ahead;
    ahead = complete - group;
    return ahead != '0 && ahead <= 5'd16;
  endfunction

  // issue phase and start spacing
  logic [1:0] phase;
  logic       issue_cycle;
  logic       issue_slot;
  logic       upcoming_slot;
  logic [6:0] start_rounds;
  logic       start_allowed;

  // slot state
  logic       slot_busy [2];
  logic [3:0] slot_pass [2];
  logic [3:0] slot_entry [2];
  logic       slot_fused [2];

  // next group to start
  logic [4:0] next_group;

  // decision for the upcoming issue cycle
  logic ready_next;
  logic start_next;
  logic issue_ready;
  logic issue_start;

  // this cycle's issue
  logic       issue;
  logic       issue_starts;
  logic [1:0] issue_operation;
  logic [3:0] issue_entry;
  logic       issue_loads;
  logic       issue_rotates;
  logic       issue_takes_coefficient;

  // parameter stores, one per slot
  logic [53:0] parameter_head [2];
  logic [3:0]  parameter_count [2];
  logic        parameter_pop [2];

  // coefficient fetch
  logic [4:0] coefficient_group [2];
  logic [2:0] coefficient_row [2];
  logic       coefficient_full [2];
  logic       fetch_busy;
  logic       fetch_slot;
  logic       fetch_last_slot;
  logic [2:0] fetch_requested;
  logic [2:0] fetch_delivered;
  logic       fetch_want [2];
  logic       fetch_choose;
  logic       fetch_pop;

  // load feeder
  typedef enum logic [1:0] {
    FEED_IDLE,
    FEED_SEED,
    FEED_ARMED
  } feed_state_t;

  feed_state_t feed_state;
  logic [4:0]  feed_group;
  logic        feed_from_seed;
  logic [15:0] feed_seed;
  logic [6:0]  feed_delivered;
  logic [4:0]  feed_issued;
  logic [3:0]  feed_entry;
  logic [1:0]  feed_quad;
  logic        feed_allowed;
  logic        feed_available;
  logic        feed_deliver;
  logic        feed_source_changed;
  logic [127:0] feed_word;

  // phase and start spacing

  assign issue_cycle = !phase[0];
  assign issue_slot = phase[1];
  assign upcoming_slot = !phase[1];

  always_ff @(posedge clk) begin
    if (rst)
      phase <= '0;
    else if (!stall)
      phase <= phase + 1'b1;
  end

  // The spacing is counted in issue rounds, not cycles, so starts alternate
  // 254 and 258 cycles apart between the slots and average 256.
  always_ff @(posedge clk) begin
    if (rst)
      start_rounds <= 7'd64;
    else if (!stall) begin
      if (issue && issue_starts)
        start_rounds <= '0;
      else if (phase == 2'd3 && !start_rounds[6])
        start_rounds <= start_rounds + 1'b1;
    end
  end

  assign start_allowed = config_enable && !framing_error && start_rounds[6];

  // readiness of the upcoming slot, decided one cycle ahead

  logic       load_words_ready;
  logic       start_ready;
  logic [3:0] upcoming_pass;
  logic [3:0] upcoming_entry;

  assign upcoming_pass = slot_pass[upcoming_slot];
  assign upcoming_entry = slot_entry[upcoming_slot];

  // The word delivered in this cycle counts, because it reaches the tile
  // a cycle before the operation does.
  always_comb begin
    logic [6:0] needed;
    needed = {1'b0, upcoming_entry, 2'b11};
    load_words_ready = feed_state == FEED_ARMED
                       && (feed_delivered > needed
                           || (feed_delivered == needed && feed_deliver));
  end

  always_comb begin
    logic [6:0] needed;
    needed = 7'd3;
    start_ready = next_group[0] == upcoming_slot
                  && coefficient_full[upcoming_slot]
                  && feed_state == FEED_ARMED
                  && feed_group == next_group
                  && (feed_delivered > needed || (feed_delivered == needed && feed_deliver));
  end

  always_comb begin
    ready_next = 1'b0;
    start_next = 1'b0;
    if (!slot_busy[upcoming_slot]) begin
      ready_next = start_ready;
      start_next = 1'b1;
    end else if (upcoming_pass == PASS_LOAD) begin
      ready_next = load_words_ready;
    end else if (upcoming_pass != PASS_UNLOAD) begin
      ready_next = parameter_count[upcoming_slot] != '0
                   && (upcoming_entry != '0 || coefficient_full[upcoming_slot]);
    end else if (upcoming_entry == '0) begin
      ready_next = parameter_count[upcoming_slot] != '0;
      start_next = start_ready;
    end else begin
      ready_next = parameter_count[upcoming_slot] != '0
                   && (!slot_fused[upcoming_slot] || load_words_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_ready <= 1'b0;
      issue_start <= 1'b0;
    end else if (!stall) begin
      issue_ready <= !issue_cycle && ready_next;
      issue_start <= !issue_cycle && start_next;
    end
  end

  // issue

  logic [3:0] issue_pass;
  logic       issue_busy;

  assign issue_pass = slot_pass[issue_slot];
  assign issue_busy = slot_busy[issue_slot];
  assign issue_entry = issue_busy ? slot_entry[issue_slot] : 4'd0;

  // A start can still be refused here, when the enable falls or a framing
  // error arrives. A fused row 8 then goes on as a plain unload.
  assign issue_starts = issue_start && start_allowed;
  assign issue = issue_cycle && !stall && issue_ready
                 && (issue_busy || issue_starts);

  always_comb begin
    if (!issue_busy || issue_pass == PASS_LOAD)
      issue_operation = OPERATION_LOAD;
    else if (issue_pass != PASS_UNLOAD)
      issue_operation = OPERATION_ROTATE;
    else if (issue_entry == '0)
      issue_operation = issue_starts ? OPERATION_UNLOAD_LOAD : OPERATION_UNLOAD;
    else
      issue_operation = slot_fused[issue_slot] ? OPERATION_UNLOAD_LOAD : OPERATION_UNLOAD;
  end

  assign issue_loads = issue && (issue_operation == OPERATION_LOAD
                                 || issue_operation == OPERATION_UNLOAD_LOAD);
  assign issue_rotates = issue && issue_operation != OPERATION_LOAD;
  assign issue_takes_coefficient = issue && issue_entry == '0
                                   && issue_operation != OPERATION_UNLOAD;

  // slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_busy[slot] <= 1'b0;
        slot_pass[slot] <= PASS_LOAD;
        slot_entry[slot] <= '0;
        slot_fused[slot] <= 1'b0;
      end
      next_group <= '0;
    end else if (issue) begin
      if (issue_starts)
        next_group <= next_group + 1'b1;

      if (!issue_busy) begin
        slot_busy[issue_slot] <= 1'b1;
        slot_pass[issue_slot] <= PASS_LOAD;
        slot_entry[issue_slot] <= 4'd1;
      end else begin
        slot_entry[issue_slot] <= issue_entry + 1'b1;
        if (issue_pass == PASS_UNLOAD && issue_entry == '0)
          slot_fused[issue_slot] <= issue_starts;
        if (issue_entry == 4'd15) begin
          if (issue_pass != PASS_UNLOAD)
            slot_pass[issue_slot] <= issue_pass + 1'b1;
          else if (slot_fused[issue_slot])
            slot_pass[issue_slot] <= 4'd1;
          else
            slot_busy[issue_slot] <= 1'b0;
        end
      end
    end
  end

  // command and rotation broadcast
  always_ff @(posedge clk) begin
    if (rst)
      command_valid <= 1'b0;
    else if (!stall)
      command_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      command_operation <= issue_operation;
      command_slot <= issue_slot;
      command_entry <= issue_entry;
    end
    if (issue_rotates)
      {rotation_cosine, rotation_sine_real, rotation_sine_imag} <= parameter_head[issue_slot];
  end

  // rotation parameters, one store a slot

  // A slot that issues without pause has six of its operations between issue
  // and parameter write, so at most ten of its 16 parameters wait here. The
  // depth of 12 leaves two entries to spare, and no_overflow guards it.
  localparam int PARAMETER_DEPTH = 12;

  for (genvar slot = 0; slot < 2; slot++) begin : g_parameters
    assign parameter_pop[slot] = issue_rotates && issue_slot == slot;

    register_fifo #(
      .WIDTH(54),
      .DEPTH(PARAMETER_DEPTH)
    ) u_parameter_fifo (
      .clk      (clk),
      .rst      (rst),
      .push     (parameter_valid && !stall && parameter_slot == slot),
      .push_data({parameter_cosine, parameter_sine_real, parameter_sine_imag}),
      .pop      (parameter_pop[slot]),
      .head     (parameter_head[slot]),
      .count    (parameter_count[slot])
    );
  end

  // coefficient rows
  // Each slot walks its own groups (slot, slot + 2, ...) eight rows at a time.
  // A row is fetched only once the tiles' pending coefficient of that slot has
  // been taken by an entry-0 operation.

  for (genvar slot = 0; slot < 2; slot++) begin : g_fetch_want
    assign fetch_want[slot] = !coefficient_full[slot]
                              && group_complete(row_complete_groups, coefficient_group[slot]);
  end

  assign fetch_choose = fetch_want[!fetch_last_slot] ? !fetch_last_slot : fetch_last_slot;

  assign row_read_request = fetch_busy && fetch_requested != 3'd4;
  assign row_read_address = {coefficient_group[fetch_slot][3:0],
                             coefficient_row[fetch_slot],
                             fetch_requested[1:0]};
  assign fetch_pop = fetch_busy && row_read_valid && !stall;
  assign row_read_pop = fetch_pop;
  assign row_release = fetch_pop && fetch_delivered == 3'd3 && coefficient_row[fetch_slot] == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_busy <= 1'b0;
      fetch_slot <= 1'b0;
      fetch_last_slot <= 1'b1;
      fetch_requested <= '0;
      fetch_delivered <= '0;
      for (int slot = 0; slot < 2; slot++) begin
        coefficient_group[slot] <= 5'(slot);
        coefficient_row[slot] <= '0;
        coefficient_full[slot] <= 1'b0;
      end
    end else begin
      if (!fetch_busy) begin
        if (fetch_want[fetch_choose]) begin
          fetch_busy <= 1'b1;
          fetch_slot <= fetch_choose;
          fetch_last_slot <= fetch_choose;
          fetch_requested <= '0;
          fetch_delivered <= '0;
        end
      end else begin
        if (row_read_request && row_read_ready && !stall)
          fetch_requested <= fetch_requested + 1'b1;
        if (fetch_pop) begin
          fetch_delivered <= fetch_delivered + 1'b1;
          if (fetch_delivered == 3'd3) begin
            fetch_busy <= 1'b0;
            coefficient_full[fetch_slot] <= 1'b1;
            coefficient_row[fetch_slot] <= coefficient_row[fetch_slot] + 1'b1;
            if (coefficient_row[fetch_slot] == 3'd7)
              coefficient_group[fetch_slot] <= coefficient_group[fetch_slot] + 5'd2;
          end
        end
      end
      if (issue_takes_coefficient)
        coefficient_full[issue_slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      coefficient_valid <= 1'b0;
    else if (!stall)
      coefficient_valid <= fetch_pop;
  end

  always_ff @(posedge clk) begin
    if (fetch_pop) begin
      coefficient_slot <= fetch_slot;
      coefficient_quad <= fetch_delivered[1:0];
      coefficient_data <= row_read_data;
    end
  end

  // load words
  // One group is loaded at a time, in group order. The four words of entry j
  // may go out from the cycle in which the operation for entry j-1 issues,
  // since the tile uses its staging entry before the word overwrites it.

  assign feed_entry = feed_delivered[5:2];
  assign feed_quad = feed_delivered[1:0];
  assign feed_allowed = feed_state == FEED_ARMED
                        && !feed_delivered[6]
                        && ({1'b0, feed_entry} <= feed_issued
                            || ({1'b0, feed_entry} == feed_issued + 1'b1 && issue_loads));
  assign feed_available = feed_from_seed || factor_read_valid;
  assign feed_deliver = feed_allowed && feed_available && !stall;
  assign factor_read_pop = feed_deliver && !feed_from_seed;

  // A first node's factor is the seed on the diagonal, so entry j's words are
  // zero except lane j mod 4 of word j div 4.
  always_comb begin
    feed_word = '0;
    for (int lane = 0; lane < 4; lane++)
      if (feed_quad == feed_entry[3:2] && feed_entry[1:0] == 2'(lane))
        feed_word[32*lane +: 16] = feed_seed;
  end

  // No word has gone out, so no load can issue in this cycle either.
  assign feed_source_changed = feed_state == FEED_ARMED && feed_delivered == '0 && !feed_deliver
                               && feed_from_seed != config_first_node && !stall;

  assign variance_group = feed_group[3:0];
  assign seed_request_noise_variance = variance;
  assign seed_request_valid = feed_state == FEED_IDLE
                              && config_first_node
                              && group_complete(row_complete_groups, feed_group)
                              && !stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_state <= FEED_IDLE;
      feed_group <= '0;
      feed_from_seed <= 1'b0;
      feed_delivered <= '0;
      feed_issued <= '0;
    end else begin
      case (feed_state)
        FEED_IDLE: begin
          if (group_complete(row_complete_groups, feed_group) && !stall) begin
            feed_from_seed <= config_first_node;
            feed_state <= config_first_node ? FEED_SEED : FEED_ARMED;
          end
        end
        FEED_SEED: begin
          if (seed_valid && !stall)
            feed_state <= FEED_ARMED;
        end
        default: begin
          // Until its first load word goes out, a group follows the core's
          // first_node: when that changes, the group goes back to be armed
          // again from the other source.
          if (feed_source_changed)
            feed_state <= FEED_IDLE;
          if (feed_deliver)
            feed_delivered <= feed_delivered + 1'b1;
          if (issue_loads) begin
            feed_issued <= feed_issued + 1'b1;
            if (feed_issued == 5'd15) begin
              feed_state <= FEED_IDLE;
              feed_group <= feed_group + 1'b1;
              feed_delivered <= '0;
              feed_issued <= '0;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (feed_state == FEED_SEED && seed_valid && !stall)
      feed_seed <= seed_value;
  end

  always_ff @(posedge clk) begin
    if (rst)
      load_valid <= 1'b0;
    else if (!stall)
      load_valid <= feed_deliver;
  end

  always_ff @(posedge clk) begin
    if (feed_deliver) begin
      load_slot <= feed_group[0];
      load_quad <= feed_quad;
      load_data <= feed_from_seed ? feed_word : factor_read_data;
    end
  end

  // stall
  // The stall register takes effect one cycle after it is set, and the word at
  // the gather's output may move in that cycle. So we stall as soon as the
  // chain-out FIFO has no more free entries than that word.

  always_ff @(posedge clk) begin
    if (rst)
      stall <= 1'b0;
    else
      stall <= free_count <= {4'd0, push_pending};
  end

  // checks

  logic [1:0][3:0] parameter_expected;

  always_ff @(posedge clk) begin
    if (rst) begin
      parameter_expected[0] <= '0;
      parameter_expected[1] <= '0;
    end else if (parameter_valid && !stall) begin
      parameter_expected[parameter_slot] <= parameter_expected[parameter_slot] + 1'b1;
    end
  end

  // Checks start after the first reset, so that a random power-up state
  // is never judged. The register has no load in the netlist.
  logic checks_armed = 1'b0;
  always @(posedge clk)
    if (rst === 1'b1)
      checks_armed <= 1'b1;

  parameters_in_order: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
    stall || !parameter_valid || parameter_entry == parameter_expected[parameter_slot]);
  parameters_present: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
    !issue_rotates || parameter_count[issue_slot] != '0);
  load_in_group: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
    !issue_loads || (feed_state == FEED_ARMED && feed_issued == {1'b0, issue_entry}
                     && feed_group[0] == issue_slot));

endmodule

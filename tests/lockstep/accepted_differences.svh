// Decisions in which the node differs from the base on purpose
//
// Included inside a lockstep bench that has the nodes dut and base on clk and
// pclk. Each rule below is the interface's, applied to the base's own state
// just before a clock edge. Where the base decides otherwise, we write the
// node's decision into the base 1 ps after that edge, so that every port must
// still agree in every cycle. Nothing else of the base is touched. The clocks
// of the benches keep every edge of the other clock at least 5 ps from these
// writes.

longint groups_rearmed = 0;
longint credit_loads = 0;

// Sequencer: a group armed for one source, with no load word out, follows a
// change of the core's first_node
always @(posedge clk) begin
  if (base.u_sequencer.feed_state === 2'd2
      && base.u_sequencer.feed_delivered === '0
      && base.u_sequencer.feed_deliver === 1'b0
      && base.u_sequencer.stall === 1'b0
      && base.u_sequencer.feed_from_seed !== base.u_sequencer.config_first_node) begin
    #0.001;
    force base.u_sequencer.feed_state = base.u_sequencer.feed_state.first();
    release base.u_sequencer.feed_state;
    groups_rearmed++;
  end
end

// Chain output: the first snapshot after a core reset loads the credit
// count, as in the base, and so does each later one before the first word
// sent after that reset whose CHAIN_CREDITS was written since the last APB
// reset. We follow that bit through the base's own registers and transfer.
bit base_word_sent = 1'b0;
bit base_credits_written = 1'b0;
bit base_snapshot_written = 1'b0;
bit base_core_written = 1'b0;
longint credit_snapshots_kept = 0;

always @(posedge pclk) begin
  if (base.u_apb_registers.start_transfer === 1'b1) base_snapshot_written <= base_credits_written;
  if (base.u_apb_registers.apb_active !== 1'b1) base_credits_written <= 1'b0;
  else if (base.u_apb_registers.register_write === 1'b1 && base.u_apb_registers.offset === 2'd2
           && base.u_apb_registers.apb_pstrb[0] === 1'b1)
    base_credits_written <= 1'b1;
end

always @(posedge clk) begin
  if (base.u_apb_registers.rst !== 1'b0) base_core_written <= 1'b0;
  else if (base.u_apb_registers.take_snapshot === 1'b1) base_core_written <= base_snapshot_written;
end

always @(posedge clk) begin
  bit later;
  bit reload;
  logic [5:0] limit;
  later = base.u_chain_transmitter.rst === 1'b0
          && base.u_apb_registers.config_load === 1'b1
          && base.u_apb_registers.config_valid === 1'b1
          && !base_word_sent
          && base.u_chain_transmitter.send === 1'b0;
  reload = later && base_core_written;
  if (later && !base_core_written) credit_snapshots_kept++;
  limit = base.u_chain_transmitter.credit_limit;
  if (base.u_chain_transmitter.rst !== 1'b0) base_word_sent = 1'b0;
  else if (base.u_chain_transmitter.send === 1'b1) base_word_sent = 1'b1;
  if (reload) begin
    #0.001;
    force base.u_chain_transmitter.credits = limit;
    release base.u_chain_transmitter.credits;
    credit_loads++;
  end
end

function automatic string accepted_counts();
  return $sformatf("%0d groups re-armed, %0d credit loads after the first, %0d later snapshots kept from the count",
                   groups_rearmed, credit_loads, credit_snapshots_kept);
endfunction

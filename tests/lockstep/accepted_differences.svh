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

// Chain output: every snapshot before the first word sent after a core reset
// loads the credit count. The base loads the first one itself.
bit base_word_sent = 1'b0;

always @(posedge clk) begin
  bit reload;
  logic [5:0] limit;
  reload = base.u_chain_transmitter.rst === 1'b0
           && base.u_apb_registers.config_load === 1'b1
           && base.u_apb_registers.config_valid === 1'b1
           && !base_word_sent
           && base.u_chain_transmitter.send === 1'b0;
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
  return $sformatf("%0d groups re-armed, %0d credit loads after the first", groups_rearmed, credit_loads);
endfunction

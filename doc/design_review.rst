Design review
=============

The plan was checked against the requirements by working concrete cases
through it: bandwidth at group boundaries, start-up and drain, stalls
against SRAM reads, memory models, link resets and framing, credit counts,
the pass-through under reset, and the timing budgets across the tile
boundary. Each row below is a fault that a case showed, the fix that is now
in the specification, and the test or run that covers it. The bench runs
named are part of the bench check in the sign-off runs of both levels. Sound on the same
reading: the fold algorithm in floating point, the 512-word buffer sizes,
64 cycles a row at ``L = 4``, the tile area, pin counts on both levels, M6
track use over a tile row, and the SRAM paths with their 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With both slots on the same row, both reach row 8 together. Unload
       then needs 128 link words in 64 cycles and the loads 8 words every
       4 cycles, so groups complete about 574 cycles apart, over the
       512-cycle limit.
     - high
     - Slot 1 runs four rows (256 cycles) behind slot 0, so group
       boundaries alternate and each needs one load word and one link
       word a cycle. Buffer words interleave across the two macros by
       address parity.
     - Bench run ``workload``: ``FIGURE cycles_per_group``, link busy back
       to back
   * - DR-2
     - A load fused into the unload of the group two behind it leaves
       groups 0 and 1 with nothing to load them, and at the end of a burst
       the last groups never leave. A finite burst hangs.
     - high
     - Separate load pass, fused into row 8 only when the next group is
       already complete in the buffers.
     - Bench run ``drain``: one group, then a burst of five that ends,
       checked to the last word under a watchdog
   * - DR-3
     - SRAM read data lives one cycle. A stall in the cycle of a load read
       drops the word or captures X, which spreads through ``x_k`` to the
       group.
     - high
     - Read data goes to an always-clocked capture register and a read
       FIFO outside the stall; ``ce_in`` is low while stalled.
     - Bench run ``stalls``: random stalls from withheld credits during
       loads and coefficient reads, bit-exact
   * - DR-4
     - The kit's SRAM model ORs each write into the old word and starts
       at X, so reused addresses return the OR of two groups.
     - high
     - The project's own overwrite model of ``fakeram_256x128``, named as
       the macro's model.
     - Bench run ``workload`` over 40 groups, so every buffer address is
       rewritten, bit-exact
   * - DR-5
     - A reset at one end of a link loses or duplicates credits, and a
       reset in mid-group shifts every later group, since nothing marks a
       group's first word.
     - high
     - ``rst_n`` is chain-wide; ``first`` marks word 0; a misframed word
       is detected; no credits during reset.
     - Bench runs ``core_reset`` and ``framing``
   * - DR-6
     - The last node feeds the consumer, not a node. With a consumer FIFO
       of 8 and a fixed count of 16 credits, words are dropped.
     - medium
     - Initial credits come from ``CHAIN_CREDITS``, reset to the node's
       own FIFO depth of 16.
     - Bench run ``credits``: five credits against a five-entry downstream
   * - DR-7
     - A synchronous reset on the pass-through stages cuts the neighbour's
       sample stream at every core reset.
     - medium
     - The pass-through stages have no reset and no stall.
     - Pass-through checker in every bench run, through both resets and
       stalls
   * - DR-8
     - The tile boundary budgets (0.95 ns each) left no room for 100 ps of
       skew or the clock gate's early clock; about 840 ps remained.
     - high
     - Stall 0.55 + 0.25 ns to the clock gate's clock pin, broadcasts
       0.65 + 0.20 ns, gather 0.70 + 0.15 ns; clock gates drive their
       registers unbuffered.
     - Flat timing of the final node with its final tiles
       (``make flat-timing``, release 1.1 run): setup at SS through the
       tiles' stall pins +188.2 ps, broadcast pins +134.6 ps and term pins
       +471.7 ps; hold at FF +135.2, +45.7 and +17.2 ps. The tile's
       sign-off run holds the budgets at its ports (setup +6.5 ps at SS)
   * - R2-1
     - A stall during a streaming SRAM read: A is in the capture register,
       B on the macro output, and the stall rises. The capture register
       takes B and A is lost.
     - high
     - The read FIFO after the capture register is deep enough for every
       read in flight, written whatever the stall and popped only when the
       pipeline advances.
     - Bench runs ``stalls`` (seeds 1 and 5): withheld credits stall the
       node in every phase of load and coefficient streams, bit-exact
   * - R2-2
     - Recovery from a framing error by dropping words up to the next
       ``first`` loses one factor group, so every later factor is folded
       with the wrong channel rows, here and downstream.
     - high
     - A framing error halts the node: flag set, every later chain-in word
       discarded with its credit returned, no further group started. Only
       the chain-wide core reset resumes.
     - Bench run ``framing``
   * - R2-3
     - Seeds made ahead of time from an old noise variance are folded into
       groups whose rows come after a new value was written, and two
       correct designs could disagree.
     - medium
     - A group takes the noise variance current when its first row word is
       taken; the seed is formed at load time. A write is in force 12
       ``pclk`` cycles after its access phase.
     - Bench run ``seeding``

Release 1.2 change
------------------

Release 1.2 adds ``GROUP_COUNT`` as a functional ECO of release 1.1's
routed node. The change was reviewed on the same terms, and each finding
below has its test or run. ECO-4 is a finding on release 1.1 that the
review of the change brought up.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - The first proposal was a sticky bit for chain-out entries at 0x7FFF
       or 0x8000. It could never be set within the interface's contract:
       every entry of F is at most the seed, and the seed at the smallest
       accepted ``NOISE_VARIANCE`` (64) leaves the node as 0x7FFB.
     - medium
     - A count of the groups sent replaces it, which shows progress and
       that the node is alive.
     - The patched node bench reads ``GROUP_COUNT`` at the end of every
       run that sends groups, and in mid-traffic
   * - ECO-2
     - A core reset clears the count in one step, which can change many
       Gray bits at once, so a ``pclk`` sample taken then could be a value
       that the count never held.
     - medium
     - The ``pclk`` side takes a value only when two samples in a row
       agree, and holds the last one otherwise.
     - Unit bench of the counter and its crossing, with skew on the Gray
       bus; bench run ``core_reset``
   * - ECO-3
     - ``apb_prdata`` and ``apb_pslverr`` are combinational from their
       ports, so no register's fan-in shows the new read path, and a patch
       built from register cones alone would leave the old read logic in
       place.
     - high
     - The patch is derived from every register's next state, every
       output port and every macro input of the two netlists. 17 output
       ports changed and no register did.
     - ``make eco-patch`` (``patch_report.txt``); sign-off ``equiv`` and
       ``rtl`` of the ECO'd node against the patched RTL; ``make
       eco-equiv``
   * - ECO-4
     - The tile's hold on its broadcasts and stall counts on the top
       delivering them at least 40 ps after the clock at the tile's
       capturing registers, and nothing measured it.
     - medium
     - The flat timing run measures the earliest arrival at every
       broadcast and stall pin of every tile against the clock at the
       register behind it, at FF and SS in both modes, for both nodes,
       and fails under 40 ps.
     - ``make flat-timing`` and ``make flat-timing-eco``;
       ``check-flat-timing-bad`` fails as it must
   * - ECO-5
     - The new registers lengthen two scan chains (chain 16 on ``pclk``
       had 60 flops), and with QN-only scan flops a chain's output may
       change polarity.
     - medium
     - The new lengths and polarities are given in the integration notes
       as a release 1.2 change.
     - Scan shift check on every chain of the ECO'd node

Release 1.3 change
------------------

Release 1.3 folds ``GROUP_COUNT`` into the base RTL and adds spare cell
groups to both levels for later metal-only ECOs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - No equivalence run has decided the node against its RTL. In release
       1.2 the checker gave no answer within 30 minutes in three settings,
       so nothing formal ties the routed node to its RTL.
     - medium
     - The routed node is proved against its own synthesized netlist, in
       mode settled with both clocks. The proof against the RTL stays
       open.
     - ``make node-equiv``; sign-off's ``equiv`` and ``rtl`` checks of the
       node, which run as always
   * - SP-2
     - Spares only in the west and east strips would leave about 400 of
       the pass-through's port buffers, in the strips north and south of
       the array, 160 um from any spare. CI never places the top, so it
       cannot see the top's spares.
     - medium
     - The top's groups stand on grids at most 30 um apart in all four
       strips: the west logic column, the east strip and the strips north
       and south of the array. Every top cell outside the channels lies
       within 30 um of a group. The README says that CI checks only the
       tile's spares.
     - ``make check-spares`` on both final layouts in ``make signoff``;
       ``check-tile-spares-placed`` in CI; ``check-spares-bad``
   * - SP-3
     - The release run's record check would compare the new base with
       release 1.1's recorded node figures and fail.
     - low
     - Release 1.2's ``iqr_node_eco`` rows left the table of recorded
       figures, and both levels were recorded on the working tree's
       final layouts before the release run.
     - The release run's ``record`` check at both levels
   * - SP-4
     - Spares that are only legalized move in every later detailed
       placement, so the final layout that a metal-only ECO freezes would
       not hold the plan.
     - high
     - The spares are created after global placement at the plan's
       places, on free sites, and fixed at once. Every later stage leaves
       them where they are, and the checks read the final layouts.
     - ``make check-spares`` on both final layouts; ``check-spares-bad``
       fails on a spare that is only placed
   * - SP-5
     - With the spares the stall and broadcasts reached tile 4 1 ps
       under the tile's 40 ps minimum input delay at FF (flat timing,
       +39.5 ps). The node's view of the tile holds only the tile's
       library hold, which was met by 50 ps on that pin.
     - medium
     - The node's ECO stage estimates every stall and broadcast pin's
       margin from the driver's arrival, the tile's clk pin and the
       tile's own clock behind the pin, and gives the pins short of 47 ps
       a minimum delay that hold repair meets.
     - ``make flat-timing`` fails under 40 ps;
       ``check-flat-timing-bad``
   * - ME-1
     - ``apb_pprot[0]``'s pin lies on M6 over the north SRAM pair, which
       blocks M1 to M4 below it. A release 1.4 plan that froze M6 whole
       could not wire the newly read input to anything.
     - high
     - The ECO routes its nets on M2 to M5 only. The router reaches the
       pin through a via under it and runs M5 south past the SRAM's edge
       and M4 through the gap between the SRAMs. Its only M6 shapes are
       the via's landing and a 92 nm stub on the pin, so ``[frozen]``
       keeps M6 to M9 with ``apb_pprot[0]`` as the one exception.
     - ``frozen`` of ``iqr_node_metal_eco``. ``make eco-stages`` left main
       with release 1.4's configuration; ``eco-scripts-bad`` shows the
       layer count failing on a via that it cannot read
   * - ME-2
     - A patch taken as whole cones, as in release 1.2, needs the
       ``GROUP_COUNT`` parity tree again for ``apb_prdata[2]``, far more
       XOR and XNOR gates than the groups beside the APB registers hold.
     - high
     - The patch is a rectification at existing nets: the old
       ``apb_pslverr`` and ``apb_prdata[2]`` terms, the buffered
       ``apb_pwrite`` (which every write enable and the snapshot's write
       term contain), ``apb_psel`` and ``apb_penable``, the synchronized
       APB reset and the address decode. 14 cells, tabulated against the
       36 of groups 6, 10 and 12 before mapping.
     - ``make eco-equiv`` (the ECO'd netlist against the patched copy's
       synthesis) and ``check-eco-points-bad`` left main with release
       1.4's configuration. ``eco-scripts-bad`` keeps the derivation's
       bad case, a base netlist with one NAND2 turned into a NOR2
   * - ME-3
     - ``apb_pprot[0]`` has no port buffer in release 1.3, because nothing
       read it, and sign-off's electrical check wants one at every port.
     - medium
     - The spare BUFx3 nearest the pin (group 12's, 44.6 um from the pin
       in x plus y, 37.0 um straight) buffers it and drives the patch.
     - ``electrical`` of ``iqr_node_metal_eco``
   * - ME-4
     - The top's spare group has no OAI21, so a mapping that asks for one
       finds none.
     - low
     - An OAI21 is mapped onto an OAI22 whose B2 stays on the group's low
       tie.
     - ``make eco-check-spares`` left main with release 1.4's
       configuration. ``eco-scripts-bad`` fails an unused inverter's
       input taken off its tie
   * - ME-5
     - A first wording both refused an unprivileged write and gave it
       release 1.3's response.
     - medium
     - Every refused write, unprivileged or not, completes with
       ``apb_pslverr``, changes no register and sends no snapshot.
     - Node bench run ``privilege``
   * - ME-6
     - Flat setup fell from +12.0 to +5.1 ps at SS in release 1.3 while
       each level's own slack rose, and the path was never read.
     - low
     - The path lies inside every tile (a 14-stage carry chain from
       ``u_s3`` into ``u_s4``). Flat timing and the tile read it on the
       router's parasitics, 7.4 ps worse than the tile's sign-off
       extraction. A metal-only change of the node cannot move it.
     - ``make eco-flat-timing``, which left main with release 1.4's
       configuration; ``runs/metal_eco.rst``
   * - ME-7
     - The spare check treats every spare as unused, so it would fail the
       ECO'd layout or have to be switched off.
     - medium
     - ``check_spares.py --assignment`` reads the ECO's assignment: the
       spares in use are exactly those listed and wired as listed, and
       every other spare is still tied and unchanged.
     - ``make eco-check-spares`` and ``eco-check-spares-bad`` left main
       with release 1.4's configuration. ``eco-scripts-bad`` keeps both
       bad cases (a pin on another net, an unlisted spare input off its
       tie)
   * - LS-1
     - A first node idles for good with rows buffered. Its core takes
       ``CONTROL``'s reset value (``first_node`` clear) in two legal orders:
       ``rst_n`` rising before ``presetn`` after both resets, and a rewrite
       that starts with ``NOISE_VARIANCE`` after an APB reset alone. A
       group that completes in that window is bound to the chain input
       (``feed_from_seed`` clear). Once ``first_node`` is set again the
       chain input is discarded, so the group never gets its factor, and
       only a core reset leaves the state.
     - high
     - The sequencer chooses a group's source again whenever the core's
       ``first_node`` changes before the group's first load word has gone
       out (:doc:`interface`, Configuration transfer). The group is then
       seeded from the noise variance held when its first row word was
       taken, and started once ``enable`` is set.
     - ``make lockstep-first_node``: both orders send their group, with
       the decision written into the base node. Row CR-1
   * - CR-1
     - Configuration after a core reset, with either reset at any time
       the interface allows. (A) ``presetn`` falls 0.04 to 0.9 ``pclk``
       cycles after ``rst_n`` rises, and software then writes ``CONTROL``
       and ``NOISE_VARIANCE``; (B) ``rst_n`` rises while ``presetn`` is
       low; (C) an APB reset alone, rewritten from ``NOISE_VARIANCE``
       while a group arrives. In each the core takes ``CONTROL``'s reset
       value and a first node idles (LS-1). In (A) with ``CHAIN_CREDITS``
       at 2, the count was loaded from the first snapshot only, which
       carries the reset value 16, so the last node sent 16 words to a
       receiver of two entries. (D) Loading the count from every snapshot
       before the first chain-out word mended (A) but let an APB reset
       alone shortly before that word do the same: the rewrite's first
       snapshot carries the reset value 16 until ``CHAIN_CREDITS`` is
       written again.
     - high
     - LS-1's fix for the idle. The chain-out credit count is loaded from
       the first snapshot after a core reset and, until the first
       chain-out word, from each snapshot that carries a
       ``CHAIN_CREDITS`` written since the last APB reset (a bit of the
       snapshot). No credit is spent or returned before that word. The
       APB side still sends its registers, reset values included, after
       every core reset, because ``channel_row_ready`` must rise within 12
       ``pclk`` cycles of ``rst_n`` without a write.
     - Extra bench ``config_reset_tb`` of the node's sign-off: runs
       ``case_a``, ``case_b``, ``case_c`` and ``credits`` fail on release
       2.0's RTL, ``credits_apb_reset`` (D) on release 2.1's (33 of 70
       iterations). The node lockstep run (80 later credit loads written
       into the base, 7 later snapshots kept from the count) and the
       first-node run's APB reset before the first word; ``make
       lockstep-bad`` plants release 2.1's rule
   * - R1
     - Release 1.4's bench dropped the second ``stalls`` seed for the
       privilege run, because a bench holds twelve runs.
     - low
     - The seed runs again as an extra bench of the node's sign-off with
       the same files (``+test=stalls +seed=5``), beside the twelve runs
       of the bench.
     - Node sign-off ``bench``: 16 runs pass, the extra one among them
   * - R2
     - Flat timing read the router's extraction of the tile, the tile's
       sign-off its own; release 1.3's worst flat path read 7.4 ps worse
       in flat timing.
     - medium
     - Flat timing reads the parasitics that each level's sign-off run
       extracted, one file a corner, so both judge the same wires.
     - ``make flat-timing`` in ``make signoff``, after both sign-off runs
   * - R3
     - Release 1.4's ECO'd database lost ``dont_touch`` on its spares when
       it was read back from its DEF.
     - medium
     - A check reads each level's final database. It found the node's 54
       spare clock buffers without ``dont_touch`` (they are added with the
       tree), which now take it when they are sized.
     - ``make check-spares-dont-touch`` (330 of 330 tile spares, 866 of
       866 top spares) and ``check-spares-dont-touch-bad`` (one spare
       cleared in a copy fails)
   * - SG-1
     - The tile's port budgets are absolute (0.80, 0.75 and 0.85 ns) and
       closed at 1.0 GHz with about 5 ps to spare. Kept, they miss by 64
       to 86 ps at 0.909 ns, and every input is captured at its pin.
     - high
     - The tile keeps its shares (0.20, 0.25 and 0.15 ns) and the top
       gives up the 91 ps: 0.709, 0.659 and 0.759 ns at the tile,
       ``TILE_STALL_BUDGET`` 459 ps and ``TILE_INPUT_BUDGET`` 559 ps at the
       node (:doc:`specification`, Port budgets at the tile boundary).
     - Tile sign-off ``sdc`` and ``slack`` with these budgets; flat timing
       of the DR-8 paths
   * - SG-2
     - Slack after repair hides the RTL's gap, since repair closes to its
       own margin.
     - medium
     - Placement writes every endpoint's slack before ``repair_timing``;
       the gate was -45 ps before repair and 0 ps after the tree. The tile
       met the first (-14.4 ps); the node did not (broadcasts -269.8 ps,
       rotation unit -197.4 ps) and met the second (0.0 ps, worst
       endpoint +12.9 ps).
     - ``runs/speed_grade.rst``; ``make gap-tables``
   * - SG-3
     - The tile's outline followed its synthesized area at 58%, so a
       larger netlist would move the outline.
     - high
     - Both floorplans take die and core as fixed coordinates
       (``DIE_AREA``, ``CORE_AREA``); the node stops if its views no longer
       give that core. The tile's start utilization is checked against 58%
       +- 1 on the fixed core.
     - ``make check-floorplan`` (58.7%) and ``check-node-floorplan``;
       ``make compare-lef`` (0 differences) and ``compare-lef-bad``
   * - SG-4
     - Power goals carried over from release 1.1 left the grade 1.3%.
     - medium
     - From release 1.3's measured energy a group plus 4%: 232 mW for the
       node and 11.0 mW for the tile.
     - Sign-off ``goals`` (tile 10.821 mW)
   * - SG-5
     - Random node groups reach a rounding tie of the rsqrt about once in
       131,072 operands, so a broken tie would pass the node lockstep.
     - high
     - The rsqrt runs in lockstep over every mantissa, and every rounding
       of the rotation unit and the tile gets directed ties and
       saturation.
     - ``make lockstep`` and ``lockstep-bad`` (both tie plants caught)
   * - SG-6
     - The tile's area goal was stated against the die, not the core.
     - low
     - 3,700 um2, 75.5% of the 4,897.8 um2 core.
     - Tile sign-off ``goals`` (3,487.9 um2)
   * - SG-7
     - Added registers change the scan chains' lengths.
     - medium
     - :doc:`integration` (Release 2.0) gives the new lengths and
       polarities.
     - ``make netlist-checks`` (17 chains shifted)
   * - SG-8
     - A missed period cannot be released as pending.
     - medium
     - Both levels close at 0.909 ns; nothing is pending.
     - Release sign-off runs of both levels
   * - SG-9
     - The node's own drop estimate gave each tile 8 mW.
     - low
     - Each tile draws the power that the tile's sign-off measured; the
       SRAMs' 3 mW is labelled as the specification's assumption.
     - ``make node-ir``

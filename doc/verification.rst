Verification
============

The node is checked against a bit-exact Python model. The model states
every rounding and saturation of :doc:`specification`, writes the test
vectors, and is itself compared with the exact MMSE factor. The
self-checking testbench was written from :doc:`interface` and the
specification, apart from the RTL, and it reads the model's vectors rather
than computing results of its own.

Reference model
---------------

``python3 -m pytest -q model`` runs 40 tests in about 6 s: rounding ties,
saturation, word packing, the reciprocal square root against double
precision over its whole input range (worst relative error 3.39e-5), the
seed over and beyond the accepted noise-variance range, and an eight-node
chain compared with ``(sigma^2 I + H^H H)^-1``. The chain's relative
Frobenius error was 0.71% to 0.98% for ``sigma^2`` of 2^-10, 2^-5 and 1,
against the specification's 2%. One test regenerates the vectors and
compares them with the committed ones. Each test was seen to fail on a
deliberately broken copy of the model or of a vector file.

Vectors
-------

.. list-table::
   :header-rows: 1

   * - Set
     - Content
   * - ``tests/cases/workload``
     - 40 groups in chain mode; input factors are the output of 1 to 7
       upstream nodes
   * - ``tests/cases/first_node``
     - 8 groups of rows, with the expected output for noise variances 64,
       1000 and 65536
   * - ``tests/cases/extreme``
     - 8 groups of full-scale rows and factors; every saturation that can
       clip does (rotation, gather, link), and the ``g^2`` and cosine clamps
       act
   * - ``tests/cases/tile``
     - operation streams for the tile bench, with the expected outputs of
       every cycle

Three saturations cannot clip for any input, because their operands are
bounded below the limit: the tile term (at most 2^21 against 2^23), the
sine (``|b| / g`` below 1) and, outside a first node, the seed.

Node bench
----------

``tb/iqr_node_tb.sv`` has twelve runs, selected by ``+test=``. The
pass-through, the reset-time protocol, chain-out credits and
``apb_pslverr`` are checked in every run. Together the runs take 17 s in
the simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - 40 groups bit-exact; ``FIGURE cycles_per_group 256`` over groups 10
       to 30; the activity for power
   * - ``seeding``
     - first node at noise variance 65536, 64 and 1000, and the rule of
       which group takes a new value
   * - ``stalls`` (two seeds)
     - withheld credits and bursty inputs on chain and first-node traffic,
       stalls in every phase of SRAM read streams
   * - ``drain``
     - one group, then a burst of five; the node drains
   * - ``core_reset``
     - core reset in mid-traffic with the link partners reset too
   * - ``apb_reset``
     - APB reset in mid-traffic; traffic unaffected, reset values read back,
       the first access after the reset waits
   * - ``both_resets``
     - both resets from a random traffic state
   * - ``reset_sweep``
     - minimum-length resets, alone and together, at every offset of a
       configuration transfer, and an access in the first cycle after each
   * - ``framing``
     - a misframed chain word halts the node; credits still return; a core
       reset recovers
   * - ``credits``
     - 5, 0 and 40 programmed credits against a downstream of that depth
   * - ``extreme``
     - saturating vectors and noise variances at and beyond both ends

Group count checks
~~~~~~~~~~~~~~~~~~

Every run of the node bench checks ``GROUP_COUNT``. A reference in
``tb/group_count_check.sv`` counts every 64th ``chain_out_valid`` word
since the last core reset, from the ports alone, and judges each read
against the counts held in the 6 ``pclk`` cycles before the read ended
(Interface of the SHIBATA-IQR node, Group count).

* Every run reads ``GROUP_COUNT`` at its end and requires the number of
  groups that the chain sink received since the last core reset.
* ``workload``, ``core_reset`` and ``stalls`` read it at random times in
  traffic: never more than the groups sent, never fewer than those sent
  6 ``pclk`` cycles earlier, never backwards between core resets.
* ``core_reset`` reads in the first ``pclk`` cycle after each reset ends:
  0 after a reset longer than 6 ``pclk`` cycles, 0 or the old count after
  the short ones. ``apb_reset`` starts a read during the APB reset and
  requires the count when it completes.
* Every run writes 0x010 (``apb_pslverr``, nothing changes) and reads and
  writes 0x014, 0x018, 0x01C, 0x020 and 0xFFC (``apb_pslverr``, data 0).

The unit bench ``tb/group_count_tb.sv`` is an extra bench of the node's
sign-off, with four runs. It joins ``group_counter`` to ``apb_registers``
with clock periods drawn at random (``clk`` 0.7 to 2 ns, ``pclk`` 4 to 20 ns)
and a fixed random delay of up to 1 ns on each Gray bit between them, and
times core resets so that ``pclk`` edges fall while the cleared bits are
still arriving. It checks every read against the general latency bound,
one-bit Gray steps except at a core reset, and, in the ``+wrap`` run, the
wrap at 65,536 groups. A run fails if no sample ever caught a half-arrived
Gray value, so the skew is known to be exercised. Only this bench sees the
crossing's faults: with the Gray code replaced by the binary count, or the
two-sample filter removed, every node run still passes and the unit bench
fails.

Sign-off's bench check runs the node bench only. Coverage and mutants run
the unit bench as well, and all four of its runs passed in both (0.4 to
0.7 s each, and 7.1 to 7.6 s for the wrap run, which sends 65,736
groups). It adds nothing to either figure, though. Coverage is 979 of 980
lines and 562 of 564 branches with or without it, because the points left
over are on the register write path of ``apb_registers`` (a ``CONTROL``
write without byte 0, and the write decode's default), and the unit bench
only reads. The mutants are drawn in a flattened copy of ``iqr_node``,
while the unit bench instantiates ``group_counter`` and ``apb_registers``
from their own unmutated sources. It runs for every mutant that gets that
far, but it can never fail on one, so it kills no mutant (see Coverage and
mutants). At a release only the node bench counts.

Each of these checks was seen to fail, in release 1.2, on a copy of the
RTL with one fault: the read path undecoded, the count off by one, four
more ``pclk`` of latency, a core reset that does not clear, an APB reset
that zeroes the read, a write to 0x010 taken, 0x014 aliased to 0x010, the
group counted at word 0, the binary count crossing, the filter removed and
a saturating count.

Release 1.4 bench
~~~~~~~~~~~~~~~~~

Release 1.4's change is folded into the RTL and the bench from release
2.0 on, so this is now the node bench itself. Every configuration write of the existing runs is privileged: the
APB requester takes a protection for each transfer, and by default a write
gets a random ``apb_pprot`` with bit 0 set. The bench's model of
``STATUS`` holds ``write_refused``, set by every refused write and cleared
by an APB reset, so every existing ``STATUS`` check now covers bit 2 too.
A refused write no longer enters the model's list of snapshots, which
makes the noise variance check stricter than in release 1.3.

The requester drives its outputs 0.2 ns after the ``pclk`` edge and takes
``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` at the falling edge
before the edge that ends the access. Driving and sampling at the edge
itself worked in the simulator but not in Verilator, which let a
back-to-back read's setup phase reach the slave at the edge that should
end the write before it, so the write was lost.

The run ``privilege`` took the place of the second ``stalls`` seed in
release 1.4, because the bench allows twelve runs. From release 2.0 that
seed runs again as an extra bench of the node's sign-off, with the same
files (``+test=stalls +seed=5``). The privilege run checks:

* reads of every register and three unmapped addresses at all eight
  protection values leave ``write_refused`` clear;
* after an APB reset, one write to each of ``CONTROL`` (0x1),
  ``NOISE_VARIANCE``, ``CHAIN_CREDITS``, ``STATUS``, ``GROUP_COUNT`` and
  0x014 at each of the eight protection values: every unprivileged write
  and every write to a read-only or unmapped address gets
  ``apb_pslverr``, a back-to-back read of ``STATUS`` in the next cycle
  returns ``write_refused`` set, and every register reads back as the
  model has it;
* an unprivileged write begun during an APB reset and one in the first
  cycle after it are both refused;
* ``write_refused`` survives a core reset and clears on the next APB
  reset;
* no refused write sends a snapshot: after an APB reset the registers
  hold their reset values while the core keeps ``enable``,
  ``first_node`` and a noise variance of 64, every refused write is
  issued, and four seeded groups must then come out bit-exact at 64.

All twelve runs pass in the simulator and in Verilator, 27 s together in
Verilator. On release 1.3's RTL the ``privilege`` run fails at its first
unprivileged write (``pslverr 0, expected 1``). In the simulator it also
failed on copies of release 1.4's RTL with a refused write that still
sends a snapshot, with ``apb_pprot[1]`` read in place of bit 0, with a
core reset that clears ``write_refused``, and with the flag set two
cycles late. A flag set one cycle late passes, since the earliest read of
``STATUS`` ends two edges after the refused write.

Configuration after resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/config_reset_tb.sv`` is a bench of its own beside the node bench and
an extra bench of the node's sign-off, with five runs. The first four run
a first node (chain input tied low, one credit back for each word unless a
run says otherwise), the fifth a first and a last node. Each run sweeps its
reset times, starts every iteration from both resets, offers rows from the
end of the core reset and checks every word of each group, a first node's
against the first-node vectors of a noise variance that :doc:`interface`
allows given the write and reset times, a last node's against the
workload vectors.
A group that has not left after 20,000 ``clk`` cycles fails the iteration.

* ``case_a``: ``CHAIN_CREDITS``, ``NOISE_VARIANCE`` and ``CONTROL`` (0x2,
  then 0x3) written while ``rst_n`` is low; ``presetn`` falls 0.04 to
  0.9 ``pclk`` cycles after ``rst_n`` rises and stays low 6 cycles; then
  ``CONTROL`` = 0x3 and ``NOISE_VARIANCE``. 10 iterations.
* ``case_b``: ``rst_n`` rises after 20 to 40 ``clk`` cycles while
  ``presetn`` is low, which rises 1 to 5 ``pclk`` cycles later; rows are
  taken from the snapshot of the reset values, no word may leave before
  the ``CONTROL`` write, and the groups must then be seeded at 65,536.
  ``STATUS`` must read ``core_ready`` 15 ``pclk`` cycles after ``presetn``
  rises. 25 iterations.
* ``case_c``: a running first node, an APB reset alone of 4 to 7
  ``pclk`` cycles, ``NOISE_VARIANCE`` first, a group 13 ``pclk`` cycles
  later and ``CONTROL`` = 0x3 0 to 300 ``clk`` cycles after its last row.
  10 iterations.
* ``credits``: as ``case_a`` with ``CHAIN_CREDITS`` = 2, written again
  after the APB reset, and a receiver of two entries that returns no
  credit for 3,000 cycles: at most two words may leave before the first
  credit, and the group must then come out whole.
* ``credits_apb_reset``: ``CHAIN_CREDITS`` = 2 written while ``rst_n`` is
  low, one group, and a receiver of two entries that returns no credit
  until 15 ``pclk`` cycles after both the rewrite and the first word; an
  APB reset alone of 5.5 ``pclk`` cycles falls 12 to 26 ``pclk`` cycles
  before the first chain-out word (placed from the mean of four
  undisturbed passes, so 10 to 28 are seen) and once 400 ``clk`` cycles
  after the first row word. The rewrite starts with ``CONTROL`` or with
  ``NOISE_VARIANCE`` and ends with ``CHAIN_CREDITS`` = 2, with 0 to 3 idle
  ``pclk`` cycles between writes drawn from the seed. A last node gets its
  factors from a 16-credit upstream model on its chain input. At most two
  words may leave before the first credit. 70 iterations, 8 of them
  undisturbed.

All five runs pass on this RTL, in the simulator (the first four for
seeds 1 to 4, ``credits_apb_reset`` for seeds 1 to 3) and in Verilator for
seed 1 (4 to 9 s each there, 22 s for ``credits_apb_reset``). On release
2.1's RTL ``credits_apb_reset`` fails in 33 of 70 iterations for seed 1,
each with 16 words sent to two entries (15 of a last node, 18 of a first
node, from 10 to 22 ``pclk`` cycles before the first word), and in 33 and
35 for seeds 2 and 3, and in Verilator in 32 of 70 for seed 1. On
release 2.0's RTL the first four
fail in sign-off's coverage check (Verilator, seed 1): ``case_a`` idles in
4 of 10 iterations, ``case_b`` in 25 of 25 and ``case_c`` in 10 of 10
after its first group, and ``credits`` sends 16 words to two entries in 5
of 10. In the simulator, seed 1, a copy of this RTL without the re-arming
fails ``case_a``, ``case_b`` and ``case_c`` and passes ``credits``, and one
whose credit count is loaded only while it is zero fails ``credits``
alone. ``case_a`` and
``credits`` depend on the reset offsets that they draw, which is why they
fail on release 2.0 in only part of their iterations. The first four
runs see a group that waits for the chain input only through its later
output. ``credits_apb_reset`` rewrites ``CHAIN_CREDITS`` with the value it
held, so it cannot tell a loaded write from an ignored one (``credits``
can), and it has no APB reset after the first word and no repeated APB
resets.

Lockstep with the base RTL
--------------------------

The 1.1 GHz grade changes logic between registers, and every port of the
tile and of the node must keep release 1.4's value in every cycle, apart
from the node's two decisions that :doc:`interface` gives as the
differences from release 1.4. We check this by simulating the working RTL
beside the base RTL of commit 162b192, the commit that folded release
1.4's change, on the same stimulus. ``scripts/lockstep_base.py`` takes the base copy from git and
renames each of its modules (suffix ``_base``), so that both compile into
one run; the SRAM and clock-gate models are shared. The runs read the
copy committed in ``tests/cases/lockstep_base``, so that a checkout
without that commit runs too, and ``make lockstep-base`` makes the copy
again from git wherever the commit is present and fails on any
difference. Every output is
compared in four states in every cycle, so an X on one side is a
difference, and a run stops at the first difference with the port, the
cycle and both values.

The two decisions are accepted in ``tests/lockstep/accepted_differences.svh``,
which both node runs include. Before each ``clk`` edge it applies the
interface's rule to the base node's own state: a group armed with no load
word out while the core's ``first_node`` differs from its source is armed
again, and a snapshot that arrives after the first one since a core reset,
before the first word and not in its cycle, loads the credit count if its
``CHAIN_CREDITS`` was written since the last APB reset. The bench follows
that bit through the base's own APB registers, snapshot and core copy. Where
the rule holds, it writes that decision into the base 1 ps after the edge
(the clocks keep every other edge at least 5 ps away). Nothing else of the
base is changed, so any other difference still stops the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Size
     - Time
   * - tile
     - random legal commands, loads and coefficients, short and long
       stalls, stall with commands, ``rst`` in mid-traffic; operands at the
       extremes, powers of two and values with cleared low bits
     - 1,000,000 cycles
     - 5 s
   * - node
     - rows, chain input and withheld chain-out credits, APB reads and
       writes of every register at every ``pprot``, core and APB resets in
       mid-traffic, a framing error, both modes
     - 432 groups, 227,140 cycles
     - 8 s
   * - rsqrt
     - every mantissa in [2^16, 2^18) at exponents 0 to 9, every operand
       from 64 to 65,535, the largest operands, stalls and resets
     - 196,608 mantissas, 314,010 cycles
     - 2 s
   * - rotation unit
     - directed rows: full scale, ties of the energy rounding, powers of
       two, cleared low bits, zeros, small and random values
     - 4,000 rows
     - 1 s
   * - first node
     - the orders of resets and ``CONTROL`` writes of design review LS-1,
       a ``CHAIN_CREDITS`` write after the first snapshot, and an APB
       reset alone after it rewritten from ``CONTROL``, with the chain
       input tied low
     - 6,023 cycles
     - 3 s

The tile run counts, in the base tile, the ties and saturations of
``round_saturate16``, ``to_link`` and ``round12`` and fails with fewer than
100 of any; the last run saw 14,723, 66,447 and 14,364 ties and 120,929
and 29,004 saturations. The rotation unit run does the same for the
energy, norm, cosine and sine ties and the G and cosine clamps, with a
floor of 20 (5,566, 113, 259 and 3,655 ties; 3,392 and 3,965 clamps). The
rsqrt's final rounding has a tie term that no legal mantissa reaches in
the rsqrt run, so a change there would not be seen; we did not prove that
it is unreachable.

``make lockstep`` runs all five. ``make lockstep-bad`` plants five changes
in copies of the RTL and passes only when each is caught by its own run:
two one-bit tie changes (ties to odd in the tile's ``round_saturate16``,
caught by the tile, node and first-node runs; ties rounded up in the
rsqrt's product p, caught by the rsqrt and rotation unit runs), each of
the node's two decisions put back as release 1.4 takes it (caught by the
node and first-node runs), and a credit count loaded from every snapshot
before the first word, written or not (caught by the first-node run). Both targets are part of CI and of
``make signoff``. On the released RTL every run passes. While the rotation
unit's copies of the mantissa were written, the run caught a product that
had lost its sign (a concatenation made it unsigned) at cycle 18, before
any other check ran.

The node run drives the chain input of a first node too. Words taken
while its core holds ``CONTROL``'s reset value are framed against a count
that missed the discarded ones, so the framing error may stop both nodes.
After 50,000 quiet cycles the run accepts that state only (both nodes with
the framing error, the bench in first-node mode), resets the cores and
goes on, and fails after more than five such stops (the last run had
one). It also checks that the first chain-out word after each core reset
leaves more than 500 cycles after the first row word is taken, the figure
that the interface gives for ``CHAIN_CREDITS`` writes (least seen: 572).
The first-node run requires each of its orders to send its group and to
reach the decision that it is written for.

Tile bench
----------

``tb/iqr_tile_tb.sv`` is the tile's own bench in its sign-off. It checks
the tile against ``tests/cases/tile``, every output in every cycle, over
four runs: the regular schedule (``case=schedule``, which also gives the
tile's power), the four operations mixed at random, random stalls, and
resets in mid-stream. The node bench tests all 16 tiles again in the
node's sign-off, but it cannot stand in for the tile's own bench. The
node's logic never reads the tiles' valid outputs, since the gather follows
its own schedule; only an assertion compares those of tiles 0 and 15, and
mutants run without assertions. At a release only a level's own bench
counts.

Coverage and mutants
--------------------

The node's figures are from a sign-off run of lock, design, bench,
coverage and mutants on the release 1.3 RTL, with the unit bench as an
extra bench. Sign-off gives the same figures for the node bench alone,
which is what binds at a release. Release 1.1's node had no group counter.
The tile's figures are from its own bench in the clean-checkout run named
in the README.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught
     - Control mutants caught
   * - Node, release 1.3 RTL
     - 99.9% (979 of 980)
     - 99.6% (562 of 564)
     - 28 of 30
     - 17 of 20
   * - Node, release 1.1
     - 99.9%
     - 99.6%
     - 28 of 30
     - 18 of 20
   * - Tile (its own bench)
     - 100%
     - 100%
     - 29 of 30
     - 19 of 20

The bars are 90% for coverage and 85% and 70% for mutants. Survivors that
no legal test reaches:

* Tile: the F write enables of slot 1, entries 1 and 3, stuck on. They
  change F only when a reset cuts an operation in stages 7 and 8, after
  which the specification leaves F undefined and every slot is reloaded.
* Node: the seed's Newton-step tie logic (no normalized mantissa gives a
  tie, checked over all of them with the model), ``tile_rst`` held low
  (the same reset clears the stall, and the tiles drain within the 16-cycle
  minimum reset), and two gather registers updated during a stall, which
  only shows with operations in consecutive cycles, which the schedule
  never issues.
* Node, since the group counter came in: bit 11 of the group count stuck
  at 0 where it is stored (``u_group_counter.groups_next[11]``, a control
  mutant). The five node survivors are the same as in release 1.2.

The group count survivor shows only after 2,048 groups with no core reset
between them. At 256 cycles a group that is 524,288 ``clk`` cycles, or
524 us of simulation. In this run the node bench's 12 runs simulated
186 us in 15.3 s, about 12,200 cycles a second, and ``workload`` alone
ran at 9,600 cycles a second. One run to 2,048 groups would therefore
take 34 to 55 s, and 80 to 88 s in the mutant build, where ``workload``
ran at 5,900 to 6,500 cycles a second. Sign-off allows 40 s for all runs
together, and the bench already has the twelve runs that it allows, so
the long run would have to replace or stretch one of them, and every
survivor would run it in full. We keep the survivor, with the control
figure at 85% against the 70% bar.

The unit bench does not close the gap either. Its wrap run fails on the
same fault in a copy of the RTL (``groups_sent_gray steps from 0c00 to
0001``), and sign-off now runs it after every node run of each survivor
(about 9 s more per survivor, 7.2 to 8.8 s of it the wrap run). Because it
instantiates the unmutated ``group_counter``, it passed for all five
survivors.

Own checks
----------

``make signoff-scripts`` runs these on the final netlists and layouts of
both levels (the ECO stage's output), after the sign-off runs of ``make
signoff``. Results are from the release run of ``make signoff`` named in
the README.

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Result
   * - Flat timing of the node with its 16 tiles (each tile's netlist and
       parasitics in its place), SS and FF in both modes, with the DR-8
       paths through the tiles' stall, broadcast and term pins
     - ``flat-timing``
     - setup +12.0 ps at SS (stall +188.2, broadcasts +134.6, gather
       +471.7); hold +5.5 ps at FF (stall +135.2, broadcasts +45.7, gather
       +17.2); every loaded driver annotated, no unconstrained endpoint
   * - Earliest arrival at every tile's stall and broadcast pins, SS and FF
       in both modes, against the early clock at each register and clock
       gate behind the pin: 40 ps at least, the tile's minimum input delay
     - ``flat-timing``
     - In flat timing, release 1.1 layouts (the four sessions on the final
       netlists and parasitics of both levels), 3,120 pins with 3,104
       registers and 6,384 clock gates behind them. Broadcasts +45.0 ps at FF
       (``u_tile_4/coefficient_data[73]``) and +109.5 ps at SS, stall
       +100.3 and +188.7 ps, the same in both modes. Against the late
       clock the broadcasts have -3.1 ps at FF, reported only. Seen to fail
       on a report with the broadcasts at 39.5 ps
       (``check-flat-timing-bad``)
   * - Clock arrival at every register and SRAM clock pin of both levels,
       at SS: mean 595 +- 10 ps, spread 100 ps at most
     - ``flat-timing``
     - 74,479 pins, mean 588.9 ps, 569.1 to 612.5 ps (43.4 ps); top
       registers 593.7 ps, tile registers 587.9 ps, SRAMs 583.1 ps
   * - Clock arrival at SS and FF at the registers behind each interface
       (traced from the ports), reported with no limit
     - ``flat-timing``
     - reported for all six interfaces, the same registers at both
       corners (``doc/integration.rst``, Clock). Seen to fail on a report
       without ``arrival.chain_out``
   * - Scan shift through every chain (walking one, walking zero, random)
     - ``netlist-checks`` (``tile-scan-sim``, ``node-scan-sim``)
     - tile: 4 chains of 955 and 956 flops; node: 16 chains of 4,654 and
       4,655 flops and the ``pclk`` chain of 60; all pass on the final
       netlists
   * - Four-state reset check: control outputs known after reset
     - ``netlist-checks`` (``tile-xcheck``, ``node-xcheck``)
     - both pass on the final netlists
   * - Floorplan and scan targets of the placed tile, with its start
       utilization of 58%
     - ``check-floorplan``
     - 58.1% of a 70.04 x 69.93 um core; passes
   * - Tile array of the routed node: order, R0, channels of 10 um at most
     - ``check-node-floorplan``
     - channels 9.969 um between columns, 9.861 um between rows; passes
   * - SLVT share of cells, 32% at most
     - ``slvt-share``
     - final tile 15.2%, final top 11.7%, node with its tiles 14.7%
   * - Timing models of both levels against their final netlists and
       parasitics: worst setup and hold slack at each interface, SS and FF,
       both modes, within 3 ps unless a known difference, and the same
       ports timed
     - ``check-timing-views``
     - tile 32 and node 56 slacks, largest difference 2.32 ps (node
       ``fft`` hold, FF shift), no known difference. Seen to fail on
       a tile view with the setup time at ``stall`` 20 ps longer
       (-20.02 ps), in every run (``check-timing-views-bad``)
   * - Node abstract against the final DEF and the GDS: outline, every
       pin's name, layer and shape, obstructions over every routed layer,
       the GDS top cell, pin shapes and labels
     - ``check-abstract``
     - 1,035 pins and 1,140 rectangles alike in LEF, DEF and GDS, M1 to M9
       obstructed. Seen to fail on a LEF with ``channel_row_valid`` moved
       1 um north, in every run (``check-abstract-bad``)
   * - Cell account of both final layouts: every cell in a class, the
       classes adding up to the DEF's component count
     - ``cell-account``
     - no cell unclassified in the tile; 4 in the top (1.8 um2), inverters
       that setup repair named as rebuffers, which the account classes by
       net only for buffers. Seen to fail on a DEF with one component line
       removed and on a missing DEF
   * - What the ECO stage changed, and its figures before and after
     - ``tile-eco``, ``node-eco`` (``scripts/eco_changes.py``)
     - both levels unchanged in release 1.1 (tile 194 cells inserted and
       62 resized in release 1.0). Seen to fail
       on a timing file with one line removed and on a DEF whose component
       count differs from its header
   * - Spare cells of both levels against the plan in their flow settings
       (Spare cells in the specification): the cells of each group, the
       flop master, a share of 1% to 2%, FIXED at the planned points and
       unmoved since placement, each group side by side in one row, the
       reach to the cells, at the node the strips and the spacing along
       them, the tie, clock, scan enable and chain connections read from
       the DEF's nets, and the ``pclk`` groups. Dont_touch is not in a DEF
       and is not checked
     - ``check-spares`` (final DEFs), ``check-tile-spares-placed`` (placed
       tile)
     - tile: 30 groups, 330 of 20,743 cells (1.59%), every cell within
       9.1 um of a group centre. Node: 58 groups, 812 of 55,084 top cells
       (1.47%), the top cells outside the channels within 19.2 um, largest
       gap along a strip 32.9 um, ``pclk`` flops in groups 6, 10 and 12,
       all 116 spare flops on an ungated clock and on a chain of their
       domain. Both pass on the final layouts of the working tree before
       the release run. Seen to fail on four tile DEFs, each one edit away
       from the final one: a spare NAND removed, a group moved 25 um east,
       a spare flop PLACED, a NOR input on the next group's tie; and on a
       node DEF with a north group moved 30 um south over the array
       (``check-spares-bad``). An earlier node layout, whose ``clk``
       spare flops took their clock beside the nearest leaf buffer of any
       kind, failed the clock item (24 flops behind functional clock
       gates); the flow now takes only ungated leaves
   * - Abstracts of both levels against release 1.1's: outline (SIZE,
       ORIGIN, CLASS, FOREIGN), every pin's name, direction, use and
       shapes by layer. Obstructions may differ
     - ``compare-lef``, against the copies of release 1.1's LEFs in
       ``tests/cases/release_1_1`` (``RELEASE_1_1_VIEWS`` can name
       another folder). ``release-1-1-lefs`` builds those copies again
       from commit 438d360 and compares them byte for byte: equal in two
       builds (the first wrote them), and seen to fail on a copy with the
       tile's ``clk`` 0.096 um north. It is not part of ``make signoff``
     - tile: outline and 426 pins with 438 shapes alike; node: outline and
       1,035 pins with 1,140 shapes alike. An earlier node layout failed
       it: the logic column's width followed the synthesized area, and the
       fold's 65 um2 widened the die by 0.324 um; the width is now a
       frozen setting. Seen to fail on the tile's LEF with ``clk`` moved
       1 um north (``compare-lef-bad``)

Release 1.4's metal-only ECO added three checks, run by ``make
metal-eco-checks`` on the ECO'd node with the checks above. Their
targets left main with release 1.4's configuration, which builds from
commit 51a24d6:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result on release 1.4
   * - The derivation of the patch: the release 1.3 netlist with the new
       terms must match the patched copy's synthesis on 65,536 patterns
       over the APB block, and nothing else of the block may change
     - ``eco-patch``; ``check-eco-points-bad``
     - 189 items alike, 160 outside the change unchanged. Fails on a copy
       of the release 1.3 netlist with the write decode's ``_42793_``
       changed from AND4 to OR4 (26 items unlike)
   * - The spares in use are exactly those of the ECO's assignment, each
       pin on its listed net, every input not listed still on its tie;
       every other spare still tied and unchanged; every other spare item
       as for release 1.3
     - ``eco-check-spares``; ``eco-check-spares-bad``
     - 14 in use, 682 free. Fails on the assignment with one pin put on
       another net, and on the layout with an unused XOR2's input taken
       off its tie, each on its own item alone
   * - Shapes added and removed on every layer against release 1.3's
       final layout, with the nets that changed
     - ``eco-stages`` (``scripts/layer_changes.py``)
     - a report, read against the frozen layers; on final.def against
       itself it gives 0 changes, and one edited segment shows on its
       layer

The reset check on the ECO'd node reads ``STATUS`` throughout (it holds
``apb_paddr`` at 0x00C), so ``apb_prdata[2]``, which carries
``write_refused``, must be known after the APB reset. It was known 24 ns
into the reset, and ``eco-xcheck-bad`` shows the check failing on a copy
of the netlist whose ``write_refused`` never clears.

The ECO scripts stay for the next metal-only change of any base. ``make
eco-scripts`` runs each of them on a tile-sized case of a few ASAP7
cells with two spare groups and compares its output with the expected
file. ``make eco-scripts-bad`` runs six bad cases, each one edit away
from a good input, and every one must fail. The derivation fails on the
base netlist with one NAND2 turned into a NOR2 (one item unlike the new
netlist), and the mapping on a patch with a third NAND2, which the two
groups cannot hold. The splice fails on the router's copy of a touched
net that lacks one of its pins, and the layer count on a via that
neither the DEF nor the technology LEF defines. The spare check with the
assignment fails on a listed pin put on another net and on an unused
inverter's input taken off its tie, each on its own item alone. A case
counts only when its script exits non-zero with the expected message, so
a crash or a missing kit file fails the target.

Each was seen to fail on a bad input: a cut or crossed chain, a wrong
length or polarity, untied test enables, an unreset control output, pins
on the wrong layer, a lowered SLVT limit, a tile parasitics file without
50 of its nets (800 loaded drivers unannotated over the 16 tiles), a
report with a line missing, a report counting 15 stall pins, a skew limit
lowered to 60 ps, and a node
layout with one tile moved 3 um east (a 12.969 um channel).

Flat timing links the node with ``link_design -hier``, so that each
tile's parasitics can be read at its instance path. For three scan nets of
each tile the reader sums the top's and the tile's entries into one net
(48 warnings); every other net carries one entry.

Known weaknesses
----------------

* The scan checks are functional, with no delays, and do not exercise the
  capture cycle.
* The node bench cannot see how the tiles' valid outputs behave. Run as
  the tile's only bench (through ``u_tile_5``, and again through
  ``u_tile_0``), it caught 24 of the tile's 30 mutants, under the 85% bar;
  the survivors were mostly the valid and output-register logic, which no
  node port shows. The tile's own bench carries those checks.
* Hold has a thin margin. Inside the tile the ECO stage aims at 5 ps and
  the tile's sign-off gives +5.6 ps at FF. The worst hold path of the flat
  run, +5.5 ps at FF, ends at the sample bus input's port budget
  (``u_pass_through.first_stage_data[139]``).
* The tile times hold on its registered inputs and the stall from a
  minimum input delay of 40 ps (Port budgets at the tile boundary). Flat
  timing measures the earliest arrival at the stall and broadcast pins
  against the early clock at the registers behind them (+45.0 ps at FF).
  Against the late clock, which charges the whole clock path's on-chip
  variation with no common-path credit, the broadcasts have -3.1 ps at FF;
  that figure is reported and not held to the limit, and the flat hold at
  those registers (+45.7 ps at FF) is the check that counts both clocks'
  variation. The tile's other registered inputs (``rst``, ``tile_index``
  and the load bus) are not measured this way.
* The timing views are written without the model writer's margin for gate
  inputs that a reset switches together, since sign-off does not model
  that effect either. No check here covers it.

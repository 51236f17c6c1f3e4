Functional ECO of release 1.2
=============================

Release 1.2 is built from commit ed10111, and its ECO machinery (the
patch with its make targets and scripts) left main in release 1.3, when
the change was folded into the base RTL.

Release 1.2 adds ``GROUP_COUNT`` at 0x010 (:doc:`../doc/interface`, Group
count). The RTL of release 1.1 is frozen, so the change was made the way a
late change reaches a routed block: as a functional ECO of release 1.1's
final node database (commit 438d360's layout, rebuilt byte-identical by
every later run), with no spare cells. It is an all-layer ECO: the patch's
cells take free sites, and the router wires them on M2 to M7 around the
start layout. The tile, the outline, the pins and the power layers are
release 1.1's.

The change
----------

``eco/release_1_2.patch`` adds ``group_counter`` (a 6-bit word count, a
16-bit group count and its Gray copy on ``clk``), a 16-bit synchronizer
and a filter of two equal samples on ``pclk`` in ``apb_registers``, the
address decode of 0x010 and the read path. The bench change and a unit
bench of the counter and its crossing are in the same patch.
``make eco-src`` applies it to a copy under ``build/iqr_node_eco/src``;
the copy is synthesized with the release's script and settings.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Clock gates
   * - Release 1.1, synthesized
     - 36,337
     - 13,383
     - 1,605
   * - Release 1.2 copy, synthesized
     - 36,779
     - 13,485
     - 1,611

Deriving the patch
------------------

No tool computes a functional patch, so ``scripts/functional_patch.py``
derives it from the two synthesized netlists. Registers keep their RTL
names through synthesis, so they pair by name; gates and nets do not.
The two netlists are simulated on the same 8,192 random values at every
register output, input port and macro output, and three kinds of point are
compared: every register's next state (its D input under its clock gate's
enable, so a register gated in one netlist and muxed in the other still
compares), every output port, and every input pin of the SRAMs and tiles.
Synthesis of the patched copy picked other Vt and sizes across the whole
design (LVT share 13.0% against 10.4%), so a structural comparison would
have called most of the design changed; the functional one does not.

.. code-block:: text

   compared on 8192 random values a point: 13383 registers, 440 output ports, macro inputs of 20 instances
   registers added 102
   registers changed 0
   registers removed 0
   output ports changed 17: apb_prdata[0] ... apb_prdata[15] apb_pslverr
   macro inputs changed 0
   patch cells 360: registers 102, clock gates 6, logic 252
   leaves 41: registers 28, ports 13, macro pins 0

``apb_prdata`` and ``apb_pslverr`` are combinational from the APB inputs,
so no register's cone shows the new read path; the comparison of output
ports finds it (design review ECO-3). The patch is each new register's
fan-in cone, with its clock gate's enable cone, and each changed port's
cone, taken whole from the new netlist down to registers, ports and macro
pins. It is written as a script of calls, ``build/iqr_node_eco/patch.tcl``:
``patch_leaf_register`` and ``patch_leaf_port`` name the database nets
that the cones read, found by query (a register's output net, an input
port's net behind its port buffer), ``patch_cell`` adds a cell,
``patch_clock`` and ``patch_gated`` give each register its clock, and
``patch_output`` hands a changed port's buffer to the new cone. What the
change leaves dead is found on the database: the old read logic of the 17
ports, 23 cells, is swept back from the port buffers to the registers.

``make check-eco-patch-bad`` turns one AND2 of the patched netlist into an
OR2 and requires the derivation to see it: it reports 21 changed
registers where the good netlist has none.

Stages
------

``flow/node/functional_eco.tcl`` runs one stage a session, each saving its
database (``make eco-layout``):

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
   * - inserted
     - The patch's calls on release 1.1's ``final.odb``. Flops come in as
       their scan twins, as the scan swap does. The old read logic (23
       cells) is removed.
   * - placed
     - Fill removed, every start cell locked. Each new cell starts at the
       mean of its neighbours in its own clock domain and settles there.
       The ``pclk`` cells gather at the APB registers on the west edge.
       The ``clk`` cells are pulled as hard by the core reset register
       (``rst``, at the west edge) as by ``chain_out_valid`` (east edge),
       so they settled in the channel between the second and third tile
       rows, about 250 um from the west edge (``runs/iqr_node_eco.png``);
       the Gray bus runs from there to the APB registers. Legalizing moved
       the cells 2.59 um on average, 9.95 um at most.
   * - clocked
     - No start leaf takes a sink. The six clock gates (``ICGx2``, eight
       registers each) hang on the net that drives the nearest leaf
       buffer, in place of that buffer; the other registers get copies of
       the nearest leaf buffer that clocks registers directly, sized
       (BUFx2 to BUFx12f) to the mean arrival at that leaf's registers:
       four buffers, within 3.1 ps of their leaves.
   * - scanned
     - The 38 ``clk`` registers are spliced into chain 7 ahead of
       ``u_chain_transmitter.entries[13][13]``, the 64 ``pclk`` registers
       into chain 16 ahead of ``u_apb_registers.noise_variance[15]``, in
       nearest-neighbour order. Scan enables come from the nearest start
       register's enable net.
   * - global_routed
     - Incremental global route; the wires of the 471 nets whose pins
       changed (101 of them wired before) are taken up.
   * - detail_routed
     - Detailed route of those nets, 0 violations after six passes in
       14 s; fill.
   * - final
     - Timing on extracted wires at SS and FF in both modes. Start cells
       are locked and kept as they are; slew repair puts 20 buffers on
       long nets, 16 of them on the Gray bus and two on the
       ``chain_out_valid`` and ``rst`` nets that the patch reads; three
       hold cells mend the endpoints under the 5 ps margin; incremental
       route, fill, netlist and SPEF.

Figures against release 1.1's final node, from ``make eco-stages`` (setup
and hold at SS in func with release 1.1's extracted parasitics on the start
nets until detailed routing, extracted after it; final at both corners):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells added
     - Removed
     - Moved
     - Resized
     - Nets rerouted
     - Setup SS
     - Hold SS / FF
     - DRC
   * - release 1.1
     -
     -
     -
     -
     -
     - +21.6
     - +14.9 / +5.5
     - 0
   * - inserted
     - 360
     - 23
     - unplaced
     -
     -
     -
     -
     -
   * - placed
     - 360
     - 23
     - 0
     - 0
     - 83
     - +21.6
     - +14.9
     -
   * - clocked
     - 364
     - 23
     - 0
     - 0
     - 87
     - +21.6
     - +14.9
     -
   * - scanned
     - 364
     - 23
     - 0
     - 0
     - 101
     - +21.6
     - -22.2
     -
   * - global_routed
     - 364
     - 23
     - 0
     - 0
     - 101
     - +21.6
     - -22.2
     -
   * - detail_routed
     - 364
     - 23
     - 0
     - 0
     - 186
     - +21.4
     - +14.3
     - 0
   * - final
     - 387
     - 23
     - 0
     - 0
     - 196
     - +21.4
     - +14.9 / +5.5
     - 0

"Nets rerouted" counts nets whose wiring differs from the start's; nets
added (370) and removed (6) are apart. Sign-off's ``frozen`` check counts
572 nets rerouted, since it also counts nets whose wiring the router
touched without a change of pins. The hold miss at ``scanned`` is the
scan path into the first new register, before its parasitics are known.

What was tried and not kept
---------------------------

Each of these was run on the ECO stages and read at the final stage's
timing or the flat run:

- New registers on the nearest leaves directly, up to 16 a leaf. The
  ``pclk`` leaves then arrived later at their start registers, the APB
  inputs' hold fell to +2.3 ps, and the router's own hold repair, run
  with the 5 ps margin on the whole node, strung 424 hold cells, most on
  start paths that met the margin already: 804 cells added against the
  goal's 600. Hence no start leaf takes a sink, and hold is repaired
  endpoint by endpoint on the endpoints under the margin.
- Clock gates on a leaf: ``ICGx1`` there added 81 ps, and the scan path
  into its registers missed hold by 32.7 ps. One level up they arrive
  with the leaves.
- ``ICGx4`` gates one level up: their registers arrived 30 ps early and
  the flat skew rose to 77.9 ps. ``ICGx1``, synthesis's own size, put
  them at 582 to 591 ps, but its clock slew at TT was 74 ps, over
  sign-off's 60 ps (the only failure of the ECO's second sign-off run, on
  48 clock pins). ``ICGx2`` is kept: about 40 ps of slew at TT, its
  registers at 565 ps at SS, flat skew 50.3 ps.
- Leaf-buffer copies sized by the mean over every clock pin of the leaf:
  a leaf that clocks gates as well has an early mean, and a copy chosen so
  put two registers at 535 ps (flat skew 64.3 ps). The copies now follow
  the leaf's registers and only leaves that clock registers directly are
  chosen.

Sign-off
--------

``signoff/iqr_node_eco.toml`` includes the node's locked limits under the
ECO's name, reads the patched copy's design description and bench, takes
the patched copy's synthesized netlist as ``files.synth`` and release
1.1's tile views, and freezes ports, pins, pin order, outline, placement,
clock tree and the power layers (V7, M8, V8, M9) against release 1.1's
final DEF. The 23 removed cells are listed under ``except`` with what each
fed, and the clock tree's new sinks and the four new leaf buffers by name.
Third run, on the final layout, with ``--record``:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 263 s
           note: placement: frozen.except allows 23 changes
           note: clock_tree: frozen.except allows 112 changes
   figures: cells_added=387 cells_removed=23 cells_resized=0 cells_moved=0 nets_rerouted=572
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS iqr_node_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 node
     - Release 1.2 node
     - Goal
   * - Setup / hold at sign-off
     - +29.7 / +7.6 ps
     - +29.7 / +7.6 ps
     - +5 ps at least
   * - Power on the workload
     - 201.2 mW
     - 200.8 mW
     - 206 mW at most
   * - Top cell area
     - 9,079.8 um2
     - 9,142.1 um2
     - 10,500 um2 at most
   * - Static drop
     - 1.17%
     - 1.17%
     - 2% at most
   * - Cells added / moved, nets rerouted
     -
     - 387 / 0, 572
     - 600 / 0, 1,500 at most
   * - Coverage, lines / branches
     - 99.9% / 99.6%
     - 99.9% / 99.6%
     - 90%
   * - Mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 17 of 20
     - 26 / 14
   * - Flat skew / mean insertion at SS
     - 43.4 / 588.9 ps
     - 50.3 / 589.4 ps
     - 100 ps / 595 +- 10 ps

The power is lower by 0.4 mW because the workload's window is a few cycles
apart with the new bench (steady state from 4,037 ns against 3,673 ns);
the patch's own cells are a small part of the top's 26.6 mW.

Equivalence
-----------

Sign-off's ``equiv`` (the ECO'd netlist against the patched copy's
synthesized netlist) passed, and its ``rtl`` (the ECO'd netlist against
the patched RTL) passed with 648 of 46,842 compare points resting on
20,000 random cycles, as its note says. The project's own proof, ``make
eco-equiv``, runs the equivalence checker on the ECO'd netlist against the
patched copy's synthesized netlist, with registers free because the layout
copies clock gates: equivalent, its certificate accepted. Against the
patched RTL the checker gave no answer within its 30-minute budget in
three settings (mode replace as for the tile; the same with ``rst_n`` and
``presetn`` named as resets; mode settled), on the ECO'd netlist and on
the synthesized one alike. That proof of the whole node against its RTL
stays open; release 1.1's node had none either.

What failed or went unchecked
-----------------------------

- The first sign-off run failed in the bench (the bench before its release
  1.2 checks), and the second in ``clocks`` (ICGx1's slew, above).
- The equivalence checker's proof against the patched RTL, above.
- The cell account of the ECO'd node reads release 1.1's synthesized
  netlist, so 106 of the patch's cells (39.0 um2) come out unclassified.
- The unit bench of the counter kills no mutant, since sign-off mutates the
  node as a whole; one control mutant (bit 11 of the stored count)
  survives the node bench.
- Per-stage power is not measured, only the final layout's at sign-off.
- The placement lets the reset's net pull like any other, so the ``clk``
  cells sit mid-array instead of beside ``chain_out_valid``. Timing meets
  with the same margins, so the layout was kept; a next ECO would leave
  nets with many loads out of the pull.

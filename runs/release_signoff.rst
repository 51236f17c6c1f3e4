Clean-checkout sign-off of both levels
======================================

``make signoff`` ran on a fresh clone with an empty build folder for each
release. The last run, release-12, is release 2.2 and is described at the
end; the paragraph below is release 1.0's. Each run rebuilt the tile from synthesis to GDS, signed it off,
rebuilt the node on the tile's views, signed it off, wrote the hand-off
views, and ran the project's own checks. The last run, release-5, is
release 1.0: commit c3f65dd, with the ECO stage at both levels and
``SIGNOFF_FLAGS=--release``, cloned beside the working checkout so that
the locked limits could be compared. Both levels gave SIGNOFF PASS with the
release bars (nothing open, the locked limits and the outline goals
compared, the figures within 2% of ``runs/signoff.csv``). The run took 63
minutes (13:35 to 14:38) on 15 cores, with layout steps on 4 threads and
sign-off on 8, and its hand-off manifest names commit c3f65dd with a clean
work tree. Its DEFs,
SPEF, netlists and views are byte-identical to those of the working tree
on which ``runs/signoff.csv`` was recorded, and its GDS differ from them
only in their time stamps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - What followed
   * - release-1
     - 86a34fa
     - tile FAIL on gatesim, whose runs all passed but whose stale pending
       row failed the check, and on record, which lacked three new
       figures; make stopped there and deleted the tile's report
     - pending row removed; runs recorded with ``--record``; the sign-off
       targets made phony, so that make keeps a failed report. Reading the
       node's rules showed that nothing would have built the tile's views
       for it, and the node stages now wait for them
   * - release-2
     - 627f6d7
     - tile and node SIGNOFF PASS, every own check passed; layouts byte for
       byte the same as route-4 and node-route-10
     - a release run of the tile (``--release``) failed mutants: the node
       bench, then the tile's only bench, caught 24 of 30
   * - release-3
     - 1370157
     - tile SIGNOFF PASS on its own bench (29 of 30 mutants); node FAIL on
       ir, 2.02% at the tiles, now counted at the tile's own 9.99 mW
     - M6 straps over the tiles at 2.7 um instead of 5.4 um
   * - release-4
     - 7f5c563
     - tile and node SIGNOFF PASS, every own check passed
     - the ECO stage, the cell account, the view checks and the outline
       goals of the locked limits
   * - release-5
     - c3f65dd
     - release 1.0: tile and node SIGNOFF PASS with ``--release``, every
       own check passed, in 63 minutes
     - the area and power recovery (:doc:`recovery`)
   * - release-6
     - 438d360
     - release 1.1: tile and node SIGNOFF PASS with ``--release`` and the
       release's power and area goals, every own check passed, in 55
       minutes
     - release 1.2, the functional ECO (:doc:`functional_eco`)
   * - release-7
     - ed10111
     - release 1.2: tile, release 1.1's node and release 1.2's node
       SIGNOFF PASS with ``--release``, every own check passed on both
       nodes, in 105 minutes
     - release 1.3, the new base with spare cells (:doc:`spare_cells`)
   * - release-8
     - d731183
     - release 1.3: tile and node SIGNOFF PASS with ``--release``, the
       node's equivalence proof and every own check passed, in
       117 minutes
     -
   * - release-9
     - 51a24d6
     - release 1.4: tile, node and ECO'd node SIGNOFF PASS with
       ``--release``, both nodes' proofs and every own check passed, in
       212 minutes
     - release 2.0, the 1.1 GHz grade (:doc:`speed_grade`)
   * - release-10
     - fb0db7b
     - release 2.0: tile and node SIGNOFF PASS at 0.909 ns with
       ``--release``, the node's proof and every own check passed, in 112
       minutes
     -

.. code-block:: text

   SIGNOFF PASS iqr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqr_node: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check_flat_timing: 0 failed
   check_floorplan: 0 failed
   check_timing_views: iqr_tile, 32 slacks, 0 known differences, 0 failed
   check_timing_views: iqr_node, 56 slacks, 0 known differences, 0 failed
   check-timing-views-bad: the check failed on the moved arc, as it must
   check_abstract: iqr_node, 0 failed
   check-abstract-bad: the check failed on the moved pin, as it must
   iqr_node: 17 chains, 4783 shift cycles, every chain passes
   iqr_node: every control output is known after reset

``.ci/run`` then passed from fresh clones of c3f65dd and of cd1aae7 (the
release commit and the commit of this record) with an empty HOME, in
10.7 and 10.9 minutes.

Release-4 had run with ``--record`` in a clone with no locked copy of the
limits beside it, so its lock check said N/A, and the release bars were
applied afterwards in the working tree on the same layouts.

Release 1.1 (release-6)
-----------------------

Release-6 is release 1.1: commit 438d360, cloned beside the working
checkout, ``make signoff SIGNOFF_FLAGS=--release`` from an empty build
folder, 55 minutes (19:26 to 20:21) with layout steps on 4 threads and
sign-off on 8. Both levels gave SIGNOFF PASS with the release bars,
the locked limits, the outline and the release's goals compared, and the
figures within 2% of ``runs/signoff.csv`` (record 14 of 14 items at the
tile and 19 of 19 at the node).
The figures had been recorded with ``SIGNOFF_FLAGS=--record`` on the
working tree just before, and release-6's DEFs, SPEF, netlists, LEFs and
timing views are byte-identical to those of that tree, so the record is of
the same layouts. The GDS differ only in their time stamps. Its hand-off
manifest names commit 438d360 with a clean work tree.

.. code-block:: text

   SIGNOFF PASS iqr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqr_node: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check_flat_timing: 0 failed
   check_floorplan: 0 failed
   check_timing_views: iqr_tile, 32 slacks, 0 known differences, 0 failed
   check_timing_views: iqr_node, 56 slacks, 0 known differences, 0 failed
   check-timing-views-bad: the check failed on the moved arc, as it must
   check_abstract: iqr_node, 0 failed
   check-abstract-bad: the check failed on the moved pin, as it must
   iqr_node: 17 chains, 4783 shift cycles, every chain passes
   iqr_node: every control output is known after reset

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, release-5
     - Tile, release-6
     - Node, release-5
     - Node, release-6
   * - Setup slack at SS (ps)
     - +5.5
     - +6.5
     - +29.1
     - +29.7
   * - Hold slack at FF (ps)
     - +5.3
     - +5.6
     - +8.1
     - +7.6
   * - Power on the workload (mW)
     - 10.01
     - 9.45
     - 217.5
     - 201.2
   * - Cell area (um2)
     - 3,520.9
     - 3,400.0
     - 12,309.4
     - 9,079.8
   * - Final cells
     - 20,818
     - 20,127
     - 85,152
     - 53,399
   * - Static drop, worst rail
     - 0.80%
     - 0.63%
     - 1.24%
     - 1.17%
   * - Timed endpoints
     - 16,402
     - 16,258
     - 69,556
     - 69,546
   * - Wire (um)
     - 110,979
     - 109,691
     - 1,350,783
     - 1,220,007

Flat timing gave setup +12.0 ps at SS and hold +5.5 ps at FF (release-5:
+13.7 and +4.9 ps), the stall +188.2 ps and the broadcasts +134.6 ps at SS,
and a mean clock arrival of 588.9 ps with 43.4 ps of spread over 74,479
pins.

``.ci/run`` then passed from a fresh clone of 438d360 with an empty HOME,
in 9.9 minutes. Commit b3b4f23 then took the second extraction out of the
node's routing step; rerun on these layouts, the routed and final DEF,
SPEF and netlists came out byte-identical.

Figures of release-4 and release-5
----------------------------------

Release-4 had no ECO stage, and its routing step ran the router's own
repair on extracted wires before fill. Release-5 saves the routed database
first and repairs in the ECO stage (:doc:`eco`): the tile's hold margin
went from 2.2 to 5.3 ps for 194 hold buffers, and the node, rebuilt on the
new tile views, needed no ECO at all.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, release-4
     - Tile, release-5
     - Node, release-4
     - Node, release-5
   * - Setup slack at SS, func (ps)
     - +5.6
     - +5.5
     - +12.2
     - +29.1
   * - Hold slack at FF, func (ps)
     - +2.2
     - +5.3
     - +9.3
     - +8.1
   * - Setup slack at SS, shift (ps)
     - +5,756
     - +5,756
     - +765
     - +745
   * - Clock latency at SS, sign-off's own measure (ps)
     - 145.7
     - 145.7
     - 558.4 (top registers)
     - 550.3 (top registers)
   * - Clock skew, sign-off's own measure (ps)
     - 14.2
     - 14.3
     - 38.1 (top registers)
     - 58.4 (top registers)
   * - Static drop (% of 0.7 V)
     - 0.79
     - 0.80
     - 1.23
     - 1.24
   * - Power (mW)
     - 9.99 (regular schedule run)
     - 10.01
     - 217.9 on the node's workload
     - 217.5, of which 183.6 in the tiles and SRAMs
   * - Synthesized cells
     - 17,809
     - 17,809
     - 36,317
     - 36,317
   * - Final cells, taps and fill aside
     - 20,641
     - 20,818
     - 87,507
     - 85,152
   * - Cell area (um2)
     - 3,507.8
     - 3,520.9
     - 12,568.7
     - 12,309.4
   * - Die (um)
     - 72.219 x 72.219
     - 72.219 x 72.219
     - 390.420 x 344.790
     - 390.420 x 344.790
   * - Utilization after routing (%)
     - 72.1
     - 72.4
     - 81.4
     - 81.2
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Coverage, lines and branches (%)
     - 100 / 100
     - 100 / 100
     - 99.9 / 99.6
     - 99.9 / 99.6
   * - Mutants caught, all and control (%)
     - 96.7 / 95.0
     - 96.7 / 95.0
     - 93.3 / 90.0
     - 93.3 / 90.0

In release-4 the tile's layout was that of release-2, and only its bench
and so its power had changed. At the node each tile copy counts with the
tile's own run's power (9.99 mW in release-4, 10.01 mW in release-5),
against 7.98 mW for a tile on the node's workload in release-4.

The drop at the tiles
---------------------

In release-3 the node's drop failed at the tiles:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1170 s
           fail drop/VDD: 2.0241 % (at most 2), 14.2 mV at u_tile_0 (93.774, 295.252)
           fail drop/VSS: 2.0259 % (at most 2), 14.2 mV at u_tile_4 (93.582, 213.158)

Release-2 had read 11.3 mV at 7.98 mW a tile, so the drop grew exactly with
the tile current (x 1.25), while the top's own cells stayed near 1 mV. A
tile draws its current through the vias from the node's M6 straps to its
seven M5 pin straps a net, and with M6 every 5.4 um those straps cross
the node's M6 about 91 times a net in each tile. Doubling the M6 straps
over the tiles doubles the crossings and their vias. An
``--only ir`` run on the rerouted node read 0.99%, and release-4 1.23%
with the node's whole workload. The M6 straps take more of the tracks over
the tiles, but the node still routed with no overflow at the layers' real
capacity and with setup and hold met.

Flat timing
-----------

``make flat-timing`` read the node's final netlist with the tile's final
netlist in each of its 16 places (443,783 cells), the top's parasitics,
and each tile's by its instance path. Every loaded driver carried
parasitics, and no endpoint was unconstrained. The DR-8 columns are the
worst paths through the tiles' 16 stall pins, 3,104 broadcast pins and
1,312 term pins. Figures of release-5, in ps:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Stall (setup / hold)
     - Broadcasts
     - Gather
   * - SS, func
     - +13.7
     - +22.6
     - +132.7 / +234.5
     - +92.0 / +165.4
     - +396.5 / +26.1
   * - FF, func
     - +209.4
     - +4.9
     - +494.9 / +115.3
     - +494.1 / +64.1
     - +661.0 / +21.8
   * - SS, shift
     - +741.7
     - +22.6
     - +9,133 / +234.5
     - +9,092 / +165.4
     - +9,397 / +26.1
   * - FF, shift
     - +876.7
     - +4.9
     - +9,495 / +115.3
     - +9,494 / +64.1
     - +9,661 / +21.8

The worst setup path at SS is inside a tile (``u_tile_10``, from
``u_s8.group[0].bits[33]`` to ``u_outputs.group[1].bits[52]``), 13.7 ps
against the tile's own +5.5 ps, since the top drives the tile's pins and
clock less pessimistically than the tile's port budgets assume. The worst
hold path at FF is no longer the tile's own (+2.2 ps in release-4). It
runs from the chain transmitter's output register to ``chain_out_data[3]``
at the port's budget, +4.9 ps.

Clock arrivals at SS over every register and SRAM clock pin:

.. code-block:: text

      top    13323 pins, mean 589.8 ps, 562.2 to 626.6 ps
      tile   61152 pins, mean 588.7 ps, 566.6 to 617.6 ps
      sram       4 pins, mean 592.2 ps, 582.6 to 602.1 ps
      all    74479 pins, mean 588.9 ps, 562.2 to 626.6 ps
   PASS  insertion at SS (ss_func): mean 588.9 ps, wanted 595 +- 10 ps
   PASS  skew across both levels (ss_func): 64.4 ps over 74479 pins, limit 100 ps

Against release-4 the mean fell from 590.2 to 588.9 ps and the spread
rose from 48.1 to 64.4 ps. The top's latest register is now a
pass-through second stage at 626.6 ps. The arrivals behind each interface
are in the integration notes (Clock). Sign-off's own clock figures
(550.3 ps latency, 58.4 ps skew) cover the top's registers only, with the
tiles as blocks.

Routing
-------

Global routing of the node left no overflow at the layers' real capacity:
in release-5, 496 gcell edges exceed the capacity after the 0.2
adjustment, all with free tracks (407 after the incremental routing of
the repairs). Detailed routing ended with no violation on both levels,
and the tile's ECO routing too.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan of the placed tile
     - start utilization 58.1%, every pin and chain in place
   * - Tile array of the final node
     - channels 9.969 um across, 9.861 um down
   * - SLVT share
     - tile 15.5%, top 18.7%, node with tiles 16.1%
   * - Scan shift, final netlists
     - tile 4 chains, node 17 chains, all pass
   * - Four-state reset check, final netlists
     - both levels pass
   * - Cell account
     - no cell unclassified at either level (:doc:`cell_account`)
   * - Timing views against the final netlists
     - tile 32 and node 56 slacks, largest difference 0.61 ps; the bad view
       failed as it must (:doc:`view_checks`)
   * - Node abstract against the final DEF and GDS
     - passes; the LEF with a moved pin failed as it must
   * - Hand-off manifest
     - 19 files, commit c3f65dd, work tree clean

Release 1.2 (release-7)
-----------------------

Release-7 is release 1.2: commit ed10111, cloned beside the working
checkout, ``make signoff SIGNOFF_FLAGS=--release`` from an empty build
folder, 105 minutes (00:52 to 02:38) with layout steps on 4 threads and
sign-off on 8. It rebuilt the tile and release 1.1's node as before, then
applied the patch to a copy, synthesized it, derived the functional patch,
ran the seven ECO stages on release 1.1's final node, proved the ECO'd
netlist equal to the patched copy's synthesized netlist, and signed off
all three configurations with the release bars: nothing open, the locked
limits (the ECO's under its own name), the outline, the goals and the
figures within 2% of ``runs/signoff.csv``. The hand-off manifests of both
nodes name commit ed10111 with a clean work tree. Every DEF, SPEF and
netlist of the three layouts, the ECO's synthesized netlist and patch
script, and the LEFs and SS views compared byte for byte with the working
tree's, on which the figures had been recorded (release 1.1's in
release-6's time, release 1.2's just before), so the record stands for
these layouts and was not written again.

.. code-block:: text

   SIGNOFF PASS iqr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqr_node: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS iqr_node_eco: 31 passed; not applicable: antenna, rebuilt, faults
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode settled
   check_flat_timing: 0 failed                      (release 1.1's node, then release 1.2's)
   check-flat-timing-bad: the check failed on the early broadcast, as it must
   check_timing_views: iqr_node, 56 slacks, 0 known differences, 0 failed   (each node)
   check-timing-views-bad: the check failed on the moved arc, as it must    (each node)
   check-abstract-bad: the check failed on the moved pin, as it must        (each node)
   iqr_node: 17 chains, 4783 shift cycles, every chain passes               (release 1.1)
   iqr_node: 17 chains, 4821 shift cycles, every chain passes               (release 1.2)
   iqr_node: every control output is known after reset                      (each node)
   check-eco-patch-bad: the changed gate was found, as it must be

.. list-table::
   :header-rows: 1

   * - Figure
     - Node, release-6 (1.1)
     - Node, release-7 (1.1 rebuilt)
     - Node, release-7 (1.2)
   * - Setup / hold slack (ps)
     - +29.7 / +7.6
     - +29.7 / +7.6
     - +29.7 / +7.6
   * - Power on the workload (mW)
     - 201.2
     - 201.2
     - 200.8
   * - Top cell area (um2)
     - 9,079.8
     - 9,079.8
     - 9,142.1
   * - Static drop
     - 1.17%
     - 1.17%
     - 1.17%
   * - Flat clock mean / spread at SS (ps)
     - 588.9 / 43.4
     - 588.9 / 43.4
     - 589.4 / 50.3

The tile's figures are release-6's (setup +6.5 ps, hold +5.6 ps, 9.45
mW, 3,400.0 um2).


After release-7, a review of the change added two fixes that leave the
layouts as they were: the ECO script's DRC figure fails on a report it
cannot read, and the equivalence job copies synthesis hints only for a
proof against the RTL. The ECO rerun gave byte-identical final DEF, SPEF
and netlist, and ``make eco-equiv`` was again equivalent. ``.ci/run``
passed from a clean clone of bd48cee with an empty HOME in 11.0 minutes
(the tile's equivalence proof included), and earlier from clean clones of
ee87320 (10.9 minutes) and 161d78d (10.4 minutes).

Release 1.3 (release-8)
-----------------------

Release-8 is release 1.3: commit d731183, cloned beside the working
checkout so that the lock was compared, ``make signoff
SIGNOFF_FLAGS=--release RELEASE_1_1_VIEWS=DIR`` from an empty build folder,
117 minutes (06:37 to 08:34) with layout steps on 4 threads and sign-off
on 8. ``DIR`` held release 1.1's ``iqr_tile.lef`` and ``iqr_node.lef``,
built in this session from a clean clone of 438d360. The run rebuilt the
tile and the node from the RTL, signed both off with the release bars
(nothing open, the locked limits, the outline, the goals of this release
and the figures within 2% of ``runs/signoff.csv``: record 14 of 14 items at
the tile and 19 of 19 at the node), proved the routed node equal to its
synthesized netlist, wrote the hand-off views (manifest: commit d731183,
work tree clean) and ran every own check. The figures had been recorded
with ``SIGNOFF_FLAGS=--record`` on the working tree's final layouts just
before, with release 1.2's ``iqr_node_eco`` rows dropped from the file
(design review SP-3). Release-8's placed and final DEFs, SPEF, netlists,
LEFs, the three corners' timing views of both levels, the node's
constraints, the flat timing reports and the cell account are
byte-identical to the working tree's; the GDS of both levels are equal to
the working tree's once their date records are left out.

.. code-block:: text

   SIGNOFF PASS iqr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqr_node: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode settled
   check_flat_timing: 0 failed
   check-flat-timing-bad: the check failed on the early broadcast, as it must
   check_floorplan: 0 failed                                         (tile, then node)
   Vt with blocks: L 23.5%, R 62.9%, SL 13.7%
   check_timing_views: iqr_tile, 32 slacks, 0 known differences, 0 failed
   check_timing_views: iqr_node, 56 slacks, 0 known differences, 0 failed
   check-timing-views-bad: the check failed on the moved arc, as it must
   check_abstract: iqr_node, 0 failed
   check-abstract-bad: the check failed on the moved pin, as it must
   check_spares: 0 failed                                            (tile, then node)
   check-spares-bad: removed_gate failed on group composition, as it must
   check-spares-bad: moved_group failed on groups at the planned points, as it must
   check-spares-bad: placed_flop failed on spare cells FIXED, as it must
   check-spares-bad: crossed_tie failed on gate inputs on their group's ties, as it must
   check-spares-bad: node_moved_group failed on the strips, as it must
   compare_lef: 0 differences                                        (tile, then node)
   compare-lef-bad: the comparison failed on the moved pin, as it must
   iqr_tile: 4 chains, 1099 shift cycles, every chain passes
   iqr_tile: every control output is known after reset
   iqr_node: 17 chains, 4852 shift cycles, every chain passes
   iqr_node: every control output is known after reset

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Node
   * - Setup / hold slack (ps)
     - +6.8 / +7.5
     - +33.0 / +11.1
   * - Power on the workload (mW)
     - 9.60 (goal 9.7)
     - 203.2 (goal 206)
   * - Cell area (um2)
     - 3,461.3 (goal 3,520.9)
     - 9,368.1 top cells (goal 10,500)
   * - Static drop
     - 0.62%
     - 1.18%
   * - Flat setup at SS / hold at FF (ps)
     -
     - +5.1 / +7.9
   * - Flat clock mean / spread at SS (ps)
     -
     - 591.8 / 42.8 over 75,587 pins

``.ci/run`` passed from clean clones with an empty HOME: of d731183 in 15.5
minutes, and of 4216f85 (the spare pictures' script and the records after
the release commit) in 18.0 minutes, that one beside the release run's
node sign-off. It passed again from a clean clone of b2159f0 (the README
and this record) in 16.3 minutes, and from a clean clone of c085d67 (after
a review mend of two scripts that leaves the layouts and the cell account
as they were) in 16.5 minutes. The commit of this sentence changes the
README and this record only.

Release 1.4 (release-9)
-----------------------

Release-9 is release 1.4: commit 51a24d6, cloned beside the working
checkout, ``make signoff SIGNOFF_FLAGS=--release RELEASE_1_1_VIEWS=DIR``
from an empty build folder, 212 minutes (11:47 to 15:19) on 15
cores, with layout steps on 4 threads and sign-off on 8. It rebuilt
release 1.3's tile and node from the RTL to GDS and signed them off,
applied release 1.4's patch, ran the metal-only ECO on the node's final
database (:doc:`metal_eco`) and signed the ECO'd node off. All three gave
SIGNOFF PASS with the release bars: nothing open, the locked limits
(0 of 49 locked files changed), the goals, the ECO's frozen layers, and
the figures within 2% of ``runs/signoff.csv`` (record 14 of 14, 19 of 19
and 19 of 19 items). Both nodes' proofs against their synthesized
netlists gave EQUIVALENT, and the hand-off views of both releases and
every own check of both nodes passed, bad-input cases included.

.. code-block:: text

   SIGNOFF PASS iqr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqr_node: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS iqr_node_metal_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  frozen       15 of 15 items passed
   PASS  goals        12 of 12 items passed
   node-equiv, eco-equiv: EQUIVALENT
   check_flat_timing: 0 failed (release 1.3's node and the ECO'd node)
   check_floorplan: 0 failed (tile, node, ECO'd node)
   check_timing_views: iqr_node, 56 slacks, 0 known differences, 0 failed (both nodes)
   check_abstract: iqr_node, 0 failed (both nodes)
   compare_lef: 0 differences (tile, node, ECO'd node against release 1.1)
   check_spares: 0 failed (tile, node, and the ECO'd node against its assignment)
   iqr_node: 17 chains, 4852 shift cycles, every chain passes (both nodes)
   iqr_node: every control output is known after reset (both nodes; STATUS read on the ECO'd one)
   eco-check-spares-bad: other_net failed on spares in use wired as listed alone, as it must
   eco-check-spares-bad: untied failed on gate inputs on their group's ties alone, as it must
   check-eco-points-bad: the derivation failed on the changed gate, as it must

The release run's DEFs, SPEF, netlists, LEFs, timing views of all
corners, constraints, flat timing report and cell account of all three
layouts, and release 1.4's patch, assignment, rewiring and synthesized
netlist, are byte-identical to the working tree's on which
``runs/signoff.csv`` was recorded. The GDS differ only in their date
records.

``.ci/run`` passed from a clean clone of 51a24d6 with an empty HOME in
17.9 minutes (beside the release run's tile and node sign-off), and from
a clean clone of 1f9fa74 (records and documents, and ``make
eco-xcheck-bad``, which came after the release commit) in 18.9 minutes.
The commit of this section changes the README and this record only.

Release 2.0 (release-10)
------------------------

Release-10 is release 2.0: commit fb0db7b, cloned beside the working
checkout, ``make signoff SIGNOFF_FLAGS=--release RELEASE_1_1_VIEWS=DIR``
from an empty build folder, 112 minutes (20:56 to 22:48) on 15 cores,
with layout steps on 4 threads and sign-off on 8. It rebuilt both levels
from the RTL to GDS at 0.909 ns and signed them off. Both gave SIGNOFF
PASS with the release bars: nothing open, the locked limits, the goals
(6 of 6 and 7 of 7) and the figures within 2% of ``runs/signoff.csv``
(record 14 of 14 and 19 of 19). The node's proof against its synthesized
netlist gave EQUIVALENT, and the hand-off views and every own check
passed, bad-input cases included.

.. code-block:: text

   SIGNOFF PASS iqr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqr_node: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   node-equiv: EQUIVALENT
   check_flat_timing: 0 failed
   check_floorplan: 0 failed (tile, node)
   check_timing_views: iqr_tile, 32 slacks, 0 known differences, 0 failed
   check_timing_views: iqr_node, 56 slacks, 0 known differences, 0 failed
   check_abstract: iqr_node, 0 failed
   check_spares: 0 failed (tile, node)
   compare_lef: 0 differences (tile, node against release 1.1)
   lockstep: passed: tile node rsqrt rotation first_node
   lockstep-bad: every planted change was caught
   eco-scripts-bad: all 6 bad cases failed as they must
   iqr_node: 17 chains, 4882 shift cycles, every chain passes
   iqr_node: every control output is known after reset

The release run's DEFs, SPEF, netlists, abstracts, timing views of all
corners, constraints and flat timing reports of both levels are
byte-identical to the working tree's on which ``runs/signoff.csv`` was
recorded. The GDS differ only in date records (197 of the tile's
3,350,859 records and 291 of the node's 22,544,202), and sign-off's
extraction only in its date line.

``.ci/run`` passed from a clean clone of fb0db7b with an empty HOME in
20.8 minutes, beside the release run, and from a clean clone of 0a54915
in 19.0 minutes. The commits after fb0db7b change records and documents,
rename one shell variable of the lockstep's make include, and fold the
node tree's two copies of the tile pin sizing loop into one procedure
(8c2304b); rerun from the placed node, that gave a byte-identical
clock-tree database, so the layouts are those of the release run.

Release 2.1 (release-11)
------------------------

Release-11 is release 2.1: commit aba948b, cloned beside the working
checkout, ``make signoff SIGNOFF_FLAGS=--release RELEASE_1_1_VIEWS=DIR``
from an empty build folder, 73 minutes (09:08 to 10:22) on 15 cores, with
layout steps on 4 threads and sign-off on 8, beside ``.ci/run`` from
another clean clone. It rebuilt both levels from the RTL to GDS and signed
them off. Both gave SIGNOFF PASS with the release bars: nothing open, the
locked limits, the goals (6 of 6 and 7 of 7) and the figures within 2% of
``runs/signoff.csv`` (record 14 of 14 and 19 of 19). The node's proof
against its synthesized netlist gave EQUIVALENT, and the hand-off views
(manifest: commit aba948b, work tree clean) and every own check passed,
bad-input cases included.

.. code-block:: text

   SIGNOFF PASS iqr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqr_node: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   node-equiv: Verdict: EQUIVALENT (exit 0)
   check_flat_timing: 0 failed
   check_floorplan: 0 failed (tile, node)
   check_timing_views: iqr_tile, 32 slacks, 0 known differences, 0 failed
   check_timing_views: iqr_node, 56 slacks, 0 known differences, 0 failed
   check_abstract: iqr_node, 0 failed
   check_spares: 0 failed (tile, node); dont_touch 330 of 330, 868 of 868
   compare_lef: 0 differences (tile, node against release 1.1)
   lockstep: passed: tile node rsqrt rotation first_node
   lockstep-bad: every planted change was caught
   eco-scripts-bad: all 6 bad cases failed as they must
   iqr_node: 17 chains, 4883 shift cycles, every chain passes
   iqr_node: every control output is known after reset

The release run's DEFs, SPEF, synthesized and final netlists, abstracts,
the SS and FF timing views and constraints of both levels, the tile's TT
view, the flat timing reports and the cell account are byte-identical to
the working tree's on which ``runs/signoff.csv`` was recorded; the working
tree built no TT view of the node, so that one was not compared. The GDS
differ only in date records (197 of the tile's 3,350,859 records and 282
of the node's 21,897,447). The tile's layout and views are those of release 2.0's release
run, rebuilt, and its sign-off figures equal release 2.0's.

``.ci/run`` passed from a clean clone of aba948b with an empty HOME in 17
minutes, beside the release run. The commits after aba948b change the
README, records and documents, fold the configuration bench's two sweeps
into one task (seed 1 prints the same lines in the simulator, and all four
runs pass in sign-off's coverage check), and drop the node ECO's first
reading of its own constraints, which nothing before its mode reads used;
rerun from the same routed database, the ECO gave a byte-identical final
DEF, netlist, SPEF and ECO report.

Release 2.2 (release-12)
------------------------

Release-12 is release 2.2: commit 0dec3bc, cloned beside the working
checkout, ``make signoff SIGNOFF_FLAGS=--release RELEASE_1_1_VIEWS=DIR``
from an empty build folder, 61 minutes (15:16 to 16:17) on 15 cores, with
layout steps on 4 threads and sign-off on 8, beside ``.ci/run`` from
another clean clone. It rebuilt both levels from the RTL to GDS and signed
them off. Both gave SIGNOFF PASS with the release bars: nothing open, the
locked limits, the goals (6 of 6 and 7 of 7) and the figures within 2% of
``runs/signoff.csv`` (record 14 of 14 and 19 of 19). The node's proof
against its synthesized netlist gave EQUIVALENT, and the hand-off views
(manifest: commit 0dec3bc, work tree clean) and every own check passed,
bad-input cases included.

.. code-block:: text

   SIGNOFF PASS iqr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqr_node: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   node-equiv: Verdict: EQUIVALENT (exit 0)
   check_flat_timing: 0 failed
   check_floorplan: 0 failed (tile, node)
   check_timing_views: iqr_tile, 32 slacks, 0 known differences, 0 failed
   check_timing_views: iqr_node, 56 slacks, 0 known differences, 0 failed
   check_abstract: iqr_node, 0 failed
   check_spares: 0 failed (tile, node); dont_touch 330 of 330, 869 of 869
   compare_lef: 0 differences (tile, node against release 1.1)
   lockstep: passed: tile node rsqrt rotation first_node
   lockstep-bad: every planted change was caught
   eco-scripts-bad: all 6 bad cases failed as they must
   iqr_node: 17 chains, 4883 shift cycles, every chain passes
   iqr_node: every control output is known after reset

The release run's DEFs, SPEF, synthesized and final netlists, abstracts,
the SS, TT and FF timing views and constraints of both levels, the flat
timing reports and the cell account are byte-identical to the working
tree's on which ``runs/signoff.csv`` was recorded; sign-off's own
extraction differs only in its date line. The GDS differ only in date
records (197 of the tile's 3,350,859 records and 291 of the node's
22,020,960). The tile's layout and views are those of release 2.0's
release run, rebuilt.

``.ci/run`` passed from a clean clone of 0dec3bc with an empty HOME in 15
minutes, beside the release run. The commits after 0dec3bc change the
README, records and documents, and trim a comment of
``flow/node/eco_constraints.tcl``; rerun from the same routed database, the
ECO gave a byte-identical final DEF, netlist, SPEF, ECO report, abstract,
views and constraints, and a GDS equal but for date records.

Clean-checkout sign-off (clean-1 to clean-3)
--------------------------------------------

Three runs of plain ``make signoff`` (no flags, no ``RELEASE_1_1_VIEWS``),
each from a clean clone beside the working checkout with an empty build
folder of its own, layout steps on 4 threads and sign-off on 8.

Clean-1 is commit e27846a, 80 minutes (beside two builds of commit
438d360's abstracts). It rebuilt both levels and gave SIGNOFF PASS for
``iqr_tile`` (28 passed) and ``iqr_node`` (30 passed), EQUIVALENT for the
node's proof and the hand-off views, and every own check and bad-input
case passed but one: ``compare-lef`` stopped with ``compare-lef: set
RELEASE_1_1_VIEWS to the folder of release 1.1's LEFs``, so ``make
signoff`` failed (``signoff: failed: signoff-scripts``).

Clean-2 is commit 4f7fe27, 82 minutes (beside the end of clean-1 and
``.ci/run`` from another clean clone), where ``compare-lef`` reads the
copies in ``tests/cases/release_1_1``. Every step passed:

.. code-block:: text

   SIGNOFF PASS iqr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqr_node: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   node-equiv: Verdict: EQUIVALENT (exit 0)
   check_flat_timing: 0 failed
   check_floorplan: 0 failed (tile, node)
   check_timing_views: iqr_tile, 32 slacks, 0 known differences, 0 failed
   check_timing_views: iqr_node, 56 slacks, 0 known differences, 0 failed
   check_abstract: iqr_node, 0 failed
   check_spares: 0 failed (tile, node)
   compare-lef: against release 1.1's abstracts in tests/cases/release_1_1
   compare_lef: 0 differences (tile, node)
   compare-lef-bad: the comparison failed on the moved pin, as it must
   check-spares-bad: removed_gate failed as it must: FAIL  group composition: 11 cells a group (...); 1 groups differ: g005 lacks NAND2x1_ASAP7_75t_R
   lockstep: passed: tile node rsqrt rotation first_node
   lockstep-bad: every planted change was caught
   eco-scripts-bad: all 6 bad cases failed as they must
   iqr_node: 17 chains, 4883 shift cycles, every chain passes
   iqr_node: every control output is known after reset

Clean-2's DEFs, SPEF, synthesized and final netlists, abstracts, timing
views and the flat timing, spare and view check reports are byte-identical
to clean-1's; the GDS differ only in date records, and every figure
of the two sign-off reports (198 for the tile, 238 for the node) equals
clean-1's: node setup +16.0 ps, hold +10.9 ps, 226.8 mW, as release-12
recorded. ``.ci/run`` passed from a
clean clone of 4f7fe27 with an empty HOME in 17 minutes.

Clean-3 is commit badd080, 85 minutes (beside ``.ci/run`` from another
clean clone for its first 18), where the bad-input cases call one make
function (``must_fail``) in place of clean-2's six written-out recipes.
Every step passed; each bad-input case printed its line (``compare-lef-bad:
failed as it must: FAIL  pin clk of iqr_tile: shapes: ...``). Its DEFs,
SPEF, netlists, abstracts, views and flat report are byte-identical to
clean-2's, the GDS equal but for date records, and every figure of the two
sign-off reports equals clean-2's. ``.ci/run`` passed from a clean clone of
badd080 with an empty HOME in 18 minutes.

``make release-1-1-lefs`` ran three times in the working checkout (about 5
minutes each): it wrote ``tests/cases/release_1_1``, then found a second
build byte-identical to it, and failed on a copy with the tile's ``clk``
0.096 um north (``release-1-1-lefs: differ from ...: iqr_tile.lef``). The
copies equal, but for the comment line, the LEFs that a separate clone of
438d360 built.

Clean-checkout sign-off of both levels
======================================

``make signoff SIGNOFF_FLAGS=--record`` ran four times on a fresh clone
with an empty build folder and an empty HOME. Each run rebuilt the tile
from synthesis to GDS, signed it off, rebuilt the node on the tile's
views, signed it off, wrote the hand-off views, and ran the project's own
checks. The last run, on commit 7f5c563, passed at both levels and in
every own check, in 55 minutes on 15 cores (layout steps on 4 threads,
sign-off on 8). Its flat timing was run again in the same build after
commit 7611b5c, which changed only how the DR-8 paths are picked out.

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
     -

.. code-block:: text

   SIGNOFF PASS iqr_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS iqr_node: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   check_flat_timing: 0 failed
   check_floorplan: 0 failed
   iqr_node: 17 chains, 4783 shift cycles, every chain passes
   iqr_node: every control output is known after reset

The lock check says N/A because the clone had no locked copy of the limits
beside it; CI compares them. The record check says N/A because the run
wrote its figures to ``runs/signoff.csv``.

After release-4, both levels were rebuilt in the working tree to the same
routed DEFs and signed off with the release bars (``signoff run
--release``), which apply the locked limits, compare the figures with
``runs/signoff.csv`` and allow nothing open:

.. code-block:: text

   SIGNOFF PASS iqr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS iqr_node: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures of release-4
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Node
   * - Setup slack at SS, func (ps)
     - +5.6
     - +12.2
   * - Hold slack at FF, func (ps)
     - +2.2
     - +9.3
   * - Setup slack at SS, shift (ps)
     - +5,756
     - +765
   * - Clock latency at SS, sign-off's own measure (ps)
     - 145.7
     - 558.4 (top registers)
   * - Clock skew, sign-off's own measure (ps)
     - 14.2
     - 38.1 (top registers)
   * - Static drop (% of 0.7 V)
     - 0.79
     - 1.23
   * - Power (mW)
     - 9.99 (regular schedule run)
     - 217.9 on the node's workload, of which 183.3 in the tiles and SRAMs
   * - Synthesized cells
     - 17,809
     - 36,317 (321,163 with the tiles)
   * - Placed cells
     - 20,641
     - 87,507
   * - Die (um)
     - 72.219 x 72.219
     - 390.420 x 344.790
   * - Utilization after routing (%)
     - 72.1
     - 81.4
   * - Router violations
     - 0
     - 0
   * - Coverage, lines and branches (%)
     - 100 / 100
     - 99.9 / 99.6
   * - Mutants caught, all and control (%)
     - 96.7 / 95.0
     - 93.3 / 90.0

The tile's layout is the same as in release-2; only its bench and so its
power changed. At the node each tile copy counts with the tile's own
run's power, 9.99 mW, against 7.98 mW for a tile on the node's workload.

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

``make flat-timing`` read the node's routed netlist with the tile's routed
netlist in each of its 16 places (443,306 cells), the top's parasitics,
and each tile's by its instance path. Every loaded driver carried
parasitics, and no endpoint was unconstrained. The DR-8 columns are the
worst paths through the tiles' 16 stall pins, 3,104 broadcast pins and
1,312 term pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Stall (setup / hold)
     - Broadcasts
     - Gather
   * - SS, func
     - +9.5
     - +15.0
     - +182.3 / +228.1
     - +110.4 / +157.0
     - +329.7 / +28.2
   * - FF, func
     - +214.4
     - +2.2
     - +533.5 / +104.6
     - +515.2 / +60.6
     - +642.4 / +21.5
   * - SS, shift
     - +759.5
     - +15.0
     - +9,182 / +228.1
     - +9,110 / +157.0
     - +9,330 / +28.2
   * - FF, shift
     - +889.1
     - +2.2
     - +9,534 / +104.6
     - +9,515 / +60.6
     - +9,642 / +21.5

The worst setup path at SS is in the top's rotation unit (from
``u_rotation_unit.u_rsqrt.mantissa[4]`` to ``stage10_imag_low[33]``), and
the worst hold path at FF is the tile's own +2.2 ps path, the same as in
the tile's sign-off. The stall reaches the tiles' clock gates with 182 ps
to spare:

.. code-block:: text

   Startpoint: u_sequencer.stall$_DFF_P_
   Endpoint: u_tile_3/clone_2_slot_0__u_staging_group_0__u_clock_gate_u_icg
                             182.3   slack (MET)

Clock arrivals at SS over every register and SRAM clock pin:

.. code-block:: text

      top    13323 pins, mean 594.0 ps, 577.3 to 610.5 ps
      tile   61152 pins, mean 589.4 ps, 562.4 to 609.8 ps
      sram       4 pins, mean 585.4 ps, 582.4 to 589.3 ps
      all    74479 pins, mean 590.2 ps, 562.4 to 610.5 ps
   PASS  insertion at SS (ss_func): mean 590.2 ps, wanted 595 +- 10 ps
   PASS  skew across both levels (ss_func): 48.1 ps over 74479 pins, limit 100 ps

The new grid moved the tree: against release-2 the mean fell from 594.4 to
590.2 ps and the spread from 82.1 to 48.1 ps. Sign-off's own clock figures
(558.4 ps latency, 38.1 ps skew) cover the top's registers only, with the
tiles as blocks.

Routing
-------

Global routing of the node left no overflow at the layers' real capacity:
332 gcell edges exceed the capacity after the 0.2 adjustment, all with
free tracks (``GRT-9010``). Detailed routing ended with no violation on
both levels.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan of the placed tile
     - start utilization 58.1%, every pin and chain in place
   * - Tile array of the routed node
     - channels 9.969 um across, 9.861 um down
   * - SLVT share
     - tile 15.6%, top 19.4%, node with tiles 16.4%
   * - Scan shift, routed netlists
     - tile 4 chains, node 17 chains, all pass
   * - Four-state reset check, routed netlists
     - both levels pass

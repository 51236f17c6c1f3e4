Clean-checkout sign-off of both levels
======================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
627f6d7 with an empty build folder and an empty HOME. It rebuilt the tile
from synthesis to GDS, signed it off, rebuilt the node on the tile's views,
signed it off, and ran the project's own checks. It took 55 minutes on 15
cores (layout steps on 4 threads, sign-off on 8). Both levels passed, and
so did every own check.

The routed DEFs and netlists of both levels came out byte for byte the
same as route-4 of the tile and node-route-10 of the node, which the
working tree had built step by step. The flow therefore repeats exactly
at its pinned thread counts.

.. code-block:: text

   SIGNOFF PASS iqr_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS iqr_node: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   check_flat_timing: 0 failed
   check_floorplan: 0 failed
   iqr_node: 17 chains, 4783 shift cycles, every chain passes
   iqr_node: every control output is known after reset

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Node
   * - Setup slack at SS, func (ps)
     - +5.6
     - +17.6
   * - Hold slack at FF, func (ps)
     - +2.2
     - +8.5
   * - Setup slack at SS, shift (ps)
     - +5,756
     - +742
   * - Clock latency at SS, sign-off's own measure (ps)
     - 145.7
     - 550.8 (top registers)
   * - Clock skew, sign-off's own measure (ps)
     - 14.2
     - 56.5 (top registers)
   * - Static drop (% of 0.7 V)
     - 0.76
     - 1.62
   * - Power on the workload run (mW)
     - 7.98
     - 185.2, of which 151.1 in the tiles and SRAMs
   * - Synthesized cells
     - 17,809
     - 36,317 (321,163 with the tiles)
   * - Placed cells
     - 20,641
     - 87,484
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

The tile figures equal the earlier tile sign-off of route-4. The run wrote
both levels' figures to ``runs/signoff.csv``, so the record check had
nothing to compare this time and says N/A. The lock check also says N/A,
because the clone had no locked copy of the limits beside it; the CI run
compares them. The release bars (``--release``) were not applied.

Flat timing
-----------

``make flat-timing`` read the node's routed netlist with the tile's routed
netlist in each of its 16 places (443,283 cells), the top's parasitics,
and each tile's by its instance path. Every loaded driver carried
parasitics, and no endpoint was unconstrained.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Stall (setup / hold)
     - Broadcasts
     - Gather
   * - SS, func
     - +13.8
     - +15.0
     - +140.1 / +264.4
     - +124.1 / +177.0
     - +401.1 / +22.7
   * - FF, func
     - +209.4
     - +2.2
     - +500.1 / +138.1
     - +493.3 / +71.7
     - +678.6 / +20.7
   * - SS, shift
     - +738.5
     - +15.0
     - +9,140 / +264.4
     - +9,124 / +177.0
     - +9,401 / +22.7
   * - FF, shift
     - +872.5
     - +2.2
     - +9,500 / +138.1
     - +9,493 / +71.7
     - +9,679 / +20.7

The worst setup path at SS is inside a tile (``u_tile_9``, stage 8 into
the output registers), and the worst hold path at FF is the tile's own
+2.2 ps path, the same as in the tile's sign-off. The DR-8 stall path runs
from the sequencer's stall register to a tile's clock gate:

.. code-block:: text

   Startpoint: u_sequencer.stall$_DFF_P_
   Endpoint: u_tile_3/clone_2_slot_0__u_staging_group_0__u_clock_gate_u_icg
                         599.3  599.3   clock network delay (propagated)
     12   14.3   18.2   29.7 1215.9 v u_tile_3/input1329/Y (BUFx12f_ASAP7_75t_SL)
                             1299.1   data arrival time
                       486.3 1486.3   clock network delay (propagated)
                             1439.2   data required time
                              140.1   slack (MET)

The gate's clock arrives 113 ps before the stall register's, and the
stall still has 140 ps to spare.

Clock arrivals at SS over every register and SRAM clock pin:

.. code-block:: text

      top    13323 pins, mean 595.2 ps, 564.8 to 630.5 ps
      tile   61152 pins, mean 594.2 ps, 567.6 to 626.6 ps
      sram       4 pins, mean 599.7 ps, 572.0 to 646.9 ps
      all    74479 pins, mean 594.4 ps, 564.8 to 646.9 ps
   PASS  insertion at SS (ss_func): mean 594.4 ps, wanted 595 +- 10 ps
   PASS  skew across both levels (ss_func): 82.1 ps over 74479 pins, limit 100 ps

Sign-off's own clock figures (550.8 ps latency, 56.5 ps skew) cover the
top's registers only, with the tiles as blocks, which is why they differ
from the flat figures.

Routing
-------

Global routing of the node left no overflow at the layers' real
capacity. 261 gcell edges exceed the capacity after the 0.2 adjustment,
all with free tracks
(``GRT-9010``), and detailed routing ended with no violation on both
levels.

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
     - tile 15.6%, top 18.7%, node with tiles 16.3%
   * - Scan shift, routed netlists
     - tile 4 chains, node 17 chains, all pass
   * - Four-state reset check, routed netlists
     - both levels pass

Not run in this pass: the node's views for the chip (``make handoff``),
which came in the next commit and were written on the working tree from
the same routed node.

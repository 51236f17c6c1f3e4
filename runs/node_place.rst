Node placement and power grid
=============================

The first node placement was a bare timing-driven global placement on a
stand-in tile abstract. It missed the 1.0 ns clock at SS by 218.8 ps. Of
the failing ends, 65 were inside the gather, 59 were sequencer broadcasts
into the tiles and 34 were inside the rotation unit. The worst broadcast
went to ``u_tile_15`` through 20 small buffers over about 450 um:

.. code-block:: text

   wns max -218.8
   tns max -11585.1
     2   15.4  246.1  175.7  175.7 ^ u_sequencer.coefficient_data[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     3   30.4   60.2   48.9  700.4 v rebuffer9406/Y (BUFx8_ASAP7_75t_R)
     1    0.8   18.7  107.0  807.4 v rebuffer9417/Y (BUFx5_ASAP7_75t_R)
                82.6   19.2 1085.3 v u_tile_15/coefficient_data[0] (iqr_tile)

Nothing had been sized after placement. The flops still had their synthesis
size (``SDFHx1`` driving 15 fF with a 250 ps edge), and repeaters stood
wherever the placer had left them.

What we changed
---------------

* Repair after global placement. We now run ``repair_design``, then
  ``repair_timing -setup``, detailed placement, a second setup repair and a
  second detailed placement. The second round is needed because one run
  legalized its way from +19.7 ps back to -178.6 ps.
* The channels are open to the legalizer. The floorplan keeps the tile
  channels and the SRAM hold strip at 40% density with partial blockages,
  but the legalizer treats those as full blockages. Our first run with
  repair pushed every repeater out of the channels, with moves of 50 to
  170 um, 61% more wire and -1121 ps. The placement script now removes
  these blockages, together with the regions, once global placement has
  spread the cells.
* Broadcast registers. The command, rotation, coefficient and load
  registers, the stall and ``tile_rst`` (328 instances) are held in a
  region at the array's west side, 12 um wide and 60 um high, centred at
  mid-height. The farthest tile pin is then about 360 um away.
* Tile budgets. The tile's library setup is only about 40 ps at a
  broadcast pin, so these paths met with 150 ps to spare but used 786 ps
  of the period. During repair we hold them to the specification's top
  budgets (550 ps for the stall, 650 ps for the other registered inputs) by
  path delays on the tile pins, and we take the path delays off before the
  report.

No RTL change was needed. A second broadcast register stage per array row
would only be worth its extra cycle of latency if the stall budget were
missed, and here the stall arrives at 460 ps against 550 ps.

Results
-------

The last column is the run that the clock tree starts from. It used views
written from the tile's clock-tree stage, with the same abstract as the
placed views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stand-in tile, no repair
     - Stand-in tile, repair
     - Placed-tile views
     - Tree-stage tile views
   * - WNS at SS (ps)
     - -218.8
     - -15.8
     - 0.0
     - 0.0
   * - TNS (ps)
     - -11,585
     - -24.1
     - 0.0
     - 0.0
   * - Hold, ideal clocks (ps)
     - +4.4
     - +10.9
     - +9.7
     - +9.1
   * - Stall at tile pins (ps)
     -
     - 535
     - 455
     - 460
   * - Broadcasts at tile pins (ps)
     - 1085
     - 868
     - 587
     - 624
   * - Design area (um2)
     - 95,252
     - 95,663
     - 100,358
     - 100,403
   * - Global-route overflow
     - 0
     - 0
     - 0
     - 0

The last placement has 67,244 top cells besides taps, against 36,542 after
synthesis, and 4.6% of the die is above what detailed routing can fill
(122 to 123% at the worst spot, between tile columns 1 and 2).

Static drop
-----------

We estimate the drop at the typical corner with the top's own cell power,
3 mW for each SRAM (the specification's figure) and 21 mW for each tile.
The tile figure is that tile's placed netlist at default activity, and
the tile's own run will replace it. The grid is fed at bumps, which the
sign-off configuration lists as M9 feed points. The bump sites lie on a
30 um chessboard of VDD and VSS with 16 um pads.

With the old grid, most of the drop was in the dense top logic between its
M5 straps. We made M5 four times and M6 two times as dense in the core grid
(1.35 um and 2.7 um pitch), and M8 and M9 2.0 um wide at 7.2 um pitch.
M8 and M9 carry no signals.

.. list-table::
   :header-rows: 1

   * - Grid and feed
     - VDD drop
     - VSS drop
   * - Old grid, 50 um bumps (per rail, rails offset)
     - 4.26%
     - 5.17%
   * - M5 at 1.35 um, M6 at 2.7 um, 30 um chessboard
     - 1.59%
     - 1.46%
   * - Same, with M8 and M9 at 2.0 um every 7.2 um
     - 1.30%
     - 1.31%

M5 at 1.35 um takes about a fifth of the M5 tracks in the core grid. The
congestion estimate went from 3.7% to 4.5% of the die above 100%, still
with no overflow.

Open
----

* The drop is our own estimate. Sign-off's ``ir`` check has not run on the
  node, since it needs the workload and a routed layout.
* The early sign-off (constraints and taps) passed on the placed node.
  Nothing after placement has been signed off.
* The top's cell count is above the limit of 34,000 before placement
  starts.
* Equivalence of the repaired, scan-stitched node netlist was not run.

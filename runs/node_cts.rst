Node clock tree
===============

The node's clock reaches every register and SRAM clock pin at SS about
595 ps after the ``clk`` port, and so do the registers inside the tiles.
A tile adds its own tree to the arrival at its ``clk`` pin: 180 to 227 ps
at SS, by the tile's tree report. The node therefore clocks the tile pins
about 210 ps before its own registers. The tree builder balances that by
itself once the tile's timing view has its clock-tree insertion, so these
runs use views written from the tile's clock-tree stage. The placed-tile
views have no insertion, and with them the tiles would run about 210 ps
late.

How the tree is built
---------------------

* The four SRAM clock pins are taken off the clock before the tree is
  built. Left on, they went onto one tree with the tiles.
* The tree is built with wires priced at the M5 resistance, at most 30
  sinks to a leaf cluster and 60 um across.
* Each SRAM then gets a buffer of its own, hung on a net of the ungated
  tree with the right polarity. That net and the buffer's size are chosen
  so that the SRAM pin comes closest to the registers' mean arrival. Our
  first try hung the SRAMs straight on the nearest leaf net. That made
  them 50 to 100 ps late, and the extra wire slowed that leaf's own
  registers by 80 ps.
* Buffers go in one at a time between the port and the tree until the
  mean arrival reaches the target. We take the last one back if it
  overshoots by more than the shortfall it closed.
* Setup and hold are repaired at SS and FF, and the cells are legalized.

Insertion at SS
---------------

Arrivals at SS on estimated wires before repair, in ps. The tile rows add
the tile's own 180 to 227 ps to the arrival at each tile pin.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Pins
     - Mean
     - Min
     - Max
     - Spread
   * - All
     - 13,359
     - 610.8
     - 553.3
     - 623.2
     - 69.9
   * - Top registers
     - 13,323
     - 610.8
     - 600.9
     - 623.2
     - 22.3
   * - SRAM clock pins
     - 4
     - 605.9
     - 595.8
     - 612.8
     - 16.9
   * - Tile registers
     - 16 tiles
     - 585.8
     - 553.3
     - 618.6
     - 65.3

The bare tree had a mean of 558.3 ps. One root buffer left it under 580 ps
and a second took it to 610.8 ps, 15.8 ps over the target. The step of a
``BUFx4`` root buffer is too coarse here. An earlier placement of the same
netlist needed only one root buffer and reached 592.3 ps, with a spread of
68.9 ps. The spread over both levels stays inside 100 ps in either case.
Most of it is the tile's own 47 ps.

``report_clock_skew`` reads 296 ps instead. It takes the tile pin itself
(307 ps) as a sink and does not add the tile's tree.

Timing after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement, ideal clocks
     - After the tree and repair
   * - WNS at SS (ps)
     - 0.0
     - -63.6
   * - TNS (ps)
     - 0.0
     - -350.7
   * - Worst hold, SS and FF (ps)
     - +9.1 (ideal)
     - +10.0
   * - Design area (um2)
     - 100,403
     - 99,707

The nine ends that still fail all run from the core scan inputs to the
first chain pins of the far tiles (``scan_in[15]`` to ``u_tile_15`` is the
worst). These paths have only the 500 ps port budget to cross about
330 um, and the tile's clock pin is early by its own tree. Placement
estimates price the wire at the average layer. One run that estimated
these nets on M5 to M7 met them after repair. That run set the layers with
a net-by-net command of the router, which the flow scripts do not use.
Setup repair stalled on these ends and left 65 ends in the rotation unit
failing too, so the tree step sets them aside during repair and keeps
their cells as they are.

Open
----

* The scan-input paths above, until the repair on global routes. A setup
  false path in the functional mode would also be defensible, because
  ``scan_en`` is held low there, but it has not been added.
* The mean insertion is 610.8 ps, not 595 ps. A smaller root delay cell
  would bring it within a few ps.
* The figures rest on estimated wires and on tile views from the tile's
  tree stage, not the routed tile. Nothing is routed, so there is no DRC
  count, and the clock checks of sign-off have not run.

Node clock tree closure and routing
===================================

The node's clock now reaches its registers, SRAMs and the registers inside
the tiles at a mean of 595.2 ps at SS on extracted wires, against the
planned 595 ps, and the whole spread over both levels is 87.2 ps. The node
routes on M2 to M7 with no router violation and meets setup at SS and hold
at SS and FF on extracted wires. These runs read the routed tile's views
(its fourth routing run, with the SLVT tree). The run that went through the
whole sign-off is node-route-8. Node-route-9 adds a buffer at each port,
which sign-off asked for, and node-route-10 puts back the two that setup
repair took out at the tree. Its figures are those of node-route-9 within
3 ps.

Scan inputs
-----------

The nine failing ends after the first tree all ran from ``scan_in[c]`` to
the first chain pin of tile ``c``. The port budget is 500 ps from the mean
clock arrival, and the tile's clock pin is early by the tile's own tree, so
a path of about 330 um has some 200 ps. Placement had buffered these nets
for the lower layers, every 37 um or so.

We keep these nets on M6 and M7 with the router's own layer command. It sits
in a hook (``NET_LAYERS_TCL``), which the tree and routing steps source with
the nets found on the worst path of each scan input. The tree step first
takes out the buffers that placement left on these nets, and repair then
spaces new ones for the upper layers. The range set by the command is not
kept in the database, so the routing step sets it again.

.. code-block:: text

   before  u_tile_15/scan_in[0] (iqr_tile)   1304.1 1398.3  -94.2 (VIOLATED)
   after   u_tile_15/scan_in[0]  met at the tree; at routing fft_out_data[28] is the worst end, +8.7

With the nets on M5 to M7 and the old buffers, the worst end still missed
by 12 to 22 ps after routing, whenever the tiles were clocked early.

Balancing the two levels
------------------------

Four things moved the balance.

* Tile latency. ``TILE_CLOCK_MIN`` and ``TILE_CLOCK_MAX`` are now 135 and
  153 ps: the late arrival at the routed tile's registers at SS, from its
  ``clk`` pin, with the timing view's constraints (no driving cell). For a
  few runs we still had 191 to 210 ps from the tile's third routing run,
  while the views were already those of the fourth. Our count then put the
  tiles 44 ps late, and the trim below made them early in fact.
* Tile leaf buffers. The tree builder gives every tile pin a leaf buffer of
  its own. Each is now sized to bring the tile's registers closest to the
  top's mean (BUFx2 or BUFx8 here, 0.2 to 12.5 ps off). We also tried taking
  the buffer out. That loaded the trunk nets above it and took the top's own
  spread from 22 to 44 ps, so it was dropped.
* SRAMs. An SRAM buffer may only join a tree net driven within 40 um of
  the SRAM's clock pin. Without that limit one SRAM was hung on a trunk net
  about 150 um away. It looked on time at placement, but extracted it was
  clocked at 428 ps with a 306 ps edge.
* Root delay. The placement estimate of the mean came out 15 to 32 ps above
  the extracted one, most of it on the long net from the port buffers to
  the tree's root. The tree step therefore aims 30 ps high
  (``CLOCK_EXTRACTION_OFFSET``) and sizes the root chain to that. After
  routing, the root buffers take the flavour (R, L or SL) that brings the
  extracted mean closest to 595 ps. Flavours share a footprint, so no wire
  changes. In node-route-8 both root buffers became LVT, which took the mean
  from 611.3 to 596.1 ps. In node-route-9 the bare tree was 56 ps faster, so
  it has four root buffers, three of them now L or SL.

Arrivals at SS, in ps. The tree-stage column is the placement estimate; the
routed ones are on extracted wires.

.. list-table::
   :header-rows: 1

   * - Sinks
     - First tree
     - Tree stage, node-route-9
     - Routed, node-route-8
     - Routed, node-route-9
   * - All, both levels
     - 610.8 (553.3 to 623.2)
     - 625.4 (591.2 to 656.1)
     - 596.1 (570.3 to 624.4)
     - 595.3 (558.9 to 644.2)
   * - Top registers
     - 610.8 (600.9 to 623.2)
     - 625.4 (612.5 to 635.6)
     - 596.1 (570.5 to 624.4)
     - 595.3 (564.3 to 627.2)
   * - SRAM clock pins
     - 605.9 (595.8 to 612.8)
     - 627.3 (610.5 to 656.1)
     - 593.2 (579.2 to 605.3)
     - 601.7 (570.0 to 644.2)
   * - Tile registers
     - 585.8 (553.3 to 618.6)
     - 618.2 (591.2 to 638.0)
     - 592.8 (570.3 to 616.5)
     - 584.5 (558.9 to 618.2)

The spread over both levels is 54.1 ps in node-route-8 and 85.4 ps in
node-route-9, where the even SRAM of the channel-row buffer could only be
hung 30 ps late within its 40 um reach. Sign-off counts the top's own
registers alone, with its own extraction: 560.5 ps of mean latency and
49.9 ps of skew in node-route-8. We have not found where its 35 ps less
than our own count comes from.

Routing
-------

Placement puts a buffer at every port. Setup repair at the tree took two of
them out again (``channel_row_valid`` and ``scan_en``), so the routing step
first gives every input that drives anything but a lone buffer a new one,
kept from later repairs. Global routing takes M2 to M7 with a 0.2
adjustment, and repair on its wires runs at SS and FF with hold repair at
FF. ``scan_en`` is repaired with its case analysis lifted. Detailed routing
ends with no violation, and the router's repair on extracted wires runs
after it. ASAP7 has no antenna rules, so the antenna check only confirms
that nothing is left. Fill goes in last. The step writes the routed DEF and
database, the final netlist without fill, and the SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Tree stage, node-route-9
     - Routed, node-route-8
     - Routed, node-route-9
   * - WNS at SS (ps)
     - -63.6
     - 0.0
     - 0.0
     - 0.0
   * - TNS (ps)
     - -350.7
     - 0.0
     - 0.0
     - 0.0
   * - Worst hold, SS and FF (ps)
     - +10.0
     - +10.0
     - +5.8
     - +9.6
   * - Design area (um2)
     - 99,707
     - 99,727
     - 102,003
     - 101,972
   * - Router violations
     -
     -
     - 0
     - 0

In node-route-9 global routing reports 139 gcell edges over the adjusted
capacity by 140 tracks, each with free tracks left, and no overflow. The
signal wire is 1.39 m long: 146 mm on M2, 270 on M3, 206 on M4, 207 on M5,
298 on M6 and 266 on M7. M8 and M9 carry only the grid. The worst end after
routing is in the rotation unit's reciprocal square root, with 8.8 ps.

From the netlist to the GDS, ``make node-gds`` took 5 minutes on 4 threads,
with 20 s for the tree and 31 s of detailed routing.

GDS
---

The GDS is streamed from the routed DEF with the kit's cell layouts and the
tile's own GDS. The tile's GDS brings its own copies of 174 kit cells, which
the reader renames (``INVx1_ASAP7_75t_R$1``). A small step points their
instances back at the kit's cells. It merges only copies drawn exactly like
the kit's cell, and fails if any instance is lost. Our first version of it
changed the instances through a copy of their handles, so deleting the
copies took their instances along: the tile lost all but 594 of its
289,491, and sign-off's drc and lvs failed on that GDS. The kit has no
layout of ``fakeram_256x128`` (only its LEF and Liberty), so that cell stays
empty in the GDS and sign-off treats it as a black box.

Open
----

* The clock spread over both levels went from 54.1 to 85.4 ps with the port
  buffers. It is inside the 100 ps, but one SRAM is 49 ps behind the mean.
* The SDC-driven clock latency that sign-off reports is 35 ps below our own
  extracted mean, which the root delay is trimmed to.

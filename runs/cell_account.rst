Cell account of the final layouts
=================================

The final tile has 20,818 cells of 3,520.9 um2 besides taps and fill,
against 17,809 cells of 2,846.8 um2 out of synthesis. The final top has
85,152 cells of 12,309.4 um2 against 36,317 of 6,668.0 um2. ``make
cell-account`` sorts every cell of each level's final DEF by the step that
put it there, gives each class its area from the LEF sizes, and gives it its
share of the power in the sign-off's table by instance. The figures here
are from the release run (release-5 in Clean-checkout sign-off of both
levels), whose layouts are byte-identical to those of the working tree of
commit a23bb0b. Its final DEFs come from the ECO stage, which added 194 hold
buffers to the tile and left the node as routing saved it. Power is on each
level's own sign-off workload at TT. Both totals match the sign-off's own
cell counts and cell areas.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Synthesized um2
     - Final cells
     - Final um2
     - Cells added
     - Synthesized cells removed
   * - Tile
     - 17,809
     - 2,846.8
     - 20,818
     - 3,520.9
     - 3,275
     - 266 (22.0 um2)
   * - Top of the node
     - 36,317
     - 6,668.0
     - 85,152
     - 12,309.4
     - 49,326
     - 491 (51.7 um2)

How a cell is classed
---------------------

A cell that the synthesized netlist names stays in its synthesized class
(logic, register or clock gate), whatever size or flavour the layout gave
it. Every other cell is classed by the name that its step gave it, and the
report also lists the first stage (placed, tree, routed or final DEF) in
which each class appears.

.. list-table::
   :header-rows: 1

   * - Class
     - Made by and named
   * - Scan conversion
     - No cell. Each synthesized ``DFFHQNx*`` is now the ``SDFHx*`` of the
       same drive and flavour, and the area between the two is counted
       here. The flop keeps the rest, with any later sizing. The stitching
       only reconnects pins and removes ties that lost their loads.
   * - Clock gates, cloned
     - ``clone_<n>_<gate>`` on an ``ICG`` cell, made by the tree builder
   * - Enable buffers of the clones
     - ``clkgate_enable<n>``, on the enable and test-enable nets of the
       copies
   * - Clock tree, root delay, SRAM clock
     - ``clkbuf_*``, ``clock_delay_*`` and ``sram_clock_buffer_*`` (the
       last two from ``flow/node/cts.tcl``)
   * - Hold buffers
     - ``hold<n>``
   * - Port buffers
     - ``input<n>`` and ``output<n>`` at placement, ``port_buffer_*`` from
       ``flow/node/route.tcl``
   * - Repeaters
     - ``rebuffer``, ``load_slew``, ``max_length``, ``wire`` and ``split``
       buffers and inverters, classed by their net
   * - Remapped logic
     - ``remap<n>`` (and ``clone<n>``), the cones that setup repair rebuilt
   * - Ties split per load
     - ``TIE*`` cells that synthesis did not make
   * - ECO cells
     - ``eco_*``
   * - Macros, taps, fill
     - LEF class ``BLOCK``, ``TAPCELL*``, ``FILLER*``

A repeater's net is traced back through every buffer added after synthesis
to the first driver that synthesis made (or a port or macro pin), then on
to every pin behind that driver. A repeater whose own loads are all scan
pins (``SI``, ``SE``, a tile's ``scan_in`` or ``scan_en``, ``scan_out``)
counts as scan. Any other net is gather when a tile output drives it,
stall when it reaches a tile's ``stall`` pin, broadcasts when it reaches
any other tile input, then pass-through, SRAM paths and other port nets
when it touches ``u_pass_through``, an SRAM pin or a port, in that order,
and other nets otherwise.
In the tile the same names stand for the tile's side of those nets, so
stall and broadcasts start at the tile's inputs and gather ends at its
``term_`` outputs.

A cell that fits none of these rules is counted as unclassified, and the
classes must add up to the DEF's component count. The script stops with an
error on a missing file, an unparsed component or power line, a DEF section
whose count differs from what was read, a cell that no LEF has, or a power
table that does not name exactly the DEF's cells.

Results
-------

The node's columns count the top, with the tiles and SRAMs as macros.
Power shares are of each level's table by instance, 10.007 mW for the tile
and 45.338 mW for the top. The node's table gives the tiles no power, and
the sign-off's node total of 217.5 mW adds 172.1 mW for the macros outside
it, 160.1 mW of that for the 16 tiles at 10.01 mW each and the rest for
the 3 mW of each SRAM in the node's limits. The power of the swapped flops
stays with the flops, so scan conversion has no share.

.. list-table::
   :header-rows: 1

   * - Class
     - Tile cells
     - Tile um2
     - Tile power %
     - Node cells
     - Node um2
     - Node power %
   * - Synthesized logic
     - 13,608
     - 1,684.0
     - 28.4
     - 20,838
     - 2,307.0
     - 6.1
   * - Synthesized registers
     - 3,822
     - 1,122.7
     - 33.3
     - 13,383
     - 3,902.8
     - 14.9
   * - Scan conversion, area of the flop swap
     - 0
     - 278.6
     - -
     - 0
     - 975.6
     - -
   * - Clock gates, synthesized
     - 113
     - 36.2
     - 3.5
     - 1,605
     - 460.7
     - 6.0
   * - Clock gates, cloned by the tree builder
     - 358
     - 114.8
     - 10.7
     - 130
     - 35.1
     - 0.5
   * - Enable buffers of the cloned gates
     - 120
     - 49.4
     - 0.6
     - 93
     - 16.3
     - 0.0
   * - Clock tree buffers
     - 40
     - 10.6
     - 9.6
     - 424
     - 86.9
     - 11.5
   * - Clock root delay buffers
     - 0
     - 0.0
     - 0.0
     - 2
     - 0.2
     - 0.0
   * - SRAM clock buffers
     - 0
     - 0.0
     - 0.0
     - 4
     - 0.6
     - 0.2
   * - Hold buffers
     - 982
     - 78.4
     - 2.5
     - 5,130
     - 419.7
     - 1.1
   * - Repeaters, broadcasts
     - 0
     - 0.0
     - 0.0
     - 15,728
     - 1,700.6
     - 9.9
   * - Repeaters, stall
     - 13
     - 1.2
     - 0.0
     - 55
     - 5.4
     - 0.0
   * - Repeaters, gather
     - 2
     - 0.3
     - 0.0
     - 1,432
     - 143.7
     - 1.1
   * - Repeaters, scan
     - 233
     - 17.6
     - 0.0
     - 3,895
     - 364.7
     - 0.3
   * - Repeaters, pass-through
     - 0
     - 0.0
     - 0.0
     - 4,430
     - 425.6
     - 12.5
   * - Repeaters, SRAM paths
     - 0
     - 0.0
     - 0.0
     - 1,664
     - 132.5
     - 0.7
   * - Repeaters, other port nets
     - 0
     - 0.0
     - 0.0
     - 419
     - 32.5
     - 0.3
   * - Repeaters, other nets
     - 812
     - 60.7
     - 8.9
     - 14,609
     - 1,182.7
     - 8.9
   * - Port buffers
     - 422
     - 32.5
     - 1.9
     - 578
     - 43.5
     - 0.5
   * - Logic remapped by timing repair
     - 293
     - 33.6
     - 0.8
     - 656
     - 69.9
     - 0.2
   * - Tie cells split per load
     - 0
     - 0.0
     - 0.0
     - 77
     - 3.4
     - 0.0
   * - Unclassified
     - 0
     - 0.0
     - 0.0
     - 0
     - 0.0
     - 0.0
   * - Cells besides macros, taps and fill
     - 20,818
     - 3,520.9
     - 100.0
     - 85,152
     - 12,309.4
     - 74.8
   * - Macros, fakeram_256x128
     - 0
     - 0.0
     - 0.0
     - 4
     - 5,617.9
     - 25.2
   * - Macros, iqr_tile
     - 0
     - 0.0
     - 0.0
     - 16
     - 83,449.3
     - 0.0
   * - Taps and end caps
     - 779
     - 22.7
     - 0.0
     - 13,075
     - 381.3
     - 0.0
   * - Fill
     - 48,899
     - 1,354.2
     - 0.0
     - 835,701
     - 23,974.7
     - 0.0
   * - Total
     - 70,496
     - 4,897.8
     - 100.0
     - 933,948
     - 125,732.6
     - 100.0

``make cell-account-table`` prints this table again from the same inputs
as ``make cell-account``. Some further lines of the report
(``build/checks/cell_account.txt``), tile first:

.. code-block:: text

   synthesis: 17809 cells of 2846.8 um2, of which the layout removed 266 of 22.0 um2
   scan: 3822 flops swapped to their scan twins; the stitching adds no cell
   hold buffers by net: broadcasts 602, scan 373, other nets 7
   enable buffers of the cloned gates by net: scan 109, other nets 9, stall 2
   cells by the first stage that has them:
     final       709: fill 515, hold buffers 194

   synthesis: 36317 cells of 6668.0 um2, of which the layout removed 491 of 51.7 um2
   scan: 13383 flops swapped to their scan twins; the stitching adds no cell
   hold buffers by net: scan 2127, other port nets 997, gather 819, pass-through 677, SRAM paths 294, other nets 216
   enable buffers of the cloned gates by net: scan 68, other nets 25

What the account shows
----------------------

In the tile, synthesis still holds 81% of the cell area. The tile grew by
674.1 um2, and the scan swap is the largest part of that (278.6 um2),
followed by the tree builder's 358 gate copies and their 120 enable buffers
(164.2 um2). We chose the copies for clock slew at the registers (see Clock
tree and the stall budget). Repeaters, hold buffers, port buffers and
remapped logic add about 224 um2 in all. The clock network takes 2.43 mW,
24.3% of the tile's power, of which the copies draw 10.7%, the tree 9.6%,
the synthesized gates 3.5% and the enable buffers 0.6%.

The ECO stage's buffers carry the router's ``hold<n>`` names, so they count
as hold buffers and show in the stage lines under ``final``. Of the tile's
982 hold buffers, 668 come from the clock tree step, 120 from routing and
194 (14.1 um2) from the ECO stage, and 190 of those 194 are on scan-only
nets.

The top grew by 5,641.4 um2, and repeaters are 42,232 of its 49,326 added
cells and 3,987.7 um2 (71%) of that growth. The largest single class is the
broadcasts, 15,728 repeaters on 327 nets (about 48 a net, each net reaching
all 16 tiles), with 1,700.6 um2. The top's other nets follow with 1,182.7
um2. The scan swap takes 975.6 um2 and hold buffers 419.7 um2, and 2,127 of
the 5,130 hold buffers sit on scan-only nets.

Routing added slightly more of the top's cells than placement did. Of the
final cells, 22,911 first appear in the routed DEF and 22,639 in the placed
one (taps aside). Of those from routing, 20,464 are repeaters of 1,944.4
um2, and 19,921 of them are ``load_slew`` buffers from the design repair at
routing. Its log (``build/iqr_node/routed.log``) found only 13 slew
violations and one capacitance violation there, but 21,443 nets into or
over the macros that it wants faster edges on, and it inserted 22,161
buffers in 21,009 nets.

In power, the top's repeaters draw 15.2 mW, 34% of the top's table. Among
them the pass-through bus costs most, with 4,430 repeaters drawing 5.7 mW
(12.5%), more than all of the top's synthesized logic (2.8 mW).

As the sign-off counts them, the tiles draw 160.1 mW of the node's 217.5
mW, so a saving in the tile counts 16 times. A later power job should start
with the tile's clock network, which draws 39 mW over the node. A later
area job could look at these, largest first:

* The routing repair on nets into or over the tiles (up to 1,944 um2 in
  the top). The first step is to find out which limit those faster edges
  serve. Buffers that no sign-off limit needs could be left out.
* The broadcasts (1,701 um2, 4.5 mW). A tree per tile column, planned as
  the clock tree is, could take the place of 48 repeaters a net.
* The pass-through (426 um2, 5.7 mW). Its pins are on M7, and keeping
  the bus on M6 and M7 through the layer hook, as is done for the scan
  inputs, should need fewer and smaller repeaters.
* The tile's scan enable. 109 BUFx24 buffers on ``scan_en`` feed the test
  enables of the clock gates and take 47.7 um2 of every tile (763 um2 over
  the node). The net is constant in function mode, so a smaller tree
  should do.
* Hold on scan nets (2,127 buffers, 171.3 um2 in the top, and 373 buffers,
  27.5 um2 in each tile). The kit's hold cells are barred by the ``*xp*``
  pattern of ``DONT_USE``, so hold repair builds its delay almost entirely
  from BUFx2 and BUFx4. Allowing them for hold repair alone is worth a
  trial.

Not checked
-----------

The flop swap's share of power cannot be split from the flops, since the
table gives power by instance. The activity comes from a run without cell
delays, so glitch power is left out (a note of the sign-off's power check).
The tiles' power in the node's table is zero, and the node's shares are of
the top alone. A net that feeds several classes is counted once, in the
order given above, so a broadcast register that also feeds the top's own
logic puts all its repeaters under broadcasts. The name ``remap`` is read
as setup repair's rebuilt logic from the repair's own counts of rebuilt
cones, not from a trace of each cell.

Cell account of the final layouts
=================================

The routed tile has 20,641 cells of 3,507.8 um2 besides taps and fill,
against 17,809 cells of 2,846.8 um2 out of synthesis. The routed top has
87,507 cells of 12,568.7 um2 against 36,317 of 6,668.0 um2. ``make
cell-account`` sorts every cell of each level's final DEF by the step that
put it there, gives each class its area from the LEF sizes, and gives it its
share of the power in the sign-off's table by instance. The figures here
are from the clean-checkout sign-off run of commit 7f5c563 (release-4 in
Clean-checkout sign-off of both levels). That run has no ECO stage, so its
routed DEFs are the final ones. Power is on each level's own sign-off
workload at TT. Both totals match the sign-off's own cell counts and cell
areas.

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
     - 20,641
     - 3,507.8
     - 3,098
     - 266 (22.0 um2)
   * - Top of the node
     - 36,317
     - 6,668.0
     - 87,507
     - 12,568.7
     - 51,686
     - 496 (53.6 um2)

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
Power shares are of each level's table by instance, 9.990 mW for the tile
and 46.015 mW for the top. The node's table gives the tiles no power, and
the sign-off's node total of 217.9 mW adds 171.8 mW for the macros outside
it, 159.8 mW of that for the 16 tiles at 9.99 mW each. The power of the
swapped flops stays with the flops, so scan conversion has no share.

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
     - 20,833
     - 2,306.7
     - 6.1
   * - Synthesized registers
     - 3,822
     - 1,122.7
     - 33.4
     - 13,383
     - 3,902.8
     - 14.7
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
     - 465.9
     - 5.6
   * - Clock gates, cloned by the tree builder
     - 358
     - 114.8
     - 10.7
     - 178
     - 48.4
     - 0.6
   * - Enable buffers of the cloned gates
     - 120
     - 49.5
     - 0.6
     - 158
     - 33.5
     - 0.0
   * - Clock tree buffers
     - 40
     - 10.6
     - 9.6
     - 576
     - 100.4
     - 12.1
   * - Clock root delay buffers
     - 0
     - 0.0
     - 0.0
     - 3
     - 0.3
     - 0.0
   * - SRAM clock buffers
     - 0
     - 0.0
     - 0.0
     - 4
     - 0.6
     - 0.1
   * - Hold buffers
     - 805
     - 65.3
     - 2.3
     - 6,100
     - 504.0
     - 1.2
   * - Repeaters, broadcasts
     - 0
     - 0.0
     - 0.0
     - 15,569
     - 1,711.2
     - 9.9
   * - Repeaters, stall
     - 13
     - 1.2
     - 0.0
     - 51
     - 5.6
     - 0.0
   * - Repeaters, gather
     - 2
     - 0.3
     - 0.0
     - 1,457
     - 145.5
     - 1.1
   * - Repeaters, scan
     - 233
     - 17.6
     - 0.0
     - 4,411
     - 409.3
     - 0.3
   * - Repeaters, pass-through
     - 0
     - 0.0
     - 0.0
     - 4,442
     - 432.4
     - 12.6
   * - Repeaters, SRAM paths
     - 0
     - 0.0
     - 0.0
     - 1,760
     - 144.0
     - 0.8
   * - Repeaters, other port nets
     - 0
     - 0.0
     - 0.0
     - 436
     - 34.7
     - 0.2
   * - Repeaters, other nets
     - 812
     - 60.7
     - 8.9
     - 15,235
     - 1,230.1
     - 9.1
   * - Port buffers
     - 422
     - 32.5
     - 1.9
     - 562
     - 42.0
     - 0.5
   * - Logic remapped by timing repair
     - 293
     - 33.6
     - 0.8
     - 668
     - 72.3
     - 0.2
   * - Tie cells split per load
     - 0
     - 0.0
     - 0.0
     - 76
     - 3.3
     - 0.0
   * - Unclassified
     - 0
     - 0.0
     - 0.0
     - 0
     - 0.0
     - 0.0
   * - Cells besides macros, taps and fill
     - 20,641
     - 3,507.8
     - 100.0
     - 87,507
     - 12,568.7
     - 75.2
   * - Macros, fakeram_256x128
     - 0
     - 0.0
     - 0.0
     - 4
     - 5,617.9
     - 24.8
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
     - 49,348
     - 1,367.3
     - 0.0
     - 827,252
     - 23,715.4
     - 0.0
   * - Total
     - 70,768
     - 4,897.8
     - 100.0
     - 927,854
     - 125,732.6
     - 100.0

``make cell-account-table`` prints this table again from the same inputs
as ``make cell-account``, and the paragraphs below are to be checked
against it after the closing run. Some further lines of the report
(``build/checks/cell_account.txt``), tile first:

.. code-block:: text

   synthesis: 17809 cells of 2846.8 um2, of which the layout removed 266 of 22.0 um2
   scan: 3822 flops swapped to their scan twins; the stitching adds no cell
   hold buffers by net: broadcasts 602, scan 200, other nets 3
   enable buffers of the cloned gates by net: scan 109, other nets 9, stall 2

   synthesis: 36317 cells of 6668.0 um2, of which the layout removed 496 of 53.6 um2
   scan: 13383 flops swapped to their scan twins; the stitching adds no cell
   hold buffers by net: scan 2829, gather 1195, other port nets 1112, pass-through 449, other nets 400, SRAM paths 115
   enable buffers of the cloned gates by net: scan 106, other nets 52

What the account shows
----------------------

In the tile, synthesis still holds 81% of the cell area. The tile grew by
661.0 um2, and the scan swap is the largest part of that (278.6 um2),
followed by the tree builder's 358 gate copies and their 120 enable buffers
(164.3 um2). We chose the copies for clock slew at the registers (see Clock
tree and the stall budget). Repeaters, hold buffers, port buffers and
remapped logic add about 211 um2 in all. The clock network takes 24.4% of
the tile's power, of which the copies draw 10.7%, the tree 9.6%, the
synthesized gates 3.5% and the enable buffers 0.6%.

The top grew by 5,900.6 um2, and repeaters are 43,361 of its 51,686 added
cells and 4,112.7 um2 (70%) of that growth. The largest single class is the
broadcasts, 15,569 repeaters on 327 nets (about 48 a net, each net reaching
all 16 tiles), with 1,711.2 um2. The top's other nets follow with 1,230.1
um2. The scan swap takes 975.6 um2 and hold buffers 504.0 um2, and 2,829 of
the 6,100 hold buffers sit on scan-only nets.

Routing added more of the top's cells than placement did. Of the final
cells, 24,935 first appear in the routed DEF and 22,410 in the placed one
(taps aside). Of those from routing, 21,325 are repeaters of 1,994.9 um2,
most of them ``load_slew`` buffers from the design repair at routing. Its
log found only 20 slew violations there, but 22,351 nets into or over the
macros that it wants faster edges on, and it inserted 23,130 buffers in
21,764 nets.

In power, the top's repeaters draw 15.6 mW, 34% of the top's table. Among
them the pass-through bus costs most, with 4,442 repeaters drawing 5.8 mW
(12.6%), more than all of the top's synthesized logic (2.8 mW).

As the sign-off counts them, the tiles draw 159.8 mW of the node's 217.9
mW, so a saving in the tile counts 16 times. A later power job should start
with the tile's clock network, about 2.4 mW a tile or 39 mW over the node.
A later area job could look at these, largest first:

* The routing repair on nets into or over the tiles (up to 1,995 um2 in
  the top). The first step is to find out which limit those faster edges
  serve. Buffers that no sign-off limit needs could be left out.
* The broadcasts (1,711 um2, 4.5 mW). A tree per tile column, planned as
  the clock tree is, could take the place of 48 repeaters a net.
* The pass-through (432 um2, 5.8 mW). Its pins are on M7, and keeping
  the bus on M6 and M7 through the layer hook, as is done for the scan
  inputs, should need fewer and smaller repeaters.
* The tile's scan enable. 109 BUFx24 buffers on ``scan_en`` feed the test
  enables of the clock gates and take 47.7 um2 of every tile (763 um2 over
  the node). The net is constant in function mode, so a smaller tree
  should do.
* Hold on scan nets (2,829 buffers, 230.6 um2 in the top). The kit's hold
  cells are barred by the ``*xp*`` pattern of ``DONT_USE``, so hold repair
  builds its delay from BUFx2 and BUFx4. Allowing them for hold repair
  alone is worth a trial.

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
cones, not from a trace of each cell. ``make cell-account`` was checked
with ``make -n`` only, and the script was run directly on the frozen run
folder, with its routed DEFs as the final ones. On the closing run the
final DEFs come from the ECO stage, and the cells it adds show in the
report's stage lines under ``final``.

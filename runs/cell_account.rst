Cell account of the final layouts
=================================

The final tile has 20,127 cells of 3,400.0 um2 besides taps and fill,
against 17,809 cells of 2,846.8 um2 out of synthesis. The final top has
53,399 cells of 9,079.8 um2 against 36,317 of 6,668.0 um2. ``make
cell-account`` sorts every cell of each level's final DEF by the step that
put it there, gives each class its area from the LEF sizes, and gives it its
share of the power in the sign-off's table by instance. The figures here
are from release 1.1 (release-6 in Clean-checkout sign-off of both levels,
on the layouts that ``runs/signoff.csv`` was recorded on). The ECO stage
left both levels as routing saved them. Power is on each level's own
sign-off workload at TT. Both totals match the sign-off's own cell counts
and cell areas. Area and power recovery gives release 1.0's figures beside
these and the changes between them.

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
     - 20,127
     - 3,400.0
     - 2,596
     - 278 (22.9 um2)
   * - Top of the node
     - 36,317
     - 6,668.0
     - 53,399
     - 9,079.8
     - 18,151
     - 1,069 (67.5 um2)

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
Power shares are of each level's table by instance, 9.446 mW for the tile
and 38.077 mW for the top. The node's table gives the tiles no power, and
the sign-off's node total of 201.2 mW adds 163.1 mW for the macros outside
it, 151.1 mW of that for the 16 tiles at 9.45 mW each and the rest for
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
     - 13,596
     - 1,682.9
     - 29.9
     - 20,260
     - 2,314.2
     - 10.4
   * - Synthesized registers
     - 3,822
     - 1,122.3
     - 35.3
     - 13,383
     - 3,902.8
     - 19.4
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
     - 3.9
     - 1,605
     - 458.1
     - 6.9
   * - Clock gates, cloned by the tree builder
     - 286
     - 91.7
     - 9.1
     - 125
     - 33.9
     - 0.6
   * - Enable buffers of the cloned gates
     - 119
     - 9.3
     - 0.3
     - 103
     - 37.4
     - 0.1
   * - Clock tree buffers
     - 39
     - 10.4
     - 9.2
     - 472
     - 86.4
     - 13.4
   * - Clock root delay buffers
     - 0
     - 0.0
     - 0.0
     - 2
     - 0.4
     - 0.0
   * - SRAM clock buffers
     - 0
     - 0.0
     - 0.0
     - 4
     - 0.7
     - 0.2
   * - Hold buffers
     - 396
     - 23.5
     - 0.2
     - 5,076
     - 330.2
     - 0.6
   * - Repeaters, broadcasts
     - 0
     - 0.0
     - 0.0
     - 5,359
     - 412.8
     - 6.9
   * - Repeaters, stall
     - 7
     - 0.6
     - 0.0
     - 42
     - 3.1
     - 0.0
   * - Repeaters, gather
     - 2
     - 0.3
     - 0.0
     - 283
     - 15.8
     - 0.2
   * - Repeaters, scan
     - 202
     - 17.5
     - 0.0
     - 1,019
     - 89.8
     - 0.0
   * - Repeaters, pass-through
     - 0
     - 0.0
     - 0.0
     - 1,134
     - 76.1
     - 5.6
   * - Repeaters, SRAM paths
     - 0
     - 0.0
     - 0.0
     - 12
     - 0.9
     - 0.0
   * - Repeaters, other port nets
     - 0
     - 0.0
     - 0.0
     - 56
     - 4.0
     - 0.3
   * - Repeaters, other nets
     - 831
     - 64.0
     - 9.3
     - 2,955
     - 215.2
     - 3.7
   * - Port buffers
     - 422
     - 29.8
     - 1.8
     - 869
     - 62.4
     - 1.1
   * - Logic remapped by timing repair
     - 292
     - 32.6
     - 0.8
     - 560
     - 54.8
     - 0.3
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
     - 4
     - 1.8
     - 0.0
   * - Cells besides macros, taps and fill
     - 20,127
     - 3,400.0
     - 100.0
     - 53,399
     - 9,079.8
     - 69.8
   * - Macros, fakeram_256x128
     - 0
     - 0.0
     - 0.0
     - 4
     - 5,617.9
     - 30.2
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
     - 53,327
     - 1,475.0
     - 0.0
     - 943,017
     - 27,204.3
     - 0.0
   * - Total
     - 74,233
     - 4,897.8
     - 100.0
     - 1,009,511
     - 125,732.6
     - 100.0

``make cell-account-table`` prints this table again from the same inputs
as ``make cell-account``. Some further lines of the report
(``build/checks/cell_account.txt``), tile first:

.. code-block:: text

   synthesis: 17809 cells of 2846.8 um2, of which the layout removed 278 of 22.9 um2
   scan: 3822 flops swapped to their scan twins; the stitching adds no cell
   hold buffers by net: scan 392, broadcasts 2, other nets 2
   enable buffers of the cloned gates by net: scan 107, other nets 11, stall 1

   synthesis: 36317 cells of 6668.0 um2, of which the layout removed 1069 of 67.5 um2
   scan: 13383 flops swapped to their scan twins; the stitching adds no cell
   hold buffers by net: scan 2107, gather 1251, other port nets 792, other nets 491, pass-through 255, SRAM paths 180
   enable buffers of the cloned gates by net: scan 78, other nets 17, stall 8

What the account shows
----------------------

In the tile, synthesis still holds 84% of the cell area. The tile grew by
553.2 um2, and the scan swap is the largest part of that (278.6 um2),
followed by the tree builder's 286 gate copies and their 119 enable
buffers (101.0 um2). Repeaters, hold buffers, port buffers and remapped
logic add about 168 um2 in all. The clock network takes 2.13 mW, 22.5% of
the tile's power, of which the copies draw 9.1%, the tree 9.2%, the
synthesized gates 3.9% and the enable buffers 0.3%. Of the tile's 396 hold
buffers, 392 are on scan-only nets, since the tile now counts on its
registered inputs and stall arriving at least 40 ps after the clock.

The top grew by 2,411.8 um2. The scan swap is the largest part (975.6 um2),
then repeaters (10,860 cells, 817.7 um2) and hold buffers (5,076 cells,
330.2 um2, 2,107 of them on scan-only nets). Among the repeaters the
broadcasts count most, 5,359 of them on 327 nets and the stall, about 16 a
net across the 16 tiles, of 412.8 um2.

In power, the top's repeaters draw 6.4 mW, 16.7% of the top's table, the
broadcasts 2.6 mW and the pass-through bus 2.1 mW of that. The clock tree
buffers draw 5.1 mW (13.4%) and the synthesized clock gates 2.6 mW, most of
it in driving the registers' clock pins.

As the sign-off counts them, the tiles draw 151.1 mW of the node's
201.2 mW, so a saving in the tile counts 16 times. Area and power recovery
lists what a later job could still look at: the tile's clock gates, whose
clock edges bound the stall budget, and the top's clock tree.

The account leaves 4 of the top's cells (1.8 um2) unclassified. They are
inverters that setup repair named as rebuffers, and the account classes a
repeater by its net only when it is a buffer.

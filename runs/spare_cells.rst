Spare cells (release 1.3)
=========================

Release 1.3 is a new base for both levels: ``GROUP_COUNT`` is in the RTL,
and both levels carry groups of spare cells so that a later fix can be
wired on metal alone. The design of the groups is in :doc:`../doc/specification`
(Spare cells); this record says where they went, what they cost against
release 1.2, and what failed or stayed unchecked on the way. Every figure
is from the working tree's final layouts at commit d731183, which the
release run rebuilt (:doc:`release_signoff`), unless it names another run.

Where the spares went
---------------------

The plan is a script of each level's placement stage
(``flow/tile/place.tcl``, ``flow/node/place.tcl``, with the shared
procedures in ``flow/common/spares.tcl``). It finds the core, the rows, the
macros, the tile array and the SRAMs by query, lays a grid of points over
each area at ``SPARE_PITCH`` (flow settings), and after global placement
puts each group on the free run of sites nearest its point, in one row,
side by side. The group's cells are dont_touch and FIXED at once, so the
detailed placements of the later stages work around them. Its tie cells
feed its own two nets. Then the scan chains are stitched by location, with
the spare flops among the functional ones.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Share of placed standard cells
     - Reach
   * - Tile
     - 30, a 6 x 5 grid over the core
     - 330 (60 flops)
     - 1.59% of 20,743
     - every cell within 9.1 um of a group centre (limit 20 um)
   * - Node (top)
     - 58: west 24, east 12, north 11, south 11
     - 812 (116 flops), and 55 clock buffers of their own
     - 1.47% of 55,084
     - every top cell outside the channels within 19.2 um (limit 30 um);
       largest gap between neighbours along a strip 32.9 um (limit 60 um)

The node's channels between the tiles hold no group: they keep their
room for the broadcast repeaters, the gather and the pass-through, which
fill them in release 1.1 already (CHANNEL_DENSITY). The 18,333 top cells
in the channels are therefore not within the 30 um reach of a group; most
are repeaters, which an ECO rarely needs to change. The groups whose
points lie nearest the APB registers after global placement (groups 6, 10
and 12, in the west column beside the APB block) hold ``pclk`` flops;
every other group's flops are on ``clk``.

``make check-spares`` holds both final layouts to this plan and to the
placed one (FIXED, unmoved since placement), and ``make
check-tile-spares-placed`` holds the tile's placed layout in CI
(:doc:`../doc/verification`).

.. image:: iqr_tile_spares.png
   :alt: The tile's final layout: standard cells green, spare groups red

.. image:: iqr_node_spares.png
   :alt: The node's final layout: tiles and SRAMs blue, top cells green,
         spare groups red, their clock buffers yellow

``make spare-pictures`` draws these from the final DEFs
(``scripts/spare_picture.py``): standard cells green, tiles and SRAMs
blue, spare groups red (drawn a few pixels larger than they are, so each
shows), and at the node the groups' own clock buffers yellow. Those
buffers stand beside the leaf buffers that feed them, most of which are
in the channels between the tile rows; they are part of the clock tree,
not spares. The routed layout pictures ``runs/iqr_tile.png`` and
``runs/iqr_node.png`` are of the same layouts.

Clock and scan
--------------

In the tile the spare flops are ordinary sinks of ``clk``, and the tree
builder balanced them with the other 3,822 registers: skew 14.1 ps in the
builder's report, 42.5 ps by the timer over every way and edge.

In the node the first layout with spares gave the ``clk`` spare flops to
the tree builder too. The groups in the north, south and east strips lie
beyond every other ``clk`` sink, and the bare tree came out about 135 ps
slower (mean 667 ps against 532 ps without them), beyond the 595 ps
insertion before any root delay. That layout was not kept.
The flow now takes the ``clk`` spare flops off the clock while the tree is
built and then gives each group a clock buffer of its own beside the
nearest leaf buffer, fed from that leaf's input and sized among
CLOCK_DELAY_SIZES to bring the group's flops closest to the leaf's
registers (within 18.3 ps for all 55 groups; ``build/iqr_node/cts.log``).
In a second layout the nearest leaf could be one behind a functional
clock gate, and ``check-spares`` failed on it: 24 spare flops were gated.
The flow now takes only leaves that no clock gate feeds. The ``pclk``
spare flops stay in their tree.

Flat timing over both levels (``make flat-timing``) counts the spare flops
among the 75,587 ``clk`` register and SRAM pins: mean insertion 591.8 ps
at SS (wanted 595 +- 10 ps) and skew 42.8 ps (release 1.2: 589.4 ps and
50.3 ps over 74,517 pins).

Scan chains: each tile chain gains 15 spare flops (970, 971, 970, 971) and
each node chain about 10 of the top's (841 or 842), so chains 0 to 15 are
4,723 or 4,724 flops long and chain 16 (``pclk``) 130. Chains 0 to 14
now deliver the true value and chain 15 the complement
(:doc:`../doc/integration`, Test).

Cost against release 1.2
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (ed10111)
     - Release 1.3 (d731183)
   * - Tile setup / hold at sign-off
     - +6.5 / +5.6 ps
     - +6.8 / +7.5 ps
   * - Tile power on its workload
     - 9.45 mW
     - 9.60 mW (spares 0.073 mW)
   * - Tile cell area
     - 3,400.0 um2
     - 3,461.3 um2 (spares 45.9 um2)
   * - Tile cells, final
     - 20,127
     - 20,743 (spares 330)
   * - Node setup / hold at sign-off
     - +29.7 / +7.6 ps
     - +33.0 / +11.1 ps
   * - Node power on its workload
     - 200.8 mW
     - 203.2 mW (top spares 0.557 mW, most of it their clock buffers)
   * - Top cell area
     - 9,142.1 um2
     - 9,368.1 um2 (spares 120.7 um2)
   * - Top cells, final
     - 53,763
     - 55,084 (spares 867 with their clock buffers)
   * - Static drop, node
     - 1.17%
     - 1.18%
   * - Flat setup at SS / hold at FF
     - +12.0 / +5.5 ps
     - +5.1 / +7.9 ps
   * - Earliest broadcast / stall at the tiles' pins after the early
       clock, FF
     - +45.1 / +100.4 ps
     - +52.0 / +92.5 ps

The spares' own area and power come from the cell account (``make
cell-account``, spare class). The rest of the change between the releases
is the layouts' own: the fold changes the top's netlist, and both levels
were placed, clocked and routed again around the fixed groups. Release 1.2
was an ECO on release 1.1's layout, so its figures are release 1.1's
except where the ECO touched them.

The flat setup slack fell from +12.0 to +5.1 ps at SS while each level's
own sign-off slack rose. The flat report gives the figure, not its path,
and the path was not looked up in this release. Flat timing
holds slack at 0, and the +5 ps goal of this release is on each level's
sign-off, so the flat figure is reported and not held to it.

With the spares the tile's ECO stage added 147 hold buffers, and the
node's ECO first reached the tiles' broadcast pins 39.5 ps after the
early clock at FF, under the tile's 40 ps minimum input delay (design
review SP-5). The node's ECO now reads the tile's clock behind each stall
and broadcast pin from the tile's FF view and gives every pin short of
47 ps a minimum delay that hold repair meets; on these layouts none was
short (earliest 53.3 ps by its estimate, 52.0 ps in flat timing), so the
release's layouts never ran that repair. It ran once, in a scratch run of
the ECO stage on the second layout with a 5 ps margin: it held 4 pins, and
flat timing's earliest broadcast went from 39.5 to 44.2 ps. That run is not
part of any committed layout.

What failed or stayed unchecked
-------------------------------

- Outline: with ``GROUP_COUNT`` in the base, the top's synthesized area
  grew by 65 um2, and the node's floorplan, which derived the logic
  column's width from that area, made the die 0.324 um wider. ``make
  compare-lef`` failed on it against release 1.1's abstract; the width is
  now a frozen setting, and both abstracts compare equal.
- Dont_touch is not in a DEF, so ``check-spares`` cannot read it. It checks
  the effect instead: every group's cells, masters, places and tie
  connections are unchanged in the final layout.
- The spare flops' D pins are tied, so the functional mode times no path
  into them; their clock arrival counts in skew and insertion, and the
  shift mode times their chain links.
- No metal-only change has yet been made on this base, so how well the
  groups serve one is untested until the next release.
- The top cells in the channels (18,333, most of them repeaters) are not
  within reach of a group, as planned.

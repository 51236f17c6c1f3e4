Area and power recovery
=======================

Release 1.0 (c3f65dd) met every limit, but its cell account showed the top
growing from 6,668 um2 of synthesized cells to 12,309 um2, 71% of that in
repeaters, and the tiles drawing 160 of the node's 217.5 mW. Release 1.1
takes back what no limit needs. The RTL, the outline, the locked limits and
the bench are unchanged, and so are the margins: setup and hold of at least
5 ps after the ECO stage at each level, and every target of the
specification. The goals of the job sit in the sign-off configurations:
at most 206 mW and 10,500 um2 of top cells at the node, and at most 9.7 mW
and 3,520.9 um2 of cells in the tile.

The experiments below ran in scratch checkouts of the flow, each change
judged at placement or routing with its figures before and after, and the
kept changes were then put into one full run. That run's layouts are the
ones that ``make signoff SIGNOFF_FLAGS=--record`` signed off and recorded,
and the release run (release-6) rebuilt them from a clean checkout; the
figures of release 1.1 here are from the release run. Power is on each
level's sign-off workload at TT. At the node it is split into the top's own
cells and the macros, since the node's total adds 16 times the tile's own
figure and 23.5 mW for the SRAMs.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Node power on the workload
     - 217.5 mW
     - 201.2 mW
   * - Top's own cells, power
     - 33.9 mW
     - 26.6 mW
   * - Top's cell area
     - 12,309.4 um2
     - 9,079.8 um2
   * - Top's cells
     - 85,152
     - 53,399
   * - Tile power on its workload
     - 10.01 mW
     - 9.45 mW
   * - Tile cell area
     - 3,520.9 um2
     - 3,400.0 um2
   * - Tile cells
     - 20,818
     - 20,127

Routing's repair at the top
---------------------------

In release 1.0, routing's design repair inserted 22,161 buffers in 21,009
top nets while its own log found 13 slew and one capacitance violation.
The log's next line named the cause: it wanted faster edges on 21,443 nets
into or over the tiles. The router's repairs also buffer against crosstalk on
resets, on nets into hardened blocks and on wires over them, unless that is
turned off. No limit of the specification asks for it, and sign-off checks
slew, capacitance and fanout against the libraries and the constraints
only. The repair settings hook (``tools/hooks/repair_settings.tcl``, which
every layout stage sources) now turns these cures off. The tile has no
block inside it, and its layout came out byte for byte the same.

.. list-table::
   :header-rows: 1

   * - Top, same netlist
     - Release 1.0
     - Cures off
   * - Placement's design repair, buffers inserted
     - 3,225
     - 1,414
   * - Placement's setup repair, buffers inserted
     - 5,032
     - 2,543
   * - Routing's design repair, buffers inserted
     - 22,161
     - 282
   * - Top cell area after routing
     - 12,309 um2
     - 9,463 um2
   * - Hold buffers
     - 5,130
     - 8,787
   * - Worst setup / hold after routing
     - +22.2 / +9.0 ps
     - +38.6 / +8.4 ps

In the release run, with every change below, routing's repair inserted 252
buffers in 198 nets. Every slew and capacitance check of sign-off still
passes there. With fewer repeaters on the paths, more of them met hold narrowly, so
hold repair grew from 5,130 to 8,787 buffers. The next change takes most of
that back.

Hold cells
----------

The kit's hold cells (``HB1xp67`` to ``HB4xp67``) fall under the ``*xp*``
pattern of ``DONT_USE``, which bars the weakest cells everywhere, so hold
repair strung ``BUFx2`` and ``BUFx4``. ``repair_hold`` in
``flow/common/setup.tcl`` now lifts the bar on ``HOLD_CELLS`` for hold
repair alone, at the tree, routing and ECO stages of both levels, and sets
it again afterwards. The reason is written beside ``DONT_USE`` in the
Makefile.

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Buffers only
     - With hold cells
   * - Top, count
     - 8,787
     - 6,210
   * - Top, area
     - 715.9 um2
     - 404.9 um2
   * - Tile, count
     - 982
     - 879
   * - Tile, area
     - 78.4 um2
     - 56.2 um2

In the tile the hold cells alone cost setup. Most of its hold buffers sat on
the broadcast inputs, whose port window is both the setup and the hold
budget, and the slower edges of the hold cells took setup at SS from +4.0
to -2.7 ps before the ECO and -3.8 ps after it. The input budget change
below removes those hold buffers, and with it the tile meets both margins
with the hold cells allowed.

Root delay on extracted wires
-----------------------------

Routing picks the flavour of the two root delay buffers that brings the
extracted mean arrival closest to 595 ps. It measured the arrivals straight
after extraction in the routing session, which read them 50 to 60 ps late,
so it always took the fastest flavours. In release 1.0 that landed at
589.8 ps by chance. Once the crosstalk cures went, the tree came out 47 ps
faster extracted than estimated (35 ps before), and the same step gave
578.0 ps, 17 ps short. The search now runs after the SPEF of each corner
is read, and the extracted mean came out within 2 ps of 595 ps in every
run since. The SRAM clock step also stopped once for want of a tree net
within 40 um of an SRAM's clock pin. It now looks twice and three times as
far before it stops with an error.

Pass-through bus
----------------

The neighbour's sample bus runs north to south over the tiles, where only
M6 and M7 are free. Like the core scan inputs, its nets are now kept on M6
and M7 over their whole length (``PASS_THROUGH_LAYERS``), through the layer
hook at the tree, routing and ECO stages. The placement's repeaters on them
are taken out before the tree's repair, which spaces them anew for those
layers on the 450 ps port budgets. Most of the saving came with the
crosstalk cures, and the layers added little: with the trunk structures
below the bus came out at 875 repeaters and 1.57 mW, but in the release
run, without them, at 1,134 repeaters and 2.14 mW, against 1,197 and
2.04 mW with the cures off alone. So the layer range saves area and not
power, and the power figures of these runs differ by more than the
change.

.. list-table::
   :header-rows: 1

   * - Pass-through
     - Release 1.0
     - Cures off
     - Cures off, M6 and M7
   * - Repeaters
     - 4,430
     - 1,197
     - 1,134
   * - Area
     - 425.6 um2
     - 88.7 um2
     - 76.1 um2
   * - Power
     - 5.67 mW
     - 2.04 mW
     - 2.14 mW

The bus shares M6 and M7 over the tiles with the node's straps (M6 at
2.7 um, M7 at 10.8 um). Routed wire on M6 and M7 went from 290,249 and
263,273 um in release 1.0 to 318,997 and 307,608 um, with no overflow and
no routing violation, and the static drop stays at 1.17% on VDD against the
node's 2% (release 1.0: 1.24% on VDD).

Broadcasts
----------

The sequencer's 327 broadcast nets and the stall each reach one pin on all
16 tiles. With the crosstalk cures off, the router's own buffering gave
them 4,027 repeaters, about 12 a net, of 369.5 um2 drawing 2.66 mW, against
15,728, 1,700.6 um2 and 4.49 mW in release 1.0. We then planned the
distribution as an explicit structure, in a script that found the nets and
their tile pins by query, and tried four forms of it. None came out better
than the router's own buffering, so none was kept.

.. list-table::
   :header-rows: 1

   * - Structure
     - Buffers
     - Area
     - Power
     - Result
   * - Router's own buffering, cures off (kept)
     - 4,027
     - 369.5 um2
     - 2.66 mW
     - met
   * - A spine buffer and one buffer for each tile column, trunk nets kept
       from repairs
     - 1,640
     -
     -
     - slews up to 1,064 ps on the trunk nets at the estimate's average
       wire, WNS -142.6 ps after the tree
   * - One trunk buffer for each column on M6 and M7, nets kept from repairs
     - 1,312
     -
     -
     - 328 vertical trunks a channel overloaded M7; detailed routing still
       had 71,147 violations after four passes and was stopped
   * - One trunk buffer for each column, buffers kept, nets repaired
     - 1,312 and 6,073 repeaters
     - 713.5 um2
     - 3.07 mW
     - met, but worse
   * - A spine buffer and a north and a south buffer for each column, built
       before placement
     - 3,936 and 7,824 repeaters
     - 1,064.1 um2
     - 4.20 mW
     - met, but worse
   * - The same built after global placement, the nets kept from the
       placer's buffering
     - 3,936 and 8,021 repeaters
     - about 1,120 um2
     - about 5.4 mW
     - setup -92.0 ps in the rotation unit after routing

Each net carries about 1.4 mm of wire to reach its 16 pins, and that wire,
not the buffer count, sets most of its power. Every structure that left the
trunk nets to the repairs got repeaters on top of its own buffers, because
placement's estimates price wire at the average layer's 32 ohm/um, and the
one that kept the nets on M6 and M7 could not be routed. The 3,936 buffers
that the last two forms placed in the channels also displaced the top's
logic. The stall reaches every tile in the next cycle with +188.2 ps in
flat timing at SS (release 1.0: +132.7 ps), and the other broadcasts with
+134.6 ps (+92.0 ps).

Tile clock network
------------------

The tile's clock network drew 2.37 mW of its 10.01 mW. The tree builder
copies a clock gate until each copy drives its own cluster of flops with
no buffer behind it, and with its default clusters it made 358 copies of
the 113 gates, 6 to 12 flops a copy. The number of copies did not follow
the slew aim: raising the tree's slew target, its load ratio or its cluster
diameter, or sizing the gates before the tree, left 354 to 376 copies. Only
the cluster size changed it (8 sinks gave 459 copies, 32 gave 286, 40 and
more 254 copies but 53 tree buffers), and 32 is now set for the tile
(``CTS_CLUSTER_SIZE``).

The builder also puts buffers sized like clock drivers on the copies' test
enables: 109 ``BUFx24`` on ``scan_en``, 47.7 um2 a tile. The scan enable is
constant in both sign-off modes and only switches between shift and capture
under the slow shift clock, so these buffers are set to ``BUFx2`` after the
tree, and the tree step's design repair lifts the scan enable's case
analysis so that it sizes up only what the enable's slew and capacitance
limits need.

.. list-table::
   :header-rows: 1

   * - Tile
     - Release 1.0
     - Clusters of 32, small enable buffers
   * - Gate copies
     - 358 (114.8 um2)
     - 286 (91.7 um2)
   * - Tree buffers
     - 40
     - 39
   * - Enable buffers
     - 120 (49.4 um2)
     - 111 (8.4 um2)
   * - Clock power
     - 2.37 mW
     - 2.11 mW
   * - Tile power
     - 10.01 mW
     - 9.73 mW
   * - Setup / hold after the ECO stage
     - +5.4 / +5.1 ps
     - +5.0 / +5.8 ps

The stall budget bounds the rest. The stall arrives 750 ps after the clock
and must meet the gates' enable setup, and the gates' own clock pins load
the leaf buffers (about 20 gates a leaf, 49 fF), which gives 53 ps edges at
the gates and 44 to 45 ps of enable setup. These runs did not meet setup
at SS after the ECO stage and were not kept:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Copies
     - Setup
     - Hold at FF
   * - Gates sized to x5 SLVT before the tree (the builder sized them down
       again)
     - 358
     - -29.2
     - +5.2
   * - Gates moved to LVT where their slack allowed after repair
     - 286
     - +1.6
     - +6.2
   * - Least gate drive 3
     - 286
     - -0.5
     - +5.8
   * - Least gate drive 4
     - 286
     - +2.5
     - +6.5
   * - Least gate drive 4, routing and ECO setup margins at 8 ps
     - 286
     - +3.6
     - +4.5
   * - Clusters of 30
     - 291
     - -2.2
     - +5.0
   * - The builder's own gate cells kept where the enable had 35 ps more
       than the worst (170 gates; 9.56 mW)
     - 286
     - -3.8
     - +5.4
   * - The same with 45 ps (66 gates)
     - 286
     - +4.6
     - +6.3
   * - The same with 40 ps, then the tree evened out again
     - 286
     - +3.2
     - +5.8
   * - LVT x5 for gates with 35 ps to spare
     - 286
     - -2.2
     - +6.3
   * - Hold margin 0 at the tree and routing steps (1,130 hold buffers)
     - 286
     - +4.7
     - +5.4

Placing the gates at their flops' centre made the worst enable slack worse
(-108 against -45 ps before repair), and keeping the gates from the
builder stopped the copies but put 336 buffers behind them. Estimated on
the final layout with sign-off's activity, LVT or smaller gates would save
up to 0.3 mW a tile, so the gates' clock edges remain the lever for a later
job.

Tile input budgets
------------------

The tile timed hold on its registered inputs and on the stall from an
arrival right at its registers' clock, and put 602 of its 982 hold buffers
on them. They come from the top's registers through the top's repeaters,
and in flat timing at FF, before this change, those paths had 69 ps
(broadcasts) and 77 ps (stall) of hold slack on top of the tile's padding.
The tile's constraints now set a minimum input delay of 40 ps on them in
both modes, and its sign-off port entries say so. The specification's
budget section states the bound, and flat timing checks hold at the
registers behind these pins: with the bound, +45.7 ps (broadcasts) and
+135.2 ps (stall) at FF in the release run.

.. list-table::
   :header-rows: 1

   * - Tile
     - Clock changes
     - Clock changes, hold cells and the 40 ps bound
   * - Hold buffers
     - 1,114
     - 396
   * - Cell area
     - 3,470.0 um2
     - 3,400.0 um2
   * - Power
     - 9.73 mW
     - 9.45 mW
   * - Setup / hold after the ECO stage
     - +5.0 / +5.8 ps
     - +5.0 / +5.7 ps

Not done
--------

The top's clock tree draws the largest share of the top's power (5.2 to
5.9 mW in these runs), most of it in driving the registers' clock pins, and
was left as it was. Nothing was changed to move the figures of the locked
limits.

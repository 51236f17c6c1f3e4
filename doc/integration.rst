Integration notes
=================

These notes are for the team that places eight nodes on the uplink chip.
Port and register details are in :doc:`interface`.

Outline and views
-----------------

The node is a block of 390.420 x 344.790 um. Its signal pins are on the
west and east edges on M4 (M6 where they pass over an SRAM) and on the
north and south edges on M7, with ``clk`` on the west edge at mid-height.
It routes on M1 to M7 and owns M8 and M9 for its power grid, whose pins on
M9 are given under Power.

``make handoff`` writes the views of both levels from the final layouts,
which the ECO stage saves after routing:

.. list-table::
   :header-rows: 1

   * - View
     - Node
     - Tile
   * - Layout
     - ``build/iqr_node/iqr_node.gds``
     - ``build/iqr_tile/iqr_tile.gds``
   * - Abstract
     - ``build/iqr_node/iqr_node.lef``
     - ``build/iqr_tile/iqr_tile.lef``
   * - Timing at SS, TT and FF
     - ``build/iqr_node/iqr_node_{ss,tt,ff}.lib``
     - ``build/iqr_tile/iqr_tile_{ss,tt,ff}.lib``
   * - Netlist
     - ``build/iqr_node/final.v``
     - ``build/iqr_tile/final.v``
   * - Parasitics
     - ``build/iqr_node/final.spef``
     - ``build/iqr_tile/iqr_tile_{ss,tt,ff}.spef``
   * - Constraints
     - ``build/iqr_node/iqr_node.sdc``
     - ``build/iqr_tile/iqr_tile.sdc``

The timing views and the constraints are described under Timing models.

Chain
-----

Nodes are chained west to east. A node's ``chain_out_*`` ports on its east
edge connect to the next node's ``chain_in_*`` ports on its west edge, with
the credit running back the other way. The first node of the chain has
``CONTROL.first_node`` set and its ``chain_in_valid`` tied low; its
``chain_in_data`` and ``chain_in_first`` may be tied to any value. The last
node's ``chain_out_*`` go to the weight consumer.

All nodes, the channel estimator that feeds ``channel_row_*`` and the
consumer must share one core reset. ``rst_n`` is chain-wide because the
credits and the group order on each link span both ends: a receiver reset
alone loses the sender's credits, and a sender reset alone leaves words in
a receiver that the sender no longer counts.

Credits
-------

Each node's receive FIFO has 16 entries, and ``CHAIN_CREDITS`` resets to
16, so nodes need no programming to talk to each other. The last node's
``CHAIN_CREDITS`` must be set to the consumer's FIFO depth (1 to 32) 12
``pclk`` cycles or more before the node sends its first word after a core
reset. The first snapshot after a core reset loads the credit count, and
until that word so does each snapshot that follows a write of
``CHAIN_CREDITS``, so a write made while ``rst_n`` is held low, or after
either reset up to that point, takes effect. Once the core has taken its
first snapshot, an APB reset alone leaves the count as it is: the reset
value that the register then holds is not loaded, in whatever order
software writes the registers again. A write after the first word takes
effect at the next core reset.
The usual order is:

1. Hold ``rst_n`` low and release ``presetn``.
2. Write ``CHAIN_CREDITS`` on the last node and ``NOISE_VARIANCE`` and
   ``CONTROL.first_node`` on the first.
3. Release ``rst_n`` on every node together.
4. Set ``CONTROL.enable`` on every node.

Framing errors
--------------

A misframed word on a chain input halts that node (``STATUS.framing_error``)
after the groups it has started. Because channel rows and factors are paired
by order, the chain cannot resume until every node is reset through
``rst_n``. Software should poll ``STATUS`` of every node after a stall in
the consumer's output.

Pass-through
------------

The 257-bit sample bus of the neighbouring FFT block crosses the node from
north to south with exactly two register stages inside the outline. The
stages have no reset and are never stalled, so the neighbour may rely on a
latency of two cycles whatever the node is doing. The bus's pins are on
M7 on the north and south edges, spread over the tile array's width.

Tie-offs
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Tie
     - When
   * - ``chain_in_valid``
     - 0
     - first node
   * - ``chain_out_credit``
     - 0
     - a node whose chain output is unused
   * - ``scan_en``
     - 0
     - functional mode
   * - ``scan_in``
     - any
     - functional mode

Clock
-----

The clock tree puts every register and SRAM clock pin of both levels
595 ps after the ``clk`` pin at SS, and the neighbouring nodes count on
that figure (``CLOCK_INSERTION`` in ``flow/node/config.mk``), so that nodes
on one clock trunk line up. Over all those pins, the spare flops
included, the flat timing of release 1.3's layouts (``make flat-timing``
on the final netlists and parasitics that the release run, release-8 in
Clean-checkout sign-off of both levels, rebuilt byte for byte) gives the
figures below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pins
     - Mean at SS
     - Spread at SS
     - Mean at FF
   * - ``clk``, registers and SRAMs of both levels
     - 75,587
     - 591.8 ps
     - 42.8 ps
     - 343.8 ps
   * - ``pclk``, registers
     - 130
     - 149.7 ps
     - 3.0 ps
     - 79.6 ps

A neighbour sees only the registers that face it. The flat run finds them
by tracing the final netlist from the ports: the first registers behind
each input, and the registers that drive each output. Their earliest and
latest arrivals, in the same run, are:

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Registers
     - SS (ps)
     - FF (ps)
   * - Channel rows
     - ``channel_row_*``
     - ``clk``
     - 528
     - 590.0 to 603.1
     - 337.2 to 344.1
   * - Chain input
     - ``chain_in_*``
     - ``clk``
     - 131
     - 595.1 to 612.1
     - 337.4 to 344.8
   * - Chain output
     - ``chain_out_*``
     - ``clk``
     - 131
     - 578.8 to 591.3
     - 320.3 to 325.4
   * - Pass-through, first stage
     - ``fft_in_*``
     - ``clk``
     - 257
     - 594.5 to 613.4
     - 328.8 to 346.4
   * - Pass-through, second stage
     - ``fft_out_*``
     - ``clk``
     - 257
     - 588.0 to 610.2
     - 322.6 to 347.3
   * - APB
     - ``apb_*``
     - ``pclk``
     - 77
     - 148.7 to 150.4
     - 78.6 to 80.8

All arrivals are the late arrival of the rising edge from the clock pin,
with the constraints' 5% derate, on the extracted wires of both levels.
At SS every interface on ``clk`` lies within 18.4 ps of the 595 ps that
the neighbours expect. The chain output is the earliest, up to 16.2 ps
ahead of it, and the first stage of the pass-through the latest, up to
18.4 ps after it. At FF there is no shared target, because a neighbouring
node is the same layout and speeds up with ours. There the interfaces sit
between 23.5 ps ahead of and 3.5 ps after the node's own mean.

As an example, take the chain link between two nodes with the same ``clk``
edge at both pins. At SS node ``n`` launches from its chain-output
registers at 578.8 to 591.3 ps and node ``n+1`` captures at 595.1 to
612.1 ps, so the capturing clock is between 3.8 and 33.3 ps later than
the launching one. At FF it is 12.0 to 24.5 ps later.

``pclk`` has no target shared with other blocks. The APB budgets in the
constraints count from the mean arrival at the ``pclk`` registers, and the
APB registers lie within 1.0 ps of that mean at SS, so the APB master can
take the mean above as the node's ``pclk`` insertion.

``make flat-timing`` writes these figures to the SS and FF functional
reports as ``arrival.*``, and ``scripts/check_flat_timing.py`` prints them.

Inside the node, each tile times hold on its stall and broadcast pins as if
they arrive at least 40 ps after the clock at its registers (SHIBATA-IQR
node specification, Port budgets at the tile boundary). In flat timing of
release 1.3's layouts (the four sessions of ``make flat-timing`` on the
final netlists and parasitics of the node and the tile), the earliest
broadcast arrives 52.0 ps after the early clock at the register that
captures it at FF (``coefficient_data[73]`` of ``u_tile_4``) and 113.8 ps at
SS. The earliest stall arrives 92.5 ps at FF and 186.5 ps at SS after the
clock at its clock gate. The data is taken at the output of the top's
driving cell, so the wire to the tile is left out. The node's ECO stage
holds every such pin to 47 ps by its own estimate (design review SP-5).

Power
-----

On the workload test of the node's bench, in the functional mode at TT,
sign-off gives the node 203.2 mW for release 1.3 (201.2 mW in release
1.1, 217.5 mW in release 1.0):

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - Top's own cells, clock tree and spare cells included
     - 26.1 mW
   * - 16 tiles at 9.60 mW
     - 153.6 mW
   * - Four SRAMs
     - 23.5 mW
   * - Node
     - 203.2 mW

The activity comes from a simulation without cell delays, so glitch power
is left out. Each tile counts with the power of the tile's own sign-off
run on the tile bench's regular schedule, not with its activity in the
node's workload. The SRAM's view carries no real power figures, so the
SRAMs' share is what that view gives plus the 3 mW for each SRAM in the
node's limits, and the total is an estimate.

``VDD`` and ``VSS`` are pins on M9 only, full-height straps 2 um wide that
alternate across the node (``build/iqr_node/iqr_node.lef``):

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - First strap, x (um)
     - Pitch (um)
     - Height, y (um)
   * - ``VDD``
     - 53
     - 7.76 to 9.76
     - 7.2
     - 2.151 to 342.639
   * - ``VSS``
     - 54
     - 4.76 to 6.76
     - 7.2
     - 2.151 to 342.639

The static drop was judged with the bump plan of ``BUMP_PITCH`` and
``BUMP_SIZE`` in ``flow/node/config.mk``, laid out by ``flow/node/ir.tcl``.
The sites form a grid centred on the die and alternate between ``VDD`` and
``VSS`` like a chessboard. Each bump feeds every strap of its net under
its pad at three points along the strap, and those points are the sources
of the sign-off's drop analysis (``[power]`` in ``signoff/iqr_node.toml``).

.. list-table::
   :header-rows: 1

   * - Bump plan
     - Value
   * - Pitch
     - 30 um
   * - Pad
     - 16 um
   * - Grid
     - 13 x 11 sites, the first at (15.21, 22.395) um
   * - Sites
     - 72 ``VDD``, 71 ``VSS``
   * - Feed points on the straps
     - 516 ``VDD``, 456 ``VSS``

A chip whose bumps land otherwise on the straps needs the drop judged
again with its own sites.

The specification's limits allow a static drop of 3% of 0.7 V per rail
and split it as 2% at the node and 1% inside each tile
(``signoff/iqr_node.limits.toml``). The node's sign-off measures from the
bumps to the tiles' pins with the power above, and the tile's sign-off from
the tile's pins to its cells. Where the two worst spots coincide the drops
add, and what remains of the 3% is left to the chip's own grid and bumps:

.. list-table::
   :header-rows: 1

   * - Rail
     - Node
     - Tile
     - Sum
     - Left to the chip
   * - ``VDD``
     - 1.184% (8.29 mV)
     - 0.616% (4.31 mV)
     - 1.800%
     - 1.200% (8.40 mV)
   * - ``VSS``
     - 0.961% (6.73 mV)
     - 0.622% (4.36 mV)
     - 1.583%
     - 1.417% (9.92 mV)

Both levels' figures are from release 1.3's sign-off runs. The split in the limits
sets nothing aside for the chip, so the chip's grid must be judged against
the remainder in the last column.

Timing models
-------------

``make handoff`` writes a Liberty model of the node at each corner, in a
session of that corner, from the node's final layout with its extracted
parasitics, its propagated clocks and the functional constraints. The
SDC's driving cells are left out, so the chip counts its own drivers once.

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - Read with
   * - ``iqr_node_ss.lib``
     - SS, 0.63 V, 100 C
     - the kit's SS cells, ``iqr_tile_ss.lib``
   * - ``iqr_node_tt.lib``
     - TT, 0.70 V, 25 C
     - the kit's TT cells, ``iqr_tile_tt.lib``
   * - ``iqr_node_ff.lib``
     - FF, 0.77 V, 0 C
     - the kit's FF cells, ``iqr_tile_ff.lib``

All three read the same parasitics and the SRAM's one view, which is
typical (0.7 V, 25 C).

Each model holds the arcs at the node's ports: setup and hold of every
input that reaches a register, against ``clk`` or ``pclk``, and clock to
output of every output that a register drives. The APB read data also has
combinational arcs from ``apb_paddr``, and ``apb_pslverr`` from
``apb_paddr``, ``apb_psel``, ``apb_penable`` and ``apb_pwrite``. On both
clocks the model gives the minimum pulse width, the minimum period and the
clock tree path from the pin to the registers.

A model leaves out the following:

* Every path that starts and ends inside the node, the crossings between
  ``clk`` and ``pclk`` among them. No path from or to a port crosses
  between the clocks, so the 0.909 ns bounds and the hold exceptions that the
  constraints put on the crossings have nothing to act on in the models.
  The crossings are signed off with the node.
* The shift mode. The models are written with ``scan_en`` held at 0, so
  ``scan_en`` has no arc and the scan ports carry their functional arcs.
* Real SRAM corners. The SRAM's typical view serves every corner, and the
  constraints derate its own delays by 10% (1.10 late, 0.90 early) instead
  of the 5% elsewhere. No port path passes through an SRAM, so the models'
  port arcs do not depend on it, but every timing figure of the node that
  crosses an SRAM is an estimate.

The model writer can add a margin for gate inputs that a reset in the
parent could switch together. Neither the node's own timing nor sign-off
counts that effect, so the views are written with the margin turned off
(``tools/hooks/view_settings.tcl``, with a note in ``tools/README.rst``).
While it was on, in release 1.0, the node's SS view gave ``clk`` a minimum period of
1046.4 ps, where the node's own paths need 974.9 ps, and a slew limit of
32 ps instead of about 318 ps. It also made the
hold of ``channel_row_valid`` 3.7 ps (func) and 6.0 ps (shift) tighter
than the netlist's.

Release 1.3's models give these figures on the clock pins (``pclk``'s
period rose from release 1.1's 606.2 ps at SS with ``GROUP_COUNT``'s
synchronizer and read paths; ``pclk`` runs at 10 ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Minimum period, ``clk``
     - 973.9 ps
     - 698.4 ps
     - 555.2 ps
   * - Minimum period, ``pclk``
     - 680.1 ps
     - 454.6 ps
     - 333.1 ps
   * - Maximum transition, ``clk``
     - 318.7 ps
     - 318.7 ps
     - 318.6 ps

In release 1.0, OpenSTA, timing the final netlist and parasitics with the
same constraints, gave the same SS period for ``clk`` as the model. That
comparison was not repeated for later releases. The view checks (``make
check-timing-views``) hold each port's slack in the models to the netlist's
within 3 ps, and the worst difference on release 1.3's layouts is 1.09 ps
(the node's ``channel_row`` inputs, setup in shift mode at SS; 0.54 ps in
the tile), from ``make check-timing-views`` on the working tree's layouts
that the release run rebuilt.

The clock tree paths in the models carry no on-chip variation derate and
start from an ideal edge at the clock pin, without the SDC's driving cell.
At SS the longest on ``clk`` is 569.3 ps at the smallest input slew. The
figures under Clock carry both the 5% derate and the driving cell on top
of that.

The chip should use ``build/iqr_node/iqr_node.sdc`` for the node. It holds
the functional constraints as the node was signed off (clocks, uncertainty,
derates, ``scan_en`` at 0, the port budgets of :doc:`interface` and the
bounds between ``clk`` and ``pclk``), without the driving cells. Its port
budgets name registers inside the node as reference pins, so it applies to
a run with the node's netlist and parasitics. A run on the models needs
from it only the two clocks, asynchronous to each other, and ``scan_en``
held at 0. No model covers the shift mode, which needs the netlist and
``constraints/iqr_node.shift.sdc``.

Test
----

Every register of both levels, the spare flops included, is on one of 17
scan chains. With ``scan_en`` high every flop takes its scan input and
every clock gate is open. Chains 0 to 15 shift on ``clk`` and chain 16 on
``pclk``, both with a 10 ns period (``constraints/iqr_node.shift.sdc``).
Chain ``k`` enters at ``scan_in[k]``, runs through the four chains of
``u_tile_k`` (977, 977, 977 and 978 flops) and then through 845 or 846 of
the top's registers, and leaves at ``scan_out[k]``. Chain 16 holds the APB
registers.

The lengths come from the chain trace of the scan check
(``scripts/scan_chains.py`` on the final netlists of release 2.2):

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Output
   * - 1, 2, 4, 5, 7, 8, 10, 11 and 13 to 15
     - ``clk``
     - 4,754
     - true
   * - 0, 3, 6, 9 and 12
     - ``clk``
     - 4,755
     - inverted
   * - 16
     - ``pclk``
     - 129
     - inverted

An inverted chain has an odd number of inversions along it and delivers
the complement of what was shifted in, which the chip's patterns must
allow for. A full load takes as many shift cycles as the longest chain,
4,755.

The project's scan check (``make netlist-checks``) is a shift simulation of
the final netlists without cell delays. It shifts patterns through every
chain and compares what comes out, so it shows that every chain is
connected, in order and of the length above. It has no capture cycle, so
capture, at-speed behaviour and fault coverage are not checked, and the
chip's test patterns must come from its own test flow.

Release 1.3
-----------

Release 1.3 is a new base: ``GROUP_COUNT`` (:doc:`interface`, Group
count), which release 1.2 added by a functional ECO, is in the RTL, and
both levels carry spare cells for later metal-only changes
(:doc:`specification`, Spare cells). The outline, the pins, their order
and the power grid's pins are release 1.1's: ``make compare-lef`` finds
the outline and every pin's shapes of both abstracts equal to release
1.1's (obstructions may differ). A chip floorplanned on release 1.1 or 1.2
takes release 1.3 in place. Every other view (layout, netlist,
parasitics, timing models, constraints' reference pins) is new.

The spare flops change the scan chains. Against releases 1.1 and 1.2:

.. list-table::
   :header-rows: 1

   * - Chain
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - Tile chains 0 to 3
     - 955, 956, 955, 956
     - as release 1.1
     - 970, 971, 970, 971 (15 spare flops each)
   * - 0 to 14
     - 4,654 or 4,655, 11 inverted
     - chain 7 4,693, others as release 1.1
     - 4,724, true
   * - 15
     - 4,654, true
     - as release 1.1
     - 4,723, inverted
   * - 16 (``pclk``)
     - 60, true
     - 124, true
     - 130, true

A metal-only ECO that takes a spare flop into use keeps it on its chain,
so the lengths above stay; its polarity stays too, since the spare flop
already drives the chain from its QN.

Release 1.4
-----------

Release 1.4 takes configuration writes from privileged software only
(:doc:`interface`, APB registers). The chip's APB master must issue every
write to the node's registers with ``apb_pprot[0]`` high from release 1.4
on. A write with ``apb_pprot[0]`` low completes in the usual two cycles
with ``apb_pslverr`` high and changes nothing: ``CONTROL``,
``NOISE_VARIANCE`` and ``CHAIN_CREDITS`` keep their values, no snapshot
reaches the core, and ``STATUS.write_refused`` (bit 2) reads 1 until the
next APB reset. Software that still writes unprivileged therefore sees
every configuration write fail, and a node that is never enabled. Reads
are answered at every protection level, so ``STATUS`` can be read to find
out. ``apb_pprot[2:1]`` stay unread.

The change is a metal-only ECO of release 1.3's node on its spare cells
(``runs/metal_eco.rst``). The tile is release 1.3's, and so are all its
views. Of the node, every cell is as and where it was, and M6 to M9 with
V6 to V8 are unchanged but for ``apb_pprot[0]``'s via, whose M6 landing
sits on the pin. The node's outline, pins and their order, power grid and
clock tree are release 1.3's, so a chip floorplanned on release 1.1 to
1.3 takes release 1.4 in place. These node views change:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.4
   * - GDS, DEF
     - 30 nets rewired on M1 to M5 and V1 to V5, 14 spare cells in use
   * - Netlist
     - the same cells, with 14 spares wired and 5 pins moved onto the
       patch
   * - SPEF
     - extracted again
   * - Timing models (SS, TT, FF)
     - written again, from the ECO'd layout
   * - Abstract
     - written again; the outline and every pin's shapes are equal to
       release 1.1's
   * - Constraints
     - the node's constraints, unchanged

The view checks on the ECO'd node passed (``make eco-check-timing-views``,
``eco-check-abstract`` and ``eco-compare-lef`` on the working tree's
layouts of release 1.4). The timing models agree with the netlist within
1.10 ps on all 56 slacks (the worst on ``chain_in``, setup in shift mode
at SS), against 1.09 ps in release 1.3. The ``apb`` interface's setup
slack in the model fell from +1,557.1 to +1,378.1 ps at SS, because its
inputs now pass the patch's gates; its hold slack moved by 1.2 ps. The
abstract's 1,035 pins and 1,140 pin shapes match the DEF and the GDS, and
its outline and every pin's shapes are equal to release 1.1's.

The scan chains keep their lengths and polarities: the spare flop that
holds ``write_refused`` (in group 10) stays on chain 16, and its scan
output, QN, already drove the chain.

Release 2.0
-----------

Release 2.0 is the node's 1.1 GHz speed grade: ``clk`` runs at 0.909 ns
at SS, 0.63 V, 100 C. It replaces release 1.4 with no change at the chip's
top but the clock and the scan chain lengths. Every port behaves as in
release 1.4 in every cycle, privileged writes included (:doc:`interface`).
The outline, the pins and their order, the routing layers, the power
grid's pins and the 595 ps insertion delay are release 1.1's, so the grade
drops into a floorplan and clock plan made for releases 1.1 to 1.4. The
port budgets at the node's edge keep their absolute delays (400 ps on the
channel-row input, 500 ps on the chain ports and scan, 450 ps on the
sample bus, 4 ns on APB), and the ``pclk`` crossings are bounded to 0.909
ns. Every view is new, from layouts built again from the RTL:

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.0
   * - GDS, DEF, netlists, SPEF
     - both levels rebuilt from the RTL
   * - Timing models (SS, TT, FF)
     - written again, each corner in a session of its own; they agree
       with the netlists within 1.23 ps on all 56 node slacks (``fft``,
       setup in shift mode at SS) and 0.54 ps on the tile's 32
   * - Abstracts
     - written again; the outline and every pin's shapes of both are
       equal to release 1.1's (``make compare-lef``, 0 differences)
   * - Constraints
     - ``clk`` at 909 ps and the crossings' bound at 909 ps; port budgets
       as before

The view figures are from ``make check-timing-views`` and ``make
compare-lef`` in the release run of release 2.0 (release-10), whose
layouts and views are byte-identical to the working tree's.

The tile gained 27 registers (the F write selects), and the rotation unit
48 (copies of the rsqrt's result), so every chain is longer. From the chain
trace of the scan check on the final netlists of release 2.0:

.. list-table::
   :header-rows: 1

   * - Chain
     - Release 1.3 and 1.4
     - Release 2.0
   * - Tile chains 0 to 3
     - 970, 971, 970, 971
     - 977, 977, 977, 978; 0 to 2 inverted, 3 true
   * - 0 to 15
     - 4,724, true; 15: 4,723, inverted
     - 4,754, true; 5, 10 and 15: 4,753, inverted
   * - 16 (``pclk``)
     - 130, true
     - 133, inverted

A full load now takes 4,754 shift cycles.

Release 2.1
-----------

Release 2.1 is release 2.0 with the node's configuration after a core
reset repaired (:doc:`interface`, Configuration transfer). It changes
nothing at the chip's top but two decisions of the core and the scan
chain lengths. A first node whose core held ``CONTROL``'s reset value when
a group's rows completed now seeds that group once ``first_node`` is set,
and ``CHAIN_CREDITS`` written after either reset reaches the credit count
until the node's first chain-out word (Credits above). The tile is release
2.0's, rebuilt byte for byte. The node's outline, pins and their order,
routing layers, power grid pins and insertion delay are unchanged, and its
abstract again equals release 1.1's (``make compare-lef``, 0 differences).
Its timing models agree with its netlist within 1.64 ps on all 56 slacks
(``chain_out``, setup in shift mode at SS), the tile's within 0.54 ps on
its 32. These figures are from the working tree on which
``runs/signoff.csv`` was recorded. The scan chains are in the table under
Test. Against release 2.0, chain 16 holds 129 flops instead of 133 and
chains 0 and 8 hold 4,755 (now the inverted ones), since the APB registers
of the new placement lie nearest to two spare groups (10 and 12) instead
of four, and the other two groups' flops are on ``clk``. A full load takes
4,755 shift cycles.

Release 2.2
-----------

Release 2.2 is release 2.1 with one rule of the chain-out credit count
changed (:doc:`interface`, Configuration transfer). The count is loaded
from the first snapshot after a core reset and, until the node's first
chain-out word, from each snapshot that carries a ``CHAIN_CREDITS``
written since the last APB reset (Credits above). In release 2.1 every
snapshot before that word loaded it, so an APB reset alone shortly before
the first word could load the reset value 16 and overrun a consumer
shallower than that. Nothing else changes at the chip's top but the scan
chain lengths. The tile is release 2.0's, rebuilt byte for byte. The
node's outline, pins and their order, routing layers, power grid pins and
insertion delay are unchanged, and its abstract equals release 1.1's
(``make compare-lef``, 0 differences). Its timing models agree with its
netlist within 1.13 ps on all 56 slacks (``fft``, setup in shift mode at
SS), the tile's within 0.54 ps on its 32. These figures are from the
working tree on which ``runs/signoff.csv`` was recorded. Chains 0, 3, 6, 9
and 12 now hold 4,755 flops and are the inverted ones, and chain 16 still
holds 129 (table under Test). A full load takes 4,755 shift cycles.

Open items
----------

Nothing is open against the specification. ``signoff/pending`` is empty,
and every check of both levels passed in the release run. These are checked
only in part or met with a thin margin:

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - The scan checks are shift simulations without delays or a capture
       cycle, so no stuck-at coverage is claimed.
     - Test
   * - The SRAM has a typical view only, so the node's timing across the
       SRAMs is an estimate under a 10% derate.
     - Timing models
   * - The timing views are written without the model writer's margin for
       gate inputs that a reset switches together.
     - Timing models
   * - Flat setup across both levels is +6.9 ps at SS, with the node's ECO
       timing the core inputs 10 ps later than their budget, since flat
       timing counts the budgets from the mean arrival over all
       registers; flat hold is +6.0 ps at FF. The earliest broadcast
       arrival at the tiles' pins is +41.8 ps at FF against a limit of
       40 ps.
     - ``make flat-timing``
   * - The node's routed netlist is proved equal to its synthesized
       netlist, not to its RTL; sign-off's ``rtl`` check compares it with
       the RTL, partly by random simulation.
     - ``make node-equiv``
   * - The top cells in the channels between the tiles are not within
       reach of a spare group.
     - Spare cells in :doc:`specification`

Integration notes
=================

These notes are for the team that places eight nodes on the uplink chip.
Port and register details are in :doc:`interface`.

Outline and views
-----------------

The node is a block of 390.420 x 344.790 um. Its signal pins are on the
west and east edges on M4 (M6 where they pass over an SRAM) and on the
north and south edges on M7, with ``clk`` on the west edge at mid-height.
It routes on M1 to M7 and owns M8 and M9, where ``VDD`` and ``VSS`` come
as full-height straps 2 um wide on M9 for the chip's bumps. The static drop
inside the node was judged with bumps 30 um apart of 16 um, and each SRAM
at 3 mW.

``make handoff`` writes the views of both levels from the routed layouts:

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
     - ``build/iqr_node/routed.spef``
     - ``build/iqr_tile/iqr_tile_{ss,tt,ff}.spef``
   * - Constraints
     - ``build/iqr_node/iqr_node.sdc``
     - ``build/iqr_tile/iqr_tile.sdc``

Each timing view is written in a session of its own corner, after the
clock tree, without the SDC's driving cell, so the chip counts its own
drivers once. The clock at every register and SRAM of the node arrives
595 ps after the ``clk`` pin at SS (590.2 ps mean, 48.1 ps spread in the
flat run of both levels), so nodes that share a clock trunk line up. The
timing model leaves out the path exceptions between ``clk`` and ``pclk``,
which makes it tighter than the node on those paths. The SRAM's only view
is typical, and serves every corner with a 10% derate.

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
``CHAIN_CREDITS`` must be set to the consumer's FIFO depth (1 to 32) before
the first group reaches it, and the value is taken at the end of the next
core reset. The usual order is:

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

ECO stage
=========

Until commit 5faeebe the last repairs on extracted wires ran inside the
routing step, after detailed routing and before fill, so the routed
database was never saved before them and no repair could be rerun or
read on its own. Routing now ends with the routed database, netlist and
parasitics saved (``routed.odb``, ``routed.def``, ``routed.v``,
``routed.spef``), and a stage of its own (``make tile-eco``, ``make
node-eco``) starts from them.

The stage times the routed database on its extracted parasitics at SS and
FF in both modes, and then repairs only what needs it. It takes on setup in
func when an end sits under 5 ps (``ECO_SETUP_MARGIN``), hold in either
mode when an end sits under 5 ps (``ECO_HOLD_MARGIN``), and any slew,
capacitance or fanout violation. Repairs size cells or insert buffers, the
changed nets are routed incrementally, fill goes back in, and the database
is extracted again and saved as ``final.odb``, ``final.def``, ``final.v``
and ``final.spef``. GDS, views, sign-off and the own checks read these.
``scripts/eco_changes.py`` compares the routed and the final DEF and
writes ``eco_report.txt`` with the changed cells and nets and the figures
before and after. A layout that needs nothing is saved as it is, and the
report then says ``verdict unchanged``.

We tried one thing that did not work. The first version also repaired hold
a second time against the shift constraints when shift hold sat under the
margin. Those constraints run the clock at 10 ns, so that pass knew nothing
of functional setup: it added 100 hold buffers on paths that are also
functional, and setup at SS fell from +5.4 to -23.8 ps. Hold at the scan
inputs is checked in func too (the worst tile hold end was a scan input in
both modes), so the shift pass now runs only when shift still has ends
under the margin after the functional repairs, and setup is repaired again
after it.

The repair sequence is one procedure, ``eco_repair`` in
``flow/common/eco.tcl``, for both levels. Until then each level carried
its own copy, and the tile's copy left out the routing layer adjustment
before the incremental global route. With the adjustment the tile's ECO
gave the same final DEF and SPEF byte for byte, and so did the node's.

Tile
----

.. code-block:: text

   ECO of iqr_tile: build/iqr_tile/routed.def to build/iqr_tile/final.def

   verdict changed
   cells 21403 to 21597 (fill 49406 to 48899)
   cells resized 62
   cells inserted 194 (194 BUFx2)
   cells removed 0
   cells moved 3
   nets rerouted 277, added 194, removed 0

.. list-table::
   :header-rows: 1

   * - Figure (func, ps)
     - Routed
     - After the ECO
   * - Setup at SS
     - +4.0
     - +5.4
   * - Setup ends under 5 ps
     - 2
     - 0
   * - Hold at FF
     - +2.2
     - +5.1
   * - Hold ends under 5 ps, SS and FF
     - 4
     - 0
   * - Slew, capacitance, fanout violations
     - 0
     - 0

Shift mode has the same hold figures and over 5.7 ns of setup slack
before and after. The hold margin of 5 ps is above the 2 ps that the tile's
earlier flow aimed at, because a block's hold can read a few ps worse in
flat timing at the top than alone. It cost 194 ``BUFx2`` cells and 62
resized cells, and setup at SS ended 0.1 ps lower than the routing
step's own repair had left it in the earlier flow (+5.5 ps against +5.6 ps
at sign-off).

Node
----

.. code-block:: text

   ECO of iqr_node: build/iqr_node/routed.def to build/iqr_node/final.def

   verdict unchanged
   cells 98247 to 98247 (fill 835701 to 835701)
   cells resized 0
   cells inserted 0
   cells removed 0
   cells moved 0
   nets rerouted 0, added 0, removed 0

The routed node had setup +22.2 ps at SS, hold +9.0 ps at FF and no slew,
capacitance or fanout violation in either mode, so nothing sat under the
margins and the node passes through the stage unchanged.

Sign-off on the ECO output
--------------------------

Both levels were signed off on the stage's output in the working tree of
commit 5faeebe (``make tile-signoff node-signoff SIGNOFF_FLAGS=--record``),
which wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Verdict
   * - Tile
     - +5.5 ps
     - +5.3 ps
     - SIGNOFF PASS
   * - Node
     - +29.1 ps
     - +8.1 ps
     - SIGNOFF PASS

The closing run from a clean checkout is recorded in
:doc:`release_signoff`.

Release 1.1
-----------

In release 1.1 the ECO stage found nothing under the margins at either
level and saved both layouts as routing left them (``verdict unchanged``).
The tile's routing already met +5.0 ps of setup at SS and +5.7 ps of hold
at FF, and the node's +21.6 and +5.5 ps. Sign-off then gave the tile
+6.5 / +5.6 ps and the node +29.7 / +7.6 ps.

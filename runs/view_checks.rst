Hand-off views against their blocks
===================================

The chip's team times, places and powers the node from its views alone, so
each view is held to the block it stands for before it is handed over. Three
make targets do this. ``check-timing-views`` times each level's SS and FF
Liberty models against its routed netlist, ``check-abstract`` holds the
node's LEF to its final DEF and GDS, and ``handoff-manifest`` lists every
hand-off file with its hash, the commit and the stage log that made it. The
rules are in ``scripts/views.mk`` and write under ``build/checks/views``.

The figures below come from the release run (release-5 in
:doc:`release_signoff`), whose layouts and views are byte-identical to
those of the working tree of commit a23bb0b, on which the checks were
first run through ``make handoff check-timing-views``. The first version of
the checks ran on the clean-checkout run of commit 7f5c563, before the ECO
stage, with its routed files standing in for the final ones. It found the
same agreement, within 0.9 ps on every row.

Timing models
-------------

Each model is instanced as the only cell of a wrapper netlist whose ports
carry the block's names (``iqr_tile_view``, ``iqr_node_view``). OpenSTA times
the wrapper with the level's own constraints at SS and FF, in the functional
and the shift mode, and then the routed netlist with its parasitics at the
same corner and mode. Both sessions read the libraries of the level's own
flow. At the node these are the tile's ``iqr_tile_ss.lib`` or
``iqr_tile_ff.lib`` and the SRAM's typical view. For every interface of
``doc/interface.rst`` the check takes the worst setup and hold slack over
its ports, and counts the ports that have a path at all.

.. list-table::
   :header-rows: 1

   * - Level
     - Interface
     - Ports
   * - Tile
     - ``stall``
     - ``stall``
   * - Tile
     - ``broadcasts``
     - ``command_*``, ``rotation_*``, ``coefficient_*``, ``load_*``,
       ``tile_index``, ``rst``
   * - Tile
     - ``terms``
     - ``term_*``
   * - Tile and node
     - ``scan``
     - ``scan_in``, ``scan_out``
   * - Node
     - ``channel_row``, ``chain_in``, ``chain_out``, ``fft``, ``apb``
     - the port groups of the same names
   * - Node
     - ``resets``
     - ``rst_n``, ``presetn``

A row fails when the view's slack and the netlist's differ by more than
3 ps, or when the two time a different number of ports, unless
``tests/cases/views/timing_differences.txt`` gives the difference and its
reason. That table is empty, because no difference on this run came near
the limit. The clock inputs are not compared, and neither is ``scan_en``,
which both modes hold constant.

Two settings differ from sign-off, on both sides alike. Both sessions set
``::timing_view``, as the views were written, so the functional mode has no
driving cell at the inputs (the shift constraints keep theirs). Both leave
``::clock_tree_built`` unset, so the port budgets count from the ``clk`` and
``pclk`` pins. The timer sees no register inside a view, so in the wrapper
``at_mean_arrival`` can only find the view's own clock pin, while in the
netlist it finds a register at the mean arrival. With the variable set the
wrapper and the netlist differ by that register's clock arrival on every
row. For the tile at SS in the functional mode, with the driving cells in
both sessions, we measured:

.. list-table::
   :header-rows: 1

   * - Interface
     - View setup (ps)
     - Netlist setup (ps)
     - View hold (ps)
     - Netlist hold (ps)
   * - ``stall``
     - +155.57
     - +4.92
     - -56.64
     - +67.13
   * - ``broadcasts``
     - +155.61
     - +5.00
     - -97.46
     - +26.36
   * - ``terms``
     - -124.46
     - +26.66
     - +182.63
     - +58.81
   * - ``scan``
     - +120.70
     - +271.93
     - -85.44
     - +38.34

The view is 150.6 ps ahead on input setup and 123.8 ps behind on input
hold, and the other way round on outputs. These are the late and early
clock arrivals at the register that the netlist's budgets count from. At
the node the same run moved the ``fft`` hold by 504.0 ps and the ``apb``
hold by 133.7 ps (``pclk``). The slacks of the check are therefore not
sign-off slacks. Hold at the inputs shows large negative figures, because
a budget of 0 ps at the pin meets a hold time that includes the clock's
insertion.

In the shift mode the timer drops the rising edge of ``clk`` through the
kit's clock gates when their ``SE`` pin is a constant 1. Their only
conditional clock arc is a falling one, and the unconditional arc is then
disabled. Every register behind a gate loses its rising edge, and the
tile's ``terms`` and ``scan`` had no path at all. The netlist session
therefore moves the constant of ``scan_en`` from the port to the flops'
``SE`` pins (3,822 in the tile, 13,383 in the node), which leaves the 471
and 1,783 gates free. The functional mode is not touched.

Differences on this run, view minus netlist, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Interface
     - Check
     - SS func
     - SS shift
     - FF func
     - FF shift
   * - Tile
     - ``stall``
     - setup
     - -0.01
     - -0.02
     - +0.02
     - +0.04
   * - Tile
     - ``stall``
     - hold
     - +0.07
     - 0.00
     - -0.06
     - -0.12
   * - Tile
     - ``broadcasts``
     - setup
     - -0.04
     - -0.06
     - -0.07
     - +0.01
   * - Tile
     - ``broadcasts``
     - hold
     - -0.01
     - -0.06
     - -0.06
     - -0.13
   * - Tile
     - ``terms``
     - setup
     - -0.29
     - -0.43
     - -0.12
     - -0.26
   * - Tile
     - ``terms``
     - hold
     - -0.03
     - +0.07
     - +0.01
     - +0.13
   * - Tile
     - ``scan``
     - setup
     - -0.44
     - -0.57
     - -0.12
     - -0.25
   * - Tile
     - ``scan``
     - hold
     - +0.05
     - +0.02
     - -0.01
     - -0.09
   * - Node
     - ``channel_row``
     - setup
     - -0.19
     - -0.38
     - -0.02
     - -0.11
   * - Node
     - ``channel_row``
     - hold
     - -0.07
     - -0.23
     - +0.09
     - +0.57
   * - Node
     - ``chain_in``
     - setup
     - -0.18
     - -0.38
     - -0.25
     - -0.35
   * - Node
     - ``chain_in``
     - hold
     - -0.02
     - -0.10
     - -0.11
     - -0.21
   * - Node
     - ``chain_out``
     - setup
     - -0.41
     - -0.61
     - -0.36
     - -0.45
   * - Node
     - ``chain_out``
     - hold
     - -0.07
     - -0.18
     - -0.08
     - -0.25
   * - Node
     - ``fft``
     - setup
     - -0.01
     - -0.21
     - -0.32
     - -0.42
   * - Node
     - ``fft``
     - hold
     - -0.04
     - +0.01
     - +0.01
     - +0.07
   * - Node
     - ``apb``
     - setup
     - -0.09
     - -0.18
     - -0.07
     - -0.35
   * - Node
     - ``apb``
     - hold
     - 0.00
     - -0.34
     - +0.02
     - -0.40
   * - Node
     - ``resets``
     - setup
     - +0.05
     - +0.23
     - +0.04
     - +0.24
   * - Node
     - ``resets``
     - hold
     - -0.01
     - 0.00
     - 0.00
     - +0.01
   * - Node
     - ``scan``
     - setup
     - -0.17
     - -0.36
     - -0.32
     - -0.42
   * - Node
     - ``scan``
     - hold
     - -0.07
     - -0.28
     - -0.07
     - -0.17

Every port that the netlist times, the view times too, in all four runs.
The node's ``apb`` group has 52 timed ports of 88 on both sides. The other
36 are the APB inputs that the node never reads and the read data above
bit 16, which is constant (the ``[[allow]]`` entries of
``signoff/iqr_node.toml``).

No difference reaches 1 ps. The largest, 0.61 ps, is on setup to the
node's ``chain_out`` outputs in the shift mode, where the view is slightly
pessimistic. The views are written by the router's own timer, and their
clock-to-output arcs come out 0.3 to 0.9 ps longer than OpenSTA's path
through the same netlist and parasitics. For ``term_imag[13]`` at SS, with
the derates off, the view gave 227.34 ps and the netlist 227.02 ps on the
first version of the layout. The parasitics are not the cause, since the
tile netlist timed with the view's own extraction (``iqr_tile_ss.spef``)
gave the same figures. The interpolation of the load is not either, since
a load of 2.88 fF, which is a point of the view's tables, left 0.28 ps of
the 0.34 ps. The SRAM's typical-only view causes no difference here. Both
sides read the same view with the same 10% derate, and no path from or to
a port passes through an SRAM. The shift mode agrees as well as the
functional one although the views were written with ``scan_en`` at 0,
because the kit's scan flops check ``D`` and ``SI`` whatever ``SE`` holds.

One difference did fail the check on the first views of the ECO layout.
The node's SS view held ``channel_row_valid`` to a hold time 3.69 ps
(functional) and 5.97 ps (shift) tighter than the netlist, and it was the
only row over 3 ps:

.. code-block:: text

   iqr_node  channel_row  ss     func  hold          -462.58   -458.89      -3.69  FAIL
   iqr_node  channel_row  ss     shift hold          -463.07   -457.10      -5.97  FAIL

The model writer adds a margin for gate inputs that a reset in the parent
could switch together, and says so in a warning only at SS. The same
margin had put the SS view's ``clk`` minimum period at 1046.4 ps, against
the 974.9 ps of the node's own paths, and its ``clk`` slew limit at
32 ps. Neither the
node's own timing nor sign-off counts that effect. A view written with the
margin turned off gave -458.96 and -457.33 ps, within 0.23 ps of the
netlist, so the views are now written that way (the settings hook named in
``tools/README.rst``), and the known-differences table stays empty.

A tile session takes 8 s for the view and 15 to 20 s for the netlist, and a
node session 8 s and about 3 minutes in about 1.3 GB. With the bad
inputs, ``make check-timing-views`` and its neighbours take about 15
minutes of the own checks.

``check-timing-views-bad`` writes a copy of the tile's SS view with the
setup time at ``stall`` 20 ps longer
(``scripts/check_timing_views.py shift``), times it at SS in the
functional mode and passes only if the check fails:

.. code-block:: text

   level     interface    corner mode  check            view   netlist difference  result
   iqr_tile  stall        ss     func  setup         +147.49   +167.51     -20.02  FAIL
   iqr_tile  stall        ss     func  hold           -59.35    -59.43      +0.08  PASS
   ...
   check_timing_views: iqr_tile, 8 slacks, 0 known differences, 1 failed

With the hold arc of ``stall`` removed instead (``--remove``), the hold row
failed with no path in the view and 0 of 1 ports timed against 1 of 1.

Abstract
--------

``scripts/check_abstract.py`` reads the node's LEF, the final DEF and the
GDS. It compares the die size, every pin's name, layer and rectangles
(moved onto the die's corner and turned by the pin's orientation), and
the obstructions against every layer that carries routing in the DEF,
special nets included. Every route point must lie under an obstruction or
a pin of its layer. In the GDS it checks the single top cell and its
bounding box, the die area shape, the pin shapes on the kit's pin layers
(datatype 251, read from the layer map of ``asap7.lyt``) and a label for
every pin inside one of its shapes. The tile's abstract is held to its
layout by the node's sign-off and is not checked again.

.. code-block:: text

   PASS  outline: LEF 390.420 x 344.790 um, DEF die 390.420 x 344.790 um at (0.000, 0.000)
   PASS  pin names: 1035 in the LEF, 1035 in the DEF
   PASS  pin layers: 0 pins on another layer
   PASS  pin shapes: 1140 rectangles, 0 pins with a shape moved or resized
   PASS  obstructed layers: DEF routes on M1 M2 M3 M4 M5 M6 M7 M8 M9; LEF obstructs LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   PASS  routing under the obstructions: 3307687 route points on 9 layers
   PASS  GDS top cell iqr_node: 390.420 x 344.790 um at (0.000, 0.000)
   PASS  GDS die area: (0.000 0.000 390.420 344.790)
   PASS  GDS pin shapes: 1140 of 1140 LEF pin rectangles drawn on the pin layers, 0 others
   PASS  GDS pin labels: 1035 of 1035 pins labelled, 0 away from their shapes, 0 labels of no pin
   check_abstract: iqr_node, 0 failed

The abstract obstructs the whole die on every metal, so the coverage of
the route points holds by construction. The check took 18 s.

``check-abstract-bad`` moves ``channel_row_valid`` 1 um north in a copy of
the LEF (an ``awk`` command in the rule) and passes only if the check
fails. It failed on three lines:

.. code-block:: text

   FAIL  pin shapes: 1140 rectangles, 1 pins with a shape moved or resized
         channel_row_valid: LEF M6 (0.000 250.216 0.128 250.248), DEF M6 (0.000 249.216 0.128 249.248)
   FAIL  GDS pin shapes: 1139 of 1140 LEF pin rectangles drawn on the pin layers, 1 others
   FAIL  GDS pin labels: 1035 of 1035 pins labelled, 1 away from their shapes, 0 labels of no pin
   check_abstract: iqr_node, 3 failed

A LEF without its M5 obstruction failed on the obstructed layers.

Manifest
--------

``scripts/manifest.py`` writes ``build/handoff/manifest.txt`` with the
commit, whether the work tree is clean (and what is changed if not), and
one line per file of ``make handoff``: its size, its sha256 and the stage
log beside it with the time it was written. A corner's Liberty and
parasitics come from ``views_<corner>.log``, the LEF and SDC from
``views_ss.log`` and the GDS from ``gds.log``. The final netlist and
parasitics belong to the stage log that reports writing a file of their
name (``eco.log`` once the ECO stage runs), taking the first one finished
after the file. Where the log records the file's sha256, the two must
agree. A missing file or log stops it. It lists 19 files, with
``final.v`` and ``final.spef`` of both levels from ``eco.log``.

What was not checked
--------------------

* The timing check compares slacks at the ports only. Paths inside the
  node, the crossings between ``clk`` and ``pclk`` among them, and the
  models' minimum period are outside it. The SS model's ``clk`` minimum
  period (974.9 ps) was compared by hand only: it equals the router's own
  figure for the node's paths, and sign-off's worst ``clk`` setup slack of
  +29.1 ps at 1 ns puts it at 970.9 ps.
* The budgets count from the clock pins on both sides, so the check does not
  test how a view stands for the node's clock insertion. The models carry
  the insertion as clock tree path figures, which this check does not read.
* The TT models are not compared.

Release 1.1
-----------

The figures above are release 1.0's. In the release run of release 1.1
(release-6) the checks compared 32 tile and 56 node slacks with no known
difference. The largest difference grew to 2.32 ps, on hold at the node's
``fft`` inputs in the shift mode at FF, against the 3 ps bound; the tile's
largest is 0.29 ps. The bad view (-20.02 ps at the tile's ``stall``) and
the bad abstract failed as they must, and the abstract check found the
same 1,035 pins and 1,140 rectangles. The node's SS view now gives ``clk``
a minimum period of 977.5 ps.

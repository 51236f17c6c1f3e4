Release 1.4: privileged writes as a metal-only ECO
==================================================

Release 1.4 refuses unprivileged configuration writes (:doc:`../doc/interface`,
APB registers): a write with ``apb_pprot[0]`` low gets ``apb_pslverr``,
changes no register and sends no snapshot, and ``STATUS.write_refused``
records it until the next APB reset. We made the change the way a fix
comes after the base masks: on release 1.3's final node (d731183), wired
on the spare cells that release 1.3 placed for it, with every cell where
it was and the masks from M6 up kept. The tile is release 1.3's. Every
figure here is from the working tree's layouts of commit 51a24d6, on
which ``runs/signoff.csv`` was recorded, unless it names another run.

The change lives in ``eco/release_1_4.patch`` (RTL and bench). ``make
eco-src`` applies it to a copy under ``build/iqr_node_metal_eco/src``,
which is synthesized with the release's script and settings (36,812 cells
against release 1.3's 36,759). ``rtl/``, ``tb/``, the constraints and the
flow of release 1.3 are not edited, so ``make`` still rebuilds release
1.3 exactly, and ``make metal-eco`` runs the ECO's stages below.

The patch
---------

Release 1.2 copied each changed cone whole into the layout. Here that
would not fit: the cone of ``apb_prdata[2]`` holds ``GROUP_COUNT``'s bit 2,
the parity of 14 Gray bits, and the three groups beside the APB registers
hold three XOR and three XNOR gates. So the patch is a rectification:
``scripts/eco_points.py`` simulates release 1.3's final netlist and the
patched copy's synthesized netlist on 65,536 random patterns over the APB
block, cut at registers, ports and macros, and lists what differs: 29
items, which are ``apb_pslverr``, ``apb_prdata[2]``, the 25 configuration
register bits, ``write_pending`` (the snapshot request's write term) and
the new ``write_refused``. It then finds by simulated signature the nets
of the old netlist that already compute the terms that stay, and puts
only the new terms in front of their loads.

.. list-table::
   :header-rows: 1

   * - Term
     - Net in release 1.3's netlist
   * - buffered ``apb_pwrite``
     - ``net13255`` (port buffer ``input13255``), with 3 loads
   * - ``apb_psel & apb_penable``
     - no single net; the port buffers' ``net13233`` and ``net13234``
   * - APB side out of reset
     - ``_01198_``, the complement of the synchronizer's output
   * - ``STATUS`` read select
     - no single net; ``_17045_`` (address bits 11:4 not zero) and
       ``_17046_``, ``_17047_`` (inverted ``apb_paddr[2]``, ``[3]``)
   * - old ``apb_pslverr``
     - ``net13628``, input of its port buffer ``output13628``
   * - old ``apb_prdata[2]``
     - ``net13619``, input of its port buffer ``output13619``

Every old write enable, and the snapshot request's write term, contains
``apb_pwrite``. So the three loads of the buffered ``apb_pwrite`` move onto
``apb_pwrite & apb_pprot[0]``, which makes every register's write and the
snapshot request right at once. With that, the old ``apb_pslverr`` term
misses only the unprivileged writes, and the new one is
``old | (psel & penable & pwrite & !pprot[0])``. ``write_refused`` is
``active & (write_refused | (pwrite & apb_pslverr))``, and the new
``apb_prdata[2]`` is ``old | (status_select & write_refused)``. The spare
flop has only QN, so the patch is written around its complement. The
patched old netlist matches the new one on all 189 items of the block,
and the 160 outside the change are as before. The port buffers stay: the
new gates go in front of ``output13628`` and ``output13619``, and
``apb_pprot[0]`` gets a buffer of its own (ME-3).

Before mapping, the cells were tabulated against groups 6, 10 and 12, the
three beside the APB registers. Of six forms of the template, the two
with an AOI21 read term and NAND2 decodes fit at 14 cells; the others
need 15 and more NAND2 than the three groups hold.

.. list-table::
   :header-rows: 1

   * - Cell
     - Needed
     - Held by groups 6, 10, 12
   * - NAND2x1
     - 3
     - 3
   * - NOR2x1
     - 2
     - 3
   * - AOI21x1
     - 2
     - 3
   * - OAI22x1 (as OAI21, ME-4)
     - 1
     - 3
   * - INVx1
     - 3
     - 6
   * - XNOR2x2
     - 1
     - 3
   * - BUFx3
     - 1
     - 3
   * - SDFHx1 on ``pclk``
     - 1
     - 6
   * - AOI22x1, XOR2x2
     - 0
     - 3 each

``check-eco-points-bad`` runs the derivation on a copy of release 1.3's
netlist with the write decode's ``_42793_`` changed from AND4 to OR4, and
it fails there (26 items unlike the new netlist).

Spare assignment
----------------

``scripts/eco_map.py`` puts each gate, in the patch's order, on the free
spare of its type nearest to its connections, by query of the final DEF.
The distance is the largest over the gate's nets, in x plus y between cell
centres, to the nearest pin of an existing net and the farthest of a
patch net. The OAI21 takes an OAI22 whose B2 stays on the low tie. The
flop is a ``pclk`` spare, found by tracing its clock. ``apb_pprot[0]``'s
buffer takes the BUFx3 nearest the pin.

.. list-table::
   :header-rows: 1

   * - Patch gate
     - Spare
     - Group
     - Distance (um)
   * - ``eco_pprot_buffer`` (BUF)
     - ``spare_g012_11_bufx3``
     - 12
     - 44.6
   * - ``eco_nand2_1`` (NAND2)
     - ``spare_g010_02_nand2x1``
     - 10
     - 32.3
   * - ``eco_inv_1`` (INV)
     - ``spare_g012_08_invx1``
     - 12
     - 30.9
   * - ``eco_xnor2_1`` (XNOR2)
     - ``spare_g012_10_xnor2x2``
     - 12
     - 28.9
   * - ``eco_nand2_2`` (NAND2)
     - ``spare_g012_02_nand2x1``
     - 12
     - 20.8
   * - ``eco_inv_2`` (INV)
     - ``spare_g010_07_invx1``
     - 10
     - 31.5
   * - ``eco_oai21_1`` (OAI21)
     - ``spare_g012_06_oai22x1``
     - 12
     - 20.4
   * - ``eco_nand2_3`` (NAND2)
     - ``spare_g013_02_nand2x1``
     - 13
     - 34.9
   * - ``eco_aoi21_1`` (AOI21)
     - ``spare_g011_04_aoi21x1``
     - 11
     - 36.6
   * - ``eco_write_refused`` (DFFQN)
     - ``spare_g010_01_sdfhx1``
     - 10
     - 17.7
   * - ``eco_nor2_1`` (NOR2)
     - ``spare_g012_03_nor2x1``
     - 12
     - 22.7
   * - ``eco_nor2_2`` (NOR2)
     - ``spare_g010_03_nor2x1``
     - 10
     - 29.0
   * - ``eco_aoi21_2`` (AOI21)
     - ``spare_g012_04_aoi21x1``
     - 12
     - 21.4
   * - ``eco_inv_3`` (INV)
     - ``spare_g012_07_invx1``
     - 12
     - 20.2

Six gates lie more than 30 um from their connections: their connections
themselves span the APB block at x of about 20 um and the spare rows at
y of 158 and 187 um, and each took the nearest free spare of its type, so
no other spare was closer. Two gates went to groups 11 and 13, next to
10 and 12 in the same rows, because the NAND2 and AOI21 of groups 10 and
12 were taken and group 6's lie 57 um further south. The flop's QN already drives scan chain 16 and keeps doing so, so
the chains are unchanged. The patch leaves no logic dead: every old net
that loses loads keeps its driver and drives the new gates. In all, 14
spares are in use and 682 stay free (:doc:`../doc/verification`,
``make eco-check-spares``).

Layout
------

The stages run on release 1.3's final node database and each saves its
own result (``eco/metal_eco.mk``):

#. ``rewired``: the assignment's 88 edits (13 new nets, spare inputs off
   their ties, spare outputs onto the patch's nets, 5 pins moved), with
   the cell count checked.
#. ``route``: the router moves neighbouring wires and clock trunks when
   it reroutes a few nets of a routed design. So this session starts from
   the rewired DEF, turns every other net (59,320 of them) into a special
   net with its shapes as special wires, which the router keeps, destroys
   the wires of the 30 touched nets, routes them globally and in detail
   on M2 to M5, and writes its DEF.
#. ``routed.def``: the touched nets' wiring spliced into the rewired DEF
   (``scripts/splice_routes.py``).
#. ``final``: database, netlist, extraction and timing of both modes at
   SS and FF.

The base has no metal fill, and the filler cells are the base's, so
there is no fill to redo.

.. list-table::
   :header-rows: 1

   * - Stage
     - Nets rerouted
     - Setup SS / hold FF (ps)
     - Router violations
     - Power (mW)
   * - release 1.3, final
     - 
     - +26.1 / +11.7
     - 0
     - 203.17
   * - rewired
     - 17 changed, 13 new
     - 
     - 
     - 
   * - route
     - 30
     - 
     - 0
     - 
   * - final
     - 30
     - +26.1 / +11.7
     - 0
     - 
   * - sign-off
     - 30
     - +33.0 / +11.1
     - routing and DRC clean
     - 203.17

The stage slacks are the router's own on its extraction, and the power
figures are the sign-off's on the workload (release 1.3's from its own
sign-off). The router's vectorless estimate is 78.5 mW before and after.
The node's worst setup path (in the rotation unit) and worst hold path
are not near the change, and the APB paths have a 10 ns clock.

``apb_pprot[0]`` (ME-1). Its pin is on M6 at the west edge over the north
SRAM pair, which blocks M1 to M4. The router, held to M5, reached it
through a via under the pin, ran M5 south past the SRAM's south edge at
172.8 um and M4 east through the gap between the two west SRAMs. The net's
only M6 shapes are the via's landing and a 92 nm stub on the pin (0.128
by 0.032 um), reaching 3 nm past its east edge. A first route allowed this net M6 and took 18 um of new M6 across
the SRAM instead; it was not kept.

Layers changed against release 1.3's final layout (``scripts/layer_changes.py``;
a via counts once, on its cut layer):

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes before
     - Added
     - Removed
     - Nets changed
   * - M1
     - 5,662
     - 0
     - 0
     - 0
   * - V1
     - 171,938
     - 68
     - 55
     - 30
   * - M2
     - 232,434
     - 120
     - 88
     - 30
   * - V2
     - 348,918
     - 109
     - 53
     - 25
   * - M3
     - 313,561
     - 123
     - 45
     - 25
   * - V3
     - 214,571
     - 105
     - 16
     - 22
   * - M4
     - 111,739
     - 107
     - 11
     - 22
   * - V4
     - 167,852
     - 85
     - 4
     - 18
   * - M5
     - 105,410
     - 44
     - 2
     - 18
   * - V5
     - 71,574
     - 1
     - 0
     - 1
   * - M6
     - 74,036
     - 2
     - 0
     - 1
   * - V6
     - 98,489
     - 0
     - 0
     - 0
   * - M7
     - 47,041
     - 0
     - 0
     - 0
   * - V7
     - 3,474
     - 0
     - 0
     - 0
   * - M8
     - 94
     - 0
     - 0
     - 0
   * - V8
     - 5,029
     - 0
     - 0
     - 0
   * - M9
     - 107
     - 0
     - 0
     - 0

From the ``[frozen]`` check of the sign-off:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 580 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass base_layers: 0 changes
           pass clock_tree: 0 changes
           pass layer/M6: 0 changes
           pass layer/V6: 0 changes
           pass layer/M7 .. layer/M9, V7, V8: 0 changes each
           pass listed: 0 frozen.except names that match no change
           note: layer/M6: frozen.except allows 1 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=30

Flat setup (ME-6)
-----------------

Flat setup fell from +12.0 ps in release 1.2 to +5.1 ps in release 1.3 at
SS while each level's own slack rose. We read the path on release 1.3's
layouts and on the ECO'd node. It is the same in both, +5.1 ps, and it
lies inside every tile: ``u_s3.group[6].bits[224]`` to
``u_s4.group[6].bits[230]``, a carry chain of 14 FAx1 and MAJx2 stages,
919.5 ps from clock pin to D, no top cell on it. All 16 tiles give
+5.11 ps, and the next endpoints (+6.75, +6.80, +7.19 ps) are the same
family. The top's own worst on ``clk`` is +26.1 ps in the rotation unit.

.. list-table::
   :header-rows: 1

   * - The same path, timed
     - Slack (ps)
   * - Tile sign-off, its own extraction
     - +12.8
   * - Tile alone in the router, sign-off's extraction
     - +12.5
   * - Tile alone in the router, the router's extraction
     - +5.1
   * - Flat, every tile, release 1.3 and release 1.4
     - +5.1

So the 7 ps go to the parasitics file: the router's extraction, which the
flat run reads, puts 2.2% more load on the path's nets (59.8 fF against
58.5 fF) and costs 7.4 ps of cell delay. The clock skew against the path
is 14.8 ps (76.0 ps on the launch branch after the tile's
``clkbuf_2_1__f_clk``, 61.2 ps on the capture branch), the same flat and
alone, and the top's clock adds nothing: the slack is the same in all 16
tiles although their clock pins spread over 15 ps. Release 1.2's records
give its +12.0 ps but not its path, so the path then is not known.

A metal-only change of the node cannot move this path, and neither can a
new node placement or tree. A later base of the tile would: both clock
gates of the path on one leaf (or the capture gate delayed) gives back
most of the 14.8 ps, 9 of the 14 carry stages are LVT with the tile's
SLVT share at 14.4% of 32%, and the tile's ECO stage should close on the
extraction that flat timing reads, not on the router's own.

Sign-off
--------

``make metal-eco-signoff SIGNOFF_FLAGS=--record`` on the working tree's
layouts gave SIGNOFF PASS, and its figures are in ``runs/signoff.csv``.
The release run (release-9 in :doc:`release_signoff`) repeats it from a
clean checkout.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed (13550 of 13550 registers' next states)
   PASS  rtl          7 of 7 items passed (12903 of 13550 by proof, 0 differences in 64 random runs)
   PASS  coverage     lines 99.9 %, branches 99.6 %
   PASS  mutants      all 28 of 30, control 17 of 20
   PASS  slack        setup/func/SS 0.032964 ns, u_rotation_unit.u_rsqrt.mantissa[11] to u_rotation_unit.stage10_imag_high[28]
   PASS  electrical   port_buffers: 0 ports meet logic with no buffer or pad between
   PASS  power        total: 203.2 mW on the run test=workload, mode func, corner TT
   PASS  drc          ran 258 rules
   PASS  lvs          0 shorts, 0 of 59513 nets open
   PASS  goals        12 of 12 items passed (cells_added 0, ..., nets_rerouted 30, power_mw 203.17)
   SIGNOFF PASS iqr_node_metal_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 node
     - Release 1.4 node
   * - Setup / hold, sign-off
     - +33.0 / +11.1 ps
     - +33.0 / +11.1 ps
   * - Power on the workload
     - 203.17 mW
     - 203.17 mW
   * - Top cell area
     - 9,368.1 um2
     - 9,368.1 um2
   * - Static drop
     - 1.18%
     - 1.18%
   * - Flat setup at SS / hold at FF
     - +5.1 / +7.9 ps
     - +5.1 / +7.9 ps
   * - Flat insertion mean / skew at SS
     - 591.8 / 42.8 ps
     - 591.9 / 42.8 ps
   * - Earliest broadcast / stall after the early clock, FF
     - +52.0 / +92.5 ps
     - +52.0 / +92.5 ps
   * - SLVT share, top / node with tiles
     - 9.0% / 13.7%
     - 9.0% / 13.7%
   * - Channels between tile columns / rows
     - 9.969 / 9.861 um
     - 9.969 / 9.861 um
   * - Views against the netlist, worst difference
     - 1.09 ps
     - 1.10 ps
   * - ``apb`` interface setup in the SS model
     - +1,557.1 ps
     - +1,378.1 ps
   * - Spares in use / free
     - 0 / 696
     - 14 / 682

The power and the sign-off slacks are the same to 0.01 mW and 0.01 ps:
the patch sits on ``pclk`` paths with a 10 ns period, and its gates
switch only on APB writes, which the workload makes a few of. Of the 50
mutants of the sign-off's draw, one fell in the changed logic: the clear
value of ``write_refused`` inverted (``apb_registers.sv`` line 128), caught
by the ``framing`` run, whose ``STATUS`` reads see bit 2. No mutant fell on
the unprivileged-write term; the ``privilege`` run was seen to fail on
the hand-made faults in :doc:`../doc/verification` (Release 1.4 bench).
Coverage leaves the same two points as release 1.3 (a ``CONTROL`` write
without byte 0, and the write decode's default).

The project's own checks on the ECO'd node (``make metal-eco-checks``)
all passed: flat timing at SS and FF in both modes with the DR-8 paths and
the 40 ps arrival check, the floorplan, the SLVT share, the cell account,
the views against their blocks with a bad view and a bad abstract that
fail, the abstract against release 1.1's (0 differences), scan shift
through all 17 chains (chain 16 still 130 flops, true), the reset check
with ``STATUS`` read throughout (``apb_prdata[2]`` known 24 ns into the
reset), the spare check against the assignment with two bad cases that
fail, and the derivation on a bad netlist, which fails. ``make eco-equiv``
proved the ECO'd netlist equal to the patched copy's synthesized netlist
(EQUIVALENT).

Pictures
--------

.. image:: iqr_node_metal_eco_apb.png

The APB corner of the ECO'd node (``make eco-pictures``): the 14 spares
in use in yellow (groups 10 and 11 at the bottom, 12 and 13 at the top),
the other spares dark red, and the 30 rerouted nets by layer (M2 light
blue, M3 green, M4 orange, M5 pink). ``apb_pprot[0]`` enters at the left
edge, drops to M5 and runs on M4 through the gap between the two SRAMs
(blue). The whole die is in ``iqr_node_metal_eco.png``.

What failed or stayed unchecked
-------------------------------

* The first proof of the ECO'd netlist against the patched synthesis
  gave no answer: the checker pairs registers by name, and the new
  register is a spare flop under the spare's name, so
  ``write_refused``'s next state had no partner and nothing was decided.
  The golden is now a copy in which that one register takes the spare's
  name (``equiv_golden.v``); the proof still compares their functions,
  and it passed.
* The first bench of release 1.4 passed in the simulator but lost
  privileged writes in Verilator, which sign-off uses: a back-to-back
  read's setup phase reached the slave at the edge that ended the write.
  The APB requester now drives after the edge and samples at the falling
  edge (:doc:`../doc/verification`).
* A first route let ``apb_pprot[0]`` use M6 and took 18 um of new M6
  across the SRAM; every touched net is now held to M2 to M5.
* Six gates lie 30.9 to 44.6 um from their connections, over the 30 um
  that the mapping aims at, because their connections span more than that
  between the APB block and the spare rows; each took the nearest free
  spare of its type.
* ``make eco-patch`` rests on 65,536 random patterns, so it finds and
  checks the points by simulation only; the proofs (``make eco-equiv``,
  sign-off's ``equiv`` and ``rtl``) decide that the points were right.
* The mutants' draw put no mutant on the unprivileged-write term
  (above).
* The ``privilege`` run replaced the second ``stalls`` seed, which the
  release 1.4 bench no longer runs, because a bench has twelve runs at
  most.
* The ECO'd node's equivalence with its RTL rests, as release 1.3's does,
  on sign-off's ``rtl`` check (647 of 46,909 points on random runs); the
  project's own proof is against the patched synthesized netlist.
* The reset check with ``STATUS`` read throughout was first run only on
  the good netlist. ``make eco-xcheck-bad``, added after the release
  commit and so not part of the release run, ties the APB reset term of
  ``write_refused``'s AOI21 low in a copy of the ECO'd netlist; the check
  then fails (``apb_prdata[2]`` unknown to the end), as it must.
* dont_touch is not in a DEF, so the spare check reads its effect, not the
  attribute. The ECO cleared dont_touch on the 14 spares in its session,
  since the database refuses to connect such a cell, and the final
  database is read back from the DEF without it.

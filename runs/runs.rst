Tile runs
=========

Each row is one run of the tile flow from ``make tile-route`` or an earlier
target, with the figures of the last stage it reached. Slack and hold are at
the slow and fast corners of the stage's own timing (estimated wires before
routing, extracted ones after it), in ps. The area is the design area of
the stage report in um2. Runs that decided something have a record of their
own, named by its title in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Commit or note
   * - place-0
     - global placement
     - -52.2
     - -630.8
     - -8.5 (ideal)
     - 0
     -
     - 3225
     - 981a819, before any repair
   * - place-1
     - detailed placement
     - +0.8
     - 0.0
     - -8.6 (ideal)
     -
     -
     - 3250
     - repair after global and detailed placement, see Placement timing
   * - cts-1
     - clock tree
     - -22.7
     - -4064.5
     - +0.2
     -
     -
     - 3476
     - gates copied, no buffer behind a gate, see Clock tree and the stall budget
   * - cts-2
     - clock tree
     - -17.4
     - -1267.8
     - +0.6
     -
     -
     - 3472
     - gates set to SLVT, at least x4
   * - route-1
     - routed
     - -20.6
     - -907.8
     - -1.8
     - 0
     - 0
     - 3508
     - sign-off setup -14.6, slew on scan_en, 32 ports without a buffer,
       see Routing and sign-off timing
   * - route-2
     - routed
     - -12.8
     - -254.1
     - +1.1
     - 0
     - 0
     - 3511
     - port buffers, scan_en tree, hold margin 4 ps; sign-off setup -12.7
   * - route-3
     - routed
     - -5.4
     - -110.6
     - -0.7
     - 0
     - 0
     - 3517
     - repair on extracted wires, hold margin 2 ps; sign-off setup -5.2
       (stall only), hold +0.4
   * - route-4
     - routed
     - +5.6
     - 0.0
     - +2.2
     - 0
     - 0
     - 3531
     - SLVT tree buffers, gates at least x5; sign-off setup +5.6, hold +2.2
   * - route-release
     - routed
     - +5.6
     - 0.0
     - +2.2
     - 0
     - 0
     - 3531
     - clean checkouts of 627f6d7 to 7f5c563, identical to route-4; sign-off
       passed, on the tile's own bench from 1370157, :doc:`release_signoff`
   * - route-5
     - routed, before the ECO
     - +4.0
     - 0.0
     - +2.2
     - 0
     - 0
     - 3529
     - 5faeebe, routing without the repair on extracted wires
   * - eco-1
     - ECO
     - -23.8
     - -917.8
     - +5.6
     - 0
     - 0
     - 3544
     - a second hold pass against the shift constraints broke setup; not
       kept, :doc:`eco`
   * - eco-2
     - ECO
     - +5.4
     - 0.0
     - +5.1
     - 0
     - 0
     - 3544
     - 5faeebe, 194 hold buffers, 62 cells resized; sign-off passed (setup
       +5.5 ps, hold +5.3 ps), :doc:`eco`
   * - eco-release
     - ECO
     - +5.4
     - 0.0
     - +5.1
     - 0
     - 0
     - 3544
     - release 1.0, clean checkout of c3f65dd, identical to eco-2; sign-off
       passed with the release bars, :doc:`release_signoff`
   * - recovery-tile-1
     - ECO
     - -3.8
     - -10.3
     - +4.5
     - 0
     - 0
     - 3492
     - hold cells allowed, before the input budget change;
       setup missed, not kept, :doc:`recovery`
   * - recovery-tile-2
     - ECO
     - +5.0
     - 0.0
     - +5.8
     - 0
     - 0
     - 3477
     - clusters of 32 sinks, small enable buffers;
       9.73 mW, :doc:`recovery`
   * - tile-release-6
     - ECO
     - +5.0
     - 0.0
     - +5.7
     - 0
     - 0
     - 3423
     - release 1.1, clean checkout of 438d360, with hold
       cells and the 40 ps input bound; sign-off passed
       with the release bars (setup +6.5 ps, hold +5.6 ps,
       9.45 mW), :doc:`release_signoff`

   * - tile-spares-1
     - ECO
     - +5.1
     - 0.0
     - +7.9
     - 0
     - 0
     - 3484
     - release 1.3: 30 spare groups fixed after global
       placement, 147 hold buffers at the ECO; sign-off
       passed (setup +6.8 ps, hold +7.5 ps, 9.60 mW),
       recorded, :doc:`spare_cells`

Node runs
=========

Rows for the node are kept the same way, from ``make node-place``,
``make node-cts`` and ``make node-route``. Slack and hold are in ps, at SS
on estimated wires before routing and on extracted ones after it, and hold
after the tree is the worse of SS and FF. The tile views named are the
ones that the run read.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Commit or note
   * - node-place-0
     - global placement
     - -218.8
     - -11,585
     - +4.4 (ideal)
     - 0
     -
     - 95,252
     - 981a819, stand-in tile abstract, no repair
   * - node-place-1
     - detailed placement
     - -15.8
     - -24.1
     - +10.9 (ideal)
     - 0
     -
     - 95,663
     - stand-in tile, repair, channel blockages removed, :doc:`node_place`
   * - node-place-2
     - detailed placement
     - 0.0
     - 0.0
     - +9.7 (ideal)
     - 0
     -
     - 100,358
     - placed-tile views, tile budgets held, denser M5 and M6; early
       sign-off passed
   * - node-place-3
     - detailed placement
     - 0.0
     - 0.0
     - +9.1 (ideal)
     - 0
     -
     - 100,403
     - tree-stage tile views, M8 and M9 at 7.2 um, second repair round;
       drop estimate 1.30% VDD, 1.31% VSS; early sign-off passed
   * - node-cts-1
     - clock tree
     - -63.6
     - -350.7
     - +10.0
     -
     -
     - 99,707
     - insertion 610.8 ps mean, 553 to 623 ps over both levels; nine scan
       input ends open, :doc:`node_cts`
   * - node-cts-2
     - clock tree
     - 0.0
     - 0.0
     - +10.0
     -
     -
     - 99,689
     - routed-tile views (third tile route), scan input nets on M5 to M7 by the
       router's layer command; mean 592.8 ps estimated
   * - node-route-1
     - routed
     - 0.0
     - 0.0
     - +7.7
     - 0
     - 0
     - 101,976
     - first route, extracted wires from here on; mean 566.0 ps extracted
       against 593.5 ps estimated
   * - node-route-2
     - routed
     - -17.7
     - -17.7
     - +6.1
     - 0
     - 0
     - 102,030
     - fourth tile route's views, root aimed 27 ps high; one SRAM hung on a
       trunk net at 428 ps, :doc:`node_route`
   * - node-route-3
     - routed
     - 0.0
     - 0.0
     - +5.7
     - 0
     - 0
     - 102,077
     - SRAM buffers within 40 um; spread 92.5 ps over both levels
   * - node-route-4
     - routed
     - -12.0
     - -16.8
     - +6.2
     - 0
     - 0
     - 101,954
     - tile leaf buffers taken out, on stale tile figures; scan input to
       u_tile_15 fails
   * - node-route-5
     - routed
     - -22.2
     - -22.2
     - +9.1
     - 0
     - 0
     - 102,192
     - scan input nets on M6 and M7
   * - node-route-6
     - routed
     - -11.5
     - -11.5
     - +6.9
     - 0
     - 0
     - 102,013
     - scan input repeaters taken out and placed anew
   * - node-route-7
     - routed
     - 0.0
     - 0.0
     - +5.8
     - 0
     - 0
     - 102,003
     - tile figures 135 to 153 ps, leaf buffers only sized; mean 611.3 ps
   * - node-route-8
     - routed
     - 0.0
     - 0.0
     - +5.8
     - 0
     - 0
     - 102,003
     - root buffers trimmed by flavour on extracted wires; mean 596.1 ps,
       spread 54.1 ps; whole sign-off, :doc:`node_signoff`
   * - node-route-9
     - routed
     - 0.0
     - 0.0
     - +9.6
     - 0
     - 0
     - 101,972
     - a buffer at each port; mean 595.3 ps, spread 85.4 ps
   * - node-route-10
     - routed
     - 0.0
     - 0.0
     - +9.5
     - 0
     - 0
     - 102,026
     - buffers of channel_row_valid and scan_en put back after the tree;
       mean 595.2 ps, spread 87.2 ps
   * - node-release-2
     - routed
     - 0.0
     - 0.0
     - +9.5
     - 0
     - 0
     - 102,026
     - clean checkout of 627f6d7, identical to node-route-10; sign-off
       passed (setup +17.6 ps, hold +8.5 ps, drop 1.62%), flat timing
       594.4 ps mean, 82.1 ps spread, :doc:`release_signoff`
   * - node-release-3
     - routed
     - 0.0
     - 0.0
     - +9.5
     - 0
     - 0
     - 102,026
     - 1370157, the same layout; sign-off failed ir only, 2.02% at the tiles
       with each tile at its own 9.99 mW
   * - node-release-4
     - routed
     - 0.0
     - 0.0
     - +9.7
     - 0
     - 0
     - 102,017
     - 7f5c563, M6 over the tiles at 2.7 um; sign-off passed (setup
       +12.2 ps, hold +9.3 ps, drop 1.23%), flat timing 590.2 ps mean,
       48.1 ps spread, :doc:`release_signoff`
   * - node-route-11
     - routed, before the ECO
     - +22.2
     - 0.0
     - +9.0
     - 0
     - 0
     - 101,758
     - 5faeebe, on the tile's ECO views, routing without the repair on
       extracted wires
   * - node-eco-1
     - ECO
     - +22.2
     - 0.0
     - +9.0
     - 0
     - 0
     - 101,758
     - 5faeebe, nothing under the margins, layout unchanged; sign-off
       passed (setup +29.1 ps, hold +8.1 ps, drop 1.24%), :doc:`eco`
   * - node-release-5
     - ECO
     - +22.2
     - 0.0
     - +9.0
     - 0
     - 0
     - 101,758
     - release 1.0, clean checkout of c3f65dd, identical to node-eco-1;
       sign-off passed with the release bars (setup +29.1 ps, hold
       +8.1 ps, drop 1.24%), flat timing 588.9 ps mean, 64.4 ps spread,
       :doc:`release_signoff`
   * - node-recovery-1
     - routed, before the ECO
     - +38.6
     - 0.0
     - +8.4
     - 0
     - 0
     - 98,912
     - crosstalk cures off; routing's repair inserted 282
       buffers instead of 22,161; extracted mean 578.0 ps,
       :doc:`recovery`
   * - node-recovery-2
     - ECO
     - +15.5
     - 0.0
     - +12.4
     - 0
     - 0
     - 98,568
     - hold cells allowed, root flavour on the SPEF
       (595.1 ps mean); 26.5 mW in the top, :doc:`recovery`
   * - node-recovery-3
     - clock tree
     - -142.6
     - -7810.1
     - +10.0
     -
     -
     - 98,390
     - broadcast trees of a spine and one column buffer,
       nets kept from repairs; slews to 1,064 ps; stopped
   * - node-recovery-4
     - detailed routing, stopped
     -
     -
     -
     -
     - 71,147
     -
     - one trunk buffer a column on M6 and M7, nets kept;
       M7 overloaded, stopped after four passes
   * - node-recovery-5
     - ECO
     - +22.7
     - 0.0
     - +7.4
     - 0
     - 0
     -
     - one trunk buffer a column, kept, nets repaired;
       broadcasts 3.07 mW, not kept
   * - node-recovery-6
     - ECO
     - +19.7
     - 0.0
     - +9.6
     - 0
     - 0
     - 99,542
     - spine, north and south buffers a column, built
       before placement; broadcasts 4.20 mW, not kept
   * - node-recovery-7
     - ECO
     - -48.2
     -
     - +11.3
     - 0
     - 0
     - 99,402
     - the same built after global placement; setup
       missed in the rotation unit, not kept
   * - node-release-6
     - ECO
     - +21.6
     - 0.0
     - +5.5
     - 0
     - 0
     - 98,528
     - release 1.1, clean checkout of 438d360; sign-off
       passed with the release bars (setup +29.7 ps, hold
       +7.6 ps, drop 1.17%, 201.2 mW), flat timing
       588.9 ps mean, 43.4 ps spread, :doc:`release_signoff`
   * - node-eco12-1
     - functional ECO
     - +21.4
     - 0.0
     - +10.6
     - 0
     - 0
     -
     - release 1.2, first layout: new registers on the
       nearest leaves, hold repair on the whole node;
       826 cells added, over the 600 goal, not kept
   * - node-eco12-2
     - functional ECO
     - +21.4
     - 0.0
     - +5.5
     - 0
     - 0
     - 98,589
     - leaf-buffer copies and hold by endpoint; ICGx1
       gates; sign-off failed in clocks (TT clock slew
       74 ps), :doc:`functional_eco`
   * - node-eco12-3
     - functional ECO
     - +21.4
     - 0.0
     - +5.5
     - 0
     - 0
     - 98,591
     - ICGx2 gates, 387 cells added, 0 moved; sign-off
       passed (setup +29.7 ps, hold +7.6 ps, 200.8 mW),
       flat skew 50.3 ps, recorded, :doc:`functional_eco`
   * - node-spares-1
     - clock tree
     -
     -
     -
     -
     -
     -
     - release 1.3, first try: clk spare flops as sinks
       of the tree builder; bare tree mean 667 ps against
       532 ps without them; not kept, :doc:`spare_cells`
   * - node-spares-2
     - ECO
     - +22.9
     - 0.0
     - +8.4
     - 0
     - 0
     -
     - clk spare flops on own buffers beside the nearest
       leaf; flat: earliest broadcast 39.5 ps at FF (under
       40), 24 spare flops behind functional clock gates,
       die 0.324 um wider; not kept, :doc:`spare_cells`
   * - node-spares-3
     - ECO
     - +26.1
     - 0.0
     - +11.7
     - 0
     - 0
     - 98,817
     - ungated leaves only, logic column frozen, stall and
       broadcast arrival held at the ECO (no pin short);
       sign-off passed (setup +33.0 ps, hold +11.1 ps,
       203.2 mW), flat skew 42.8 ps, recorded,
       :doc:`spare_cells`
   * - node-metal-eco-1
     - metal-only ECO
     - +26.1
     - 0.0
     - +11.7
     - 0
     - 0
     - 98,817
     - release 1.4 on release 1.3's spares; ``apb_pprot[0]``
       allowed M6 and took 18 um of new M6 across the SRAM;
       not kept, :doc:`metal_eco`
   * - node-metal-eco-2
     - metal-only ECO
     - +26.1
     - 0.0
     - +11.7
     - 0
     - 0
     - 98,817
     - every touched net on M2 to M5, 30 nets rerouted, 0
       router violations; sign-off passed (setup +33.0 ps,
       hold +11.1 ps, 203.2 mW), recorded, :doc:`metal_eco`

Speed grade runs
================

Runs of both levels at 0.909 ns for release 2.0, with the figures of the
last stage they reached on the flow's own timing (ps; the node's runs
before grade-node-4 used release 1.3's tile views). :doc:`speed_grade`
gives the gap tables and the causes.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - Hold WNS
     - Area
     - Note
   * - grade-tile-1
     - routed, ECO
     - -1.1
     - +8.3
     - 3,501
     - folded base, synthesis at 95.5%; placed -4.6, tree -11.7; worst
       the stall into the F column's gates; sign-off -0.6 ps
   * - grade-tile-2
     - routed, ECO
     - -4.3
     - +8.1
     - 3,504
     - tree clusters of 40 and 64 sinks (one result): 415 gates in place
       of 431; not kept
   * - grade-tile-3
     - routed, ECO
     - +4.3
     - +8.1
     - 3,511
     - F write selects, synthesis at 97.5%, scan inputs from 40 ps; tree
       -3.9; sign-off +6.7 / +8.0 ps, 10.82 mW; recorded
   * - grade-node-1
     - clock tree
     - -41.7
     - +9.7
     - 98,442
     - folded base at 0.909 ns; stage 10 of the rotation unit
   * - grade-node-2
     - clock tree
     - -34.0
     -
     - 98,514
     - synthesis at 85%
   * - grade-node-3
     - clock tree
     - -29.5
     -
     - 98,662
     - copies of the rsqrt's result; worst the scan inputs into the far
       tiles
   * - grade-node-4
     - routed, ECO
     - +4.8
     - +11.1
     - 98,889
     - both changes with grade-tile-3's views; tree 0.0; sign-off +6.7 /
       +10.8 ps, 227.7 mW, passed; flat insertion 583.2 ps, not kept
   * - grade-node-5
     - routed, ECO
     - +5.4
     - +11.0
     - 98,822
     - buffers in front of early tile pins, tile insertion allowance 131
       ps: tiles 19 ps late in flat timing (mean 610.6 ps), flat setup
       -11.3 ps; not kept
   * - grade-node-6
     - routed, ECO
     - +5.7
     - +11.4
     - 98,993
     - allowance 150 ps: flat mean 597.3 ps on the router's extraction,
       flat setup +2.8 ps; recorded

Configuration repair runs
=========================

Runs of the node for release 2.1, from synthesis of the repaired RTL with
the tile of release 2.0 (figures as above). :doc:`config_repair` gives the
causes.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - Hold WNS
     - Area
     - Note
   * - cfg-node-1
     - routed, ECO
     - +5.0
     - +10.8
     - 98,782
     - sign-off passed (+5.3 / +10.5 ps, 226.3 mW); flat setup -0.9 ps
       from ``scan_in[0]`` into ``u_tile_0``'s first chain register, which
       the ECO read at +5.0 ps through the tile's view; not kept
   * - cfg-node-2
     - routed, ECO
     - +5.2
     - +10.8
     - 98,782
     - the same routed database; the ECO times the core scan inputs 8 ps
       later (-3.0 before its repairs); sign-off +9.3 / +10.5 ps, 226.3 mW;
       flat setup +3.4 ps (``fft_in_data`` into the pass-through);
       recorded

Credit repair runs
------------------

Runs of the node for release 2.2, from synthesis of the repaired RTL with
the tile of release 2.0 (figures as above, WNS and hold after the ECO on
its own constraints). :doc:`credit_reload` gives the causes.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - Hold WNS
     - Area
     - Note
   * - cred-node-1
     - routed, ECO
     - +5.3
     - +11.0
     -
     - sign-off passed (+9.3 / +10.9 ps, 226.8 mW); flat setup -0.4 ps
       from ``fft_in_data[90]`` into the pass-through, and the scan trace
       stopped at a ``CKINVDCx20`` on the way to ``scan_out[6]``; its
       stage report was overwritten by the next run; not kept
   * - cred-node-2
     - routed, ECO
     - +7.6
     - +11.0
     - 98,872
     - the same routed database; the ECO times the core inputs 10 ps
       later (-4.7 before its repairs, with the margins); sign-off +16.0 /
       +10.9 ps, 226.8 mW; flat setup +6.9 ps; recorded

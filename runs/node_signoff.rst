First node sign-off
===================

The first whole sign-off of the node ran on node-route-8, with the routed
tile's views, and took 38 minutes on 8 cores. It passed 23 checks, among
them timing at every corner, the clocks, routing, power and the static
drop, and failed seven. Five of the seven came from our side and are
mended. The later runs covered only the checks that the mends touch, and
on the last layout (node-route-10) every one of them passed. The whole run
on that layout, from a clean checkout, passed; it is in
:doc:`release_signoff`.

.. code-block:: text

   SIGNOFF FAIL iqr_node (not signed off): 23 passed; failed: structure, crossings, drc, lvs, electrical, levels, record
   figures: ... power_mw=185.05 period_ns=1 setup_slack_ns=0.024323 hold_slack_ns=0.005235 ...

Figures of the whole run
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS (ns)
     - +0.0243
   * - Hold slack, func at FF (ns)
     - +0.0052
   * - Setup slack, shift at SS (ns)
     - +0.773
   * - Clock latency of the top's registers (ns)
     - 0.560
   * - Clock skew of the top's registers (ns)
     - 0.050
   * - Clock slew (ps)
     - 37.1
   * - Static drop (% of 0.7 V)
     - 1.62
   * - Power (mW)
     - 185.1, of which 151.1 in the tiles and SRAMs
   * - Router violations
     - 0
   * - Utilization (%)
     - 81.4

The drop uses the bumps of ``[power]`` and each tile's 7.98 mW from its
own run.

Failures and their fixes
------------------------

Before the run proper, the netlist reader stopped on the four SRAM clock
buffers, whose cells and nets had one name. The tree step now names them
apart (``sram_clock_buffer_*`` and ``sram_clock_*``).

* structure: ``apb_prdata[17]`` to ``[31]`` are constant 0, because no
  register is wider than 17 bits. They are listed under ``[[allow]]``.
* crossings: our entry for both resets in the shift mode matched nothing,
  since sign-off does not search that mode. It is gone.
* drc and lvs: the GDS lost almost every instance inside the tiles in the
  step that merges the tile's copies of kit cells, so the tile no longer
  matched its own GDS. The deck also found 18,879 markers of M2 and M3 area
  and spacing rules on that GDS. With the step mended, both checks passed
  with no marker.
* electrical: 31 ports had no buffer. The placement now buffers every port.
  Setup repair at the tree still took out the buffers of
  ``channel_row_valid`` and ``scan_en``, so the routing step puts them back
  and keeps them.
* levels: the tile's own whole run says FAIL, and the RTL has changed since
  it ran. This needs a passing run of the tile.
* record: ``runs/signoff.csv`` has no row for the node yet. A whole run that
  passes will record it.

Later runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Checks
     - Result
   * - iqr_node_full
     - node-route-8
     - all
     - 23 passed, 7 failed, 38 min
   * - iqr_node_iter1
     - node-route-9
     - slack, electrical, clocks, structure, crossings, routing, drc, lvs
     - all passed but electrical (``channel_row_valid``), 31 min; setup
       +16.2 ps, hold +8.0 ps
   * - iqr_node_iter2
     - node-route-10
     - slack, electrical, clocks
     - all passed, 18 min; setup +17.6 ps, hold +8.5 ps (electrical
       failed only on our stale pending row, since removed)
   * - iqr_node_iter3
     - node-route-10
     - electrical, structure, crossings, routing, drc, lvs
     - all passed, 29 min

The drc check ran on 280 of the die's 1,400 windows of 10 um. It found
409,561 markers of 14 rules that stock blocks break too, which it does not
judge.

Routing and sign-off timing
===========================

The tile routes on M2 to M5 with no overflow and no router violation left,
in about a minute for the whole stage. The first routed tiles still missed
sign-off timing, though, for three separate reasons.

The first sign-off run found 32 ports without a buffer, and ten inverters of
the ``scan_en`` tree at 345 ps of slew against the 320 ps limit at SS. Both
modes hold ``scan_en`` constant, so the repairs never looked at that net. We
now buffer every port after placement and repair the scan enable tree with
its case analysis lifted for the moment. The electrical check has passed
since.

The input paths into ``u_pins`` then set the worst slack. They must take no
time at FF and up to 200 ps at SS, and the 5% derates on a 200 ps tree cost
about 20 ps at SS and 11 ps at FF. Hold repair before routing had padded
them with four buffers that left 14 ps of hold slack at FF and cost 117 ps
at SS:

.. code-block:: text

   fail setup/func/SS: -0.014622 ns (at least 0), coefficient_data[123] to u_pins.group[7].bits[258]$_DFF_P_/D; 132 of 7983 endpoints miss

Lowering the hold margin from 10 to 2 ps and adding the router's repair on
extracted wires after detailed routing took that to -5.2 ps, and left only
stall paths to the gate enables failing.

The last step was the tree itself. Built from SLVT buffers, it has 150 to
168 ps of latency at SS by the builder's count against 207 to 217 ps, so the
derates on every port path and on the gates' lead shrink with it. The gates
were also set to at least x5. The builder then made 358 copies of the gates.

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off setup (ps)
     - Failing ends
     - Sign-off hold (ps)
     - Electrical
   * - route-1, first routed tile
     - -14.6
     - 132
     - passed
     - slew, port buffers
   * - route-2, port buffers and scan enable tree
     - -12.7
     - 111
     - passed
     - passed
   * - route-3, hold margin 2 ps, repair on extracted wires
     - -5.2
     - 43 (stall)
     - +0.4
     - passed
   * - route-4, SLVT tree, gates at least x5
     - +5.6
     - 0
     - +2.2
     - passed

In route-4 the registers' mean clock arrival by sign-off is 145.7 ps at SS
(138.7 to 153.0), 111.8 ps at TT and 93.8 ps at FF. The timing views give
the node a clock tree path of 146 to 165 ps at SS, depending on the slew at
the clock pin.

The sign-off figures above come from ``signoff run --only slack,electrical``
on each routed DEF. The whole sign-off of route-4 then passed every check
but two. The first is gatesim, which fails from one random start in the
node's sequencer and fails the same way on the RTL alone. The second is
record, since no figures had been recorded yet. DRC ran on 36 of the die's
64 windows.

The equivalence checker's own run on the routed netlist against the RTL
ended undecided (exit 2) after eight minutes. Sign-off's equiv (routed
against synthesized netlist) and rtl checks both passed on route-4.

Clock tree and the stall budget
===============================

Every register of the tile sits behind one of 113 clock gates from the RTL,
each meant to drive up to 36 flops directly. The placer spreads a gate's
flops over the tile, though. Their nets span 85 to 107 um in half perimeter,
so a tree built only down to the gates (``-clk_nets clk``) left the flops
with 104 ps of clock slew in the median and 220 ps at worst, even with every
gate at x5. The stock tree instead put 218 buffers behind the gates.

We let the tree builder copy the gates, so that each copy drives its own
cluster with nothing behind it. That gave 226 copies (339 gates), 30 tree
buffers and 38 ps of slew at the registers:

.. code-block:: text

   [INFO CTS-0901]  Latency 207.9 - 215.7 ps, skew 7.8 ps, largest slew at a register 37.5 ps, wire 7349 um
   [INFO CTS-0908] Made 226 copies of gates in the clock network.

Timing after the tree then failed at the gate enables. The stall budget
counts from the mean arrival at the flops, but a gate is clocked before its
flops by its own delay and the 5% derates on both clock paths, about 65 ps
in all. The stall has to reach three times as many enables, too:

.. code-block:: text

   wns max -22.7
   tns max -4064.5
                      221.7  221.7   clock network delay (propagated)
                      750.0  971.7 v input external delay
                            1098.1   data arrival time
                      156.8 1156.8   clock network delay (propagated)
                      -51.4 1075.4   library setup time

Of 435 failing ends, 319 were gate enables. Setting every gate to SLVT and
at least x4 after the tree cut the setup time at the enable from 51 ps to
45 ps and shortened the gates' lead. Other settings were tried on the same
placement and are not kept: a skew limit of 15 ps, useful skew of 30 or
40 ps, smaller clusters (12 flops), SLVT gates barred from other flavours
before the tree (the builder then made no copies), and a 40 to 80 ps gate
latency at placement to prepare the enables.

.. list-table::
   :header-rows: 1

   * - Tree
     - WNS (ps)
     - TNS (ps)
     - Failing ends
     - Enables among them
   * - copies, gates as built
     - -22.7
     - -4064.5
     - 435
     - 319
   * - copies, SLVT at least x4
     - -17.4
     - -1267.8
     - 275
     - 196

This tree, of RVT buffers, had 32 buffers and 333 gates, with a latency of
207 to 217 ps at the slow corner by the builder's own count. The stall paths
still failed sign-off after routing. They were closed by a tree of SLVT
buffers and gates of at least x5, which the routing record describes.

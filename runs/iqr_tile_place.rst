Placement timing
================

The first placed run stopped after timing-driven global placement and left
the tile 52 ps short at the slow corner. All five worst ends were in the
multiplier stages, and the worst path from ``u_s3`` into ``u_s4`` ran
through a chain of ten ``FAx1`` carry outputs:

.. code-block:: text

   wns max -52.2
   tns max -630.8
   u_s4.group[6].bits[203]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  927.4  979.6  -52.2 (VIOLATED)
   u_s2.group[4].bits[166]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  928.1  958.1  -30.0 (VIOLATED)
        1    1.8   76.4   43.0  391.3 ^ _26415_/CON (FAx1_ASAP7_75t_L)
        1    2.0   58.6   38.1  429.3 v _26423_/CON (FAx1_ASAP7_75t_L)

Each carry stage costs 38 to 46 ps in LVT at 1.8 fF, so the chain is a sizing
and threshold problem rather than one of wires or logic depth. We therefore
kept the settings and added the repairs that the flow lacked: port buffers,
``repair_design``, detailed placement, ``repair_timing -setup`` with a 10 ps
margin and a second detailed placement. Repair swapped 4,034 cells to a
faster threshold, resized 652 and rebuilt a few cones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement only
     - With repair
   * - WNS (ps)
     - -52.2
     - +7.1
   * - TNS (ps)
     - -630.8
     - 0.0
   * - Cells
     - 17,809
     - 20,017
   * - Area (um2)
     - 3225
     - 3273
   * - SLVT share
     - 13.8%
     - 12.4%

The ends near zero are still the multiplier stages (``u_s4``, ``u_s2``) and
the output registers. Hold is not repaired here, because the clocks are
still ideal.

Ports on the placed tile, read with ideal clocks, were stall +41 ps,
broadcasts +82 ps and term outputs +3.7 ps before repair. The clock tree
later takes most of the stall margin (see the clock tree record).

The equivalence checker proved the repaired, scan-stitched netlist equal
to the RTL with ``scan_en`` held at 0 (``make tile-equiv``, exit 0).

1.1 GHz speed grade
===================

Release 2.0 runs the node at 0.909 ns with release 1.4's function, every
port the same in every cycle. Release 1.3's layouts had closed at 1.0 GHz
with a few ps to spare, so the grade needed about 91 ps at each level. We
fixed the outlines first, gave the top the 91 ps of the tile's port
budgets, and then read the paths of both levels at placement before timing
repair, since repair closes to its own margin whatever the RTL does.

Gap before repair
-----------------

Each table gives the worst setup slack at SS of every pipeline stage and
interface after global placement, scan stitching and the repair of slews
and loads, before ``repair_timing``, with ideal clocks and 30 ps of
uncertainty (``placed_gap.txt`` of each level, tabulated by
``scripts/gap_table.py``). The gate was -45 ps, about 5% of the period.
"Cells" counts the cells on the worst path, its launching register
included; cell and wire delay are in ps. "Base" is the folded release 1.4
RTL at the full period (synthesis aimed at 100%); the node's base ran with
release 1.3's tile views. "Grade" is the released RTL and synthesis.

Tile:

.. list-table::
   :header-rows: 1

   * - Row
     - Base
     - Grade
     - Cells
     - Cell / wire
     - Worst path of the grade
   * - Broadcasts into their pin registers
     - +79.6
     - +72.5
     - 2
     - 45.5 / 0.4
     - ``load_valid`` to ``u_valid``
   * - Stall into the clock-gate enables
     - +33.9
     - +51.4
     - 4
     - 99.5 / 0.9
     - ``stall`` to ``slot[0].u_pending`` gate
   * - Term outputs
     - -14.5
     - -10.6
     - 2
     - 125.9 / 4.7
     - ``u_outputs`` to ``term_imag[1]``
   * - Stage 1, F and staging read
     - +99.9
     - +161.5
     - 11
     - 679.9 / 15.9
     - ``u_pins`` to ``u_s1``
   * - Stage 2, products of F
     - -31.8
     - +6.2
     - 18
     - 819.1 / 14.1
     - ``u_s1`` to ``u_s2``
   * - Stage 3, P sums and x operand (loop)
     - -37.5
     - -0.9
     - 27
     - 836.9 / 2.3
     - ``u_s2`` to ``u_s3``
   * - Stage 4, products of x (loop)
     - -32.7
     - +3.9
     - 24
     - 829.4 / 3.3
     - ``u_s3`` to ``u_s4``
   * - Stage 5, rotation sums (loop)
     - -46.2
     - -14.4
     - 23
     - 848.6 / 2.9
     - ``u_s4`` to ``u_s5``
   * - Stage 6, round and saturate (loop)
     - +214.9
     - +109.3
     - 16
     - 722.3 / 4.4
     - ``u_s5`` to ``u_s6``
   * - Stage 7, x write (loop), F select, write selects
     - +258.8
     - +111.5
     - 13
     - 723.3 / 1.8
     - ``u_s6`` to ``u_s7``
   * - Stage 8, F write and term products
     - -33.7
     - +13.5
     - 19
     - 820.2 / 5.2
     - ``u_s7`` to ``u_s8``
   * - Stage 9, term sums into the outputs
     - -27.4
     - +0.9
     - 21
     - 844.3 / 5.8
     - ``u_s8`` to ``u_outputs``

The four-register cross-vector loop is stages 3 to 6, with the x write at
the end of stage 7 bypassed into stage 3. The tile met the gate: -14.4 ps
at worst, against -46.2 ps for the base. The paths are carry chains of
full adders behind 18 x 9 products and sums of five rows, with almost no
wire in a 72 um tile.

Node:

.. list-table::
   :header-rows: 1

   * - Row
     - Base
     - Grade
     - Cells
     - Cell / wire
     - Worst path of the grade
   * - Scan inputs into the far tiles
     - -97.6
     - -92.0
     - 9
     - 665.4 / 165.9
     - ``scan_in[15]`` to ``u_tile_15``
   * - Stall into the tiles
     - -124.4
     - -166.1
     - 9
     - 665.4 / 165.9
     - ``u_sequencer.stall`` to ``u_tile_15``
   * - Broadcasts into the tiles
     - -270.6
     - -269.8
     - 9
     - 665.4 / 165.9
     - ``u_sequencer.load_data`` to ``u_tile_15``
   * - Gather, from the tile terms
     - +464.0
     - +493.9
     - 4
     - 430.0 / 40.6
     - ``u_tile_7/term_real`` to ``u_gather.capture_real``
   * - Gather
     - -111.5
     - -156.0
     - 18
     - 988.7 / 4.1
     - ``u_gather.capture_real`` to ``row_real``
   * - Rotation unit, square partials (stage 1)
     - -145.7
     - -197.4
     - 19
     - 973.7 / 71.4
     - ``u_gather.projection_imag`` to ``stage1_high_middle``
   * - Rotation unit, energy (stage 2)
     - -142.4
     - -101.0
     - 18
     - 920.8 / 16.8
     - ``stage1_middle_square`` to ``stage2_energy``
   * - Rotation unit, norm square loop (stage 3)
     - +100.4
     - +101.4
     - 15
     - 717.2 / 21.2
     - ``stage2_entry`` to ``slot_norm_square``
   * - Rotation unit, rsqrt
     - -136.5
     - -132.1
     - 21
     - 965.6 / 3.4
     - ``stage4_inverted`` to ``stage5_correction``
   * - Rotation unit, alignment (stage 9)
     - +119.8
     - +178.1
     - 9
     - 654.1 / 22.6
     - ``delay_entry`` to ``stage9_norm``
   * - Rotation unit, mantissa products (stage 10)
     - -146.7
     - -102.8
     - 17
     - 932.3 / 17.6
     - ``u_rsqrt.mantissa`` to ``stage10_norm_square_high``
   * - Rotation unit, rounding and parameters (stage 11)
     - +2.9
     - +15.6
     - 20
     - 818.0 / 3.4
     - ``stage10_norm_high`` to ``parameter_cosine``
   * - Seed unit and its rsqrt
     - -130.6
     - -105.9
     - 18
     - 938.9 / 3.8
     - ``stage4_inverted`` to ``stage5_correction``
   * - Sequencer
     - +110.3
     - +157.3
     - 9
     - 657.2 / 24.2
     - read pointer to ``coefficient_data``
   * - Chain receiver
     - +198.0
     - +166.0
     - 10
     - 630.3 / 173.5
     - ``u_tile_15/scan_out`` to ``input_data``
   * - Chain transmitter
     - +39.2
     - -280.2
     - 14
     - 957.2 / 170.2
     - ``u_apb_registers.config_valid`` to ``credits``
   * - Pass-through
     - -45.9
     - +25.4
     - 7
     - 334.2 / 69.4
     - ``second_stage_data`` to ``fft_out_data``
   * - Channel rows and buffers
     - -13.1
     - +45.3
     - 11
     - 378.3 / 15.5
     - ``channel_row_valid`` to ``channel_row_ready``
   * - APB side
     - +150.6
     - +273.8
     - 10
     - 468.6 / 95.9
     - ``chain_out_valid`` to ``u_group_counter``

The node did not meet the gate before repair, and we stopped looking for
RTL changes once it met timing after the clock tree (0.0 ps, worst
endpoint +12.9 ps). Its rows before repair move by 30 to 50 ps from one
placement to the next, because they are read with synthesis's own
threshold flavours on unbuffered wires: the chain transmitter's -280.2
ps is a single wire from the APB corner that the first buffering pass
fixes. The broadcasts and the stall cross the whole array and close only
once buffered. The rotation unit, rsqrt and gather rows are 17 to 21
cells of full adders on regular cells, which repair moves to faster
flavours. The base's wire columns are missing from its record, which was
written before the gap report printed input pins.

Changes
-------

Each change names its row. Slacks after the tree are the flow's own, on
estimated wires; sign-off figures are at the end.

.. list-table::
   :header-rows: 1

   * - Change
     - Row
     - Before
     - After
   * - Node synthesis aimed at 85% of the period (70 um2 more)
     - rotation unit stages 1 and 10, rsqrt, gather
     - -145.7, -146.7, -136.5, -111.5 ps before repair; -41.7 ps after
       the tree
     - -87.6, -86.5, -94.9, -63.2 ps before repair; -34.0 ps after the
       tree
   * - Four copies of the rsqrt's result register in the rotation unit
       (synthesis at 100%)
     - mantissa products (stage 10)
     - -146.7 ps before repair, -41.7 ps after the tree
     - -121.7 ps before repair, met after the tree; worst then -29.5 ps,
       the scan inputs
   * - Tile synthesis aimed at 95.5% of the period
     - stages 2 to 5, 8, 9
     - -46.2 ps before repair, -11.4 ps after it, 2,845.5 um2
     - -25.1 ps before repair, -4.6 ps after it, 2,878.2 um2
   * - F write selects decoded in stage 7 (synthesis at 97.5%)
     - stall into the clock-gate enables
     - routed -1.1 ps, sign-off -0.6 ps (stall to the F gates)
     - routed +5.2 ps
   * - Tile scan inputs no earlier than 40 ps
     - scan inputs into the far tiles
     - -75.1 ps after the node's tree
     - met after the tree
   * - Flat timing on sign-off's extraction
     - every flat row
     - router's extraction
     - sign-off's, per corner

The tile's enables had been the stall, an AND with the valid bit and slot
that fed 13 gates, then an AND with the entry decode, then two inverters
to the gate copies. With a select register for each slot and entry, loaded
with its valid bit, only one AND stands behind the stall's buffers. The
selects cost 27 registers and a clock gate, which took the synthesized tile
to 59.4% at 95.5%; at 97.5% it is 2,876.6 um2 (58.7%). The node's mantissa
selects drove all eight stage-10 products, 115 columns, through a buffer
tree; four copies of the register give each pair of products its own.

The tile's scan inputs had been allowed to arrive at 0 ps, so the tile
put 155 ps of hold cells behind them (HB1, HB3, HB1 at SS). The node's
paths from ``scan_in`` across the array into tiles 3, 7, 11, 14 and 15
then missed setup by up to 75.1 ps after its tree. Those inputs come from
the node's repeaters or from the tile's own scan outputs, so they now get
the 40 ps of the other registered inputs. The node's own hold repair reads
the tile's views, and flat timing checks hold at the tile's scan flops.

We tried larger clock-tree clusters in the tile (40 and 64 sinks a leaf,
in place of 32) to cut the gate copies on the stall: 415 gates in place of
431, and the routed tile fell from -1.1 to -4.3 ps, so they were not kept.

Power: the tile drew 10.677 mW at 95.5% without the write selects and
10.821 mW at 97.5% with them, on the same sign-off workload. The node's
changes were not measured one by one: its power is known only for the
released combination.

At sign-off
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (1.0 GHz)
     - Release 2.0 (0.909 ns)
   * - Tile setup / hold
     - +6.8 / +7.5 ps
     - +6.7 / +8.0 ps
   * - Node setup / hold
     - +33.0 / +11.1 ps
     - +7.1 / +11.2 ps
   * - Tile cells, area, SLVT
     - 20,743 final, 3,461.3 um2, 14.4%
     - 20,885 final, 3,487.9 um2, 14.6%
   * - Top cells, area, SLVT
     - 55,084 final, 9,368.1 um2, 9.0%
     - 56,790 final, 9,544.7 um2, 9.5%
   * - Node with tiles, SLVT
     - 13.7%
     - 13.8%
   * - Tile power
     - 9.60 mW
     - 10.821 mW
   * - Node power
     - 203.2 mW
     - 227.5 mW

The tile's rows on the routed layout, read with sign-off's extraction at SS
(``make gap-tables``; the router's timer, 4 ps apart from sign-off's on the
stall), are all met: the stall row +2.7 ps, terms +11.0, stages 2 to 5 and
8 to 9 between +13.3 and +25.3 ps. The node's rows are in the same
report. On the node every row is met, the nearest the pass-through's
first stage from ``fft_in_data`` (+5.1 ps; two hold cells behind the
port, HB1 and HB4), the chain input (+5.9 ps), the chain output (+12.4
ps), the scan inputs into the far tiles (+14.9 ps) and the seed unit's
rsqrt (+23.5 ps). The rotation unit's stages 1, 2 and 10 and its rsqrt
have 28 to 50 ps, the gather 38 ps.

Flat timing across both levels reads each level's sign-off extraction
(``make flat-timing``, 416,493 cells): setup +3.0 ps at SS, on the same
pass-through path, with the port budget counted from the mean arrival of
the registers, which now lies in a tile; hold +8.0 ps at FF. The DR-8
paths have +180.3 ps (stall), +59.8 ps (broadcasts) and +418.2 ps
(gather) at SS, against +164.5, +125.2 and +424.5 ps at 1.0 GHz; the
earliest arrival at the tiles' broadcast pins is +41.7 ps at FF (limit 40
ps) and at their stall pins +97.6 ps. The clock reaches the 76,065
register and SRAM pins at 599.0 ps on the mean at SS (top 594.8, tiles
600.0, SRAMs 593.1), with 56.8 ps of skew across both levels.

Pictures
--------

``runs/iqr_tile.png`` and ``runs/iqr_node.png`` are the routed levels of
release 2.0 (``make tile-routed-picture node-routed-picture``).

Not done or not checked
-----------------------

* The node did not meet the -45 ps gate before repair, and its rows there
  are noisy from run to run (above).
* The tile missed the gate after its tree by 3.9 ps, on the stall into the
  F gates, on the flow's estimated wires; routing and the ECO stage
  closed it (+4.3 ps routed, +6.7 ps at sign-off).
* Power was measured for each tile variant but not for each node change.
* The tables before repair are the flow's timer on estimated wires, and
  the tables on the routed layouts are the flow's timer on sign-off's
  extraction, not sign-off's own timer.
* The node's tree needed two more rounds after the first sign-off of the
  grade passed: its tile pins could not be slowed enough, so the mean
  insertion read 583.2 ps in flat timing (runs grade-node-4 to -6 in
  :doc:`runs`). The earliest broadcast arrival at FF then fell from +47.8
  to +41.7 ps, 1.7 ps over its limit.

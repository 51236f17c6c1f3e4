SHIBATA-IQR node specification
==============================

The node is one stage of a daisy-chained inverse-QR MIMO equalizer. An
uplink chip for a 64-antenna radio chains eight nodes. Each node owns eight
antenna rows and 16 users. For each subcarrier group it receives the
inverse Cholesky factor of the regularized Gram matrix built from the rows
folded so far, folds its own eight channel rows into it by Givens
rotations, and passes the factor on. The last node's consumer reads the
MMSE equalizer weights from the factor with no back-substitution.

The node runs at 1.1 GHz (0.909 ns) in ASAP7 at the slow corner (SS, 0.63
V, 100 C). This is the speed grade of release 2.0. Releases 1.0 to 1.4 ran
the same design at 1.0 GHz, and every port behaves in every cycle as in
release 1.4.
It is built from a hardened tile, placed 16 times, and a top that holds the
four SRAM macros, the rotation unit, the sequencer and the link ports.
Ports, registers and resets are in :doc:`interface`.

Algorithm
---------

Let ``R`` be the upper-triangular factor with
``R^H R = sigma^2 I + sum of h^H h`` over the channel rows ``h`` (1 x 16)
folded so far. The node stores ``F = R^-H``, which is lower triangular, and
one cross-vector entry ``x_k`` for each user. A row fold takes three
steps.

1. Projection. ``b = F h^H``, so ``b_j = sum_k F[j][k] conj(h_k)``. Tile
   ``k`` forms the 16 terms ``F[j][k] conj(h_k)`` of its column and the
   top adds the 16 tiles' terms for each ``j``.
2. Rotation parameters. With ``g_0 = 1`` and
   ``g_j^2 = g_(j-1)^2 + |b_j|^2``, the rotation unit forms the cosine
   ``c_j = g_(j-1) / g_j`` and the sine ``s_j = b_j / g_j``.
3. Rotations. Every ``x_k`` starts at zero. For ``j`` = 0 to 15 every tile
   applies ``(c_j, s_j)`` to its column::

       x_k     <- c_j x_k + conj(s_j) F[j][k]
       F[j][k] <- c_j F[j][k] - s_j x_k

   where both right-hand sides use the old ``x_k``.

Rotation ``j`` touches only row ``j`` of ``F``, so row ``j`` is final for
the current channel row as soon as rotation ``j`` is done. The projection
of the next channel row for entry ``j`` can therefore be formed in the
same operation, from the freshly rotated entry. After all rows ``F^H F``
is the inverse of the regularized Gram matrix. The first node seeds
``F = sigma^-1 I``.

Number formats
--------------

Every format is two's complement unless marked unsigned. Q\ *m.n* has *m*
integer bits including the sign and *n* fraction bits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Bits
     - Range used
   * - Channel coefficient ``h``, each of I and Q
     - Q1.15
     - 16
     - [-1, 1)
   * - Factor entry ``F`` on the link and in the buffers
     - Q6.10
     - 16
     - [-32, 32)
   * - Factor entry ``F`` and cross-vector ``x`` in the tile
     - Q6.12
     - 18
     - [-32, 32)
   * - Tile term ``F conj(h)`` and projection ``b``
     - Q9.15
     - 24
     - [-256, 256)
   * - Rotation cosine ``c`` and sine ``s``
     - Q1.16
     - 18
     - c in (0, 1], s in [-1, 1]
   * - Running ``g^2``
     - unsigned Q20.16
     - 36
     - [1, 2^20)
   * - Running ``g``
     - unsigned Q10.16
     - 26
     - [1, 2^10)
   * - Noise variance ``sigma^2``
     - unsigned Q1.16
     - 17
     - [2^-10, 1]

The ranges follow from the noise variance. The accepted range of
``sigma^2`` is 2^-10 to 1, so ``sigma^-1`` is at most 32. Because
``F^H F`` is at most ``sigma^-2 I``, every row and column of ``F`` has a
norm of at most ``sigma^-1``, and so does every entry. The rotations are
unitary on each pair ``(x_k, F[j][k])``, so ``|x_k|`` obeys the same bound.
A term ``F conj(h)`` has parts below 2 x 32 = 64, and
``|b_j| <= |F| |h| <= 32 sqrt(32) = 181``, which fits Q9.15. ``g^2`` is one
plus the sum of ``|b_j|^2``, below 2^16 for in-range inputs; its register
holds 2^20 for margin, and ``g`` is the square root of it.

Arithmetic
----------

The reference model (``model/iqr_model.py``) is the normative statement of
every step below, and the RTL matches it bit for bit. Two operations are
used throughout:

* ``round_shift(v, n)`` shifts right by ``n`` bits with round-to-nearest,
  ties to even. A negative ``n`` is a left shift.
* ``saturate(v, w)`` clamps to the ``w``-bit two's complement range.

Each sum below is formed exactly before it is rounded.

Tile term (Q9.15, 24 bits)::

    term_re = saturate(round_shift(F_re h_re + F_im h_im, 12), 24)
    term_im = saturate(round_shift(F_im h_re - F_re h_im, 12), 24)

Projection, in the gather: ``b = saturate(sum of 16 terms, 24)`` for each
part.

Rotation (``c``, ``s`` Q1.16; ``x``, ``F`` Q6.12; all four with the old ``x``)::

    x_re' = saturate(round_shift(c x_re + s_re F_re + s_im F_im, 16), 18)
    x_im' = saturate(round_shift(c x_im + s_re F_im - s_im F_re, 16), 18)
    F_re' = saturate(round_shift(c F_re - s_re x_re + s_im x_im, 16), 18)
    F_im' = saturate(round_shift(c F_im - s_re x_im - s_im x_re, 16), 18)

The cross-vector loop runs through ``c x`` and the rounding adder only. The
other two products of each ``x`` update depend on ``F`` alone and are
formed ahead of the loop.

Link conversion: a tile entry leaves as
``saturate(round_shift(F, 2), 16)`` for each part, and a link entry enters
as ``F << 2``.

Reciprocal square root. For an unsigned input ``X`` (Q.16, 1 to 2^36 - 1)
the unit returns a mantissa ``y`` (Q1.16) and an exponent ``e`` with
``X^-1/2 = y 2^-16 2^-e``:

1. ``n`` is the index of the leading one of ``X``, and
   ``e = floor((n - 16) / 2)``.
2. ``M = X >> 2e`` (truncating), or ``X << -2e`` for negative ``e``, so that
   ``M`` is in [2^16, 2^18).
3. The seed ``y0 = T[M >> 10]`` comes from a 192-entry table,
   ``T[i] = floor(2^16 / sqrt((i + 0.5) / 64) + 0.5)`` for ``i`` = 64 to 255.
4. One Newton step::

       a = round_shift(y0 y0, 16)
       p = round_shift(M a, 16)
       y = min(round_shift(y0 (3 * 2^16 - p), 17), 2^16)

The table is generated by ``model/gen_rsqrt_table.py`` into
``rtl/node/rsqrt_table.svh``.

Rotation parameters, for each row, with ``G = 2^16`` and ``g = 2^16`` at
``j = 0``::

    E      = round_shift(b_re^2 + b_im^2, 14)
    G      = min(G + E, 2^36 - 1)
    (y, e) = rsqrt(G)
    c_j    = min(round_shift(g y, 16 + e), 2^16)
    s_re   = saturate(round_shift(b_re y, 15 + e), 18)
    s_im   = saturate(round_shift(b_im y, 15 + e), 18)
    g      = round_shift(G y, 16 + e)

The last line updates ``g`` for the next ``j`` only after ``c_j`` is
formed.

Seed, on the first node. ``v`` is the group's noise variance clamped to
[64, 65536], ``(y, e) = rsqrt(v)``, and the diagonal link entry is
``saturate(round_shift(y, 6 + e), 16)`` with a zero imaginary part. Every
other entry is zero. The seed enters the tile as a link entry would. At
``v = 64`` the diagonal saturates at 32767.

Accuracy
~~~~~~~~

The model's own test folds 64 rows through a chain of eight nodes, with
I and Q of each coefficient drawn with a standard deviation of 0.25, and
compares ``F^H F`` with ``(sigma^2 I + H^H H)^-1`` in double precision.
The relative Frobenius error must stay below 2% for ``sigma^2`` from 2^-10
to 1; a run of the test gave 0.7% to 1.0%. Most of it is the Q6.10 link
format, whose range is set by ``sigma^-1`` at the first node while the
final entries are near 0.5.

Tile
----

A tile holds, for each of its two slots, column ``k`` of ``F`` (16 entries
of 2 x 18 bits), the cross-vector entry ``x_k``, a pending and an active
coefficient, and a load staging entry. Its datapath has the twelve 18 x 18
products of a rotation and the four 18 x 16 products of a projection term.

Operations arrive on the command port with the rotation parameters of the
same cycle:

.. list-table::
   :header-rows: 1

   * - Operation
     - Effect on slot ``s``, entry ``j``
     - Outputs
   * - 0 load
     - ``F[j] <- staged entry << 2``
     - ``term`` of the loaded entry with the active coefficient
   * - 1 rotate
     - rotate ``(x, F[j])``
     - ``term`` of the rotated entry with the active coefficient
   * - 2 unload
     - rotate ``(x, F[j])``
     - ``term_unload`` of the rotated entry
   * - 3 unload and load
     - rotate, then ``F[j] <- staged entry << 2``
     - ``term_unload`` of the rotated entry and ``term`` of the loaded
       entry with the active coefficient

Rules the tile relies on and the sequencer keeps:

* A rotate, unload or unload-and-load with entry 0 uses ``x = 0``, so each
  row starts a fresh cross-vector.
* Every operation with entry 0 first copies the slot's pending coefficient
  into its active one. A coefficient word in the same cycle goes to the
  pending one after the copy.
* A load word for a slot writes the staging entry; an operation in the
  same cycle uses the staging entry as it was before the write.
* Two operations of one slot are at least four cycles apart. This is the
  cross-vector loop latency ``L``, which must be five cycles or fewer. The
  tile asserts that no operation of a slot arrives while that slot's
  ``x`` is still in its loop.
* An operation's outputs appear on the tile's output ports exactly 10
  unstalled cycles after the cycle in which its command is on the tile's
  input ports.

``stall`` high in a cycle holds every register of the tile at the end of
that cycle, the pin registers included. It acts on the enables of the
tile's clock gates, and the gates drive their registers with no buffer
after them.

Schedule and throughput
-----------------------

Two groups are in flight, one in each slot, and group ``n`` uses slot
``n mod 2``. Each slot issues one operation every four cycles, slot 0 in
cycles ``4i`` and slot 1 in cycles ``4i + 2``.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - One row of one slot, 16 operations
     - 64
   * - One group in a slot, 8 rows
     - 512
   * - Group completion interval, slots alternating
     - 256
   * - The same at the allowed ``L = 5``
     - 320
   * - Specification's limit
     - 512

A group runs as rows 1 to 7 of rotate operations and row 8 of unload
operations. Its projections for row 1 come from a load pass of 16 load
operations. When the slot's next group is already complete in the buffers
as row 8 starts, the sequencer fuses that group's load pass into row 8,
whose operations are then unload-and-load, and the next group's row 1
follows at once. Otherwise row 8 unloads and the slot waits. A group never
waits for a later one, so the chain starts from reset and drains at the
end of a burst.

Group ``n + 1`` starts no earlier than 64 issue rounds (four rows) after
group ``n``. Because slot 1 issues two cycles after slot 0, starts
alternate 254 and 258 cycles apart, 256 on average. The two slots reach
row 8 at different times, and each needs at most one load word and one
link word a cycle. Groups leave in the order
they arrived.

From an operation to the rotation parameters of the same entry in the
next row takes about 30 cycles: 10 in the tile, 4 in the gather, 11 in the
rotation unit and the broadcast registers. That is well inside the 64
cycles of a row. The parameters wait in a FIFO of 12 entries per slot
until the operation that uses them is issued. At most 10 are ever held,
because a slot issues without pause within a row.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Sequencer
     - ``sequencer``
     - Group and row schedule; command, coefficient and load broadcast;
       group noise variance; the global stall register
   * - Gather
     - ``gather``
     - Sum of the 16 tiles' terms for each entry (array rows first), and
       the unloaded entries into link words
   * - Rotation unit
     - ``rotation_unit``
     - ``|b_j|^2``, running ``g^2`` and ``g`` per slot, reciprocal square
       root, ``c_j`` and ``s_j``, and the first node's seed
   * - Channel-row buffer
     - ``channel_row_buffer``
     - 16 groups of rows in two SRAM macros
   * - Chain receiver
     - ``chain_receiver``
     - Receive FIFO, credit return, framing check, factor buffer writes
   * - Factor buffer
     - ``factor_buffer``
     - 8 groups of incoming factors in two SRAM macros
   * - Chain transmitter
     - ``chain_transmitter``
     - Unloaded words out, credit counter, east-edge output registers
   * - APB registers
     - ``apb_registers``
     - Registers on ``pclk`` and the configuration transfer to ``clk``
   * - Group counter
     - ``group_counter``
     - Words and groups sent on the chain output, for ``GROUP_COUNT``
   * - Pass-through
     - ``pass_through``
     - Two stages of the 257-bit sample bus
   * - Wrappers
     - ``sram_256x128``, ``clock_gate``, ``synchronizer``
     - Every SRAM, clock gate and synchronizer of the RTL

The stall is one register in the sequencer. It rises when the chain-out
FIFO has no more room than the unloaded words already in flight in the
gather, and it holds every tile and every pipeline register of the top's
datapath in the next cycle. Buffer writes from the ports, SRAM read
capture, the chain transmitter and the pass-through are never stalled.

Group count
~~~~~~~~~~~

``GROUP_COUNT`` is counted on ``clk`` beside the chain output, because
that is where groups leave the node, and read on ``pclk`` in the APB
registers. ``group_counter`` counts the cycles in which the east-edge
``chain_out_valid`` register is high, modulo 64, and at word 63 increments
a 16-bit group count. With the count it updates a register that holds the
same value in Gray code, and only that register crosses to ``pclk``.

The crossing is the usual one for a counter: a Gray code changes one bit
at a time and, here, at most once every 64 ``clk`` cycles, against a
``pclk`` of 10 cycles, so a two-flop synchronizer on each bit always takes
either the old value or the new one. The timing constraints bound every
``clk`` to ``pclk`` path to 0.909 ns, so the bits arrive within a fraction of a
``pclk`` cycle of each other. A core reset clears the count in one step,
which can change many bits at once. On the ``pclk`` side the synchronized
value is therefore taken only when two samples in a row agree, and the
last value so taken is held otherwise. A sample caught while the bits were
changing cannot repeat, since the next sample sees the settled value. The
read path converts the held Gray value to binary. None of these registers
has a reset on the ``pclk`` side, so an APB reset leaves the count alone.

The latency from word 63 on ``chain_out`` to a read that includes it is
one ``clk`` cycle to the Gray register, up to 0.909 ns of wire, up to one
``pclk`` cycle to the first sampling edge, one more for metastability, two
synchronizer stages and one cycle of the filter: 5 ``pclk`` plus 2 ``clk``
cycles and 0.909 ns, under the 6 ``pclk`` cycles that the interface states.
In simulation, with no metastability, it is 4 ``pclk`` cycles at most.

The counter and its crossing add 102 registers, 38 on ``clk`` and 64 on
``pclk``. From release 1.3 they are part of the base RTL and are
synthesized and placed with the rest of the top. Release 1.2 came after the
RTL freeze of release 1.1, so it added them as a functional ECO of release
1.1's routed node, in free sites (run record Functional ECO of release
1.2).

Memories
--------

Both buffers are pairs of ``fakeram_256x128`` single-port macros, 256
words of 128 bits each.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Content
     - Words
   * - Channel-row
     - 16 groups x 8 rows x 4 words
     - 512
   * - Factor
     - 8 groups x 64 words
     - 512

Even word addresses are in one macro and odd ones in the other, so a read
stream and a write stream of one word a cycle can share the pair. A write
that meets a read of its macro waits in a write FIFO of four words. Read
data is captured in a register that is always clocked and then in a read
FIFO deep enough for every read in flight. The FIFO is written whatever
the stall and popped only when the pipeline advances, and a read is issued
only when its FIFO entry is reserved. ``ce_in`` is low while the pipeline
is stalled, so no new read starts. The channel-row buffer's read FIFO
holds 4 words (one row of coefficients is fetched at a time) and the
factor buffer's 5, the least that sustains one word a cycle, since an
entry is reserved for five cycles from request to pop.

The chain receiver's FIFO has 16 entries and one output register, where
the framing check is made. A credit is returned when a word moves into
that register or is discarded, so the sender never sees more than 16
entries.

The kit's simulation model of the macro ORs each write into the old word
and starts from X. The project's own model, ``rtl/model/fakeram_256x128.v``,
overwrites on a write and is named as the macro's model everywhere.

The macros' timing views are typical-only, so every figure that rests on
them is an estimate. Sign-off derates them by 10%, and SRAM paths are
designed for a clock-to-output of 330 ps, the kit's SS to TT ratio of about
1.45 applied to the typical view.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 0.909 ns
     - Core, tiles, SRAMs, links, pass-through
   * - ``pclk``
     - 10 ns
     - APB registers, asynchronous to ``clk``

Uncertainty is 30 ps for setup and 8 ps for hold. Timing is signed off at
SS with 5% on-chip variation, and hold also at FF. ``rst_n`` and
``presetn`` are each synchronized in their own domain by the
``synchronizer`` wrapper, and every register with a reset uses it
synchronously, since ASAP7's scan flops have no asynchronous reset. The
tile receives a registered active-high ``rst``.

The modes are ``func`` and ``shift`` (``scan_en`` high, both clocks at
10 ns). Every register is on a scan chain and every clock gate has
``scan_en`` on its test enable.

Levels and floorplan
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
   * - Tile
     - ``iqr_tile``
     - ``u_tile_0`` to ``u_tile_15``
   * - Node
     - ``iqr_node``
     - the top

The outline is a rectangle. A strip on the west holds the four SRAMs in one
column at the west edge, mirrored so that their pins face east, with the
top logic in a column between them and the array. The 4 x 4 tile array lies
east of the strip with channels of 10 um at most. Tile ``k`` sits at array
row ``k div 4`` (north first) and column ``k mod 4`` (west first), all in
R0. Channel rows enter the north SRAM pair and chain words the south pair.
The pass-through's first stage sits in the channel between tile rows 0 and
1 and its second between rows 2 and 3. Over the tiles only M6 and M7 are free
to the top, so the bus's nets are kept on those two layers over their whole
length, as are the core scan inputs.

Tile pins are all on the west edge on M4, with ``clk`` at mid-height. Tiles
route on M1 to M5 and the top on M1 to M7, with M8 and M9 for power.

The node's outline follows from the tile and the SRAMs. The tile is
72.219 um square (see Size and tile count). Its pitch is the tile plus
the 10 um channel, rounded down to the site and row grid, which gives
82.188 um across (channels of 9.969 um) and 82.080 um down (9.861 um), and
an array of 318.783 x 318.459 um. The SRAM column (four 16.72 x 84 um
macros on a pitch of 85.32 um) is 339.96 um tall, so it sets the core
height at 340.470 um with one spare row. Across, the core holds the SRAM
strip (17.820 um with its halo), the top's logic column (37.422 um, for
7,644 um2 of cells at 60%), the array and a 12.042 um strip on the east
for the chain-out and sample-bus registers, 386.100 um in all. A margin of
2.16 um on each side makes the die 390.420 x 344.790 um. The logic
column's width is frozen with the outline (``LOGIC_COLUMN_WIDTH`` in the
node's flow settings): from release 1.3 on, with ``GROUP_COUNT`` in the
base RTL, the top's 7,709 um2 of synthesized cells fill it to 60.5%.

The clock tree puts every register and SRAM clock pin of both levels at
595 ps from the ``clk`` port at SS, so that the node lines up with its
neighbours on the chain. We hold the mean arrival over all those pins to
595 ps within 10 ps, and the spread between the earliest and the latest
pin to 100 ps. The top pads its branches to the tiles' own insertion, and
flat timing across both levels measures the result.

Spare cells
-----------

From release 1.3 both levels carry groups of spare cells, so that a later
logic change can be made as a metal-only ECO. A group is a short run of
cells placed side by side in one row, with a tie-high and a tie-low cell
that serve that group alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells of a group (all RVT)
     - Where the groups stand
     - Groups
   * - Tile
     - two ``SDFHx1``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI22x1``,
       ``INVx1``, ``XOR2x2``, ``BUFx2``, ``TIEHIx1``, ``TIELOx1``
       (11 cells)
     - an even grid over the core, 14 um apart at most
     - 30 (6 x 5), 330 cells
   * - Node (top)
     - two ``SDFHx1``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``AOI22x1``,
       ``OAI22x1``, two ``INVx1``, ``XOR2x2``, ``XNOR2x2``, ``BUFx3``,
       ``TIEHIx1``, ``TIELOx1`` (14 cells)
     - grids 30 um apart at most in the four strips around the tile array
     - 58, 812 cells

The cells are the functions and the flavour that each level's netlist uses
most, so a change maps onto them much as synthesis would map it. With
NAND, NOR, AOI, OAI, XOR and an inverter, small functions such as an
enable, a multiplexer, a compare or one bit of a counter fit in one group,
and the buffer can drive a longer net. The flops are the level's most used
flop master, ``SDFHx1`` at RVT, a scan flop like every other register.
The top's netlist uses a different mix, so its group adds an AOI22, an
XNOR2 and a second inverter to the tile's, with a ``BUFx3`` for the
buffer. At each level the spares must be 1% to 2% of the placed standard
cells, taps and fill excluded.

In the tile the grid has 6 columns and 5 rows over the 70.038 x 69.930 um
core, so each group serves a cell of 11.7 x 14.0 um and no cell is more
than about 9 um (half its diagonal) from the centre of a group. The check
allows 20 um.

In the node the channels between the tiles keep their room for the
broadcast repeaters, the gather and the pass-through, so they hold no
group. The groups stand in the west logic column (between the SRAM
column with its hold strip and the array, two columns of 12), in the east
strip (one column of 12) and in the strips north and south of the array
(one row of 11 each). The check allows 30 um from any top cell outside
the channels to the centre of a group, and 60 um between neighbouring
groups along a strip. Cells in the channels are not covered by that
reach.

Instances are named ``spare_gNNN_MM_<cell>`` (group ``NNN``, member
``MM``, for example ``spare_g004_00_sdfhx1``), and each group's tie nets
``spare_gNNN_high`` and ``spare_gNNN_low``. The gates' inputs are tied
to their group's nets, the NAND and AOI inputs high and all others low,
so every output sits at a known value and both ties have loads. The
gates' outputs have no net.

Each spare flop has its D on the group's low tie, its clock on the clock
tree of its domain, its SE on ``scan_en`` through the scan enable's
buffer tree, and SI and QN on a scan chain of that domain. In the tile
that domain is ``clk``. In the node, a group's flops are on ``pclk`` when
it is the group nearest to at least one of the APB side's registers, and
on ``clk`` otherwise. The spare flops are clocked sinks like the other
registers, and the scan checks shift through them. Their clock must come
from the ungated tree, since a spare flop behind a functional clock gate
would be clocked only while that gate's enable is high. In the tile the
tree builder balances them with the other registers. In the node the
groups in the outer strips lie beyond all other ``clk`` sinks and would
slow the whole tree, so the ``clk`` spare flops are left off the clock
while the tree is built. Each group then gets a clock buffer of its own
(``spare_clock_buffer_gNNN``) beside the nearest leaf buffer that no
clock gate feeds, fed from that buffer's input and sized to bring the
group close to the leaf's registers.

No group holds a clock gate. A spare clock gate would have to sit in the
clock tree, and the registers that it gated would hang on a clock net
drawn by the ECO, unbalanced against the tree. A change that needs a
register with an enable takes a spare flop on the ungated tree and holds
its value through a spare NAND or AOI fed back from its output, as
synthesis maps an enable where it infers no gate, and the clock tree
stays as it was signed off.

The groups are placed after global placement, before the scan chains are
stitched, and are FIXED from then on, so repair, the clock tree,
legalization and routing never move them. They are also dont_touch, so
that repair neither sizes nor removes them. The spare flops take
dont_touch only after the clock tree is built, because the tree builder
clusters only the sinks that it may touch.

A metal-only ECO takes a spare cell into use as follows. The tie
connection of each input that the change needs is cut, and the inputs
and the output are connected to the functional nets. Unused inputs stay
on their ties. Only M1 and the layers above it (with their vias) change,
and the base layers stay as they are, so the masks below M1 are reused.
A spare flop keeps its clock and scan connections. Its D is rewired from
the low tie to the new logic, and its QN drives the new load as well as
the next flop of the chain. A change that needs a register on ``pclk``
takes a flop from one of the groups beside the APB registers.

Size and tile count
-------------------

The plan estimated the tile at 24,000 cells and the top at 17,000. The
first full-size synthesis at the slow corner replaced those estimates, and
the corrected plan is about 18,000 cells for the tile and about 36,000 for
the top, both as synthesized. The limits allow synthesis up to 1.5 times
their cell settings, which are twice the first plan (48,000 for the tile
and 34,000 for the top), so the top may reach 51,000 synthesized cells.
Cell counts below include buffers and ties and leave out taps, fill and
macros. The placed and final counts are from the clean-checkout run named
in the README.

.. list-table::
   :header-rows: 1

   * - Level
     - First plan
     - Corrected plan
     - Synthesized
     - Of which flops
     - Synthesized area
     - Placed
     - Final
   * - Tile
     - 24,000
     - 18,000
     - 17,809
     - 3,822
     - 2,847 um2
     - 19,238
     - 20,127
   * - Top (tiles and SRAMs as macros)
     - 17,000
     - 36,000
     - 36,317
     - 13,383
     - 6,668 um2
     - 45,641
     - 53,399
   * - Node, 16 tiles
     - 400,000
     - 324,000
     - 321,261
     -
     -
     - 353,449
     - 375,431

The tile is smaller than the first plan because its multipliers map to
compact adder trees. The top is twice the first plan, mostly in registers
that the specification asks for: the receive and transmit FIFOs (16
entries of 129 bits each), the parameter FIFOs, the SRAM read paths and the
rotation unit's pipeline. After synthesis the top grows by about half
again in cells, most of it in hold buffers and in repeaters on the
broadcasts into the tiles, and in area most of it in the swap to scan
flops. ``make cell-account`` counts every class, and its run record (Cell
account of the final layouts) gives the table. Release 1.0 had 85,152
cells in the top, because routing also buffered the nets into and over the
tiles against crosstalk, which no limit asks for (Area and power
recovery).

The tile count may be 12 to 16. Sixteen tiles give the count nearest
400,000 (about 321,000 synthesized, more once placed), so the count stays
at 16, one tile per user.

The outlines are release 1.1's and are fixed by coordinates, so that the
grade drops into the chip's floorplan unchanged. The tile's die is 72.219
um square and its core runs from (1.08, 1.08) to (71.118, 71.01) um,
4,897.8 um2. That core was sized from release 1.1's synthesized area at
the starting utilization of 58%, and it still sets the synthesized tile's
area: 57% to 59% of the core is 2,792 to 2,890 um2. The node's die is
390.42 x 344.79 um with a 2.16 um margin.

Port budgets at the tile boundary
---------------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Top
     - Tile
     - Sum
     - At 1.0 GHz
   * - Stall register to the tile's clock-gate clock pins
     - 0.459 ns
     - 0.25 ns
     - 0.709 ns
     - 0.55 + 0.25 ns
   * - Broadcasts into the tile
     - 0.559 ns
     - 0.20 ns
     - 0.759 ns
     - 0.65 + 0.20 ns
   * - Tile ``term_`` outputs to the gather registers
     - 0.609 ns
     - 0.15 ns
     - 0.759 ns
     - 0.70 + 0.15 ns

The sums leave 0.15 ns of the 0.909 ns period (0.20 ns for the stall) for the 100 ps of skew
allowed across the levels, clock-path derates, and, for the stall, the
clock gate's clock arriving about one gate delay ahead of its registers.

The tile's shares stay as they were at 1.0 GHz, and the top gives up the
whole 91 ps of the shorter period. Every tile input is captured in a
register beside its pin and every term output leaves a register, so no
change inside the tile can shorten these paths. The tile's constraints
therefore set its input delays to 0.909 - 0.20 = 0.709 ns for the
broadcasts, 0.909 - 0.25 = 0.659 ns for the stall and an output delay of
0.909 - 0.15 = 0.759 ns on the terms. The node holds the top's shares with
``TILE_STALL_BUDGET`` (459 ps) and ``TILE_INPUT_BUDGET`` (559 ps). Release
1.3's flat timing met these paths with 164.5, 125.2 and 424.5 ps to spare
at 1.0 GHz, which leaves about 74, 34 and 334 ps at the new period before
any work at the top.

The node's own port budgets are absolute delays of the neighbours and do
not shrink with our clock: 400 ps on the channel-row input, 500 ps on the
chain ports and 450 ps on the sample bus, 4 ns on APB.

The budgets also bound the earliest arrival. The top delivers the stall and
every registered tile input no earlier than 40 ps after the clock at the
tile's registers, at every corner and in both modes, because each of these
nets leaves a top register through at least one repeater. The tile times
its hold from there, and so needs no hold buffers of its own on these
inputs. Flat timing across both levels checks hold at the registers behind
them.

Interface of the SHIBATA-IQR node
==================================

The node has two clocks, five port groups on the core clock, one APB port
on its own clock and a pass-through bus that only crosses the outline.
This page gives every port and register at the node's boundary, the link
and row formats, the resets, and the outcome wherever two requests meet on
one register or resource. The tile's own ports are at the end, because the
node's integrators never see them.

Release 2.2 is the node's 1.1 GHz speed grade (``clk`` at 0.909 ns). The
tile's ports behave as in release 1.4 in every cycle, and so do the node's
(from either reset, under stall, backpressure and credits, with the same
latencies, the same throughput of 256 cycles a group and the same
privileged configuration writes), except after two decisions of the core
that release 1.4 and 2.0 take otherwise. Both are given under Configuration
transfer:

* A group whose first load word has not yet gone to the tiles follows a
  change of the core's ``first_node``. Release 1.4 and 2.0 fix the group's
  source when its rows complete.
* The chain-out credit count is loaded from the first snapshot after a
  core reset and, until the node's first chain-out word, from each later
  snapshot that carries a ``CHAIN_CREDITS`` written since the last APB
  reset. Release 1.4 and 2.0 load it from the first snapshot alone.

Ports
-----

All ports are on ``clk`` except the APB group (``pclk``) and the reset
inputs. Budgets are the external delay against the clock at the node's
registers, as the timing constraints apply them.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     - west
     -
     - Core clock, 1.1 GHz (1.0 GHz to release 1.4)
   * - ``rst_n``
     - in
     - 1
     - west
     -
     - Core reset, asynchronous, active low, chain-wide
   * - ``pclk``
     - in
     - 1
     - west
     -
     - APB clock, 100 MHz, asynchronous to ``clk``. The figures in ``pclk``
       cycles hold for ``clk`` from 1.0 to 1.1 GHz with ``pclk`` at
       100 MHz.
   * - ``presetn``
     - in
     - 1
     - west
     -
     - APB reset, asynchronous, active low
   * - ``channel_row_data``
     - in
     - 128
     - west
     - 400 ps
     - Channel-row word (four coefficients)
   * - ``channel_row_valid``
     - in
     - 1
     - west
     - 400 ps
     - Word offered
   * - ``channel_row_ready``
     - out
     - 1
     - west
     - 400 ps
     - Word taken in the cycle that valid and ready are both high
   * - ``chain_in_data``
     - in
     - 128
     - west
     - 500 ps
     - Factor word from the previous node
   * - ``chain_in_first``
     - in
     - 1
     - west
     - 500 ps
     - Marks word 0 of a group
   * - ``chain_in_valid``
     - in
     - 1
     - west
     - 500 ps
     - A word moves in this cycle
   * - ``chain_in_credit``
     - out
     - 1
     - west
     - 500 ps
     - One pulse for each receive FIFO entry freed
   * - ``chain_out_data``
     - out
     - 128
     - east
     - 500 ps
     - Factor word to the next node
   * - ``chain_out_first``
     - out
     - 1
     - east
     - 500 ps
     - Marks word 0 of a group
   * - ``chain_out_valid``
     - out
     - 1
     - east
     - 500 ps
     - A word moves in this cycle
   * - ``chain_out_credit``
     - in
     - 1
     - east
     - 500 ps
     - One pulse for each entry the next node frees
   * - ``apb_paddr``
     - in
     - 12
     - west
     - 4 ns
     - APB4 address (byte address; bits 1:0 ignored)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - west
     - 4 ns
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - west
     - 4 ns
     - Write data
   * - ``apb_pstrb``
     - in
     - 4
     - west
     - 4 ns
     - Byte strobes of a write
   * - ``apb_pprot``
     - in
     - 3
     - west
     - 4 ns
     - Protection. Bit 0 (privileged) is read from release 1.4 on, and
       bits 2:1 are ignored. Before release 1.4 all three are ignored.
   * - ``apb_prdata``
     - out
     - 32
     - west
     - 4 ns
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - west
     - 4 ns
     - Access completes
   * - ``apb_pslverr``
     - out
     - 1
     - west
     - 4 ns
     - Error response
   * - ``fft_in_data``, ``fft_in_valid``
     - in
     - 256, 1
     - north
     - 450 ps
     - Sample bus of the neighbouring block
   * - ``fft_out_data``, ``fft_out_valid``
     - out
     - 256, 1
     - south
     - 450 ps
     - The same bus, two cycles later
   * - ``scan_en``
     - in
     - 1
     - west
     -
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17 each
     - west
     -
     - Chains 0 to 15 on ``clk``, chain 16 on ``pclk``

Word formats
------------

Channel-row words, link words and the tiles' load words share one layout.
A 128-bit word holds four complex entries in lanes 0 to 3. Lane ``l``
carries the real part in bits ``32l+15:32l`` and the imaginary part in bits
``32l+31:32l+16``, both two's complement.

A group's channel rows are 32 words. Word ``4r+q`` holds the coefficients
of users ``4q`` to ``4q+3`` of row ``r`` (rows 0 to 7), in Q1.15.

A group's factor is 64 words in row-major order. Word ``4j+q`` holds
``F[j][4q]`` to ``F[j][4q+3]``, the entries of row ``j`` of the inverse
factor for users ``4q`` to ``4q+3``, in Q6.10 (value = integer / 1024).
Only the lower triangle is non-zero, but all 64 words are sent.

Channel-row input
-----------------

A word is taken at the rising edge of ``clk`` where ``channel_row_valid``
and ``channel_row_ready`` are both high. The source must hold data and
valid until the word is taken. Words carry no group number: the node
counts 32 words to a group, from zero after each core reset. Group ``n``
of the channel rows is folded into group ``n`` of the factors that arrive
on the chain input (or into the seed, on the first node).

``channel_row_ready`` is low during a core reset, until the core has its
configuration after the reset, and whenever the channel-row buffer has no
room for the word. The buffer holds 16 groups, and a group's space is freed
once its last row has been read.

Chain link
----------

A word moves in each cycle where ``valid`` is high. There is no ready: the
sender holds one credit for each entry of the receiver's FIFO, spends one
for each word, and gets one back for each cycle in which the receiver
drives ``credit`` high. ``first`` is high on word 0 of each group and low
on words 1 to 63.

The node's receive FIFO has 16 entries, so a node upstream of it must start
with 16 credits. A node loads its own chain-out credit count from the
``CHAIN_CREDITS`` register (reset value 16) at the first snapshot after a
core reset, and again after each write of the register until it sends its
first word (see Configuration transfer). A receiver downstream of
the last node, such as the weight consumer, must provide at least as many
entries as that register holds, and the register must be written with its
depth 12 ``pclk`` cycles or more before the node's first chain-out word.

The receiver checks framing as words leave its FIFO. It expects ``first``
on the first word after a core reset and on every 64th word after that,
and no ``first`` on the others. A word that breaks this rule is a framing
error: the node sets ``STATUS.framing_error``, discards that word and
every later chain-in word (each discarded word still returns its credit),
and starts no further group. Groups already started complete and are sent.
Only a core reset clears the error and resumes operation, because once a
factor group is lost, channel rows and factors can no longer be paired by
order, here or downstream.

On the first node (``CONTROL.first_node`` set) the chain input is not
used. Words that arrive are discarded and their credits returned, with no
framing check.

Pass-through
------------

``fft_out_data`` and ``fft_out_valid`` equal ``fft_in_data`` and
``fft_in_valid`` delayed by exactly two ``clk`` cycles. The two stages have
no reset, no stall and no clock gate, so the bus is unaffected by either
reset and by the node's traffic. Its value is undefined for the first two
cycles after power-up.

APB registers
-------------

The registers are 32 bits wide at word addresses. Accesses have no wait
states except while the APB side is in reset, when ``apb_pready`` stays
low. ``apb_pslverr`` is high on an access to an unmapped address and on a
write to ``STATUS`` or ``GROUP_COUNT``. Such a write changes nothing.
Byte strobes select the bytes written. Bits not listed read as zero and
ignore writes.

From release 1.4 the node takes configuration writes from privileged
software only. A write with ``apb_pprot[0]`` low (a normal access) is
refused at every address: it completes without wait states and with
``apb_pslverr``, changes no register and sends no snapshot to the core,
exactly as a write to ``STATUS`` does. An unprivileged write of 0x1 to
``CONTROL``, which release 1.3 accepts and which sets ``enable``, is
refused too. A write with ``apb_pprot[0]`` high behaves as in release 1.3,
and reads are the same at every protection level. ``apb_pprot[2:1]`` are
not read. Every refused write, for any reason, sets
``STATUS.write_refused`` (see the table).

``GROUP_COUNT`` at 0x010 is part of the base RTL from release 1.3. Release
1.2 added it as a functional ECO of release 1.1's node, with the same
behaviour. In release 1.1, 0x010 is unmapped: every access to it gets
``apb_pslverr`` and reads return 0. In every release 0x014 and every
address above it are unmapped.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - ``CONTROL``
     - 0 ``enable``
     - RW
     - 0
     - Start groups while set. Clearing it starts no further group; the
       groups already started, at most three, finish and are sent.
   * -
     -
     - 1 ``first_node``
     - RW
     - 0
     - Seed each group from ``NOISE_VARIANCE`` instead of the chain input
   * - 0x004
     - ``NOISE_VARIANCE``
     - 16:0
     - RW
     - 0x10000
     - sigma^2 in unsigned Q1.16. The accepted range is 64 to 65536
       (2^-10 to 1.0); a value outside it is used as the nearer end.
   * - 0x008
     - ``CHAIN_CREDITS``
     - 5:0
     - RW
     - 16
     - Initial chain-out credits, 1 to 32; 0 is used as 1 and larger
       values as 32. Loaded into the credit count by the first snapshot
       after a core reset and, until the first chain-out word, by each
       snapshot after a write of this register.
   * - 0x00C
     - ``STATUS``
     - 0 ``framing_error``
     - RO
     - 0
     - The chain receiver saw a misframed word (cleared by core reset). A
       read whose access phase ends 5 ``pclk`` cycles or more after the
       misframed word's credit returns it set. An APB reset leaves it as
       the core has it.
   * -
     -
     - 1 ``core_ready``
     - RO
     - 0
     - The core is out of reset and holds its configuration. An APB reset
       leaves it as the core has it.
   * -
     -
     - 2 ``write_refused`` (release 1.4 on)
     - RO
     - 0
     - A write has completed with ``apb_pslverr`` (unprivileged, to a
       read-only register or to an unmapped address) since the last APB
       reset. A core reset leaves it set. A read of ``STATUS`` in the
       cycle after the refused write completes returns it set.
   * - 0x010
     - ``GROUP_COUNT`` (release 1.2 on)
     - 15:0 ``groups_sent``
     - RO
     - 0
     - Groups whose last word (word 63) has been sent on the chain output
       since the last core reset, modulo 65,536 (see Group count)

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The core works from its own copy of ``CONTROL``, ``NOISE_VARIANCE`` and
``CHAIN_CREDITS``. After every APB write, and after every core reset, the
APB side sends a snapshot of all three registers to the core by a
four-phase handshake. The core takes the snapshot in one cycle, so it never
holds a mixture of two writes.

* A write's new value is in the core's copy at most 12 ``pclk`` cycles
  after the access phase of the write.
* After a core reset the core holds the reset values (``enable`` low)
  until the first snapshot arrives, at most 12 ``pclk`` cycles after
  ``rst_n`` rises. ``STATUS.core_ready`` is then set. If ``presetn`` is low
  as ``rst_n`` rises, the APB side sends that snapshot when its own reset
  ends, so the core holds it at most 12 ``pclk`` cycles after ``presetn``
  rises, and it carries the registers' reset values. A snapshot that was
  sent before the APB reset began may reach the core first.
* The chain-out credit count is loaded from the first snapshot that the
  core takes after a core reset. Until the node sends its first chain-out
  word it is loaded again from each snapshot that carries a
  ``CHAIN_CREDITS`` written since the last APB reset, and from that word on
  it counts words and returned credits. Each snapshot carries a bit that
  says so. After an APB reset the register holds its reset value until
  software writes it. Once the core has taken its first snapshot, the
  snapshots of other writes leave the count as it is, so the order of the
  rewrite does not matter. A
  ``CHAIN_CREDITS`` write whose access phase ends 12 ``pclk`` cycles or
  more before the first word therefore reaches the count, and a later one
  takes effect at the next core reset. The first word leaves more than 500
  ``clk`` cycles after the first channel-row word is taken, and no row is
  taken before the first snapshot, so a write that completes in the 12
  ``pclk`` cycles after ``rst_n`` rises always reaches the count.
* A group's factor comes from the seed while the core holds ``first_node``
  and from the chain input while it does not. The source is chosen when
  the group's rows are complete, and chosen again whenever ``first_node``
  changes in the core before the group's first load word goes to the
  tiles. A group whose rows completed while the core held ``first_node``
  clear, for example after a snapshot of ``CONTROL``'s reset value, is
  therefore seeded once a snapshot sets ``first_node``, and sent once
  ``enable`` is set. A group armed for its seed sends its first load word
  in its first cycle without a stall, so clearing ``first_node`` changes
  only groups whose source is not yet chosen.

Group count
~~~~~~~~~~~

``GROUP_COUNT.groups_sent`` counts the groups whose word 63 has been on
the chain output (``chain_out_valid`` high) since the last core reset,
modulo 65,536, so that software can follow the chain's progress and see
that a node is alive. The core counts the words that leave the chain-out
registers and, at every 64th, the groups; the count reaches ``pclk`` as a
Gray code through synchronizers, so a read never returns a value that the
count did not hold. Reads are exact in these terms:

* Latency: a read includes every group whose word 63 was on
  ``chain_out`` 6 ``pclk`` cycles or more before the ``pclk`` edge that
  ends the read's access phase. In general the bound is 5 ``pclk`` cycles
  plus 2 ``clk`` cycles plus the crossing's 0.909 ns; at the nominal clocks
  that is under 6 ``pclk`` cycles. A read never includes a group whose
  word 63 was not yet on ``chain_out`` at that edge.
* A read returns a value that the count held within that window, never a
  mixture of two values, and the count never runs backwards except at a
  core reset or on wrapping from 65,535 to 0.
* Core reset: the count is 0 from the sixth ``clk`` edge after ``rst_n``
  falls. Reads whose access phase ends 6 ``pclk`` cycles or more after
  ``rst_n`` falls return 0 until the first group after the reset is sent;
  earlier reads return the count from before the reset or 0. After a core
  reset of at least 6 ``pclk`` cycles, a read in the first cycle after
  ``rst_n`` rises returns 0. After a shorter one (the minimum is 16
  ``clk`` cycles) it returns 0 or the count from before the reset.
* APB reset: ``presetn`` alone leaves the count and its crossing as they
  are. No read completes while the APB side is in reset (``apb_pready``
  is low), and the first read after it returns the count, under the same
  latency as any other read.
* After power-up the value is undefined until the first core reset has
  lasted 6 ``pclk`` cycles.
* A write to 0x010 changes nothing and gets ``apb_pslverr``, as a write to
  ``STATUS`` does. A read of 0x010 gets no ``apb_pslverr``.

Which group uses which noise variance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a first node each group is seeded from the value of the core's copy of
``NOISE_VARIANCE`` in the cycle where the group's first channel-row word is
taken. A group whose first row word is taken 12 or more ``pclk`` cycles
after a write's access phase therefore uses the new value. A group whose
first row word is taken earlier uses the old value or any value written since, never a
mixture. After an APB reset during a transfer, groups may use the old or
the new value until the next write. The value travels with the group, and its seed is formed when the
group is loaded, so groups waiting in the buffers are not affected by
later writes.

Resets
------

Both reset inputs are synchronized inside the node, so they may rise and
fall at any time. Both clocks must run at all times, during a reset too.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - Discards every group in flight and every buffered word, clears the
       framing error and the credit count, and drives
       ``channel_row_ready``, ``chain_in_credit`` and ``chain_out_valid``
       low. The APB registers keep their values, and the core takes them
       again after the reset.
   * - ``presetn`` alone
     - 4 ``pclk`` cycles
     - Returns the APB registers to their reset values and holds
       ``apb_pready`` low. The core keeps its configuration and its
       traffic. Until software rewrites the registers, reads return the
       reset values while the core runs on the values it had.
   * - both
     - both of the above
     - Everything returns to its reset state.

The synchronizers set the timing at the pins. ``channel_row_ready``,
``chain_in_credit`` and ``chain_out_valid`` are low from the sixth ``clk``
edge after ``rst_n`` falls at the latest, and ``apb_pready`` is low from
the fourth ``pclk`` edge after ``presetn`` falls at the latest. An access
that completes before ``apb_pready`` falls meets the APB reset (see
Outcomes). After ``rst_n`` rises,
``channel_row_ready`` is high within 12 ``pclk`` plus 4 ``clk`` cycles
(the first snapshot), and ``STATUS.core_ready`` reads 1 within 15 ``pclk``
cycles, three more for its own synchronizer. It reads 0 from 5 ``pclk``
cycles after ``rst_n`` falls.

``rst_n`` is a chain-wide reset. The chip must assert it on every node, the
channel estimator and the consumer together, because credits and group
order span both ends of each link. No port takes a transfer while the logic
behind it is in reset: ``channel_row_ready`` and ``chain_in_credit`` stay low
and chain-in words are ignored during a core reset and for up to four
``clk`` cycles after ``rst_n`` rises, and ``apb_pready`` stays low during
an APB reset and for up to three ``pclk`` cycles after ``presetn`` rises.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - An APB write and the core's read of its copy of the same register
       in one cycle
     - The core reads the value it held before the snapshot.
   * - Two APB writes within one transfer
     - The second is sent in the next snapshot. The core sees the first
       value, then the second.
   * - Channel-row or chain-in write and a buffer read to one SRAM macro
       in one cycle
     - The read goes first. The write waits in the buffer's write FIFO,
       which is why ``channel_row_ready`` can fall while the buffer still
       has room.
   * - A stall and an SRAM read in flight
     - The read completes into a read FIFO that is written whatever the
       stall and popped only when the pipeline advances. No word is lost
       or read twice.
   * - A core reset during a configuration transfer
     - The transfer is repeated after the reset.
   * - An APB reset during a configuration transfer
     - The core keeps either the previous snapshot or the new one.
   * - A snapshot that changes ``first_node`` while a group waits for its
       factor
     - The group's source is chosen again if none of its load words has
       gone to the tiles (see Configuration transfer).
   * - An APB reset alone after the core's first snapshot, before the
       first chain-out word
     - The credit count keeps its value until ``CHAIN_CREDITS`` is written
       again. The reset value 16 in the snapshots of other writes is not
       loaded.
   * - A snapshot and the first chain-out word after a core reset in one
       cycle
     - The word is sent and the snapshot's ``CHAIN_CREDITS`` is not
       loaded.
   * - A framing error while a group is started
     - Started groups finish; every other group, complete or not, is
       dropped.

Throughput
----------

With both inputs supplied, ``CHAIN_CREDITS`` at 16 or more and each
chain-out credit returned within 8 ``clk`` cycles of its word, the node
completes one group every 256 cycles in steady state. The
specification's limit is 512.

Tile ports
----------

The tile ``iqr_tile`` is placed 16 times in a 4 x 4 array. Tile ``k`` holds
column ``k`` of the inverse factor for two group slots. Every input except
``stall`` is captured in a register at its pin, and every output leaves a
register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst``
     - in
     - 1
     - Synchronous reset, active high; acts whether or not ``stall`` is high
   * - ``stall``
     - in
     - 1
     - Hold every register of the tile at the next edge
   * - ``tile_index``
     - in
     - 4
     - User index ``k``, tied at the node
   * - ``command_valid``
     - in
     - 1
     - An operation is issued
   * - ``command_operation``
     - in
     - 2
     - 0 load, 1 rotate, 2 unload, 3 unload and load
   * - ``command_slot``
     - in
     - 1
     - Group slot 0 or 1
   * - ``command_entry``
     - in
     - 4
     - Row ``j`` of the factor
   * - ``rotation_cosine``
     - in
     - 18
     - ``c_j``, Q1.16
   * - ``rotation_sine_real``, ``rotation_sine_imag``
     - in
     - 18 each
     - ``s_j``, Q1.16
   * - ``coefficient_valid``, ``coefficient_slot``, ``coefficient_quad``
     - in
     - 1, 1, 2
     - A channel-row word for a slot's next row
   * - ``coefficient_data``
     - in
     - 128
     - The word; the tile takes lane ``k mod 4`` when the quad is ``k div 4``
   * - ``load_valid``, ``load_slot``, ``load_quad``
     - in
     - 1, 1, 2
     - A factor word for a slot's next load
   * - ``load_data``
     - in
     - 128
     - The word, in link format
   * - ``term_valid``
     - out
     - 1
     - A projection term is on ``term_real`` and ``term_imag``
   * - ``term_real``, ``term_imag``
     - out
     - 24 each
     - ``F[j][k] conj(h_k)``, Q9.15
   * - ``term_unload_valid``
     - out
     - 1
     - An unloaded entry is on ``term_unload_data``
   * - ``term_unload_data``
     - out
     - 32
     - ``F[j][k]`` in link format (one lane)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Four scan chains

The tile's behaviour is given in the specification, section Tile.

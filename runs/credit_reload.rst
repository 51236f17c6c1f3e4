Chain-out credits after an APB reset alone (release 2.2)
========================================================

Release 2.1 loaded the chain-out credit count from every snapshot that the
core took after a core reset until the node's first chain-out word. That
mended the case in which an APB reset cut off the first snapshot, but it
opened another way to the same overrun. After an APB reset alone the APB
side sends all three registers with any write, so the first write of the
rewrite carries ``CHAIN_CREDITS`` at its reset value (16), a value that
software never wrote. Whenever that snapshot reached the core before the
first chain-out word and the ``CHAIN_CREDITS`` write did not, the count
took 16, and a last node with a consumer of two entries sent 16 words with
``STATUS`` showing nothing wrong. The window is the whole first group after
a core reset, since the first word leaves more than 500 ``clk`` cycles
after the first row word.

Repair
------

Each snapshot now carries a bit that says whether ``CHAIN_CREDITS`` has
been written since the last APB reset: one ``pclk`` register, cleared by
the APB reset and set by any privileged write of the register's low byte,
one more snapshot bit, and its copy on the core side. The APB registers
raise ``config_credits_load`` for the first snapshot after a core reset
(``config_valid`` is still low then) and for each later one with the bit
set, and the chain transmitter loads the count from it until its first
word, as before. Release 1.4 loaded from the first snapshot alone, release
2.1 from every snapshot before the first word.

The first version also removed the APB registers' ``config_load`` output,
which nothing in the node reads any more. The node's first sign-off of the
layout was stopped after its coverage check failed, because the group
counter's unit bench still connected that output:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 368 s
           error run: the bench does not build: %Error: tb/group_count_tb.sv:79:8: Instance attempts to connect to 'config_load', but it is a variable

The bench was changed to match, and the second sign-off was stopped after
its lock check failed, because that bench is one of the specification's
files:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 27 locked files are missing or changed: tb/group_count_tb.sv

The output is back (the node leaves it open) and the bench is as it was.
Synthesis gave a byte-identical netlist for both versions, 38,238 cells
(release 2.1: 38,358).

Tests
-----

The configuration bench has a new run, ``credits_apb_reset``
(``doc/verification.rst``, Configuration after resets): a first and a last
node, ``CHAIN_CREDITS`` = 2 written during the core reset, and an APB reset
alone 12 to 26 ``pclk`` cycles before the first chain-out word, rewritten
from ``CONTROL`` or from ``NOISE_VARIANCE``. On release 2.1's RTL (976f92e)
in the simulator, seed 1:

.. code-block:: text

   ERROR 8400495 config_reset_tb: credits_apb_reset last node, CONTROL first, 2 and 3 idle pclk,
     presetn down 12.0 pclk before the first chain-out word: 16 words sent with no credit returned, at most 2 allowed
   BENCH FAIL: 66 errors in run credits_apb_reset

33 of its 70 iterations sent 16 words (33 and 35 for seeds 2 and 3; 32
for seed 1 in Verilator, ``BENCH FAIL: 64 errors``), from
10 to 22 ``pclk`` cycles before the first word, for both node kinds and
both orders. On the repaired RTL it passes for seeds 1 to 3 in the
simulator and for seed 1 in Verilator (22 s), and the four earlier runs
pass for seeds 1 to 4.

The lockstep with release 1.4's RTL follows the written bit through the
base node's own registers and transfer, and writes a later snapshot's count
into the base only where the bit is set. The first-node run has a new
order, an APB reset alone after the first snapshot, rewritten from
``CONTROL``, which must keep a snapshot from the count. The node run sent
432 groups, with 80 later loads written into the base and 7 later
snapshots kept from the count. ``make lockstep-bad`` plants release 2.1's
rule (every snapshot before the first word loads), and the first-node run
catches it:

.. code-block:: text

   lockstep-bad: credit_written caught by: first_node
   lockstep-bad: every planted change was caught

Layout
------

Only the node's top changed, so the node was built again from synthesis on
release 2.0's tile (cred-node-1 in :doc:`runs`). Its sign-off passed
(setup +9.3 ps, hold +10.9 ps, 226.8 mW, 9,423.1 um2), but two own checks
failed.

Flat timing read -0.4 ps at SS on the path that was already the thinnest
in release 2.1:

.. code-block:: text

   FAIL  ss_func setup: -0.4 ps
   fft_in_data[90] (in)            40.3  1095.4
   rebuffer10004/Y (HB1xp67)      168.4  1263.8
   hold25239/Y (HB1xp67)           83.7  1347.5
   hold26718/Y (BUFx4)             39.8  1387.3
   u_pass_through.first_stage_data[90]$_DFF_P_/D    -0.4 slack (VIOLATED)

Flat timing counts each input budget from the mean clock arrival over all
the node's registers. Most of them are in the tiles, whose registers came
out 9.3 ps after the top's (606.0 against 596.7 ps mean; 600.8 against
595.6 in release 2.1), and the node's own session sees the tiles only
through their views, so its reference lies earlier. The path itself has a
weak hold cell as a rebuffer, left at the setup margin by hold repair. The
node's ECO now times the core inputs into the top (channel rows, chain
input and credit, reset and sample bus) 10 ps later than their budget
(``CORE_INPUT_SETUP_MARGIN`` in ``flow/node/config.mk``), beside the 8 ps
it already gave the core scan inputs. Sign-off's constraints are
unchanged. Rerun from the same routed database (cred-node-2,
byte-identical ``routed.def``), the ECO's worst setup with the margins went
from -4.7 to +7.6 ps, with 696 cells inserted instead of 691.

The scan check stopped at its trace:

.. code-block:: text

   scan_chains: scan_out[6]: the chain is cut at net net16608, driven by CKINVDCx20_ASAP7_75t_L rebuffer16625 pin Y

Repair had put a clock inverter on the path to that scan output, and the
trace knew only ``INV`` and buffer cells. It now follows ``CKINVDC`` cells
as inverters; on the same netlist it traced all 17 chains, and the shift
simulation judges each of them as before.

The node's sign-off (the working tree's, recorded with ``--record``) and
every own check then passed:

.. code-block:: text

   figures: synth_cells=38238 cell_area_um2=9423.4 power_mw=226.76 setup_slack_ns=0.015998 hold_slack_ns=0.010862
   SIGNOFF PASS iqr_node: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check_flat_timing: 0 failed
   iqr_node: 17 chains, 4883 shift cycles, every chain passes

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2 (cred-node-2)
   * - Node sign-off setup / hold
     - +9.3 / +10.5 ps
     - +16.0 / +10.9 ps
   * - Node power on its workload
     - 226.3 mW
     - 226.8 mW
   * - Top cell area / cells synthesized / placed
     - 9,333.0 um2 / 38,358 / 55,180
     - 9,423.4 um2 / 38,238 / 55,487
   * - Flat setup at SS / hold at FF
     - +3.4 / +8.0 ps
     - +6.9 / +6.0 ps
   * - DR-8 flat setup: stall, broadcasts, gather
     - +121.9, +109.3, +358.2 ps
     - +231.5, +126.7, +362.4 ps
   * - Earliest broadcast / stall at FF (limit 40 ps)
     - +46.7 / +64.1 ps
     - +41.8 / +89.9 ps
   * - Flat insertion mean / skew at SS
     - 599.9 / 59.7 ps
     - 604.4 / 73.7 ps
   * - Static drop, node
     - 1.33%
     - 1.33%
   * - SLVT, top / node with tiles
     - 11.5% / 14.1%
     - 12.1% / 14.2%

The worst flat setup path is still ``fft_in_data`` into the pass-through's
first stage (bit 110). The earliest broadcast arrival moved 4.9 ps closer
to its limit, and flat hold at FF lost 2.0 ps; neither is repaired.

No ECO or metal-only script became unneeded by this change, which is a new
run of the node and not an ECO of release 2.1's.

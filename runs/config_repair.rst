Configuration after resets (release 2.1)
========================================

Release 2.0 matched release 1.4 in every cycle, and both had two faults in
how the core takes its configuration after a core reset. Both are reached
with legal input, since either reset may rise and fall at any time, and
each lasted until the next chain-wide core reset with ``STATUS`` showing
nothing wrong.

Faults
------

A first node idled for good with rows buffered (design review LS-1 and
CR-1). After an APB reset the APB side sends its registers as they are,
reset values included, whenever the core has no configuration, so the core
could take ``CONTROL`` = 0 in three orders: ``presetn`` falling just after
``rst_n`` rises (the good snapshot is cut off), ``rst_n`` rising while
``presetn`` is low, and an APB reset alone rewritten from
``NOISE_VARIANCE``. The sequencer's feeder fixed a group's source from
``config_first_node`` as soon as the group's rows were complete, whether or
not ``enable`` was set. With ``first_node`` clear the group was armed for a
factor from the chain input, which a first node discards once ``first_node``
is set, so no load word ever came.

A last node could overrun its consumer. The credit count was loaded from
``config_load && !config_valid``, the first snapshot after a core reset.
After an APB reset that snapshot carries ``CHAIN_CREDITS``' reset value
(16), and every later write waited for the next core reset. With a
consumer of two entries, 16 words left with no credit returned.

Repair
------

- Sequencer: in state ``FEED_ARMED``, with no load word delivered or being
  delivered and no stall, a change of ``config_first_node`` against the
  group's source (``feed_source_changed``) sends the feeder back to
  ``FEED_IDLE``, which chooses again. A first node then requests the seed
  from the noise variance stored with the group. This differs from release
  1.4 only where release 1.4 would wait for good; the trial of fixing the
  source only while ``enable`` is set was not taken, since it moves every
  first start after ``enable`` rises by the seed's latency.
- Chain transmitter: ``credit_load`` is every ``config_load``, and the
  count takes it while no word has been sent since the core reset
  (``word_sent``) and none is sent in that cycle.
- APB side: unchanged. Withholding the snapshot of reset values until the
  first write after an APB reset was tried first. It broke the locked
  bench, which requires ``channel_row_ready`` within 12 ``pclk`` plus 4
  ``clk`` cycles of ``rst_n`` rising with no write since power-up (every
  run failed at its power-up), so the repair acts where the snapshot's
  values are used.

Tests
-----

``tb/config_reset_tb.sv``, an extra bench of the node's sign-off, drives
the three orders and the credit case (``doc/verification.rst``,
Configuration after resets). In sign-off's coverage check on release 2.0's
RTL (a clone of this commit with ``rtl/`` from fb0db7b, ``signoff run
--only coverage``) every run failed:

.. code-block:: text

   test=case_a,seed=1:  BENCH FAIL: 5 errors in run case_a
   test=case_b,seed=1:  BENCH FAIL: 25 errors in run case_b
   test=case_c,seed=1:  BENCH FAIL: 10 errors in run case_c
   test=credits,seed=1: BENCH FAIL: 20 errors in run credits
   ERROR ... case_a control 0x2, rst_n up 76.6 ns after the last write, presetn
   down 0.04 pclk after rst_n: no chain output for 20000 clk cycles, 0 of 2 groups

On the repaired RTL all four pass, in the node's sign-off below and in the
simulator for seeds 1 to 4.

The lockstep with release 1.4's RTL now writes the two decisions into the
base node by the interface's rules (``tests/lockstep/accepted_differences.svh``)
and requires every port to match in every cycle. The node run (400 groups,
286,775 cycles) re-armed 3 groups and loaded the credit count from 93
later snapshots; the first-node run sends a group after each of its four
orders. ``make lockstep-bad`` puts each decision back as release 1.4 has
it, and both runs catch each.

Layout
------

Only the node's top changed, so the node was built again from synthesis
on the tile of release 2.0, whose flow and sign-off reproduced release
2.0's figures exactly (setup +6.7 ps, hold +8.0 ps, 10.82 mW, 3,487.9 um2).
Synthesis gave 38,358 cells (release 2.0: 38,342).

The first layout (cfg-node-1 in :doc:`runs`) passed the node's sign-off at
+5.3 ps setup, but flat timing on sign-off's extraction failed at -0.9 ps:

.. code-block:: text

   FAIL  ss_func setup: -0.9 ps
   u_tile_0/u_pins.group[2].bits[73]$_DFF_P_/SI   1381.68  1382.62   -0.93 (VIOLATED)
   u_tile_8/u_pins.group[2].bits[73]$_DFF_P_/SI   1378.90  1378.51    0.40 (MET)

The path runs from ``scan_in[0]`` through three hold buffers and a
``BUFx2`` that drives 10.8 fF across to ``u_tile_0``, whose first chain
register is clocked 530.7 ps after the edge against a mean of 599.9 ps.
The node's ECO, which sees the tile through its timing view, read the same
path at +5.0 ps. The view leaves out the on-chip variation of the tile's
own clock and input buffer behind the pin, about 5% of the 122 ps from the
tile's ``clk`` pin to that register, which is the 5.9 ps between the two.
The ECO now reads ``flow/node/eco_constraints.tcl`` after each mode's
constraints, which times the core scan inputs 8 ps
(``TILE_SCAN_SETUP_MARGIN``) later than their budget. Sign-off's
constraints are unchanged.

On the same routed database (byte-identical, rebuilt from the floorplan,
since the flow's settings changed) the ECO went from -3.0 to +5.2 ps at
SS, and flat timing passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1 (cfg-node-2)
   * - Node sign-off setup / hold
     - +7.1 / +11.2 ps
     - +9.3 / +10.5 ps
   * - Node power on its workload
     - 227.5 mW
     - 226.3 mW
   * - Top cell area
     - 9,544.7 um2
     - 9,333.0 um2
   * - Flat setup at SS / hold at FF
     - +3.0 / +8.0 ps
     - +3.4 / +8.0 ps
   * - DR-8 flat setup: stall, broadcasts, gather
     - +180.3, +59.8, +418.2 ps
     - +121.9, +109.3, +358.2 ps
   * - Earliest broadcast / stall at FF (limit 40 ps)
     - +41.7 / +97.6 ps
     - +46.7 / +64.1 ps
   * - Flat insertion mean / skew at SS
     - 599.0 / 56.8 ps
     - 599.9 / 59.7 ps
   * - Static drop, node
     - 1.33%
     - 1.33%

cfg-node-1 had the same power and cell area, hold +10.5 ps, and the same
DR-8 figures at SS to 0.1 ps.

The new worst flat setup path is ``fft_in_data[97]`` into the
pass-through's first stage, as in release 2.0. The node's sign-off for the
release (the working tree's, recorded with ``--record``) passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        7 of 7 items passed
   figures: synth_cells=38358 cell_area_um2=9333 power_mw=226.29 setup_slack_ns=0.009263 hold_slack_ns=0.010466
   SIGNOFF PASS iqr_node: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

On cfg-node-1 the project's other own checks (floorplan, views,
abstract, spares, lockstep, scan shift and reset) passed before flat timing
failed; on the release layout all of them passed again, flat timing
included.

Allowance for unread inputs
---------------------------

The node's sign-off listed ``apb_pprot`` whole as an unread input, with the
reason that no register checks protection. The APB registers read
``apb_pprot[0]`` since release 1.4, so the entry now names ``apb_pprot[1]``
and ``apb_pprot[2]`` alone. The structure check passed with it in the
sign-off below (7 of 7 items).

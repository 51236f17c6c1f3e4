# SHIBATA-IQR node

One node of a daisy-chained inverse-QR MIMO equalizer, in SystemVerilog for
ASAP7, at 1.1 GHz from release 2.0 (1.0 GHz in releases 1.0 to 1.4). Eight
nodes chain on an uplink chip for 64 antennas and 16 users. Each node
folds its eight channel rows into the inverse Cholesky factor of the
regularized Gram matrix by Givens rotations and passes the factor on, so
the last node's consumer reads the MMSE weights with no back-substitution.
The node is a hardened tile placed 16 times (one per user) and a top with
four SRAM macros, the rotation unit, the sequencer and the link ports.

![Routed tile](runs/iqr_tile.png)

The routed tile of releases 2.0 to 2.2 (one layout), 72.2 um square
(`runs/iqr_tile.png`); the routed node of release 2.2, 390.4 x 344.8 um, is
in `runs/iqr_node.png`. Where the spare
groups stand is drawn in `runs/iqr_tile_spares.png` and
`runs/iqr_node_spares.png` (release 1.3's plan, which the grade keeps).
Release 1.4's metal-only ECO is in `runs/iqr_node_metal_eco.png` and
`runs/iqr_node_metal_eco_apb.png`, release 1.2's functional ECO in
`runs/iqr_node_eco.png`.

**Status: release 2.2, signed off.** Release 2.2 is the node's 1.1 GHz
speed grade (`clk` at 0.909 ns at SS, 0.63 V, 100 C) with its
configuration after either reset repaired (Release 2.2 and 2.1 below).
Every port of the tile and the node behaves as in release 1.4 in every
cycle except in the two decisions of the repair (`doc/interface.rst`), and
the outlines, pins, layers and 595 ps insertion delay are release 1.1's
(`doc/integration.rst`, Release 2.2). `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of the release commit
0dec3bc, beside the working checkout, rebuilt both levels from the RTL to
GDS and signed them off: SIGNOFF PASS for `iqr_tile` (28 passed) and
`iqr_node` (30 passed) with the release bars (nothing open, the locked
limits, the goals, and the figures within 2% of `runs/signoff.csv`: record
14 of 14 and 19 of 19). The node's proof against its synthesized netlist
(EQUIVALENT), the hand-off views (`build/handoff/manifest.txt` names the
commit) and every own check, bad-input cases included, passed in the same
run (release-12 in `runs/release_signoff.rst`, 61 minutes). Its DEFs,
SPEF, netlists, abstracts, timing views, constraints and flat timing
reports are byte-identical to the working tree's on which the figures were
recorded (cred-node-2 in `runs/runs.rst`), and the GDS differ only in date
records. `.ci/run` passed from a clean clone of 0dec3bc with an empty HOME
in 15 minutes. The commits after 0dec3bc change the README, records and
documents, trim a comment of the node ECO's constraints, whose rerun
gave a byte-identical final DEF, netlist, SPEF and views, and change the
flow's checks: `compare-lef` reads release 1.1's abstracts from
`tests/cases/release_1_1`, and bad-input cases print one line each. Plain
`make signoff` from a clean checkout of badd080 (clean-3 in
`runs/release_signoff.rst`, 85 minutes) passed every step, with layouts
byte-identical (GDS but for dates) to an earlier clean run and the
setup, hold and power of both levels that `runs/signoff.csv` records for
the release, and `.ci/run` passed from a clean
clone of badd080 with an empty HOME in 18 minutes. Every figure below is
from the release run unless its row names another.

## Targets and results

Figures of release 2.2 from the release run (release-12 in
`runs/release_signoff.rst`, byte-identical to the recorded working tree,
cred-node-2) unless the row names another run, with release 2.1's beside
them (release-11; the tile is the same).

| Target | Specification | Release 2.2 | Release 2.1 | Run |
| --- | --- | --- | --- | --- |
| Core clock | 0.909 ns (1.0 ns to release 1.4) | 0.909 ns | 0.909 ns | both sign-offs |
| Tile setup at SS, 5% OCV, extracted | slack >= 0 (goal +5 ps) | +6.7 ps | +6.7 ps | tile sign-off |
| Tile hold at FF | slack >= 0 (goal +5 ps) | +8.0 ps | +8.0 ps | tile sign-off |
| Node setup at SS, 5% OCV, extracted | slack >= 0 (goal +5 ps) | +16.0 ps | +9.3 ps | node sign-off |
| Node hold at FF | slack >= 0 (goal +5 ps) | +10.9 ps | +10.5 ps | node sign-off |
| Flat setup at SS and hold at FF, both levels, both modes | slack >= 0 | +6.9 ps, +6.0 ps | +3.4, +8.0 ps | `make flat-timing` |
| DR-8 paths through the tiles' pins, flat, setup at SS | slack >= 0 | stall +231.5, broadcasts +126.7, gather +362.4 ps | +121.9, +109.3, +358.2 ps | `make flat-timing` |
| Earliest arrival at the tiles' broadcast and stall pins, FF | >= 40 ps | broadcasts +41.8, stall +89.9 ps | +46.7, +64.1 ps | `make flat-timing` |
| Clock insertion, every register and SRAM pin, both levels | 595 ps | 604.4 ps mean at SS | 599.9 ps | `make flat-timing` |
| Clock skew across the hierarchy | <= 100 ps | 73.7 ps | 59.7 ps | `make flat-timing` |
| Tile and node outlines, pins | release 1.1's | 5,215.6 and 134,613 um2; abstracts equal to release 1.1's | same | sign-off goals, `make compare-lef` |
| Every port, every cycle | as release 1.4, apart from the repair's two decisions | lockstep with release 1.4's RTL, the two decisions written into it: 10^6 tile cycles, 432 node groups, every rsqrt mantissa | 463 node groups | `make lockstep` |
| Throughput | <= 512 cycles a group | 256 | 256 | bench run `workload` |
| SLVT share of cells | <= 32% | tile 14.6%, top 12.1%, node with tiles 14.2% | 14.6%, 11.5%, 14.1% | `make slvt-share` |
| Static IR drop, tile | <= 1% | 0.78% | 0.78% | tile sign-off |
| Static IR drop, node | <= 2% | 1.33% at the bumps | 1.33% | node sign-off |
| Node power on its workload (goal) | <= 232 mW (206 at 1.0 GHz) | 226.8 mW | 226.3 mW | node sign-off |
| Tile power on its workload (goal) | <= 11.0 mW (9.7 at 1.0 GHz) | 10.82 mW | 10.82 mW | tile sign-off |
| Top cell area (goal) | <= 10,500 um2 | 9,423.4 um2 | 9,333.0 um2 | node sign-off |
| Tile cell area (goal) | <= 3,700 um2 (3,520.9 before) | 3,487.9 um2 | 3,487.9 um2 | tile sign-off |
| Tile utilization at start | 58% +- 1 on the fixed core | 58.7% | 58.7% | `make check-floorplan` |
| Channels between tiles | <= 10 um | 9.969, 9.861 um | same | `make check-node-floorplan` |
| Spare cells, share of placed standard cells | 1% to 2% | tile 1.58%, top 1.46% | 1.58%, 1.47% | `make check-spares` |
| Spares keep dont_touch in the final databases | all | 330 of 330, 869 of 869 | 330 of 330, 868 of 868 | `make check-spares-dont-touch` |
| Tile cells | about 18,000 | 18,162 synthesized, 20,885 final | same | tile sign-off |
| Top cells | about 36,000 | 38,238 synthesized, 55,487 final | 38,358, 55,180 | node sign-off |
| Views against their blocks, worst slack difference | <= 3 ps | node 1.13 ps, tile 0.54 ps | 1.64, 0.54 ps | `make check-timing-views` |
| Scan chains | all 17 shift | 17 pass; 4,754 or 4,755 flops, chain 16 129 | same | `make netlist-checks` |
| Coverage, lines and branches | >= 90% | node 99.9% / 99.7%, tile 100% / 100% | same | sign-off `coverage` |
| Mutants caught, all / control | >= 85% / 70% | node 90% / 80%, tile 100% / 95% | same | sign-off `mutants` |


Cell counts leave out taps, fill and macros. The final counts are
sign-off's (its `placed_cells`). SRAM timing rests on the
macro's typical-only view, derated by 10%, so every node timing figure
that crosses an SRAM is an estimate.

Releases and the commits that build them: release 1.0 c3f65dd, release
1.1 438d360, release 1.2 ed10111, release 1.3 d731183, release 1.4
51a24d6, release 2.0 fb0db7b, release 2.1 aba948b, release 2.2 0dec3bc.
Each builds from a checkout of its commit with `make signoff`. Releases
1.3 to 2.2 also need `RELEASE_1_1_VIEWS=DIR` (release 1.4's also
rebuilds and signs off release 1.3), where DIR holds the `iqr_tile.lef`
and `iqr_node.lef` that `make handoff` builds from 438d360; the
copies in `tests/cases/release_1_1` serve. On main, `compare-lef` reads
those copies by default.

## Release 2.2

Release 2.2 mends the chain-out credit count after an APB reset alone
(`runs/credit_reload.rst`; design review CR-1). The tile is release 2.0's,
rebuilt byte for byte, and only the node's top changed.

- A last node no longer overruns its consumer after an APB reset. Each
  snapshot carries a bit that says whether `CHAIN_CREDITS` has been
  written since the last APB reset. The count is loaded from the first
  snapshot after a core reset and, until the node's first chain-out word,
  from each later snapshot with that bit set. In release 2.1 every
  snapshot before that word loaded it, so an APB reset alone shortly
  before the first word, rewritten from another register first, loaded
  the reset value 16 and a last node sent 16 words to a consumer of two
  entries (`doc/interface.rst`, Configuration transfer;
  `doc/integration.rst`, Credits).
- `tb/config_reset_tb.sv` has a fifth run, `credits_apb_reset`, on a first
  and a last node, which fails on release 2.1's RTL in 33 of 70
  iterations and passes here.
- The lockstep follows the written bit through release 1.4's node and
  accepts only the interface's rule; `make lockstep-bad` plants release
  2.1's rule, and the first-node run catches it.
- The node's ECO times the core inputs into the top 10 ps later than their
  budget, because flat timing counts the budgets from the mean arrival
  over all registers, most of them in the tiles, which came out 9.3 ps
  after the top's: the first layout passed its sign-off and read -0.4 ps
  in flat timing from `fft_in_data[90]`.
- The scan check's trace follows clock inverters (`CKINVDC`) on data
  nets, where repair placed one on the way to `scan_out[6]`.
- No ECO or metal-only script became unneeded by this change; it is a new
  run of the node.

| Figure | Release 2.1 (aba948b) | Release 2.2 (0dec3bc) |
| --- | --- | --- |
| Setup / hold, node sign-off | +9.3 / +10.5 ps | +16.0 / +10.9 ps |
| Node power on its workload | 226.3 mW | 226.8 mW |
| Top cell area / cells synthesized | 9,333.0 um2 / 38,358 | 9,423.4 um2 / 38,238 |
| Flat setup at SS / hold at FF | +3.4 / +8.0 ps | +6.9 / +6.0 ps |
| Earliest broadcast at FF | +46.7 ps | +41.8 ps |
| Flat clock mean / skew at SS | 599.9 / 59.7 ps | 604.4 / 73.7 ps |
| SLVT, top / node with tiles | 11.5% / 14.1% | 12.1% / 14.2% |
| Scan chains 0 to 15 / chain 16 | 4,754 or 4,755 / 129 flops | 4,754 or 4,755 / 129 flops |
| Lockstep, node run | 463 groups, 93 credit loads written into the base | 432 groups, 80 loads written, 7 snapshots kept from the count |

## Release 2.1

Release 2.1 repairs how the core takes its configuration after a core
reset (`runs/config_repair.rst`; design review LS-1 and CR-1). The tile is
release 2.0's, rebuilt byte for byte, and only the node's top changed.

- A first node no longer idles with rows buffered when its core holds
  `CONTROL`'s reset value as a group's rows complete (an APB reset just
  after `rst_n` rises, `rst_n` rising while `presetn` is low, or an APB
  reset alone rewritten from `NOISE_VARIANCE`). The sequencer chooses the
  group's source again whenever `first_node` changes before the group's
  first load word has gone out, so the group is seeded once `CONTROL` is
  written.
- A last node no longer overran its consumer when an APB reset cut off
  the first snapshot after a core reset: every snapshot loaded the
  chain-out credit count until the node's first word, so `CHAIN_CREDITS`
  written after either reset took effect. That rule let an APB reset
  alone before the first word load the reset value, which release 2.2
  mends.
- The APB side still sends its registers, reset values included, after
  every core reset, since `channel_row_ready` must rise within 12 `pclk`
  cycles of `rst_n` with no write.
- These two decisions are the only port differences from release 1.4
  (`doc/interface.rst`). `make lockstep` writes them into the base node by
  the interface's rules and requires every port to match in every cycle;
  `make lockstep-bad` puts each back as release 1.4 has it and both are
  caught.
- `tb/config_reset_tb.sv`, an extra bench of the node's sign-off, runs the
  three orders and the credit case. On release 2.0's RTL all four runs
  fail in sign-off's coverage check; on release 2.1's they pass.
- The node's sign-off waives only `apb_pprot[1]` and `apb_pprot[2]` as
  unread inputs (it waived the whole bus), and its structure check passes.
- The node's ECO times the core scan inputs 8 ps later than their budget
  (`flow/node/eco_constraints.tcl`), because the node's view of a tile
  leaves out the on-chip variation of the tile's own clock and input
  buffer behind the pin, which flat timing counts: the first layout of
  the repaired node passed its sign-off and read -0.9 ps in flat timing
  from `scan_in[0]` into `u_tile_0`.

| Figure | Release 2.0 (fb0db7b) | Release 2.1 (aba948b) |
| --- | --- | --- |
| Setup / hold, node sign-off | +7.1 / +11.2 ps | +9.3 / +10.5 ps |
| Node power on its workload | 227.5 mW | 226.3 mW |
| Top cell area / cells synthesized | 9,544.7 um2 / 38,342 | 9,333.0 um2 / 38,358 |
| Flat setup at SS / hold at FF | +3.0 / +8.0 ps | +3.4 / +8.0 ps |
| Flat clock mean / skew at SS | 599.0 / 56.8 ps | 599.9 / 59.7 ps |
| SLVT, top / node with tiles | 9.5% / 13.8% | 11.5% / 14.1% |
| Scan chains 0 to 15 / chain 16 | 4,753 or 4,754 / 133 flops | 4,754 or 4,755 / 129 flops |
| Lockstep, node run | 152 groups, idle in LS-1 accepted | 463 groups, 3 groups re-armed and 93 credit loads written into the base |

The tile's layout, views and sign-off figures are release 2.0's. Chain 16
is shorter and chains 0 and 8 longer because the APB registers of the new
placement lie nearest to two spare groups instead of four
(`doc/integration.rst`, Release 2.1).

## Release 2.0

The grade's clock cut 91 ps from both levels. How it was closed, with the
gap of every stage before repair, is in `runs/speed_grade.rst`:

- Both floorplans take release 1.1's die and core as fixed coordinates;
  the tile's start utilization is a checked figure (58.7% of the fixed
  core, window 57% to 59%), no longer the one that sizes the die.
- The tile keeps its port shares (0.20 ns broadcasts, 0.25 ns stall, 0.15
  ns terms) and the top gives up the 91 ps: 0.709, 0.659 and 0.759 ns at
  the tile, 459 and 559 ps for the top's stall and broadcasts
  (`doc/specification.rst`, Port budgets at the tile boundary).
- RTL, at fixed cycle behaviour: the tile decodes its F write selects in
  stage 7, so that one AND stands between the stall and each F clock
  gate; the rotation unit takes four copies of the rsqrt's result
  register, one for each pair of mantissa products. `make lockstep` runs
  the RTL beside release 1.4's folded RTL (commit 162b192) on the same
  stimulus and compares every output in every cycle: 10^6 tile cycles,
  152 node groups, every rsqrt mantissa, directed ties and saturations;
  `make lockstep-bad` plants two one-bit tie changes that must be caught.
- Synthesis aims at 97.5% of the period in the tile and 85% in the node.
- The tile's scan inputs arrive no earlier than 40 ps, like its other
  registered inputs: from 0 ps the tile put 155 ps of hold cells behind
  them, and the node's scan paths into the far tiles missed setup.
- Flat timing reads sign-off's extraction of each level (design review R2).
  Spare cells keep `dont_touch` in both final databases, now checked (R3);
  the node's spare clock buffers had none.
- The node's second `stalls` seed runs again as an extra bench (R1), and
  the node's drop estimate uses the tile's measured power (SG-9).
- Release 1.4's configuration, patch and ECO targets left main; the ECO
  scripts stay for any base, each with a bad case (`make eco-scripts-bad`).
- The lockstep found that a first node idles with rows buffered when
  `CONTROL`'s reset value reaches its core after rows complete (design
  review LS-1); release 2.1 mends it.

| Figure | Release 1.4 (51a24d6) | Release 2.0 (fb0db7b) |
| --- | --- | --- |
| Core clock | 1.0 ns | 0.909 ns |
| Setup / hold, tile sign-off | +6.8 / +7.5 ps | +6.7 / +8.0 ps |
| Setup / hold, node sign-off | +33.0 / +11.1 ps | +7.1 / +11.2 ps |
| Tile power / cell area | 9.60 mW / 3,461.3 um2 | 10.82 mW / 3,487.9 um2 |
| Node power on its workload | 203.2 mW | 227.5 mW |
| Top cell area / cells, final | 9,368.1 um2 / 55,084 | 9,544.7 um2 / 56,790 |
| Tile synthesized area, start utilization | 2,846.8 um2, 58.1% | 2,876.6 um2, 58.7% |
| Static drop, tile / node | 0.62% / 1.18% | 0.78% / 1.33% |
| Flat setup at SS / hold at FF | +5.1 / +7.9 ps | +3.0 / +8.0 ps |
| Flat clock mean / skew at SS | 591.9 / 42.8 ps | 599.0 / 56.8 ps |
| SLVT, tile / top / node with tiles | 14.4% / 9.0% / 13.7% | 14.6% / 9.5% / 13.8% |
| Scan chains 0 to 15 / chain 16 | 4,723 or 4,724 / 130 flops | 4,753 or 4,754 / 133 flops |
| Mutants caught, node / tile (all, control) | 93%, 85% / 97%, 95% | 90%, 80% / 100%, 95% |

The scan chains are longer by the added registers (`doc/integration.rst`,
Release 2.0): tile chains 977, 977, 977 and 978 flops, node chains 0 to 15
4,753 or 4,754, chain 16 133.

## Release 1.4

Release 1.4 is commit 51a24d6. Its change was `eco/release_1_4.patch`
(RTL and bench), applied by make to a copy under `build/`, so release 1.3
built and signed off beside it in the same `make signoff`. From release
2.0 the change is part of the RTL and the bench, and the patch, its
sign-off configuration and the ECO targets named below have left main;
they build from 51a24d6.

- The patch is a rectification of release 1.3's routed netlist
  (`scripts/eco_points.py`): the nets that already compute the buffered
  `apb_pwrite`, `apb_psel` and `apb_penable`, the synchronized APB reset,
  the address decode and the old `apb_pslverr` and `apb_prdata[2]` terms
  are found by simulated signature, and 14 gates go in front of their
  loads. Whole cones, as in release 1.2, would have needed the
  `GROUP_COUNT` parity tree again.
- The gates sit on the nearest free spares of their types
  (`scripts/eco_map.py`): 8 in group 12, 4 in group 10, one each in 11
  and 13; the new register is a `pclk` spare flop of group 10, and
  `apb_pprot[0]`'s port buffer is group 12's BUFx3, 44.6 um from the pin.
- The layout stages rewire release 1.3's final database, route the 30
  touched nets on M2 to M5 with every other net held as special wiring,
  splice the new wiring into the DEF, and extract (`make metal-eco`).
  `apb_pprot[0]`'s pin is on M6 over an SRAM; its net drops through a via
  under the pin and runs on M5 and M4 around the SRAM.
- `signoff/iqr_node_metal_eco.toml` signs it off with the node's locked
  limits, a `[frozen]` table (ports, pins, pin order, outline, placement,
  base layers, clock tree, M6 to M9 and V6 to V8, with `apb_pprot[0]` the
  one exception on M6) and its own goals. The project's own checks run on
  the ECO'd node as on release 1.3's (`make metal-eco-checks`), the spare
  check against the ECO's assignment, and `make eco-equiv` proves the
  ECO'd netlist equal to the patched copy's synthesized netlist.

| Figure | Release 1.3 (d731183) | Release 1.4 (51a24d6) |
| --- | --- | --- |
| Setup / hold, node sign-off | +33.0 / +11.1 ps | +33.0 / +11.1 ps |
| Node power on its workload | 203.2 mW | 203.2 mW |
| Top cell area / cells, final | 9,368.1 um2 / 55,084 | 9,368.1 um2 / 55,084 |
| Cells added, removed, moved, resized | | 0 |
| Nets rerouted / shapes added, removed | | 30 / 764, 274 on M1 to M6 |
| Spare cells of the top in use | 0 of 696 | 14 of 696 |
| Static drop, node | 1.18% | 1.18% |
| Flat setup at SS / hold at FF | +5.1 / +7.9 ps | +5.1 / +7.9 ps |
| Flat clock mean / spread at SS | 591.8 / 42.8 ps | 591.9 / 42.8 ps |
| `apb` interface setup at SS, in the node's model | +1,557.1 ps | +1,378.1 ps |
| Views against the netlist, worst difference | 1.09 ps | 1.10 ps |
| Node bench runs | 12 (two `stalls` seeds) | 12 (`privilege` for the second `stalls` seed) |
| Mutants caught, all / control | 28 / 17 of 30 / 20 | 28 / 17 of 30 / 20 |

The release run (release-9) took 212 minutes on 15 cores and rebuilt both
releases; its DEFs, SPEF, netlists, LEFs, timing views, flat timing
reports and cell accounts are byte-identical to the working tree's on
which `runs/signoff.csv` was recorded, and the GDS differ only in their
date records. `.ci/run` passed from clean clones of 51a24d6 (17.9
minutes) and 1f9fa74 (18.9 minutes) with an empty HOME. The commits after
51a24d6 add records and documents, the tools README, and `make
eco-xcheck-bad`, which the release run did not run. The figures here are
those of commit 51a24d6.

The flat setup path (+5.1 ps) lies inside every tile and moves with the
tile's parasitics, not with the node (`runs/metal_eco.rst`, Flat setup).
The chip's APB master must issue configuration writes as privileged from
release 1.4 on (`doc/integration.rst`, Release 1.4). `make handoff` writes
release 1.4's views with release 1.3's tile into `build/handoff/metal_eco`
(the manifest names the commit), and release 1.3's views into
`build/handoff` as before.

## Release 1.3

Release 1.3 is commit d731183. It changes no behaviour against release
1.2: `GROUP_COUNT` (`doc/interface.rst`, Group count) is now part of the
locked RTL and bench, the group counter's unit bench is an extra bench of
the node's sign-off, and the node bench's `GROUP_COUNT` checks run on the
base. Release 1.2's patch, its ECO configuration and the make targets
that only the ECO used are gone from main; release 1.2 stays buildable
from its own commit.

Spare cells (`doc/specification.rst`, Spare cells; `runs/spare_cells.rst`):

- One group design per level, from the cells each netlist uses most: two
  `SDFHx1` scan flops (the level's own flop master), NAND2, NOR2, AOI21,
  OAI22, INV, XOR2 and a buffer, with the group's own tie-high and
  tie-low; the top's group adds AOI22, XNOR2 and a second INV. No group
  holds a clock gate: a register with an enable is wired from a spare flop
  and a spare NAND or AOI, and the clock tree stays as signed off.
- The tile has 30 groups on a 6 x 5 grid (330 cells, 1.59%); the top has
  58 in its west and east strips and in the strips north and south of the
  array, where the pass-through's port buffers are (812 cells, 1.47%).
  The channels between the tiles keep their room for the broadcast,
  gather and pass-through cells and hold no group.
- Inputs on the group's ties, outputs open, gates dont_touch; the flops on
  their domain's clock tree and on a scan chain of that domain (the top's
  three groups nearest the APB registers on `pclk`). At the top the `clk`
  spare flops get a clock buffer per group beside the nearest ungated
  leaf, because as sinks of the tree builder they slowed the whole tree
  by 135 ps.
- Created after global placement, legalized and FIXED at once, so the
  clock tree, routing and ECO stages leave them where the plan put them;
  `make check-spares` holds both final layouts to the plan and to the
  placed layouts, and CI holds the tile's placed layout. CI never places
  the top, so it cannot check the top's spares.

| Figure | Release 1.2 (ed10111) | Release 1.3 (d731183) |
| --- | --- | --- |
| Setup / hold, tile sign-off | +6.5 / +5.6 ps | +6.8 / +7.5 ps |
| Setup / hold, node sign-off | +29.7 / +7.6 ps | +33.0 / +11.1 ps |
| Tile power / cell area | 9.45 mW / 3,400.0 um2 | 9.60 mW / 3,461.3 um2 |
| Node power on its workload | 200.8 mW | 203.2 mW |
| Top cell area | 9,142.1 um2 | 9,368.1 um2 |
| Top cells, final | 53,763 | 55,084 |
| Spare cells: tile / top | none | 330 (45.9 um2) / 867 with 55 clock buffers (120.7 um2) |
| Static drop, node | 1.17% | 1.18% |
| Flat setup at SS / hold at FF | +12.0 / +5.5 ps | +5.1 / +7.9 ps |
| Flat clock mean / spread at SS | 589.4 / 50.3 ps | 591.8 / 42.8 ps |
| Earliest broadcast / stall after the early clock, FF | +45.1 / +100.4 ps | +52.0 / +92.5 ps |
| Scan chains 0 to 15 / chain 16 | 4,654 to 4,693 / 124 flops | 4,723 or 4,724 / 130 flops |
| Mutants caught, control | 17 of 20 | 17 of 20 |

Other changes of the flow in this release: the top's logic column is a
frozen setting, since deriving it from the synthesized area widened the
die by 0.324 um once `GROUP_COUNT` was in the base (caught by `make
compare-lef`); the node's ECO stage holds the stall and broadcast arrival
at the tiles' pins to the tile's minimum input delay plus 7 ps
(`doc/design_review.rst`, SP-5).

The release run took 117 minutes on 15 cores, with layout steps on 4
threads and sign-off on 8. Its DEFs, SPEF, netlists, LEFs, timing views of
all corners, the node's constraints, the flat timing reports and the cell
account are byte-identical to the working tree's on which
`runs/signoff.csv` was recorded, and the GDS differ only in their date
records. The commits after d731183 add the spare-placement pictures
(`make spare-pictures`), change records and documents, and make one review
mend that leaves every layout as it was: `scripts/compare_lef.py` reuses
the floorplan check's report class, and the cell account drops release
1.2's ECO class, which no stage fills any more (rerun, `make compare-lef`
gave 0 differences, `make compare-lef-bad` failed as it must, and the
cell account came out byte-identical). `.ci/run` passed from clean clones
of d731183 (15.5 minutes), of 4216f85 and of c085d67 (16.5 minutes, after
the mend) with an empty HOME (`runs/release_signoff.rst`). `make handoff` writes release
1.3's views, listed below under Release 1.1, with a manifest naming the
commit.

Releases and the commits that build them: release 1.0 c3f65dd, release
1.1 438d360, release 1.2 ed10111, release 1.3 d731183, release 1.4
51a24d6. Each builds from a checkout of its commit with `make signoff`;
release 1.4's also rebuilds and signs off release 1.3. Release 1.3's `make signoff`
compares its abstracts with release 1.1's, so it needs
`RELEASE_1_1_VIEWS`, a folder with the `iqr_tile.lef` and `iqr_node.lef`
that `make handoff` builds from 438d360, such as `tests/cases/release_1_1`.

## Release 1.2

Release 1.2 is commit ed10111, built and signed off by release-7
(`runs/release_signoff.rst`): `GROUP_COUNT` as a functional ECO of release
1.1's routed node, with no spare cells, an all-layer ECO
(`runs/functional_eco.rst`). Its figures are beside release 1.3's above.

## Release 1.1

Release 1.1 is commit 438d360, built and signed off by the run recorded in
`runs/release_signoff.rst` (release-6). It takes back area and power that
no limit needs, with the RTL, the outline, the locked limits, the bench
and the 5 ps setup and hold margins of the ECO stage unchanged.
`runs/recovery.rst` gives each change with its cause and its figures, and
what was tried and not kept.

| Figure | Release 1.0 (c3f65dd) | Release 1.1 (438d360) |
| --- | --- | --- |
| Node power on its workload | 217.5 mW | 201.2 mW |
| Top's own cells, power | 33.9 mW | 26.6 mW |
| Top cell area | 12,309.4 um2 | 9,079.8 um2 |
| Top cells, final | 85,152 | 53,399 |
| Tile power on its workload | 10.01 mW | 9.45 mW |
| Tile clock network power | 2.37 mW | 2.10 mW |
| Tile cell area | 3,520.9 um2 | 3,400.0 um2 |
| Tile cells, final | 20,818 | 20,127 |
| Setup / hold, tile sign-off | +5.5 / +5.3 ps | +6.5 / +5.6 ps |
| Setup / hold, node sign-off | +29.1 / +8.1 ps | +29.7 / +7.6 ps |
| Flat setup at SS / hold at FF | +13.7 / +4.9 ps | +12.0 / +5.5 ps |
| Static drop, tile / node | 0.80% / 1.24% | 0.63% / 1.17% |

What changed:

- The router's repairs no longer buffer against crosstalk on nets into and
  over the tiles (`tools/hooks/repair_settings.tcl`), which no limit asks
  for. Routing's repair at the top went from 22,161 inserted buffers to a
  few hundred, and the broadcasts from 15,728 repeaters to 5,359.
- Hold repair may use the kit's hold cells, which `DONT_USE` bars
  elsewhere (`HOLD_CELLS` in the Makefile).
- The pass-through bus is kept on M6 and M7 like the scan inputs.
- The tile's clock tree is built with clusters of 32 sinks (286 gate
  copies instead of 358), and the scan enable's buffers before the copies'
  test enables are sized for its limits instead of as clock drivers.
- The tile times hold on its broadcasts and stall from a minimum input
  delay of 40 ps, which the top delivers (`doc/specification.rst`, Port
  budgets at the tile boundary); with the hold cells, the tile has 396 hold
  buffers instead of 982.
- Routing chooses the root delay buffers' flavour on the SPEF, which puts
  the extracted mean within 2 ps of 595 ps.
- The goals of the release are in `signoff/iqr_node.toml` and
  `signoff/iqr_tile.toml`.

The commits after 438d360 change records and documents, and one
(b3b4f23) makes the node's routing step extract once instead of twice;
rerun on the release layouts, it gave byte-identical DEF, SPEF, netlists
and views, so the figures here stand for the current commit too. `.ci/run`
passed from a clean clone of 438d360 with an empty HOME in 9.9 minutes,
and again from a clean clone of the final commit. Release 1.0 stays commit
c3f65dd and release 1.1 commit 438d360, and each builds as before from a
checkout of its commit; release 1.2's `make signoff` rebuilds release 1.1's
node as well. Both releases hand off the same set of views:

| View | Node | Tile |
| --- | --- | --- |
| GDS | `build/iqr_node/iqr_node.gds` | `build/iqr_tile/iqr_tile.gds` |
| Abstract | `build/iqr_node/iqr_node.lef` | `build/iqr_tile/iqr_tile.lef` |
| Timing at SS, TT and FF | `build/iqr_node/iqr_node_{ss,tt,ff}.lib` | `build/iqr_tile/iqr_tile_{ss,tt,ff}.lib` |
| Netlist | `build/iqr_node/final.v` | `build/iqr_tile/final.v` |
| Parasitics | `build/iqr_node/final.spef` | `build/iqr_tile/final.spef` |
| Constraints | `build/iqr_node/iqr_node.sdc` | `build/iqr_tile/iqr_tile.sdc` |

`make handoff` builds them from the ECO stage's final databases and writes
`build/handoff/manifest.txt`, with each file's size, checksum, the commit
and the stage log that made it. `make signoff` builds them too, with every
check. `doc/integration.rst` holds the integration notes: outline, pins,
supplies, clock arrivals behind each interface, power and the bump plan,
what each timing model contains and leaves out, and the scan chains.

## RTL and outline

The RTL was frozen as of commit 7f5c563. Its changes since are the folds
of release 1.2's `GROUP_COUNT` (release 1.3) and release 1.4's privileged
writes (commit 162b192), both as locked by the specification, the
grade's two changes of logic between registers (Release 2.0 above), and
the configuration repairs of releases 2.1 and 2.2 in the sequencer, the
chain transmitter and the APB registers. `make lockstep` holds the RTL to release 1.4's behaviour at
every port in every cycle, apart from the repair's two decisions, which it
writes into release 1.4's node by the interface's rules.

The outlines are release 1.1's and are fixed by coordinates in
`flow/tile/config.mk` and `flow/node/config.mk` (`DIE_AREA`, `CORE_AREA`):
the tile's die is 72.219 um square with a core of 70.038 x 69.930 um from
(1.08, 1.08), and the node's die is 390.420 x 344.790 um with a 2.16 um
margin. The tile's core was sized in release 1.1 from its synthesized area
at 58%, and that window (57% to 59%) now bounds the synthesized tile:
2,792 to 2,890 um2. The node's floorplan still derives its array, strips
and logic column from the views and stops if they no longer give the fixed
core. `doc/specification.rst` (Levels and floorplan, Port budgets at the
tile boundary) gives the sizes and budgets.

## Running

`make ci` is the test command. It runs the model's tests, `signoff run
--only lock,design,bench,coverage,mutants` for the tile and the node (the
group counter's unit bench, the configuration bench and the second
`stalls` seed among the node's extra benches), the tile's flow through global placement with scan and spare
cells, an equivalence proof of the placed tile against the RTL, `signoff
run --early` on the placed tile and on the node's synthesized netlist, the
floorplan check, the spare cell check of the placed tile, the tile's scan
shift and four-state reset checks, the lockstep with release 1.4's RTL and
its five planted changes (`make lockstep lockstep-bad`), and the ECO scripts on
their cases with six bad cases (`make eco-scripts eco-scripts-bad`).
`.ci/run` installs what it needs and calls it.

`make signoff` rebuilds both levels to GDS, through
the ECO stage, and runs in turn the sign-off command on the tile and on the
node, the node's equivalence proof against its synthesized netlist (`make
node-equiv`), the hand-off views (`make handoff`) and the own checks (`make
signoff-scripts`): flat timing on each level's sign-off extraction,
floorplan, SLVT share, cell account, the views against their blocks with a
bad view and a bad abstract that must fail, a bad flat report that must
fail, the spare cells of both final layouts with five bad layouts, the
spares' `dont_touch` in both final databases with a cleared copy, the
abstracts against release 1.1's with a moved pin, the lockstep with its
planted changes, the ECO scripts' cases, and scan shift and four-state reset
checks. It runs every step even after a failure and lists the failures at
the end. A bad-input case keeps its check's output in a log beside its
report and prints one line, with the failure it must show; the check's
output is printed only when the case does not fail as it must. Release
1.1's abstracts, against which `compare-lef` compares, are committed in
`tests/cases/release_1_1`, with their comment lines dropped and a header
of ours; `make release-1-1-lefs` builds them again from an archive of
commit 438d360 (about 5 minutes) and fails unless they equal the copies
byte for byte (`RELEASE_1_1_UPDATE=1` writes them). It is not part of
`make signoff`, and it fails in a checkout without that commit. `SIGNOFF_FLAGS=--record` writes the figures to
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release
bars. Other targets: `tile-route`, `tile-eco`, `node-route`, `node-eco`,
`node-ir`, `flat-timing`, `gap-tables`, `cell-account`,
`check-timing-views`, `check-abstract`, `check-spares`, `compare-lef`,
`netlist-checks`, `lockstep-tile` (and `-node`, `-rsqrt`, `-rotation`,
`-first_node`), `tile-routed-picture`, `node-routed-picture`.

The project needs the installed `signoff` command, the project's sign-off.
Only SIGNOFF PASS is signed off. The synthesis, place-and-route, simulation
and equivalence tools, their versions and which step each runs are listed in
`tools/README.rst`.

## What is closed and what is open

Nothing is open against the specification. `signoff/pending` is empty,
and no limit or goal is pending.

Closed:

- Specification, interface, integration notes and review table in `doc/`.
- Bit-exact model and its vectors, full-size RTL of both levels, the node
  bench written from the specification, and a tile bench.
- Both levels synthesized, placed, clocked, routed, taken through the ECO
  stage and signed off at 0.909 ns (SIGNOFF PASS, `--release`) from a
  clean checkout, with GDS and the views for the chip.
- Release 2.0: the 1.1 GHz grade at fixed cycle behaviour, checked by the
  lockstep with release 1.4's RTL; outlines fixed by coordinates; the
  tile's budgets re-derived; the gap read before repair
  (`runs/speed_grade.rst`); flat timing on sign-off's extraction; spare
  `dont_touch` checked; the second `stalls` seed back; the node's drop
  estimate at the tile's measured power; release 1.4's configuration
  retired and the ECO scripts kept for any base with their bad cases.
- Release 2.2: the chain-out credit count is loaded from the first
  snapshot after a core reset and, until the first word, from each
  snapshot that carries a `CHAIN_CREDITS` written since the last APB
  reset, so a last node never sends more words than `CHAIN_CREDITS` said
  after either reset (design review CR-1), with a bench run that fails on
  release 2.1's RTL, the lockstep's rule and its plant; the node's ECO
  keeps a margin on the core inputs for flat timing.
- Release 2.1: a first node seeds a group whose rows completed while its
  core held `first_node` clear (design review LS-1 and CR-1), with a
  bench of its own that fails on release 2.0's RTL, the lockstep's
  accepted decisions and their plants; the node's sign-off waives only
  `apb_pprot[2:1]` as unread; the node's ECO keeps a margin on the core
  scan inputs for flat timing.
- Flat timing across both levels with the DR-8 paths, clock insertion and
  skew over every register and SRAM clock pin, the arrivals behind each
  interface, and the earliest arrival at the tiles' stall and broadcast
  pins.
- Own scan-shift and four-state checks of both final netlists, floorplan
  and SLVT checks.
- `make signoff` needs nothing outside the checkout: `compare-lef` reads
  release 1.1's abstracts from `tests/cases/release_1_1`, and each
  bad-input case prints one line with the failure it must show.
- Releases 1.1 to 1.4: area and power recovery (`runs/recovery.rst`),
  `GROUP_COUNT` as a functional ECO (`runs/functional_eco.rst`), its fold
  with spare cells (`runs/spare_cells.rst`), and privileged writes as a
  metal-only ECO (`runs/metal_eco.rst`).

Open, not checked, or checked only in part:

- The node did not meet the -45 ps gate before repair: its broadcasts,
  stall, gather, rotation unit and rsqrt rows miss by 100 to 270 ps there,
  and the rows move by 30 to 50 ps from one placement to the next. It met
  the gate after its tree (0.0 ps). The tile met the gate before repair
  (-14.4 ps) and missed the one after its tree by 3.9 ps on the stall into
  the F column's gates, on the flow's estimated wires; routing closed it.
  We stopped changing the RTL once both levels closed at sign-off.
- The configuration bench's first four runs drive a first node only,
  with the chain input tied low; they see a group that waits for the
  chain input only through its later output, and in `case_a` the noise
  variance allowed is often either of two values. `credits_apb_reset`
  also drives a last node, but it rewrites `CHAIN_CREDITS` with the value
  it held, so it cannot tell a loaded write from an ignored one, it places
  the APB reset to within about 2 `pclk` cycles, and it has no APB reset
  after the first word and none repeated. The bench's runs pass in
  sign-off's coverage and mutants checks, which use extra benches, but
  sign-off's bench check and a release's figures use the node bench
  alone; `credits_apb_reset` takes 22 s in Verilator, so the bench's five
  runs take about 48 s.
- The lockstep accepts the repair's two decisions wherever the
  interface's rule holds in release 1.4's node and writes them into it, so
  a fault that shows only after such a decision is compared from the
  written state on, not against an independent model.
- The node's ECO margins for the core scan inputs (8 ps) and the other
  core inputs (10 ps) come from two layouts' flat-versus-view gaps (5.9
  ps on a scan path; tiles' registers 5.2 and 9.3 ps after the top's);
  the view still leaves out the tile's internal on-chip variation, and no
  check compares each port path of the view with flat timing.
  `flow/node/eco_constraints.tcl` repeats the functional constraints'
  input budgets (400, 500 and 450 ps), so a budget changed there must be
  changed in the ECO too; sign-off reads only the constraints. Like the
  scan margin before it, the ECO applies these functional budgets in the
  shift mode too, where the constraints allow 4 ns.
- `make signoff` compares the abstracts with the committed copies of
  release 1.1's; that the copies are what commit 438d360 builds rests on
  `make release-1-1-lefs`, which is not part of `make signoff` (it ran
  three times: it wrote the copies, found a second build equal to them,
  and failed on a copy with a pin moved) and fails in a checkout without
  that commit.
- The rsqrt's final rounding has a tie term that no legal mantissa reaches
  in the lockstep's sweep, so a change there would pass; it was not proved
  unreachable.
- Power was measured for the released node only, not for each of its
  changes; the tile's were measured (10.677 mW without the write selects,
  10.821 mW with them).
- The node has no equivalence proof against its RTL: `make node-equiv`
  proves the routed node equal to its own synthesized netlist. Sign-off's
  `equiv` and `rtl` checks pass. The tile's placed netlist is proved
  against the RTL, in CI too.
- Control mutants that survive the node bench: bit 11 of the stored group
  count (it shows only after 2,048 groups) and three in the gather; node
  90% / 80% of the draw against bars of 85% / 70%.
- The second `stalls` seed is an extra bench: sign-off runs it, but at a
  release only the design's own bench binds coverage.
- CI never places the top, so it cannot check the top's spare cells;
  `make check-spares` and `check-spares-dont-touch` check them in `make
  signoff`.
- The scan checks are shift simulations without delays or a capture
  cycle, so no stuck-at coverage is claimed.
- The SRAM has a typical view only, so the node's timing across the SRAMs
  is an estimate under a 10% derate.
- The timing views are written without the model writer's margin for gate
  inputs that a reset switches together (`doc/integration.rst`, Timing
  models).
- The cell account leaves some of the top's cells unclassified
  (`make cell-account`).
- Sign-off checks with nothing to judge (N/A): antenna (the kit has no
  antenna rules), rebuilt and faults at both levels, frozen at both (a
  base, not an ECO), and macros and levels at the tile.

Met with a thin margin:

- Flat setup across both levels is +6.9 ps at SS, on a path from
  `fft_in_data[110]` into the pass-through's first stage, whose budget
  counts from the registers' mean arrival; flat hold is +6.0 ps at FF.
  The earliest broadcast arrival at the tiles' pins is +41.8 ps at FF
  against its 40 ps limit.
- Setup at sign-off is +6.7 ps in the tile and +16.0 ps in the node,
  against goals of +5 ps; hold is +8.0 and +10.9 ps.


Run records are in `runs/`, with `runs/runs.rst` as the table of runs,
`runs/speed_grade.rst` for the grade, `runs/config_repair.rst` for
release 2.1 and `runs/credit_reload.rst` for release 2.2.

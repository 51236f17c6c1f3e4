# SHIBATA-IQR node

One node of a daisy-chained inverse-QR MIMO equalizer, in SystemVerilog for
ASAP7 at 1.0 GHz. Eight nodes chain on an uplink chip for 64 antennas and 16
users. Each node folds its eight channel rows into the inverse Cholesky
factor of the regularized Gram matrix by Givens rotations and passes the
factor on, so the last node's consumer reads the MMSE weights with no
back-substitution. The node is a hardened tile placed 16 times (one per
user) and a top with four SRAM macros, the rotation unit, the sequencer and
the link ports.

![Routed tile](runs/iqr_tile.png)

The routed tile, 72.2 um square (`runs/iqr_tile.png`); the routed node,
390.4 x 344.8 um, is in `runs/iqr_node.png`, and release 1.2's node, with
the cells of its functional ECO in red, in `runs/iqr_node_eco.png`.

**Status: release 1.2, signed off.** Release 1.2 adds one read-only APB
register, `GROUP_COUNT`, to release 1.1's node as a functional ECO of its
routed database (`eco/`, `runs/functional_eco.rst`). `make signoff` from
a clean checkout of the release commit ed10111 rebuilt the tile, release
1.1's node and release 1.2's node from the RTL and the patch to GDS, and
the sign-off command gave SIGNOFF PASS for all three with the release bars
(`--release`: nothing open, the locked limits, the outline, the goals and
the figures within 2% of `runs/signoff.csv` compared). The hand-off views,
their checks and the project's own checks passed on both nodes in the same
run. Every figure below is from that run (release-7 in
`runs/release_signoff.rst`) unless its row names another; node figures
are release 1.2's.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile setup at SS, 5% OCV, extracted | slack >= 0 | +6.5 ps | tile sign-off |
| Tile hold at FF | slack >= 0 | +5.6 ps | tile sign-off |
| Node setup at SS, 5% OCV, extracted | slack >= 0 (ECO goal +5 ps) | +29.7 ps | ECO sign-off |
| Node hold at FF | slack >= 0 (ECO goal +5 ps) | +7.6 ps | ECO sign-off |
| Flat setup and hold across both levels, SS and FF, both modes | slack >= 0 | setup +12.0 ps at SS, hold +5.5 ps at FF | `make flat-timing-eco` |
| DR-8 paths through the tiles' pins, flat, setup at SS | slack >= 0 | stall +188.2 ps, broadcasts +134.6 ps, gather +479.6 ps | `make flat-timing-eco` |
| Earliest arrival at the tiles' broadcast and stall pins after the clock at the capturing register, SS and FF | >= 40 ps (the tile's minimum input delay) | broadcasts +45.1 ps, stall +100.4 ps at FF (release 1.1: +45.0, +100.3) | `make flat-timing-eco`, `make flat-timing` |
| Clock insertion, every register and SRAM pin, both levels | 595 ps | 589.4 ps mean at SS over 74,517 pins | `make flat-timing-eco` |
| Clock skew across the hierarchy | <= 100 ps | 50.3 ps | `make flat-timing-eco` |
| Tile outline | 5,215 to 5,216 um2 (72.219 um square) | 5,215.6 um2 | tile sign-off |
| Node outline | 134,600 to 134,620 um2 (390.420 x 344.790 um) | 134,613 um2 | ECO sign-off |
| Throughput | <= 512 cycles a group | 256 | bench run `workload` |
| Cross-vector loop | <= 5 cycles | 4, by assertion | tile bench and node bench |
| Stall holds every tile in the next cycle | required | by assertion and bench | tile bench `stalls` |
| SLVT share of cells | <= 32% | tile 15.2%, top 11.6%, node with tiles 14.7%, final netlists | `make eco-checks` |
| Static IR drop, tile | <= 1% | 0.63% | tile sign-off |
| Static IR drop, node | <= 2% | 1.17% at the bumps, 3 mW per SRAM, 9.45 mW per tile | ECO sign-off |
| Node power on its workload (goal) | <= 206 mW | 200.8 mW | ECO sign-off |
| Top cell area (goal) | <= 10,500 um2 | 9,142.1 um2 | ECO sign-off |
| ECO: start cells moved, cells added, nets rerouted (goals) | 0, <= 600, <= 1,500 | 0, 387 (23 removed), 572 | ECO sign-off `frozen` |
| Tile power on its workload (release goal) | <= 9.7 mW | 9.45 mW (regular schedule) | tile sign-off |
| Tile cell area (release goal) | <= 3,520.9 um2 | 3,400.0 um2 | tile sign-off |
| Tile utilization at start | 58% | 58.1% (69% final) | `make check-floorplan` |
| Channels between tiles | <= 10 um | 9.969 um (columns), 9.861 um (rows) | `make eco-checks` |
| Tile cells | 24,000 planned, about 18,000 corrected | 17,809 synthesized, 19,238 placed, 20,127 final | tile sign-off, `make cell-account` |
| Top cells | 17,000 planned, about 36,000 corrected (limit 34,000 x 1.5 at synthesis) | 36,759 synthesized (release 1.1: 36,317), 53,763 final (53,399) | ECO sign-off |
| Node cells with 16 tiles | about 400,000 | 321,703 synthesized, 375,795 final (401,338 in the flat run with taps) | ECO sign-off, flat timing |
| Tile count | 12 to 16 | 16 | `doc/specification.rst`, Size and tile count |
| Views against their blocks, worst difference of interface slack | <= 3 ps | 2.32 ps (node fft, hold, FF shift), both releases | `make check-timing-views`, `make eco-checks` |
| Node abstract against its DEF and GDS | every pin, the outline, obstructions | 1,035 pins, 1,140 shapes, M1 to M9 obstructed | `make check-abstract`, `make eco-checks` |
| Scan chains, shift through every chain | all 17 | 17 pass; chain 7 now 4,693 flops, chain 16 124 | `make eco-checks` |
| Coverage, lines and branches | >= 90% | node 99.9% / 99.6%, tile 100% / 100% | sign-off `coverage` |
| Mutants caught (all / control) | >= 85% / 70% | node 93% / 85%, tile 97% / 95% (each on its own bench) | sign-off `mutants` |

Cell counts leave out taps, fill and macros. SRAM timing rests on the
macro's typical-only view, derated by 10%, so every node timing figure
that crosses an SRAM is an estimate.

## Release 1.2

Release 1.2 is commit ed10111, built and signed off by release-7
(`runs/release_signoff.rst`). It adds `GROUP_COUNT` at 0x010: the number
of groups whose word 63 has left the chain output since the last core
reset, modulo 65,536, read-only, crossing to `pclk` as a Gray code through
synchronizers and a filter of two equal samples (`doc/interface.rst`,
Group count; `doc/specification.rst`, Group count). In release 1.1, 0x010
is unmapped; that is the one visible difference.

The RTL of release 1.1 is frozen, so the change is `eco/release_1_2.patch`
(RTL, bench and a unit bench), which make applies to a copy under
`build/iqr_node_eco/src` (`eco/README.rst`). The patch was derived from
the two synthesized netlists (102 registers added, none changed, 17 output
ports changed, 360 cells) and applied to release 1.1's final node database
in seven stages with every start cell locked: no spare cells, an all-layer
ECO (`runs/functional_eco.rst`). `signoff/iqr_node_eco.toml` signs it off
with a `[frozen]` table against release 1.1's final DEF.

| Figure | Release 1.1 (438d360) | Release 1.2 (ed10111) |
| --- | --- | --- |
| Setup / hold, node sign-off | +29.7 / +7.6 ps | +29.7 / +7.6 ps |
| Node power on its workload | 201.2 mW | 200.8 mW |
| Top cell area | 9,079.8 um2 | 9,142.1 um2 |
| Top cells, final | 53,399 | 53,763 |
| Static drop, node | 1.17% | 1.17% |
| Flat setup at SS / hold at FF | +12.0 / +5.5 ps | +12.0 / +5.5 ps |
| Flat clock mean / spread at SS | 588.9 / 43.4 ps | 589.4 / 50.3 ps |
| Scan chain 7 / chain 16 | 4,655 / 60 flops | 4,693 / 124 flops |
| Mutants caught, control | 18 of 20 | 17 of 20 |

The release run took 105 minutes, and its DEFs, SPEF, netlists, LEFs and
SS timing views of all three layouts are byte-identical to the working
tree's on which `runs/signoff.csv` was recorded. The commits after
ed10111 change records and documents, and two review fixes: the ECO
script's DRC figure now fails on a report it cannot read, and the
equivalence job no longer copies synthesis hints for a netlist golden.
Rerun, the ECO gave byte-identical final DEF, SPEF and netlist, and the
proof was again equivalent. `.ci/run` passed from a clean clone of the
final commit with an empty HOME (`runs/release_signoff.rst`).

The tile, the outline, the pins, the power grid and the abstract (LEF) are
release 1.1's; the node's timing views, netlist, parasitics and GDS
changed (`doc/integration.rst`, Release 1.2). `make handoff` writes both
nodes' views, release 1.2's with a manifest of its own in
`build/handoff/eco`.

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

## RTL freeze and outline

The RTL is frozen as of commit 7f5c563. Its only later change is
comment-only (the tile's opening comment, commit ab4153c), with the
synthesized netlist byte-identical and the equivalence proof passing.
`rtl/`, `tb/` and `tests/cases/` stay as they are; release 1.2's change
to them is the patch in `eco/`, applied to a copy.

The outline is fixed with it, and the specification's locked limits hold
it as a goal on the die area at each level. The tile's core holds its
2,847 um2 of synthesized cells at the starting utilization of 58%, which
gives a core of 4,898 um2 (rows of 70.038 x 69.930 um) and, with 1.08 um of
margin, a die of 72.219 x 72.219 um. The node's 4 x 4 array keeps channels
of 10 um at most on the placement grid (82.188 um and 82.080 um pitches, an
array of 318.783 x 318.459 um). The SRAM column sets the core height, and
the SRAM strip, the top's logic column, the array and an east strip for the
chain-out registers set its width: a core of 386.100 x 340.470 um and a die
of 390.420 x 344.790 um. `doc/specification.rst` (Levels and floorplan)
gives the steps.

## Running

`make ci` is the test command. It runs the model's tests, `signoff run
--only lock,design,bench,coverage,mutants` for the tile and the node, the
tile's flow through global placement with scan, an equivalence proof of the
placed tile against the RTL, `signoff run --early` on the placed tile and on
the node's synthesized netlist, the floorplan check, and the tile's scan
shift and four-state reset checks. It also applies release 1.2's patch to
its copy (`make eco-src`) and runs `signoff run --only lock,design,bench`
of `signoff/iqr_node_eco.toml`. `.ci/run` installs what it needs and
calls it.

`make signoff` rebuilds both levels to GDS, through the ECO stage, and
runs in turn the sign-off command on the tile and on release 1.1's node,
then release 1.2's functional ECO (`eco-layout`, `eco-gds`, `eco-equiv`)
and its sign-off (`eco-signoff`), the hand-off views of both nodes (`make
handoff`) and the own checks (`make signoff-scripts`: flat timing of both
nodes, floorplan, SLVT share, cell account, the views against their blocks
with a bad view and a bad abstract that must fail, a bad flat report that
must fail, scan shift and four-state reset checks; `make eco-checks`: the
same on release 1.2's node, with a bad patch derivation that must fail). It runs every step even after a failure and
lists the failures at the end. `SIGNOFF_FLAGS=--record` writes the figures
to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release
bars. Other targets: `tile-route`, `tile-eco`, `node-route`, `node-eco`,
`flat-timing`, `cell-account`, `check-timing-views`, `check-abstract`,
`netlist-checks`, and for release 1.2 `eco-src`, `eco-synth`, `eco-patch`,
`eco-layout`, `eco-stages`, `eco-views`, `eco-picture` (`eco/README.rst`).

The project needs the installed `signoff` command, the project's sign-off.
Only SIGNOFF PASS is signed off. The synthesis, place-and-route, simulation
and equivalence tools, their versions and which step each runs are listed in
`tools/README.rst`.

## What is closed and what is open

Nothing is open against the specification. `signoff/pending` is empty,
and every check of the tile and of both nodes passed in the release run.

Closed:

- Specification, interface, integration notes and review table in `doc/`.
- Bit-exact model and its vectors, full-size RTL of both levels, the node
  bench written from the specification, and a tile bench.
- Both levels synthesized, placed, clocked, routed, taken through the ECO
  stage and signed off (SIGNOFF PASS, `--release`), from a clean checkout,
  with GDS and the views for the chip.
- The ECO stage at both levels (`runs/eco.rst`), the cell account by cause
  (`runs/cell_account.rst`), and the views held to their blocks
  (`runs/view_checks.rst`).
- Flat timing across both levels with the DR-8 paths, clock insertion and
  skew over every register and SRAM clock pin, and the arrivals behind each
  interface.
- Own scan-shift and four-state checks of both final netlists, floorplan
  and SLVT checks.
- RTL freeze and the outline.
- Release 1.1: the area and power recovery, with its four goals met
  (`runs/recovery.rst`).
- Release 1.2: `GROUP_COUNT` as a functional ECO, its bench and unit
  bench, the patch derived from the synthesized netlists, the ECO's stages
  and sign-off with its `[frozen]` table and goals, the own checks on both
  nodes, and the measured arrival at the tiles' broadcast and stall pins
  (`runs/functional_eco.rst`).

Not checked, or checked only in part:

- The scan checks are shift simulations without delays or a capture
  cycle, so no stuck-at coverage is claimed.
- The SRAM has a typical view only, so the node's timing across the SRAMs
  is an estimate under a 10% derate.
- The timing views are written without the model writer's margin for gate
  inputs that a reset switches together, because neither the blocks' own
  timing nor sign-off counts that effect. `doc/integration.rst` (Timing
  models) gives what the margin would add.

- Sign-off checks with nothing to judge (N/A) in the release run: antenna
  (the kit has no antenna rules), rebuilt (no rebuilt view is listed) and
  faults (no fault of the project's own is listed) in all three
  configurations, frozen at the tile and release 1.1's node (which freeze
  nothing), and macros and levels at the tile, which has no macro and no
  level below it.
- The equivalence checker proves release 1.2's routed node equal to the
  patched copy's synthesized netlist, not to the patched RTL: against the
  RTL it gave no answer within 30 minutes in three settings. Sign-off's
  `rtl` check compares the routed node with the patched RTL and passes,
  with 648 of 46,842 points resting on random simulation.
- The unit bench of the group counter kills no sign-off mutant, since the
  mutants are drawn in the node as a whole. One control mutant (bit 11 of
  the stored count) survives the node bench; the unit bench's wrap run
  catches it.
- The cell account of release 1.2's node reads release 1.1's synthesized
  netlist, so 106 of the patch's cells (39.0 um2) are unclassified.
- The `clk` part of the patch sits in the channel between the middle tile
  rows, pulled there by the core reset register as much as by
  `chain_out_valid`; timing meets with the same margins.

- The arrival at the tiles' broadcast and stall pins is held to 40 ps
  after the early clock at the capturing register. Against the late clock
  the broadcasts have -3.1 ps at FF, which is reported and not held (the
  flat hold at those registers, +45.8 ps, counts both clocks' variation).
  The tile's other registered inputs are not measured this way.
- The cell account leaves 4 of the top's cells (1.8 um2) unclassified:
  inverters that setup repair named as rebuffers, which it classes by net
  only for buffers.
- An explicit broadcast tree (trunks in the channels, or a spine with
  column buffers) was tried in four forms and cost more area and power
  than the router's own buffering, so the broadcasts are buffered by the
  router (`runs/recovery.rst`, Broadcasts).

Met with a thin margin:

- Flat hold across both levels is +5.5 ps at FF, at the sample bus
  input's port budget (`u_pass_through.first_stage_data[139]`), in both
  releases. The tile's own hold is +5.6 ps at FF.
- The flat clock spread grew from 43.4 to 50.3 ps at release 1.2: the
  patch's gated registers are clocked at 565 ps, earlier than the tree's
  own registers (limit 100 ps).
- The node's timing views differ from its netlist by up to 2.32 ps at an
  interface (fft hold, FF shift), against the view check's 3 ps.

Run records are in `runs/`, with `runs/runs.rst` as the table of runs.

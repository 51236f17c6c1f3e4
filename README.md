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
390.4 x 344.8 um, is in `runs/iqr_node.png`.

**Status: release 1.0, signed off at both levels.** `make signoff` from a
clean checkout of the release commit c3f65dd rebuilt the tile and
the node from the RTL to GDS, through the ECO stage, and the sign-off
command gave SIGNOFF PASS for both with the release bars (`--release`:
nothing open, the locked limits and outline compared, figures within 2% of
`runs/signoff.csv`). The hand-off views, their checks and the project's own
checks passed in the same run. Every figure below is from that run
(`runs/release_signoff.rst`) unless its row names another.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile setup at SS, 5% OCV, extracted | slack >= 0 | +5.5 ps | tile sign-off |
| Tile hold at FF | slack >= 0 | +5.3 ps | tile sign-off |
| Node setup at SS, 5% OCV, extracted | slack >= 0 | +29.1 ps | node sign-off |
| Node hold at FF | slack >= 0 | +8.1 ps | node sign-off |
| Flat setup and hold across both levels, SS and FF, both modes | slack >= 0 | setup +13.7 ps at SS, hold +4.9 ps at FF | `make flat-timing` |
| DR-8 paths through the tiles' pins, flat, setup at SS | slack >= 0 | stall +132.7 ps, broadcasts +92.0 ps, gather +396.5 ps | `make flat-timing` |
| Clock insertion, every register and SRAM pin, both levels | 595 ps | 588.9 ps mean at SS over 74,479 pins | `make flat-timing` |
| Clock skew across the hierarchy | <= 100 ps | 64.4 ps | `make flat-timing` |
| Tile outline | 5,215 to 5,216 um2 (72.219 um square) | 5,215.6 um2 | tile sign-off |
| Node outline | 134,600 to 134,620 um2 (390.420 x 344.790 um) | 134,613 um2 | node sign-off |
| Throughput | <= 512 cycles a group | 256 | bench run `workload` |
| Cross-vector loop | <= 5 cycles | 4, by assertion | tile bench and node bench |
| Stall holds every tile in the next cycle | required | by assertion and bench | tile bench `stalls` |
| SLVT share of cells | <= 32% | tile 15.5%, top 18.7%, node with tiles 16.1%, final netlists | `make slvt-share` |
| Static IR drop, tile | <= 1% | 0.80% | tile sign-off |
| Static IR drop, node | <= 2% | 1.24% at the bumps, 3 mW per SRAM, 10.01 mW per tile | node sign-off |
| Power | | tile 10.01 mW (regular schedule), node 217.5 mW | sign-off |
| Tile utilization at start | 58% | 58.1% (72% final) | `make check-floorplan` |
| Channels between tiles | <= 10 um | 9.969 um (columns), 9.861 um (rows) | `make check-node-floorplan` |
| Tile cells | 24,000 planned, about 18,000 corrected | 17,809 synthesized, 19,238 placed, 20,818 final | tile sign-off, `make cell-account` |
| Top cells | 17,000 planned, about 36,000 corrected (limit 34,000 x 1.5 at synthesis) | 36,317 synthesized, 65,821 placed, 85,152 final | node sign-off, `make cell-account` |
| Node cells with 16 tiles | about 400,000 | 321,261 synthesized, 418,240 final (443,783 in the flat run with taps) | `make cell-account`, flat timing |
| Tile count | 12 to 16 | 16 | `doc/specification.rst`, Size and tile count |
| Views against their blocks, worst difference of interface slack | <= 3 ps | 0.61 ps (node chain_out, setup, SS shift) | `make check-timing-views` |
| Node abstract against its DEF and GDS | every pin, the outline, obstructions | 1,035 pins, 1,140 shapes, M1 to M9 obstructed | `make check-abstract` |
| Coverage, lines and branches | >= 90% | node 99.9% / 99.6%, tile 100% / 100% | sign-off `coverage` |
| Mutants caught (all / control) | >= 85% / 70% | node 93% / 90%, tile 97% / 95% (each on its own bench) | sign-off `mutants` |

Cell counts leave out taps, fill and macros. SRAM timing rests on the
macro's typical-only view, derated by 10%, so every node timing figure
that crosses an SRAM is an estimate.

## Release 1.0

Release 1.0 is commit c3f65dd, built and signed off by the run recorded
in `runs/release_signoff.rst` (release-5). The commits after it change
documents, records and the tools' notes, move one grep pattern of the
placement targets into `tools/tools.mk`, and put the ECO stage's repair
sequence into one procedure for both levels (with it, the tile's
incremental global route also takes the routing layer adjustment). After
that change the ECO stage gave byte-identical final DEFs and SPEF at both
levels. The run's layouts, netlists and
views are byte-identical to those in the working tree on which
`runs/signoff.csv` was recorded (the GDS apart from its time stamps). `.ci/run` passed from clean clones of
c3f65dd, cd1aae7 and f3c5224 with an empty HOME, in 11 minutes each. What is
signed off: the tile and the node at both modes and every corner, with the
locked limits and the outline goals. The hand-off to chip integration is:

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
shift and four-state reset checks. `.ci/run` installs what it needs and
calls it.

`make signoff` rebuilds both levels to GDS, through the ECO stage, and
runs in turn the sign-off command on the tile and on the node, the hand-off
views (`make handoff`) and the own checks (`make signoff-scripts`: flat
timing, floorplan, SLVT share, cell account, the views against their
blocks with a bad view and a bad abstract that must fail, scan shift and
four-state reset checks). It runs every step even after a failure and
lists the failures at the end. `SIGNOFF_FLAGS=--record` writes the figures
to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release
bars. Other targets: `tile-route`, `tile-eco`, `node-route`, `node-eco`,
`flat-timing`, `cell-account`, `check-timing-views`, `check-abstract`,
`netlist-checks`.

The project needs the installed `signoff` command, the project's sign-off.
Only SIGNOFF PASS is signed off. The synthesis, place-and-route, simulation
and equivalence tools, their versions and which step each runs are listed in
`tools/README.rst`.

## What is closed and what is open

Nothing is open against the specification. `signoff/pending` is empty,
and every check of both levels passed in the release run.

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
  (the kit has no antenna rules), frozen (the configuration freezes
  nothing), rebuilt (no rebuilt view is listed) and faults (no fault of
  the project's own is listed) at both levels, and macros and levels at
  the tile, which has no macro and no level below it.

Met with a thin margin:

- Flat hold across both levels is +4.9 ps at FF, at the chain output's
  port budget (`chain_out_data[3]`). The tile's own hold is +5.3 ps at FF.

Run records are in `runs/`, with `runs/runs.rst` as the table of runs.

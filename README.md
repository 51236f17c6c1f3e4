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

**Status: release 1.1, signed off at both levels.** `make signoff` from a
clean checkout of the release commit 438d360 rebuilt the tile and
the node from the RTL to GDS, through the ECO stage, and the sign-off
command gave SIGNOFF PASS for both with the release bars (`--release`:
nothing open, the locked limits, the outline and the release's power and
area goals compared, figures within 2% of `runs/signoff.csv`). The hand-off
views, their checks and the project's own checks passed in the same run.
Every figure below is from that run (release-6 in
`runs/release_signoff.rst`) unless its row names another.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile setup at SS, 5% OCV, extracted | slack >= 0 | +6.5 ps | tile sign-off |
| Tile hold at FF | slack >= 0 | +5.6 ps | tile sign-off |
| Node setup at SS, 5% OCV, extracted | slack >= 0 | +29.7 ps | node sign-off |
| Node hold at FF | slack >= 0 | +7.6 ps | node sign-off |
| Flat setup and hold across both levels, SS and FF, both modes | slack >= 0 | setup +12.0 ps at SS, hold +5.5 ps at FF | `make flat-timing` |
| DR-8 paths through the tiles' pins, flat, setup at SS | slack >= 0 | stall +188.2 ps, broadcasts +134.6 ps, gather +471.7 ps | `make flat-timing` |
| Clock insertion, every register and SRAM pin, both levels | 595 ps | 588.9 ps mean at SS over 74,479 pins | `make flat-timing` |
| Clock skew across the hierarchy | <= 100 ps | 43.4 ps | `make flat-timing` |
| Tile outline | 5,215 to 5,216 um2 (72.219 um square) | 5,215.6 um2 | tile sign-off |
| Node outline | 134,600 to 134,620 um2 (390.420 x 344.790 um) | 134,613 um2 | node sign-off |
| Throughput | <= 512 cycles a group | 256 | bench run `workload` |
| Cross-vector loop | <= 5 cycles | 4, by assertion | tile bench and node bench |
| Stall holds every tile in the next cycle | required | by assertion and bench | tile bench `stalls` |
| SLVT share of cells | <= 32% | tile 15.2%, top 11.7%, node with tiles 14.7%, final netlists | `make slvt-share` |
| Static IR drop, tile | <= 1% | 0.63% | tile sign-off |
| Static IR drop, node | <= 2% | 1.17% at the bumps, 3 mW per SRAM, 9.45 mW per tile | node sign-off |
| Node power on its workload (release goal) | <= 206 mW | 201.2 mW | node sign-off |
| Top cell area (release goal) | <= 10,500 um2 | 9,079.8 um2 | node sign-off |
| Tile power on its workload (release goal) | <= 9.7 mW | 9.45 mW (regular schedule) | tile sign-off |
| Tile cell area (release goal) | <= 3,520.9 um2 | 3,400.0 um2 | tile sign-off |
| Tile utilization at start | 58% | 58.1% (69% final) | `make check-floorplan` |
| Channels between tiles | <= 10 um | 9.969 um (columns), 9.861 um (rows) | `make check-node-floorplan` |
| Tile cells | 24,000 planned, about 18,000 corrected | 17,809 synthesized, 19,238 placed, 20,127 final | tile sign-off, `make cell-account` |
| Top cells | 17,000 planned, about 36,000 corrected (limit 34,000 x 1.5 at synthesis) | 36,317 synthesized, 45,641 placed, 53,399 final | node sign-off, `make cell-account` |
| Node cells with 16 tiles | about 400,000 | 321,261 synthesized, 375,431 final (400,974 in the flat run with taps) | `make cell-account`, flat timing |
| Tile count | 12 to 16 | 16 | `doc/specification.rst`, Size and tile count |
| Views against their blocks, worst difference of interface slack | <= 3 ps | 2.32 ps (node fft, hold, FF shift) | `make check-timing-views` |
| Node abstract against its DEF and GDS | every pin, the outline, obstructions | 1,035 pins, 1,140 shapes, M1 to M9 obstructed | `make check-abstract` |
| Coverage, lines and branches | >= 90% | node 99.9% / 99.6%, tile 100% / 100% | sign-off `coverage` |
| Mutants caught (all / control) | >= 85% / 70% | node 93% / 90%, tile 97% / 95% (each on its own bench) | sign-off `mutants` |

Cell counts leave out taps, fill and macros. SRAM timing rests on the
macro's typical-only view, derated by 10%, so every node timing figure
that crosses an SRAM is an estimate.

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
and again from a clean clone of the final commit. Release 1.0 stays commit c3f65dd and builds as before from a
checkout of that commit. Both releases hand off the same set of views:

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
- Release 1.1: the area and power recovery, with its four goals met
  (`runs/recovery.rst`).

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

- The tile's hold on its broadcasts and stall counts on the top to deliver
  them at least 40 ps after the clock. Flat timing checks the hold at the
  registers behind those pins (+45.7 ps at FF for the broadcasts); no
  check measures the 40 ps directly.
- The cell account leaves 4 of the top's cells (1.8 um2) unclassified:
  inverters that setup repair named as rebuffers, which it classes by net
  only for buffers.
- An explicit broadcast tree (trunks in the channels, or a spine with
  column buffers) was tried in four forms and cost more area and power
  than the router's own buffering, so the broadcasts are buffered by the
  router (`runs/recovery.rst`, Broadcasts).

Met with a thin margin:

- Flat hold across both levels is +5.5 ps at FF, at the sample bus
  input's port budget (`u_pass_through.first_stage_data[139]`). The
  tile's own hold is +5.6 ps at FF.
- The node's timing views differ from its netlist by up to 2.32 ps at an
  interface (fft hold, FF shift), against the view check's 3 ps.

Run records are in `runs/`, with `runs/runs.rst` as the table of runs.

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

**Status: signed off at both levels.** `make signoff` from a clean
checkout of commit 7f5c563 rebuilt the tile and the node from the RTL to
GDS, and the sign-off command gave SIGNOFF PASS for the tile and for the
node. The hand-off views and the project's own checks (flat timing across
both levels, clock arrivals, floorplan, SLVT share, scan shift and
four-state reset checks) passed in the same run. Every figure below is
from that run (`runs/release_signoff.rst`), with the flat timing rerun in
the same build at commit 7611b5c, unless its row names another. With the release bars (`signoff run --release`, nothing open, locked
limits compared, figures within 2% of `runs/signoff.csv`) both levels
also gave SIGNOFF PASS, on the same layouts rebuilt in the working tree.
The RTL is frozen (see below).

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile setup at SS, 5% OCV, extracted | slack >= 0 | +5.6 ps | tile sign-off |
| Tile hold at FF | slack >= 0 | +2.2 ps | tile sign-off |
| Node setup at SS, 5% OCV, extracted | slack >= 0 | +12.2 ps | node sign-off |
| Node hold at FF | slack >= 0 | +9.3 ps | node sign-off |
| Flat setup and hold across both levels, SS and FF, both modes | slack >= 0 | setup +9.5 ps at SS, hold +2.2 ps at FF | `make flat-timing` |
| DR-8 paths through the tiles' pins, flat, setup at SS | slack >= 0 | stall +182.3 ps, broadcasts +110.4 ps, gather +329.7 ps | `make flat-timing` |
| Clock insertion, every register and SRAM pin, both levels | 595 ps | 590.2 ps mean at SS over 74,479 pins | `make flat-timing` |
| Clock skew across the hierarchy | <= 100 ps | 48.1 ps | `make flat-timing` |
| Throughput | <= 512 cycles a group | 256 | bench run `workload` |
| Cross-vector loop | <= 5 cycles | 4, by assertion | tile bench and node bench |
| Stall holds every tile in the next cycle | required | by assertion and bench | tile bench `stalls` |
| SLVT share of cells | <= 32% | tile 15.6%, top 19.4%, node with tiles 16.4%, routed | `make slvt-share` |
| Static IR drop, tile | <= 1% | 0.79% | tile sign-off |
| Static IR drop, node | <= 2% | 1.23% at the bumps, 3 mW per SRAM, 9.99 mW per tile | node sign-off |
| Power | | tile 9.99 mW (regular schedule), node 217.9 mW | sign-off |
| Tile utilization at start | 58% | 58.1% (72.1% routed) | `make check-floorplan` |
| Channels between tiles | <= 10 um | 9.969 um (columns), 9.861 um (rows) | `make check-node-floorplan` |
| Tile cells | 24,000 planned | 17,809 synthesized, 20,641 placed | tile sign-off |
| Top cells | 17,000 planned (limit 34,000 x 1.5 at synthesis) | 36,317 synthesized, 87,507 placed | node sign-off |
| Node cells with 16 tiles | about 400,000 | 321,163 synthesized, 443,306 in the routed netlists (fill and taps included) | node sign-off, flat timing |
| Tile count | 12 to 16 | 16 | `doc/specification.rst`, Size and tile count |
| Coverage, lines and branches | >= 90% | node 99.9% / 99.6%, tile 100% / 100% | sign-off `coverage` |
| Mutants caught (all / control) | >= 85% / 70% | node 93% / 90%, tile 97% / 95% (each on its own bench) | sign-off `mutants` |

SRAM timing rests on the macro's typical-only view, derated by 10%, so
every node timing figure that crosses an SRAM is an estimate.

## RTL freeze and outline

The RTL is frozen as of commit 7f5c563 (its last change is 5e78e77). From
here an RTL change needs a reason from a report, a review or a failing
test, stated in its commit.

The outline is fixed with it. The tile's core holds its 2,847 um2 of
synthesized cells at the starting utilization of 58%, which gives a core
of 4,898 um2 (rows of 70.038 x 69.930 um) and, with 1.08 um of margin, a
die of 72.219 x 72.219 um. The node's 4 x 4 array keeps channels of 10 um
at most on the placement grid (82.188 um and 82.080 um pitches, an array
of 318.783 x 318.459 um). The SRAM column sets the core height, and the
SRAM strip, the top's logic column, the array and an east strip for the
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

`make signoff` rebuilds both levels to GDS and runs, in turn, the sign-off
command on the tile, on the node, the hand-off views (`make handoff`: GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels) and
the own checks (`make signoff-scripts`). It runs every step even after a
failure and lists the failures at the end. `SIGNOFF_FLAGS=--record`
writes the figures to `runs/signoff.csv`. Other targets: `tile-route`,
`node-route`, `flat-timing`, `netlist-checks`.

The project needs the installed `signoff` command, the project's sign-off.
Only SIGNOFF PASS is signed off. The synthesis, place-and-route, simulation
and equivalence tools, their versions and which step each runs are listed in
`tools/README.rst`.

## What is closed and what is open

Closed:

- Specification, interface, integration notes and review table in `doc/`.
- Bit-exact model and its vectors, full-size RTL of both levels, the node
  bench written from the specification, and a tile bench.
- Both levels synthesized, placed, clocked, routed and signed off (SIGNOFF
  PASS), from a clean checkout, with GDS and the views for the chip.
- Flat timing across both levels with the DR-8 paths, and clock insertion
  and skew over every register and SRAM clock pin.
- Own scan-shift and four-state checks of both routed netlists, floorplan
  and SLVT checks.
- RTL freeze and the outline.
- Release runs of both levels (`--release`): SIGNOFF PASS.

Open:

- Hold inside the tile has 2.2 ps at FF, the same in the flat run.
- The scan checks are functional, without delays or a capture cycle.

Run records are in `runs/`, with `runs/runs.rst` as the table of runs.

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

The routed tile, 72.2 um square (`runs/iqr_tile.png`); the placed node is in
`runs/iqr_node.png`.

**Status: not signed off.** The tile has passed every sign-off check except
gate-level simulation from one random start, whose cause is fixed in the RTL
but not yet re-run in full. The node is routed with its GDS and has had one
full sign-off run: timing, clocks, drop and gate-level simulation pass, and
the open items are in `signoff/pending`. Tile figures are from commit
c0d2e68 and node figures from commit 41c980f, each in the run named in its
row.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile setup at SS, 5% OCV, extracted | slack >= 0 | +5.6 ps | tile sign-off, `runs/iqr_tile_route.rst` |
| Tile hold at FF | slack >= 0 | +2.2 ps | tile sign-off |
| Node setup at SS, 5% OCV, extracted | slack >= 0 | +24.3 ps | node sign-off, `runs/node_route.rst` |
| Node hold at FF | slack >= 0 | +5.2 ps | node sign-off |
| Node setup at global placement | within 50 ps | 0.0 ps | `runs/node_place.rst` |
| Throughput | <= 512 cycles a group | 256 | bench run `workload` |
| Cross-vector loop | <= 5 cycles | 4, by assertion | tile bench and node bench |
| Stall holds every tile in the next cycle | required | by assertion and bench | tile bench `stalls` |
| Clock insertion, every register and SRAM pin, both levels | 595 ps | 596.1 ps mean at SS, extracted (node-route-8); 595.2 ps on node-route-10 | `runs/node_route.rst` (own measurement) |
| Clock skew across the hierarchy | <= 100 ps | 54.1 ps (node-route-8); 87.2 ps on node-route-10 | `runs/node_route.rst` (own measurement; flat timing not run) |
| SLVT share of cells | <= 32% | tile 15.6% routed, top 3.0% synthesized | `scripts/cell_counts.py` |
| Static IR drop, tile | <= 1% | 0.76% | tile sign-off |
| Static IR drop, node | <= 2% | 1.62% | node sign-off, 3 mW per SRAM |
| Tile utilization at start | 58% | 58.1% (72.1% routed) | tile floorplan |
| Channels between tiles | <= 10 um | 10.000 um (columns), 9.892 um (rows) | node floorplan |
| Tile cells | 24,000 planned | 17,809 synthesized, 20,641 placed | tile sign-off |
| Top cells | 17,000 planned (limit 34,000 x 1.5 at synthesis) | 36,331 synthesized, 89,133 placed | node sign-off |
| Tile count | 12 to 16 | 16 | `doc/specification.rst`, Size and tile count |
| Coverage, lines and branches | >= 90% | node 99.9% / 99.6%, tile 100% / 100% | sign-off `coverage` on 5d16bb0 |
| Mutants caught (all / control) | >= 85% / 70% | node 93% / 90%, tile 97% / 95% | sign-off `mutants` on 5d16bb0 |

SRAM timing rests on the macro's typical-only view, so every node timing
figure that crosses an SRAM is an estimate.

## Running

`make ci` is the test command. It runs the model's tests, `signoff run
--only lock,design,bench,coverage,mutants` for the tile and the node, the
tile's flow through global placement with scan, an equivalence proof of the
placed tile against the RTL, `signoff run --early` on the placed tile and on
the node's synthesized netlist, the floorplan check, and the tile's scan
shift and four-state reset checks. `.ci/run` installs what it needs and
calls it.

`make signoff` rebuilds the tile to GDS, writes its views and runs the
sign-off command on it, then does the same for the node. Other targets: `tile-route`, `tile-views`,
`node-place`, `node-cts`, `netlist-checks`.

The project needs the installed `signoff` command, the project's sign-off.
Only SIGNOFF PASS is signed off. The synthesis, place-and-route, simulation
and equivalence tools, their versions and which step each runs are listed in
`tools/README.rst`.

## What is closed and what is open

Closed:

- Specification, interface, integration notes and review table in `doc/`.
- Bit-exact model and its vectors, full-size RTL of both levels, the node
  bench written from the specification, and a tile bench.
- Both levels synthesized at full size; both placed at 1.0 GHz within 5% of
  the period at SS.
- Tile clock tree, routing, GDS, LEF, Liberty at SS, TT and FF, SPEF and a
  full sign-off run.
- Node clock tree balanced across both levels, routing on M2 to M7, GDS,
  and a full sign-off run.
- Own scan-shift and four-state checks of both placed netlists.

Open (each with its figure in `signoff/pending` where sign-off reports it):

- Gate-level simulation from a random start: the node's internal
  assertions fire before reset has acted (tile sign-off `gatesim`).
- Node: the full sign-off ran on node-route-8 and failed structure,
  crossings, DRC, LVS and electrical. On node-route-10 those checks, slack
  and clocks pass in partial runs (`runs/node_signoff.rst`), but no full
  run has been made on it, nor one on a passing tile report, and the
  node's figures are not in `runs/signoff.csv`.
- Flat timing across the hierarchy (both netlists with each tile's SPEF) is
  not yet scripted; skew and insertion across both levels come from the
  node flow's own measurement.
- `make signoff` runs the tile's sign-off and then the node's; it has not
  been run from a clean checkout.
- RTL freeze and the outline are not yet declared.

Run records are in `runs/`, with `runs/runs.rst` as the table of runs.

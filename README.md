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
gate-level simulation from one random start. The node is placed and has a
clock tree, but is not yet routed or signed off. Figures below are from
commit c0d2e68 and the runs named in each row.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile setup at SS, 5% OCV, extracted | slack >= 0 | +5.6 ps | tile sign-off, `runs/iqr_tile_route.rst` |
| Tile hold at FF | slack >= 0 | +2.2 ps | tile sign-off |
| Node setup at SS after the clock tree (estimated wires) | slack >= 0 | -63.6 ps, 9 scan-input paths | `runs/node_cts.rst` |
| Node setup at global placement | within 50 ps | 0.0 ps | `runs/node_place.rst` |
| Throughput | <= 512 cycles a group | 256 | bench run `workload` |
| Cross-vector loop | <= 5 cycles | 4, by assertion | tile bench and node bench |
| Stall holds every tile in the next cycle | required | by assertion and bench | tile bench `stalls` |
| Clock insertion, every register and SRAM pin, both levels | 595 ps | 611 ps mean (553 to 623) | `runs/node_cts.rst` (estimate, unrouted) |
| Clock skew across the hierarchy | <= 100 ps | 70 ps | `runs/node_cts.rst` (estimate, unrouted) |
| SLVT share of cells | <= 32% | tile 15.6% routed, top 3.0% synthesized | `scripts/cell_counts.py` |
| Static IR drop, tile | <= 1% | 0.76% | tile sign-off |
| Static IR drop, node | <= 2% | 1.30% VDD, 1.31% VSS | `flow/node/ir.tcl` (estimate, not sign-off's) |
| Tile utilization at start | 58% | 58.1% (72.1% routed) | tile floorplan |
| Channels between tiles | <= 10 um | 10.000 um (columns), 9.892 um (rows) | node floorplan |
| Tile cells | 24,000 planned | 17,809 synthesized, 20,641 placed | tile sign-off |
| Top cells | 17,000 planned (limit 34,000 x 1.5 at synthesis) | 36,331 synthesized | node synthesis |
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
sign-off command on it. Other targets: `tile-route`, `tile-views`,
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
- Own scan-shift and four-state checks of both placed netlists.

Open (each with its figure in `signoff/pending` where sign-off reports it):

- Gate-level simulation from a random start: the node's internal
  assertions fire before reset has acted (tile sign-off `gatesim`).
- Node: nine scan-input paths after the clock tree, insertion 611 ps
  against 595, then routing, GDS and the node's full sign-off.
- Flat timing across the hierarchy, and skew and insertion measured on the
  routed node.
- RTL freeze and the outline are not yet declared.

Run records are in `runs/`, with `runs/runs.rst` as the table of runs.

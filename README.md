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

The routed tile of release 1.3, 72.2 um square (`runs/iqr_tile.png`); the
routed node, 390.4 x 344.8 um, is in `runs/iqr_node.png`. Where the spare
groups stand is drawn in `runs/iqr_tile_spares.png` and
`runs/iqr_node_spares.png`. Release 1.4's metal-only ECO, with the spares
in use and the rerouted nets, is in `runs/iqr_node_metal_eco.png` and, for
the APB corner, `runs/iqr_node_metal_eco_apb.png`; release 1.2's node,
with the cells of its functional ECO in red, is in `runs/iqr_node_eco.png`.

**Status: release 1.4, signed off.** Release 1.4 refuses unprivileged
configuration writes (`doc/interface.rst`, APB registers): a write with
`apb_pprot[0]` low gets `apb_pslverr`, changes nothing, and sets
`STATUS.write_refused`. It is a metal-only ECO of release 1.3's node,
wired on the spare cells that release 1.3 placed: every cell stays as and
where it was, fill included, and M6 to M9 keep their shapes but for
`apb_pprot[0]`'s via on its pin (`runs/metal_eco.rst`). The tile is
release 1.3's. `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of the release commit 51a24d6, beside the working checkout,
rebuilt release 1.3's tile and node from the RTL to GDS and signed them
off, applied release 1.4's patch, ran the ECO on the node's final database
and signed the ECO'd node off: SIGNOFF PASS for `iqr_tile`, `iqr_node` and
`iqr_node_metal_eco` with the release bars (`--release`: nothing open, the
locked limits, the frozen layers, the goals and the figures within 2% of
`runs/signoff.csv` compared). Both nodes' proofs against their synthesized
netlists, the hand-off views of both releases and every own check of both
nodes, bad-input cases included, passed in the same run, and its layouts
are byte-identical to the working tree's on which the figures were
recorded (the GDS but for their date records). Every figure below is from that run (release-9 in
`runs/release_signoff.rst`) unless its row names another.

## Targets and results

Figures of release 1.4, from the release run (release-9 in
`runs/release_signoff.rst`) unless the row names another run. The tile is
release 1.3's, so its rows are release 1.3's tile, rebuilt and signed off
again by the same run; the node rows are the ECO'd node's.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile setup at SS, 5% OCV, extracted | slack >= 0 (goal +5 ps) | +6.8 ps | tile sign-off |
| Tile hold at FF | slack >= 0 (goal +5 ps) | +7.5 ps | tile sign-off |
| Node setup at SS, 5% OCV, extracted | slack >= 0 (goal +5 ps) | +33.0 ps | ECO sign-off |
| Node hold at FF | slack >= 0 (goal +5 ps) | +11.1 ps | ECO sign-off |
| ECO: cells added, removed, moved, resized (goal) | 0 each | 0, 0, 0, 0 | ECO sign-off |
| ECO: nets rerouted (goal) | <= 200 | 30 | ECO sign-off |
| ECO: masks M6 to M9 and V6 to V8 | unchanged, but for `apb_pprot[0]` on M6 | unchanged; M6 2 shapes of `apb_pprot[0]` at its pin | ECO sign-off `frozen`, `make eco-stages` |
| ECO: patch against the patched RTL's synthesis | equivalent | EQUIVALENT | `make eco-equiv` |
| Flat setup and hold across both levels, SS and FF, both modes | slack >= 0 | setup +5.1 ps at SS, hold +7.9 ps at FF | `make eco-flat-timing` |
| DR-8 paths through the tiles' pins, flat, setup at SS | slack >= 0 | stall +164.5 ps, broadcasts +125.2 ps, gather +424.5 ps | `make eco-flat-timing` |
| Earliest arrival at the tiles' broadcast and stall pins after the early clock at the capturing register, SS and FF | >= 40 ps (the tile's minimum input delay) | broadcasts +52.0 ps, stall +92.5 ps at FF | `make eco-flat-timing` |
| Clock insertion, every register and SRAM pin, both levels, spare flops included | 595 ps | 591.9 ps mean at SS over 75,587 pins | `make eco-flat-timing` |
| Clock skew across the hierarchy | <= 100 ps | 42.8 ps | `make eco-flat-timing` |
| Tile outline | 5,215 to 5,216 um2 (72.219 um square) | 5,215.6 um2 | tile sign-off |
| Node outline | 134,600 to 134,620 um2 (390.420 x 344.790 um) | 134,613 um2 | ECO sign-off |
| Outline and pins against release 1.1 | equal | both abstracts: outline and every pin's shapes equal (426 and 1,035 pins) | `make compare-lef`, `make eco-compare-lef` |
| Throughput | <= 512 cycles a group | 256 | bench run `workload`, ECO sign-off |
| Cross-vector loop | <= 5 cycles | 4, by assertion | tile bench and node bench |
| Stall holds every tile in the next cycle | required | by assertion and bench | tile bench `stalls` |
| SLVT share of cells | <= 32% | tile 14.4%, top 9.0%, node with tiles 13.7%, final netlists | `make slvt-share`, `make eco-slvt-share` |
| Static IR drop, tile | <= 1% | 0.62% | tile sign-off |
| Static IR drop, node | <= 2% | 1.18% at the bumps | ECO sign-off |
| Node power on its workload (goal) | <= 206 mW | 203.2 mW | ECO sign-off |
| Top cell area (goal) | <= 10,500 um2 | 9,368.1 um2 | ECO sign-off |
| Tile power on its workload (goal) | <= 9.7 mW | 9.60 mW (regular schedule) | tile sign-off |
| Tile cell area (goal) | <= 3,520.9 um2 | 3,461.3 um2 | tile sign-off |
| Spare cells, share of placed standard cells | 1% to 2% | tile 330 of 20,743 (1.59%), top 812 of 55,084 (1.47%); 14 of the top's in use after the ECO | `make check-spares`, `make eco-check-spares` |
| Spare reach | tile: every cell within 20 um; top: every cell outside the channels within 30 um, groups <= 60 um apart along the strips | 9.1 um; 19.2 um, 32.9 um | `make check-spares` |
| Tile utilization at start | 58% | 58.1% | `make check-floorplan` |
| Channels between tiles | <= 10 um | 9.969 um (columns), 9.861 um (rows) | `make eco-check-node-floorplan` |
| Tile cells | 24,000 planned, about 18,000 corrected | 17,809 synthesized, 20,743 final | tile sign-off, `make cell-account` |
| Top cells | 17,000 planned, about 36,000 corrected (limit 34,000 x 1.5 at synthesis) | 36,759 synthesized (release 1.4's copy 36,812), 55,084 final | node sign-off, `make cell-account` |
| Node cells with 16 tiles | about 400,000 | 321,703 synthesized, 386,972 final (412,515 in the flat run with taps) | node sign-off, flat timing |
| Tile count | 12 to 16 | 16 | `doc/specification.rst`, Size and tile count |
| Views against their blocks, worst difference of interface slack | <= 3 ps | 1.10 ps (node `chain_in`, SS shift setup); tile 0.54 ps | `make eco-check-timing-views`, `make check-timing-views` |
| Node abstract against its DEF and GDS | every pin, the outline, obstructions | 1,035 pins, 1,140 shapes, M1 to M9 obstructed | `make eco-check-abstract` |
| Scan chains, shift through every chain | all 17 | 17 pass; chains 0 to 15 4,723 or 4,724 flops, chain 16 130 | `make eco-netlist-checks` |
| Coverage, lines and branches | >= 90% | node 99.9% / 99.6% (release 1.4's bench), tile 100% / 100% | sign-off `coverage` |
| Mutants caught (all / control) | >= 85% / 70% | node 93% / 85% (release 1.4's bench), tile 97% / 95% (each on its own bench) | sign-off `mutants` |

Cell counts leave out taps, fill and macros. SRAM timing rests on the
macro's typical-only view, derated by 10%, so every node timing figure
that crosses an SRAM is an estimate.

## Release 1.4

Release 1.4 is commit 51a24d6. Its change is `eco/release_1_4.patch`
(RTL and bench), applied by make to a copy under `build/`; `rtl/`, `tb/`,
the constraints and the flow stay release 1.3's, so release 1.3 builds and
signs off beside it in the same `make signoff`.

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
that `make handoff` builds from 438d360.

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

## RTL freeze and outline

The RTL was frozen as of commit 7f5c563, and its one change since is the
fold of release 1.3: release 1.2's `GROUP_COUNT` in `rtl/`, `tb/` and the
node's design description, as locked by the specification. The tile's RTL
is unchanged, and so is its synthesized netlist.

The outline is frozen with it, and the specification's locked limits hold
it as a goal on the die area at each level. The tile's core holds its
2,847 um2 of synthesized cells at the starting utilization of 58%, which
gives a core of 4,898 um2 (rows of 70.038 x 69.930 um) and, with 1.08 um of
margin, a die of 72.219 x 72.219 um. The node's 4 x 4 array keeps channels
of 10 um at most on the placement grid (82.188 um and 82.080 um pitches, an
array of 318.783 x 318.459 um). The SRAM column sets the core height, and
the SRAM strip, the top's logic column (37.422 um, a frozen setting from
release 1.3), the array and an east strip for the chain-out registers set
its width: a core of 386.100 x 340.470 um and a die of 390.420 x 344.790
um. `doc/specification.rst` (Levels and floorplan) gives the steps.

## Running

`make ci` is the test command. It runs the model's tests, `signoff run
--only lock,design,bench,coverage,mutants` for the tile and the node (the
group counter's unit bench among the node's benches), the tile's flow
through global placement with scan and spare cells, an equivalence proof
of the placed tile against the RTL, `signoff run --early` on the placed
tile and on the node's synthesized netlist, the floorplan check, the spare
cell check of the placed tile, and the tile's scan shift and four-state
reset checks. It also applies release 1.4's patch (`make eco-src`) and runs
`signoff run --only lock,design,bench` of `signoff/iqr_node_metal_eco.toml`.
`.ci/run` installs what it needs and calls it.

`make signoff RELEASE_1_1_VIEWS=DIR` rebuilds both levels to GDS, through
the ECO stage, and runs in turn the sign-off command on the tile and on the
node, the node's equivalence proof against its synthesized netlist (`make
node-equiv`), the hand-off views (`make handoff`) and the own checks (`make
signoff-scripts`: flat timing, floorplan, SLVT share, cell account, the
views against their blocks with a bad view and a bad abstract that must
fail, a bad flat report that must fail, the spare cells of both final
layouts with five bad layouts that must fail, the abstracts against
release 1.1's with a moved pin that must fail, scan shift and four-state
reset checks), then release 1.4: the ECO's stages on the node's final
database (`make metal-eco`), its sign-off (`make metal-eco-signoff`), its
proof against the patched copy's synthesis (`make eco-equiv`), its
hand-off views and its own checks (`make metal-eco-checks`: the same checks
on the ECO'd node, the spare check against the ECO's assignment with two
bad cases, the derivation on a bad netlist and the reset check on a
netlist whose `write_refused` never clears, which must fail). It runs
every step even after a failure and lists the failures at the end. `SIGNOFF_FLAGS=--record` writes the figures to
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release
bars. Other targets: `tile-route`, `tile-eco`, `node-route`, `node-eco`,
`flat-timing`, `cell-account`, `check-timing-views`, `check-abstract`,
`check-spares`, `compare-lef`, `netlist-checks`, `tile-routed-picture`,
`node-routed-picture`, and for release 1.4 `eco-src`, `eco-synth`,
`eco-patch`, `eco-map`, `eco-layout`, `eco-stages`, `eco-pictures`.

The project needs the installed `signoff` command, the project's sign-off.
Only SIGNOFF PASS is signed off. The synthesis, place-and-route, simulation
and equivalence tools, their versions and which step each runs are listed in
`tools/README.rst`.

## What is closed and what is open

Nothing is open against the specification. `signoff/pending` is empty.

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
  skew over every register and SRAM clock pin, the arrivals behind each
  interface, and the earliest arrival at the tiles' stall and broadcast
  pins.
- Own scan-shift and four-state checks of both final netlists, floorplan
  and SLVT checks.
- Release 1.1: the area and power recovery (`runs/recovery.rst`).
- Release 1.2: `GROUP_COUNT` as a functional ECO (`runs/functional_eco.rst`).
- Release 1.3: the fold of `GROUP_COUNT` into the base, spare cells at
  both levels with their checks, the abstracts equal to release 1.1's, the
  goals of both levels (`runs/spare_cells.rst`).
- Release 1.4: privileged configuration writes as a metal-only ECO of
  release 1.3's node on its spares, with its own sign-off configuration,
  frozen masks and goals, its proof, bench and own checks
  (`runs/metal_eco.rst`); the flat setup path read (design review ME-6).

Open, not checked, or checked only in part:

- The node has no equivalence proof against its RTL: `make node-equiv`
  proves the routed node equal to its own synthesized netlist, with the
  settings of release 1.2's passing proof, because no run has yet decided
  the node against its RTL (release 1.2: no answer within 30 minutes in
  three settings). Sign-off's `equiv` (routed against synthesized) and
  `rtl` (routed against the RTL, with points that rest on random
  simulation) checks pass. The tile's placed netlist is proved against the
  RTL, in CI too.
- One control mutant survives the node bench: bit 11 of the stored group
  count, which shows only after 2,048 groups (524,288 cycles, about a
  minute of the node bench against its 40 s runs). The group counter's
  unit bench, whose wrap run catches it, cannot kill a sign-off mutant,
  since mutants are drawn in the node as a whole. Two more control
  mutants (in the gather) and two of the whole draw survive, as in
  release 1.2.
- CI never places the top, so it cannot check the top's spare cells;
  `make check-spares` checks them in `make signoff`.
- Dont_touch is not in a DEF, so the spare check reads its effect (every
  group's cells, masters, places and ties unchanged in the final layout),
  not the attribute. The top cells in the channels are not within reach of
  a spare group, by design.
- Release 1.4: the ECO'd node has no proof against the patched RTL of its
  own; `make eco-equiv` proves it against the patched copy's synthesized
  netlist (the new register paired with its spare by name in a copy of
  the golden), and sign-off's `equiv` and `rtl` pass. The points are found
  by random simulation, and the proofs decide them. Six patch gates lie
  30.9 to 44.6 um from their connections, over the 30 um the mapping aims
  at. No mutant of the draw fell on the unprivileged-write term; the one
  in the changed logic (the clear value of `write_refused`) is caught. The
  `privilege` run took the place of the second `stalls` seed in release
  1.4's bench. `make eco-xcheck-bad` (the reset check on a netlist whose
  `write_refused` never clears, which must fail) came after the release
  commit, so the release run did not run it; it failed as it must in the
  working tree.
- The scan checks are shift simulations without delays or a capture
  cycle, so no stuck-at coverage is claimed.
- The SRAM has a typical view only, so the node's timing across the SRAMs
  is an estimate under a 10% derate.
- The timing views are written without the model writer's margin for gate
  inputs that a reset switches together, because neither the blocks' own
  timing nor sign-off counts that effect. `doc/integration.rst` (Timing
  models) gives what the margin would add.
- The arrival at the tiles' broadcast and stall pins is held to 40 ps
  after the early clock at the capturing register; against the late clock
  the broadcasts have +8.8 ps at FF (release 1.2: -3.1 ps), reported and
  not held. The tile's other registered inputs are not measured this way.
- The cell account leaves 17 of the top's cells (9.2 um2) unclassified.
- An explicit broadcast tree was tried in four forms in release 1.1 and
  cost more area and power than the router's own buffering
  (`runs/recovery.rst`, Broadcasts).
- Sign-off checks with nothing to judge (N/A) in the release run: antenna
  (the kit has no antenna rules), rebuilt (no rebuilt view is listed),
  faults (no fault of the project's own is listed) at every level, frozen
  at the tile and release 1.3's node (a base, not an ECO), and macros and
  levels at the tile, which has no macro and no level below it.

Met with a thin margin:

- Flat setup across both levels is +5.1 ps at SS (release 1.2: +12.0 ps),
  in release 1.3 and 1.4 alike. The path lies inside every tile (a carry
  chain from `u_s3` into `u_s4`), and flat timing reads it on the router's
  extraction, 7.4 ps worse than the tile's sign-off extraction
  (`runs/metal_eco.rst`, Flat setup). A later base of the tile would have
  to close it; no node change moves it. The +5 ps goals are held on each
  level's sign-off.
- Tile sign-off setup is +6.8 ps and hold +7.5 ps, 1.8 and 2.5 ps above the +5 ps goals; the tile's ECO stage aims at +5 ps (its own estimate +5.1 ps setup).

Run records are in `runs/`, with `runs/runs.rst` as the table of runs.

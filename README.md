# Floydada-NR

Floydada-NR is the FP16 denoising engine of one camera pipe in a phone ISP. It takes groups
of sixteen 8x8 blocks on a 128-bit AXI4-Stream from the line buffer, computes the block
distances, runs a 3D Haar transform, hard threshold and inverse transform on each group, and
streams the filtered rows east to the aggregation block. Eight identical tiles (`nr_tile`,
eight FP16 FMA lanes each) run one statically scheduled program under a top level
(`nr_engine`) that holds the stream decoder, the sequencer, nine 256x128 SRAMs, the feeders
and the output merger. It is built on ASAP7 at 800 MHz (1.25 ns at SS, 0.63 V, 100 C).

![The routed tile, 68 x 136 um: the FMA lanes in the middle rows, feeder ports on the north edge](runs/nr_tile_routed.png)

**Status: not signed off.** The tile is routed, has a GDS and signs off (`SIGNOFF PASS
nr_tile`). The top has a clock tree and a global route but no detailed route, GDS or sign-off
run yet, and the throughput misses its limit (below).

## RTL freeze

The RTL is frozen at commit bfd0828 (the reset of the feeder request fields, the chain tag
and the east framing bits, which the four-state reset check called for). From here on an RTL
change needs a reason from a report, a review finding or a failing test, and CI measures
coverage with every bench run.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench on RTL, bit-exact against the model | every run passes | 13 of 13 bench items | bench, bfd0828 |
| Cycles per group pass of one tile | at most 2,000 | **2,717, missed** | bench workload, bfd0828 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 19 of 20 (top draw) | bench, bfd0828 |
| Coverage, lines and branches | 90% | 99.8% and 99.1% | bench, bfd0828 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | run 6, da91526 |
| Tile setup and hold slack, sign-off, extracted | at least 0 | +147 ps, +1.5 ps | run 6, da91526 |
| Tile DRC, LVS, routing | as specified | pass (LVS traces metal to pins; the kit has no LVS deck) | run 6, da91526 |
| Tile IR drop, static | 1% | 0.29% (2.1 mV) | run 6, da91526 |
| Tile clock tree | about 200 ps, 30 ps skew (plan) | 279 ps at SS, 41 ps skew | run 6, da91526 |
| Tile power, bench workload | none | 10.5 mW | run 6, da91526 |
| Top setup slack, func, SS | at least 0 | **-183.3 ps** after global route, placement parasitics (estimate) | run 8, da91526 |
| Top global route overflow | none | 0 | run 8, da91526 |
| Tile cells, synthesized | 27,000 planned | 35,930 | run 6, bfd0828 |
| Top cells, synthesized, without buffers and ties | 16,000 planned | 22,985 | run 2, 48b5a54 |
| Tile outline | 1:2 at 58% | 68.04 x 136.08 um | run 6, bfd0828 |
| Tile pin alignment, west/east pairs | same offset and layer | 279 of 279, routed tile | run 6, bfd0828 |
| Scan chains, shifted in gate simulation | every chain | tile 16 of 16 (routed), top 16 of 16 (placed, with the routed tile) | runs 6 and 8 |
| No control output unknown after reset | four-state simulation | pass: routed tile, and the top's placed netlist with it (both failed before the fix of bfd0828) | runs 5, 6 and 8 |
| Hold buffers | under 8% of cell area | tile 5.2%, top 5.5% (run 7's tree stage), engine 5.2% | runs 6 and 7 |
| SLVT share | at most 32% | tile 18.1%, top 19.2%, engine 18.2% | runs 6 and 7 |
| Clock insertion, flat, SS | at most 595 ps | **735 ps, missed** (top's flops 532 to 735, tiles' 564 to 609; global-route estimate) | run 8, da91526 |
| Clock skew, flat, SS | at most 100 ps | **203 ps among flops, missed**; each tile 45 ps | run 8, da91526 |
| SRAM clock lead | about 60 ps | 49 ps ahead of the registers' mean, flat (-68 to +147 ps a RAM at the tree stage) | run 8, da91526 |
| Operand fetch, bank read to lane input | exactly 4 cycles | 4: registers fixed in the RTL, the top's part asserted | bench |
| Result chain, tile 0 to east port | at most 10 cycles | 9: one register a tile, the merger's two asserted | bench |
| Neighbour timing, flat, every tile-to-tile hop | met | met at SS: setup +422 to +438 ps, hold +177 to +193 ps (FF not run) | run 8, da91526 |
| Flat setup and hold, SS, func | at least 0 | **setup -776 ps** (the chain-run enable into tile 0), **hold -57.8 ps** (94 endpoints); FF and shift not run | run 8, da91526 |
| Top DRC, LVS, IR drop (2%) | as specified | not run yet | |

Figures that rest on the SRAMs use their typical-only timing view with a 10% derate, so they
are estimates.

## What is open

- Throughput. The filter program takes 2,717 cycles a pass. The register file's single write
  port bounds the loops, and the first pixel row is final only after about 1,088 FMA issues,
  so even a perfect schedule of this transform order needs about 2,100 cycles. A second
  program in the model, in cube order, takes 2,434 (2,357 with a second write port), and the
  east port and feeder bounds of its loops alone come to about 2,014 (`runs/cube_order.rst`).
  This is listed in `signoff/pending`.
- The top. Its tree, global route and timing repair exist (run 8), but not its detailed
  route, GDS or sign-off run, and the flat checks ran at SS in `func` only, on an estimate of
  its parasitics. Setup misses by 183 ps in `func` (776 ps read flat) on the run and
  chain-run enables to the clock gates and tiles, whose clocks arrive about 200 ps before
  the flops' (`runs/engine_routed.rst`). The builder's tree lands the top's flops at 532 to
  735 ps at SS, so flat insertion and skew miss, and a tree designed as a spine through the
  feeder band is the next work (`runs/engine_clock_tree.rst`). These are in
  `signoff/pending`.
- Two mutants of the tile's draw survived (the draw passes); each needs a better test.
- The top's placement gathers the feeder and bank-port logic above the middle channel
  instead of one column a tile.

## Building

The project needs the `signoff` command of this machine (the project's sign-off), with
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout and Python 3. `build/` holds every result and is rebuilt by `make`.

| Command | What it does |
|---|---|
| `make cases` | writes the bench vectors in `tests/cases/` from the model |
| `make bench` | sign-off's lock, design, bench, mutant and coverage checks on the RTL |
| `make nr_tile-final` | the tile through synthesis, scan, placement, clock tree, routing and GDS |
| `make nr_engine-final` | the routed tile's views, then the top to GDS |
| `make signoff` | both levels to GDS, `signoff run` on each with `--record`, and our own checks |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make nr_tile-gate floorplan-check` | our own checks of the placed tile |
| `make early` | sign-off's early checks on both levels |

Our own checks, which `make signoff` runs after the sign-off command:

| Target | Check |
|---|---|
| `gate-scan` | a pattern shifted through all 16 chains of the tile and of the top (Verilator) |
| `gate-reset` | no control output unknown after reset, tile and top netlists (Icarus, four-state) |
| `pin-alignment` | every west/east pin pair of the routed tile at the same offset and layer |
| `checks-timing` | flat setup and hold of the top with all eight tiles, SS and FF, both modes, and every tile-to-tile hop |
| `checks-clock` | flat clock insertion and skew over every register of both levels |
| `checks-cells` | hold-buffer area and SLVT share, per level and for the engine |
| `checks-ir` | static IR drop of the tile and the top, and their sum against 3% |

The test command, which CI runs on every landing, is `bash .ci/run`. From a clean checkout it
took 22 to 31 minutes on this machine and ended with `7 passed, 0 failed`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | the RTL of both levels, and the SRAM's behavioural model in `rtl/macros/` |
| `tb/` | the top-level testbench |
| `model/` | the reference model, the filter program and the vector generator |
| `tests/cases/` | the bench vectors, generated by `model/make_cases.py` |
| `flow/` | constraints, floorplan, scan and flow scripts of both levels |
| `signoff/`, `design.json`, `designs/` | sign-off configuration, locked limits and pending items |
| `runs/` | the run table, run records and layout pictures |

# Floydada-NR

Floydada-NR is the FP16 denoising engine of one camera pipe in a phone ISP. It takes groups
of sixteen 8x8 blocks on a 128-bit AXI4-Stream from the line buffer, computes the block
distances, runs a 3D Haar transform, hard threshold and inverse transform on each group, and
streams the filtered rows east to the aggregation block. Eight identical tiles (`nr_tile`,
eight FP16 FMA lanes each) run one statically scheduled program under a top level
(`nr_engine`) that holds the stream decoder, the sequencer, nine 256x128 SRAMs, the feeders
and the output merger. It is built on ASAP7 at 800 MHz (1.25 ns at SS, 0.63 V, 100 C).

![Top level after placement: eight tiles in one row at the south, the feeder band, and the SRAM row at the north edge](runs/nr_engine_placed.png)

**Status: not signed off.** Both levels are synthesized and placed at 1.25 ns and the top
has been globally routed once. No clock tree, detailed routing, GDS or full sign-off run
exists yet, and the throughput misses its limit (below).

## RTL freeze

The RTL is frozen at commit bfd0828 (the reset of the feeder request fields, the chain tag
and the east framing bits, which the four-state reset check called for). From here on an RTL
change needs a reason from a report, a review finding or a failing test, and CI measures
coverage with every bench run.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench on RTL, bit-exact against the model | every run passes | 10 of 10 runs | bench, 7a9bbde |
| Cycles per group pass of one tile | at most 2,000 | **2,717, missed** | bench workload, 5809776 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 19 of 20 | mutants, 7a9bbde |
| Tile setup slack after placement, SS | at least -62 ps (this stage) | +220.9 ps | run 1, 47f9285 |
| Top setup slack after placement, SS, func | at least -62 ps (this stage) | -35.5 ps | run 2, 48b5a54 |
| Top global route overflow | none | 0 | run 2, 48b5a54 |
| Tile cells, synthesized | 27,000 planned, 81,000 at most | 35,651 | run 1, 47f9285 |
| Top cells, synthesized, without buffers and ties | 16,000 planned, 48,000 at most | 22,985 | run 2, 48b5a54 |
| Tile outline | 1:2 at 58% | 67.5 x 135 um at 58.5% | run 1, 47f9285 |
| Channels between tiles | at most 10 um | 9.83 um | run 2, 48b5a54 |
| Tile pin alignment, west/east pairs | same offset and layer | 279 of 279 | run 1, 47f9285 |
| Scan chains in the tile | 16 | 16, of 297 to 298 flops | run 1, 47f9285 |
| SLVT share, tile | at most 32% | 14.9% | run 1, 47f9285 |
| Operand fetch, bank read to lane input | exactly 4 cycles | 4: registers fixed in the RTL, the top's part asserted, every bench result depends on it | bench, 7a9bbde |
| Result chain, tile 0 to east port | at most 10 cycles | 9: one register a tile, the merger's two asserted | bench, 7a9bbde |
| Clock skew, insertion, hold buffers, IR drop, neighbour timing, DRC, LVS | as specified | not run yet | |

Figures before the clock tree use ideal clocks, and every figure that rests on the SRAMs uses
their typical-only timing view with a 10% derate, so it is an estimate.

## What is open

- Throughput. The filter program takes 2,717 cycles a pass. The register file's single write
  port bounds the loops, and the first pixel row is final only after about 1,088 FMA issues,
  so even a perfect schedule of this transform order needs about 2,100 cycles. A second
  program in the model, in cube order, takes 2,434 (2,357 with a second write port), and the
  east port and feeder bounds of its loops alone come to about 2,014 (`runs/cube_order.rst`).
  This is listed in `signoff/pending`.
- The top's placement gathers the feeder and bank-port logic in one cluster above the middle
  channel instead of one column a tile, and six reset paths miss by up to 35.5 ps.
- Clock trees, routing, GDS, the hand-off views, gate-level simulation, coverage and the full
  sign-off runs of both levels.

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

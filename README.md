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
nr_tile`, runs 6 and 12, the second from an empty build folder with the same figures). The
top (run 14, commit 7940042) is routed with no router violation, has a GDS, and has had a
whole sign-off run (`SIGNOFF FAIL nr_engine`, figures in `runs/signoff.csv`). DRC, LVS,
routing, IR drop, gate simulation and setup pass there. It misses on hold into the control
store (-40.3 ps at FF), slew at 453 tile input pins, port-register skew and clock slew at
TT, each listed in `signoff/pending` with its cause, and the throughput misses its limit
(below). Run 16 (commit aa9aae0) changes the top's clock tree for these misses and had
reached detailed routing when these figures were written.

![The routed top, 697 x 337 um: the eight tiles in one row, the feeder band and the RAM row above](runs/nr_engine_routed.png)

## RTL freeze

The RTL is frozen at commit bfd0828 (the reset of the feeder request fields, the chain tag
and the east framing bits, which the four-state reset check called for). From here on an RTL
change needs a reason from a report, a review finding or a failing test, and CI measures
coverage with every bench run.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench on RTL, bit-exact against the model | every run passes | 15 of 15 bench items (12 runs) | bench, 78b217d |
| Cycles per group pass of one tile | at most 2,000 | **2,717, missed** | bench workload, bfd0828 |
| Mutants caught | 26 of 30, and 14 of 20 in control | tile 30 of 30 and 20 of 20; top 30 of 30 and 19 of 20 | tile sign-off 65a36eb, bench 78b217d |
| Coverage, lines and branches | 90% | 99.8% and 99.1% | bench, bfd0828 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks (again on 65a36eb with the new bench runs, and in run 12 from an empty build folder, every figure equal) | runs 6 and 12, da91526 and 431bc63 |
| Tile setup and hold slack, sign-off, extracted | at least 0 | +147 ps, +1.5 ps | run 6, da91526 |
| Tile DRC, LVS, routing | as specified | pass (LVS traces metal to pins; the kit has no LVS deck) | run 6, da91526 |
| Tile IR drop, static | 1% | 0.29% (2.1 mV) | run 6, da91526 |
| Tile clock tree | about 200 ps, 30 ps skew (plan) | 279 ps at SS, 41 ps skew | run 6, da91526 |
| Tile power, bench workload | none | 10.5 mW | run 6, da91526 |
| Top setup and hold slack, sign-off, extracted | at least 0 | setup +99.5 ps; **hold -11.3 ps SS, -40.3 ps FF** (116 endpoints into the control store) | run 14, 7940042 |
| Top routing, DRC, LVS | as specified | overflow 0, 0 router violations after 1 h 48 min on 12 threads; sign-off's routing, DRC (476 windows) and LVS pass | run 14, 7940042 |
| Tile cells, synthesized | 27,000 planned | 35,930 | run 6, bfd0828 |
| Top cells, synthesized, without buffers and ties | 16,000 planned | 22,985 | run 2, 48b5a54 |
| Tile outline | 1:2 at 58% | 68.04 x 136.08 um | run 6, bfd0828 |
| Tile pin alignment, west/east pairs | same offset and layer | 279 of 279, routed tile | run 6, bfd0828 |
| Scan chains, shifted in gate simulation | every chain | tile 16 of 16, top 16 of 16 (both routed) | runs 6 and 14 |
| No control output unknown after reset | four-state simulation | pass on both routed netlists (both failed before the fix of bfd0828) | runs 5, 6 and 14 |
| Hold buffers | under 8% of cell area | tile 5.2%, top 5.8%, engine 5.3% (routed) | runs 6 and 14 |
| SLVT share | at most 32% | tile 18.1%, top 19.0%, engine 18.2% (routed) | runs 6 and 14 |
| Clock insertion, flat, SS | at most 595 ps | **626.9 ps, missed** (top's flops 408.5 to 626.9 ps; extracted) | run 14, 7940042 |
| Clock skew, flat, SS | at most 100 ps | **218.3 ps with the RAM pins, missed** (147.3 ps at FF); each tile 44.5 ps | run 14, 7940042 |
| SRAM clock lead | about 60 ps | 73.7 ps ahead of the flops' mean at SS, flat; the control store about 8 ps at FF, routed | run 14, 7940042 |
| Operand fetch, bank read to lane input | exactly 4 cycles | 4: registers fixed in the RTL, the top's part asserted | bench |
| Result chain, tile 0 to east port | at most 10 cycles | 9: one register a tile, the merger's two asserted | bench |
| Neighbour timing, flat, every tile-to-tile hop | met | met: setup at least +438 ps (SS), hold at least +52.7 ps (FF), extracted | run 14, 7940042 |
| Flat setup and hold, both modes, SS and FF | at least 0 | setup +75.6 ps (SS); **hold -26.3 ps at SS** (tile feeder inputs) and **-40.3 ps at FF** (control store) | run 14, 7940042 |
| Top IR drop (2% of the 3%) | as specified | sign-off 1.16% VDD, 1.04% VSS (bench activity); our vectorless script, both levels summed, **6.48% and 7.03%** | run 14, 7940042 |

Figures that rest on the SRAMs use their typical-only timing view with a 10% derate, so they
are estimates.

## What is open

- Throughput. The filter program takes 2,717 cycles a pass. The register file's single write
  port bounds the loops, and the first pixel row is final only after about 1,088 FMA issues,
  so even a perfect schedule of this transform order needs about 2,100 cycles. A second
  program in the model, in cube order, takes 2,434 (2,357 with a second write port), and the
  east port and feeder bounds of its loops alone come to about 2,014 (`runs/cube_order.rst`).
  This is listed in `signoff/pending`.
- The top's hold into the control store, slew at the tiles' inputs, port-register skew and
  clock slew at TT (run 14, `runs/engine_signoff.rst`). Run 16 (aa9aae0) balances every
  group of top flops that arrives more than 20 ps early, limits the RAM delays by their lead
  at FF, builds smaller leaves, runs design repair again after the timing repairs, and
  repairs hold on the global route with 40 ps of uncertainty at the RAM and tile clock pins.
  At its tree stage the top's flops spread over 79 ps (run 14: 178) and the port registers
  from 540 to 604 ps; its global route had overflow 0, hold +15.0 ps and setup met on the
  estimate. It had not finished detailed routing when these figures were written.
- The clock tree, flat: insertion 626.9 ps and skew 218.3 ps at SS (run 14). The latest
  flops sit behind six delay buffers that the builder put into its tree, and the tile
  trunk's unbuffered 155 um wires put the tiles' clock pins 46 ps apart once routed.
- Our own IR script, with vectorless activity (the tile at 32 mW against the workload's
  10.5 mW), reads both levels summed at 6.5% and 7.0% (run 14); sign-off, with the bench's
  activity, reads the top at 1.16% and 1.04%.
- The ECO stage (`make nr_engine-eco`) broke down in its detailed route (run 11), and the
  stray `set_max_delay -from rst_n` in run 14's written SDC is removed at the head (70d67ff)
  but was not in a routed run. Sign-off reads the committed SDC and never saw it.
- The top's detailed route takes 1 h 48 min on 12 threads (run 14), most of it above the
  middle channel where the placer gathers the feeder and bank-port logic.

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
| `make nr_engine-eco` | slew, setup and hold repair on the routed top's extracted parasitics; its detailed route of the changed nets does not yet work (run 11) |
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
took 22 to 38 minutes on this machine and ended with `7 passed, 0 failed` (27 minutes at
commit 0e42135).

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

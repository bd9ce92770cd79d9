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
top was routed with no router violation and given a GDS in run 8, whose first sign-off run
found misses in hold, slew, clock, IR drop and gate-level simulation, each listed in
`signoff/pending` with its cause, and was stopped in its DRC, so the top has no verdict
yet. Run 14 rebuilt the top with our own clock lines for the merger and the RAMs and with
setup and hold repair on the global route. It routed with no violation in 1 h 48 min on 12
threads, but its last stage (fill, extraction, GDS) and sign-off had not run when these
figures were written. The throughput misses its limit (below).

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
| Top setup and hold slack, sign-off, extracted | at least 0 | **setup -37.8 ps** (one endpoint), **hold -37.8 ps SS, -82.7 ps FF** | run 8, da91526 |
| Top routing | no overflow, no router violation | overflow 0, 0 violations after 2 h 46 min of detailed routing; LVS pass | run 8, da91526 |
| Tile cells, synthesized | 27,000 planned | 35,930 | run 6, bfd0828 |
| Top cells, synthesized, without buffers and ties | 16,000 planned | 22,985 | run 2, 48b5a54 |
| Tile outline | 1:2 at 58% | 68.04 x 136.08 um | run 6, bfd0828 |
| Tile pin alignment, west/east pairs | same offset and layer | 279 of 279, routed tile | run 6, bfd0828 |
| Scan chains, shifted in gate simulation | every chain | tile 16 of 16, top 16 of 16 (both routed) | runs 6 and 8 |
| No control output unknown after reset | four-state simulation | pass on both routed netlists (both failed before the fix of bfd0828) | runs 5, 6 and 8 |
| Hold buffers | under 8% of cell area | tile 5.2%, top 5.7%, engine 5.2% (routed) | runs 6 and 8 |
| SLVT share | at most 32% | tile 18.1%, top 19.4%, engine 18.2% (routed) | runs 6 and 8 |
| Clock insertion, flat, SS | at most 595 ps | **631.7 ps, missed** (top's flops 432 to 632, tiles' 499 to 544; extracted); 463.5 ps at FF | run 8, da91526 |
| Clock skew, flat, SS | at most 100 ps | **200 ps among flops, 254 ps with the RAM pins, missed**; each tile 45 ps | run 8, da91526 |
| SRAM clock lead | about 60 ps | 69 ps ahead of the registers' mean, flat (run 8); 57.9 to 77.3 ps a RAM at the tree stage of run 14, on the RAM clock spine | runs 8 and 14 |
| Operand fetch, bank read to lane input | exactly 4 cycles | 4: registers fixed in the RTL, the top's part asserted | bench |
| Result chain, tile 0 to east port | at most 10 cycles | 9: one register a tile, the merger's two asserted | bench |
| Neighbour timing, flat, every tile-to-tile hop | met | met: setup at least +427 ps (SS), hold at least +171 ps (SS) and +77 ps (FF), extracted | run 8, da91526 |
| Flat setup and hold, both modes, SS and FF | at least 0 | **setup -37.8 ps** (SS func, one endpoint), **hold -87.8 ps** (FF func, 269 endpoints); shift meets setup | run 8, da91526 |
| Top LVS, IR drop (2% of the 3%) | as specified | LVS pass; **IR 5.29% VDD, 6.46% VSS, missed**; DRC not finished (59 of 476 windows, via markers above M2) | run 8, da91526 |

Figures that rest on the SRAMs use their typical-only timing view with a 10% derate, so they
are estimates.

## What is open

- Throughput. The filter program takes 2,717 cycles a pass. The register file's single write
  port bounds the loops, and the first pixel row is final only after about 1,088 FMA issues,
  so even a perfect schedule of this transform order needs about 2,100 cycles. A second
  program in the model, in cube order, takes 2,434 (2,357 with a second write port), and the
  east port and feeder bounds of its loops alone come to about 2,014 (`runs/cube_order.rst`).
  This is listed in `signoff/pending`.
- The top's new build. Run 14 (commit 7940042) hangs the merger and the RAM gates on clock
  lines of our own and repairs setup and hold on the global route's parasitics, where hold
  read -29.7 ps before repair against -102.6 ps in run 9 (`runs/engine_clock_lines.rst`).
  It routed with no violation, but its GDS and sign-off had not been made when this was
  written, so none of the misses below has been measured again. The global route still read 498 pins over the slew limit after the
  timing repairs, and design repair now runs once more after them (not yet run). Run 14's
  written SDC also carries a stray `set_max_delay -from rst_n`, left when the scan swap
  replaced the synchronizer's first stage; the floorplan stage now reads the constraints
  again after the swap (checked on a floorplan run only). Sign-off reads the committed SDC
  and never saw it.
- The top. Run 8 is routed in detail with no router violation and has a GDS, and its
  first sign-off run, stopped in its DRC after 59 of 476 windows, misses on hold (-37.8 ps at SS, -82.7 ps
  at FF, the merger's links), one setup endpoint (-37.8 ps), slew at the tiles' inputs
  (1,379 pins over 320 ps, up to 1.37 ns), clock port skew and slew, IR drop (5.3% and
  6.5% against the top's 2%) and gate simulation from one random start (the tile's queue
  assertion fired before reset arrived; it now waits for the first reset, and the
  synthesized netlist then passed from every start). Each is in `signoff/pending` with its
  cause. Run 8 was routed with commit da91526's scripts; the flow at the head adds the SDC's
  transition limit, the repairs on the global route's parasitics, the clock lines of run 14
  and a bump array of 40 um a rail, none of which has been routed yet.
- The ECO stage (`make nr_engine-eco`) repaired slew, setup and hold on run 8's extracted
  parasitics, but its detailed route of the changed nets broke down and was stopped (run
  11). Sign-off reads the routed database without it.
- The clock tree. Flat over both levels with extracted parasitics, insertion is 632 ps and
  skew among flops 200 ps at SS, against 595 and 100 (run 8). The merger's line and the RAM
  spine of run 14 remove two causes, but the builder's tree for the rest of the top's
  registers reaches them at about 575 ps at SS already at the tree stage, about 110 ps of
  it in delay buffers that balance its gated and ungated branches.
- Our own IR script reads the sum of both levels at 9.9% and 10.3% with vectorless
  activity, which gives the tile 32 mW against the workload's 10.5 mW.
- The top's placement gathers the feeder and bank-port logic above the middle channel
  instead of one column a tile, and most of the router's work was there. In run 14 the
  detailed route took 1 h 48 min on 12 threads, 80 minutes of it in the first two passes.
  The global route now leaves more of M2 and
  M3 to pin access, which cut M2's demand by a third at global route (run 15); its effect
  on the detailed route is not yet measured.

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

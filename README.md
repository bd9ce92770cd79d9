# Floydada-NR

Floydada-NR is the FP16 denoising engine of one camera pipe in a phone ISP. It takes groups
of sixteen 8x8 blocks on a 128-bit AXI4-Stream from the line buffer, computes the block
distances, runs a 3D Haar transform, hard threshold and inverse transform on each group, and
streams the filtered rows east to the aggregation block. Eight identical tiles (`nr_tile`,
eight FP16 FMA lanes each) run one statically scheduled program under a top level
(`nr_engine`) that holds the stream decoder, the sequencer, nine 256x128 SRAMs, the feeders
and the output merger. It is built on ASAP7 at 800 MHz (1.25 ns at SS, 0.63 V, 100 C).

![The routed top of run 31, 758.6 x 352.1 um: the eight tiles in one row, the feeder band and the RAM row above](runs/nr_engine_routed.png)

**Status: release 1.0, not signed off** (`doc/release.rst`). Run 39 is `make signoff` on a
clean clone of the release commit (e77c5ff) with an empty build folder: both levels built to
GDS and came out as runs 20, 33 and 38 (same detailed route, 1,543,210 um of wire).
`SIGNOFF OPEN nr_tile`, 27 passed, open only on its outline goal (75.6 x 151.2 um against
9,300 um2, from the throughput structure that brings a pass to 1,928 cycles).
`SIGNOFF OPEN nr_engine`, 25 passed: DRC, LVS, routing, IR, gate simulation and the bench pass.
It is open on setup (-62.8 ps at SS), hold (-16.5 ps at FF), slew (914 pins at SS), clock slew
(129.7 ps at TT), the outline goal and `levels`. Our flat clock check misses insertion (625.1 ps)
and skew (142.0 ps), and the flat timing check reads the same setup and hold misses. Every miss
is in `signoff/pending`. The ECO stage completed on run 39's routed top for the first time
(run 40): 0 router violations, and sign-off's slack, electrical and clock groups on its result
read setup +19.0 ps and hold +6.4 ps (every item passes), 22 slew pins at SS (worst 351.6 ps)
and one clock pin at 66.3 ps at TT (`runs/engine_eco.rst`). Run 41 took the stage into
`make signoff` from an empty build folder and repeated run 40 exactly, and its whole sign-off
run on the ECO's result passes every setup and hold item, but fails routing, DRC and LVS: the
stage extracted its result before writing the database, which drops the router's patch
shapes. Our flat timing check passes on that result in both modes at SS and FF, and flat
insertion and skew read 603.7 and 120.9 ps at SS. `make signoff` signs the flow's database
again, and the stage's write order is fixed but not yet run (`runs/engine_clean_build.rst`). `signoff run --release` on the tile
gives SIGNOFF FAIL on its pending outline goal.

## RTL freeze

The RTL is frozen at commit bfd0828 (the reset of the feeder request fields, the chain tag
and the east framing bits, which the four-state reset check called for). From here on an RTL
change needs a reason from a report, a review finding or a failing test, and CI measures
coverage with every bench run. The tile's structure changed since, at commit 4e3fc4c, for
the throughput goal (2,717 cycles a pass against 2,000).

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench on RTL, bit-exact against the model | every run passes | 15 of 15 bench items (12 runs) | bench, 78b217d |
| Cycles per group pass of one tile | at most 2,000 | 1,928 on the RTL (2,717 before the structure change) | bench workload, 4e3fc4c |
| Mutants caught | 26 of 30, and 14 of 20 in control | tile 30 of 30 (one more proved equivalent) and 20 of 20, with a test for each of run 20's three survivors (29 of 30 by the engine's bench alone; run 20: 28 of 30 and 19 of 20); top 29 of 30 and 19 of 20, its two survivors shown equivalent in `func` (`runs/structure_build.rst`) | mutants runs, 853a14a and cc4f8cf |
| Coverage, lines and branches | 90% | 99.8% and 99.2% | bench, 2effccb |
| Tile sign-off | SIGNOFF PASS | new structure: every check passes but the outline goal, so **SIGNOFF OPEN** (run 20); before it SIGNOFF PASS in runs 6, 12 and 17 and a `--release` run | run 20, 6758ef8 |
| Tile setup and hold slack, sign-off, extracted | at least 0 | +23.8 ps, +5.5 ps (run 6: +147 ps, +1.5 ps) | run 20, 6758ef8 |
| Tile DRC, LVS, routing | as specified | pass (0 router violations; LVS traces metal to pins, the kit has no LVS deck) | run 20, 6758ef8 |
| Tile IR drop, static | 1% | 0.264% VDD, 0.226% VSS (1.85 mV) | run 20, 6758ef8 |
| Tile clock tree | about 200 ps, 30 ps skew (plan) | 306 ps at SS, 55 ps skew, port-register skew 29.7 ps | run 20, 6758ef8 |
| Tile power, bench workload | none | 12.6 mW (run 6: 10.5 mW) | run 20, 6758ef8 |
| Top setup and hold slack, sign-off, extracted | at least 0 | run 31 (new structure): **setup -62.8 ps at SS** (5 endpoints, a bank grant into its RAM's write data), **hold -16.5 ps at FF** (36 endpoints, a scan link into a bank read register), -8.9 ps TT, -2.3 ps SS; port-register skew met; **clock slew 129.7 ps at TT on 6 pins, 914 pins over 320 ps at SS**; the same in run 33's whole sign-off run (run 18, old RTL: setup +65.9 ps, hold -14.1 ps at FF) | runs 31 and 33, 038d8e4 |
| Top routing, DRC, LVS | as specified | run 33 (run 31's database rebuilt): overflow 0, 0 router violations after 38.7 min on 12 threads; in its whole sign-off run routing, LVS and DRC pass (548 windows, 50 min; 223,206 markers in the 18 rules that stock blocks break too, not judged) | run 33, 038d8e4 |
| Tile cells, synthesized | 27,000 planned | 42,237 with the new structure (run 6: 35,930) | run 20 |
| Top cells, synthesized, without buffers and ties | 16,000 planned | 22,985 | run 2, 48b5a54 |
| Tile outline | 1:2 at 58%; at most 9,300 um2 (locked) | **75.6 x 151.2 um (11,430.7 um2) for the new structure, over the limit** (run 6: 68.04 x 136.08 um) | run 20 |
| Tile pin alignment, west/east pairs | same offset and layer | 279 of 279, routed tile | run 20 |
| Scan chains, shifted in gate simulation | every chain | tile 16 of 16, top 16 of 16 (both routed) | runs 17 and 18 |
| Tile hand-off views | LEF and SS/FF Liberty match the routed tile | LEF: 838 pins, 279 of 279 pairs aligned; Liberty: setup and hold within 0.01 ps, late clock-to-output within 3.0 ps, **early clock-to-output up to 34.95 ps late at SS, 17.74 ps at FF** (one late arc an output) | run 20 |
| Reset tests on the final netlist | each reset alone, in traffic, first access after it | tile final netlist of the new structure: workload and reset runs pass, 1,928 cycles as on RTL (run 20); tile and top of the old RTL: pass, 2,717 cycles, four-state reset passes (runs 17 and 18) | runs 17, 18 and 20 |
| No control output unknown after reset | four-state simulation | pass on both routed netlists (both failed before the fix of bfd0828) | runs 5, 6 and 14 |
| Hold buffers | under 8% of cell area | tile 6.95% (run 20); top 7.54% at run 31's global route, engine 7.02% (own check passes); under 8% in runs 17 and 18 | runs 20 and 31 |
| SLVT share | at most 32% | tile 12.4% (run 20), top 16.0% at run 31's global route, engine 12.8% (own check passes) | runs 20 and 31 |
| Clock insertion, flat, SS | at most 595 ps | **625.1 ps, missed** (the top's flops 509.9 to 625.1 ps, the engine's flops at a mean of 563.7 ps; extracted; run 18: 636.1 ps) | run 31, 5b12a20 |
| Clock skew, flat, SS | at most 100 ps | **142.0 ps with the RAM pins, missed** (flops 115.1 ps; run 18: 218.4 ps) | run 31, 5b12a20 |
| SRAM clock lead | about 60 ps | 60.2 ps ahead of the registers' mean at SS, flat | run 31, 5b12a20 |
| Operand fetch, bank read to lane input | exactly 4 cycles | 4: registers fixed in the RTL, the top's part asserted | bench |
| Result chain, tile 0 to east port | at most 10 cycles | 9: one register a tile, the merger's two asserted | bench |
| Neighbour timing, flat, every tile-to-tile hop | met | run 31: hold met at FF on every hop, at least +56.5 ps (setup not yet run on it); run 18: setup at least +438 ps (SS), hold at least +95.3 ps (FF) | runs 31 and 18 |
| Flat setup and hold, both modes, SS and FF | at least 0 | **hold -5.6 ps at SS** (one RAM read register) and **-15.8 ps at FF** (162 feeder request registers) | run 18, 2cf8bfc |
| Top IR drop (2% of the 3%) | as specified | run 33 (run 31's database rebuilt), with the bump list written from its floorplan: **VDD 1.397% (9.78 mV at the control store's clock gate), VSS 1.131%, pass** (run 31 with the stale list of a narrower die: VDD 2.353%); run 14 (old RTL): 1.16% and 1.04%; our script with the workload's activity, both levels summed, 1.71% and 1.80% (top from run 18's tree stage, estimate) | run 33, 0f6acea |
| IR drop summed over both levels, own check, workload activity | 3% a rail | tile 0.278% and 0.240%, top 1.540% and 1.235% (routed, extracted), **sum 1.817% VDD and 1.475% VSS, pass** (vectorless stress case: 4.921% and 5.046%) | run 39, e77c5ff |

Figures that rest on the SRAMs use their typical-only timing view with a 10% derate, so they
are estimates.

## What is open

- The outline goals: the tile at 11,430.7 um2 against 9,300 and the top at 267,085 um2
  against 235,000, both from the throughput structure (`signoff/pending`).
- The top's misses on run 31, read again in run 33's whole sign-off run
  (`runs/structure_build.rst`, `runs/engine_eco.rst`): setup -62.8 ps at SS on 5 endpoints (column 0's bank grant
  into its RAM's write data), hold -16.5 ps at FF on 36 endpoints, 914 pins over the 320 ps
  slew limit at SS, and 129.7 ps of clock slew at TT on one staging row. The global route's
  estimate read setup -15.7 ps on one endpoint and hold met.
- The clock tree, flat: insertion 625.1 ps and skew 142.0 ps at SS on run 31, extracted (run
  18: 636.1 and 218.4 ps). On run 31's
  tree-stage estimate the tiles' flops come at 609.4 ps and the top's at 624.1 ps on average
  and 664.5 ps at the latest (the sequencer's, behind a builder buffer that drives twelve
  leaves over about 130 um), so the top's tree is still too deep for 595 ps.
- The global route takes a few short clock nets around the crowd of bank selects in the
  middle of the feeder band (13 in run 29, one in run 18), and its hold repair then adds
  buffers for hundreds of iterations without gain; it is capped at 1% of the instances.
- The tile's Liberty views carry one clock-to-output arc an output, from the late path, so
  early analysis at the top reads a tile's outputs up to 34.95 ps late at SS (run 20,
  `views_liberty` in `signoff/pending`). Early analysis takes the cells' minimum pin
  capacitance from the Liberty ranges, so the tile's clock tree and output stages are faster
  early than late, and a one-arc view can only carry the late figure.
- The ECO stage (`make nr_engine-eco`) closes setup and hold on the routed top (setup +19.0 ps,
  hold +6.4 ps in runs 40 and 41), but run 41, `make signoff` with the stage in it, showed that
  its result fails sign-off's routing, DRC and LVS checks (32,514 M2 minimum-area markers,
  37,978 V1 enclosure markers, 8 M2 shapes missing from the GDS). The stage extracts its result
  before it writes the database, and the extraction drops the detailed router's patch shapes
  (sign-off's routing note). `make signoff` therefore signs the flow's routed database again
  until the stage writes its database first and is run again (`runs/engine_clean_build.rst`).
- Runs 38 and 39 of `make signoff` reached both sign-off runs and our flat checks; their IR,
  view and picture steps take over an hour more and had not ended when the runs were recorded
  (`runs/engine_clean_build.rst`). Their power reading (169.3 mW at TT) counts each tile at
  its own sign-off run's 12.6 mW; run 33's 68.4 mW on the same database is that figure
  without the eight tiles.
- Placing each column's feeder and bank logic at its own column was tried and not kept: it
  made 50% more wire and missed setup by 235 ps after placement (run 19,
  `runs/engine_column_placement.rst`).

## Building

The project needs the `signoff` command of this machine (the project's sign-off), with
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout and Python 3. `build/` holds every result and is rebuilt by `make`.

| Command | What it does |
|---|---|
| `make cases` | writes the bench vectors in `tests/cases/` from the model |
| `make bench` | sign-off's lock, design, bench, mutant and coverage checks on the RTL |
| `make nr_tile-final` | the tile through synthesis, scan, placement, clock tree, routing and GDS |
| `make nr_engine-final` | the top to GDS against the tile's committed views: synthesis, placement, clock tree, global and detailed route, fill and GDS |
| `make nr_engine-eco`, `make nr_engine-eco-final` | slew, setup, hold and clock-slew repair on the routed top's extracted parasitics, then every net routed again in detail, the unchanged ones along the flow's guides, then fill and GDS (variant `eco`; its result fails routing, DRC and LVS in run 41, so sign-off takes the flow's database) |
| `make signoff` | both levels to GDS side by side (`make -j2 nr_tile-final nr_engine-final`), their views, `signoff run` on each with `--record`, and our own checks |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlist, SPEF and the SDC of each mode of both levels in `build/handoff/` |
| `make views` | copies the LEF and Liberty views (and the tile's typical Liberty and clock latency) from `build/handoff/` into `views/`, which the top is built against and sign-off compares with the rebuilt ones |
| `make nr_tile-gate floorplan-check` | our own checks of the placed tile |
| `make early` | sign-off's early checks on both levels |

Our own checks, which `make signoff` runs after the sign-off command:

| Target | Check |
|---|---|
| `gate-scan` | a pattern shifted through all 16 chains of the tile and of the top (Verilator) |
| `gate-reset` | no control output unknown after reset, at rest and in traffic, tile and top netlists (Icarus, four-state) |
| `gate-bench` | the workload and reset runs on the final netlists, with group cycles equal to the RTL's |
| `pin-alignment` | every west/east pin pair of the routed tile at the same offset and layer |
| `checks-timing` | flat setup and hold of the top with all eight tiles, SS and FF, both modes, and every tile-to-tile hop |
| `checks-clock` | flat clock insertion and skew over every register of both levels |
| `checks-cells` | hold-buffer area and SLVT share, per level and for the engine |
| `checks-ir` | static IR drop of the tile and the top, and their sum against 3% |
| `checks-views` | each level's LEF against its routed database, and its Liberty port timing against flat timing at SS and FF |

The test command, which CI runs on every landing, is `bash .ci/run`. It runs the bench with
its mutants and coverage, and the top's synthesis and early sign-off (against the tile's
committed views), beside the tile's flow through placement, and the tile's early sign-off
beside the tile's own checks. From a clean checkout of commit 0f6acea it ended with `6 passed, 0 failed` in about 11
minutes (the bench, the longest step, 630 s), with a sign-off run and a hand-off build of the
top beside it.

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

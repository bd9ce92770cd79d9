# Floydada-NR

Floydada-NR is the FP16 denoising engine of one camera pipe in a phone ISP. It takes groups
of sixteen 8x8 blocks on a 128-bit AXI4-Stream from the line buffer, computes the block
distances, runs a 3D Haar transform, hard threshold and inverse transform on each group, and
streams the filtered rows east to the aggregation block. Eight identical tiles (`nr_tile`,
eight FP16 FMA lanes each) run one statically scheduled program under a top level
(`nr_engine`) that holds the stream decoder, the sequencer, nine 256x128 SRAMs, the feeders
and the output merger. It is built on ASAP7 at 800 MHz (1.25 ns at SS, 0.63 V, 100 C).

![The routed top of run 43 (the ECO stage's result), 758.6 x 352.1 um: the eight tiles in one row, the feeder band and the RAM row above](runs/nr_engine_routed.png)

**Status: release 1.0, not signed off** (`doc/release.rst`). `make signoff` signs the top
repaired by the ECO stage on its routed database, which ends with a resize round on its own
detailed route (`runs/engine_eco.rst`). Run 44 built both levels from an empty build folder
at commit 739d409, whose feeder read check no longer fires on a legal reset of two or three
edges (the check is simulation-only, and the top's synthesized netlist is byte for byte as
before), and run 45 ran the rest of that `make signoff` (`runs/engine_clean_build.rst`). The
top's whole sign-off run reads `SIGNOFF OPEN nr_engine`, 28 passed, open only on the outline
goals of both levels (`levels` and `goals`): routing, DRC, LVS, IR (1.40%), gate simulation,
electrical, clocks and every setup and hold item pass (setup +16.3 ps at SS, hold +6.2 ps at
FF, as in run 43). The tile reads `SIGNOFF OPEN nr_tile`, 27 passed, open only on its outline
goal (75.6 x 151.2 um against 9,300 um2, from the throughput structure that brings a pass to
1,928 cycles). Our own checks pass but the flat clock at SS (insertion 603.8 ps against 595,
skew 124.6 ps against 100) and the Liberty views of both levels (one late clock-to-output arc
an output). Every miss is in `signoff/pending`. `signoff run --release` gives SIGNOFF FAIL on
both levels, since the release bars allow no open item: the tile on its outline goal, and the
top on run 43's result (29 groups passed, `record` 17 of 17) only on `levels` and `goals`.

## RTL freeze

The RTL is frozen at commit bfd0828 (the reset of the feeder request fields, the chain tag
and the east framing bits, which the four-state reset check called for). From here on an RTL
change needs a reason from a report, a review finding or a failing test, and CI measures
coverage with every bench run. The tile's structure changed since, at commit 4e3fc4c, for
the throughput goal (2,717 cycles a pass against 2,000).

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench on RTL, bit-exact against the model | every run passes | 15 of 15 bench items (12 runs); the extra runs `reset_traffic` and `feeder_reset` (resets of exactly two and three edges that cut feeder reads in flight) pass | bench, 5226337 |
| Cycles per group pass of one tile | at most 2,000 | 1,928 on the RTL (2,717 before the structure change) | bench workload, 4e3fc4c |
| Mutants caught | 26 of 30, and 14 of 20 in control | tile 30 of 30 (one more proved equivalent) and 20 of 20, with a test for each of run 20's three survivors (29 of 30 by the engine's bench alone; run 20: 28 of 30 and 19 of 20); top 29 of 30 and 19 of 20, its two survivors shown equivalent in `func` (`runs/structure_build.rst`) | mutants runs, 853a14a and cc4f8cf |
| Coverage, lines and branches | 90% | 99.8% and 99.2% | bench, 2effccb |
| Tile sign-off | SIGNOFF PASS | new structure: every check passes but the outline goal, so **SIGNOFF OPEN**, 27 passed (runs 20 to 45); before it SIGNOFF PASS in runs 6, 12 and 17 and a `--release` run | run 45, ac740fe |
| Tile setup and hold slack, sign-off, extracted | at least 0 | +23.8 ps, +5.5 ps (run 6: +147 ps, +1.5 ps) | run 20, 6758ef8 |
| Tile DRC, LVS, routing | as specified | pass (0 router violations; LVS traces metal to pins, the kit has no LVS deck) | run 20, 6758ef8 |
| Tile IR drop, static | 1% | 0.264% VDD, 0.226% VSS (1.85 mV) | run 20, 6758ef8 |
| Tile clock tree | about 200 ps, 30 ps skew (plan) | 306 ps at SS, 55 ps skew, port-register skew 29.7 ps | run 20, 6758ef8 |
| Tile power, bench workload | none | 12.6 mW (run 6: 10.5 mW) | run 20, 6758ef8 |
| Top sign-off | SIGNOFF PASS | **not signed off**: on the ECO stage's result, **SIGNOFF OPEN**, 28 groups pass in the whole run, electrical and clocks among them; open only on levels (the tile's outline goal) and goals (the outline), each a pending row (run 43: SIGNOFF FAIL, 27 passed, clocks on its stale pending row) | run 45, ac740fe |
| Top setup and hold slack, sign-off, extracted | at least 0 | the ECO stage's result: **setup +16.3 ps at SS, hold +6.2 ps at FF** (+18.2 ps TT, +33.6 ps SS), every item passes; port-register skew met; no slew or clock-slew violation (run 42, before the resize round: 22 slew pins at SS, worst 351.6 ps, and one clock pin at 66.3 ps at TT); the flow's routed database before the ECO: setup -62.8 ps, hold -16.5 ps, 914 slew pins, clock slew 129.7 ps on 6 pins (runs 31 to 39) | runs 43 and 45, d86580c and ac740fe |
| Top routing, DRC, LVS | as specified | the ECO stage's result: 0 router violations (1,544,553 um), routing, LVS and DRC pass (548 of 2,736 windows, 58 min for the whole run; 223,902 markers in the 18 rules that stock blocks break too, not judged); run 41's result before the write-order fix failed all three | run 45, ac740fe |
| Tile cells, synthesized | 27,000 planned | 42,237 with the new structure (run 6: 35,930) | run 20 |
| Top cells, synthesized, without buffers and ties | 16,000 planned | 22,985 | run 2, 48b5a54 |
| Tile outline | 1:2 at 58%; at most 9,300 um2 (locked) | **75.6 x 151.2 um (11,430.7 um2) for the new structure, over the limit** (run 6: 68.04 x 136.08 um) | run 20 |
| Tile pin alignment, west/east pairs | same offset and layer | 279 of 279, routed tile | run 20 |
| Scan chains, shifted in gate simulation | every chain | tile 16 of 16 (437 and 438 flops), top 16 of 16, on the routed netlists | run 45, ac740fe |
| Tile hand-off views | LEF and SS/FF Liberty match the routed tile | LEF: 838 pins, 279 of 279 pairs aligned; Liberty: setup and hold within 0.01 ps, late clock-to-output within 3.0 ps, **early clock-to-output up to 34.95 ps late at SS, 17.74 ps at FF** (one late arc an output) | run 20 |
| Top hand-off views | LEF and SS/FF Liberty match the routed top | LEF: 305 signal pins, supply pins on M9, obstruction over the die on M1 to M9 (after the fix of this run); Liberty: setup and hold within 0.01 ps, late clock-to-output within 7.1 ps at SS and 9.0 ps at FF (2 misses), **early clock-to-output up to 25.9 ps late at SS, 15.2 ps at FF; no hold figure for `rst_n`**, since the views are written with the func constraints, which declare no hold requirement on `rst_n` (run 43 reads the same counts) | run 42, 554f5f5 |
| Reset tests on the final netlist | each reset alone, in traffic, first access after it | tile and top final netlists (the top the ECO stage's result): the workload (1,928 cycles, as on RTL) and the reset runs pass, `feeder_reset` among them, and four-state reset passes | run 45, ac740fe |
| No control output unknown after reset | four-state simulation | pass on both routed netlists (both failed before the fix of bfd0828) | runs 5, 6 and 14 |
| Hold buffers | under 8% of cell area | tile 6.95%, top 7.63%, engine 7.03% (own check passes) | run 45, ac740fe |
| SLVT share | at most 32% | tile 12.4%, top 15.2%, engine 12.7% (own check passes) | run 45, ac740fe |
| Clock insertion, flat, SS | at most 595 ps | **603.8 ps, missed** (column 5's tile flops; the tiles of columns 4 to 7 about 27 ps later than those of 0 to 3; 402.8 ps at FF passes; the flow's database before the ECO: 625.1 ps) | runs 43 and 45, d86580c and ac740fe |
| Clock skew, flat, SS | at most 100 ps | **124.6 ps with the RAM pins, missed** (flops alone 94.0 ps; 83.6 ps at FF passes; run 42 before the resize round: 120.9 ps; before the ECO: 142.0 ps) | runs 43 and 45, d86580c and ac740fe |
| SRAM clock lead | about 60 ps | 64.0 ps ahead of the registers' mean at SS, flat | runs 43 and 45, d86580c and ac740fe |
| Operand fetch, bank read to lane input | exactly 4 cycles | 4: registers fixed in the RTL, the top's part asserted | bench |
| Result chain, tile 0 to east port | at most 10 cycles | 9: one register a tile, the merger's two asserted | bench |
| Neighbour timing, flat, every tile-to-tile hop | met | setup at least +406.8 ps (SS), hold at least +56.5 ps (FF) | runs 43 and 45, d86580c and ac740fe |
| Flat setup and hold, both modes, SS and FF | at least 0 | pass: setup +16.3 ps at SS, hold +22.8 ps at SS and +2.3 ps at FF in func, +5.5 ps at FF in shift (the flow's database before the ECO: -62.8 ps setup, -16.5 ps hold at FF) | runs 43 and 45, d86580c and ac740fe |
| Top IR drop (2% of the 3%) | as specified | the ECO stage's result: **1.40% (9.79 mV) on the worse rail, pass**; run 33 on the flow's database: VDD 1.397%, VSS 1.131% (run 31 with the stale bump list of a narrower die: VDD 2.353%) | runs 43 and 45, d86580c and ac740fe |
| IR drop summed over both levels, own check, workload activity | 3% a rail | tile 0.278% and 0.240%, top 1.543% and 1.235% (the ECO stage's result, extracted), **sum 1.821% VDD and 1.475% VSS, pass** (vectorless stress case: 4.921% and 5.046%) | runs 43 and 45, d86580c and ac740fe |

Figures that rest on the SRAMs use their typical-only timing view with a 10% derate, so they
are estimates.

## What is open

- The outline goals: the tile at 11,430.7 um2 against 9,300 and the top at 267,085 um2
  against 235,000, both from the throughput structure (`signoff/pending`).
- The clock tree, flat: insertion 603.8 ps and skew 124.6 ps at SS on runs 43 and 45 (the flow's
  database before the ECO: 625.1 and 142.0 ps). The east half of the top's tree reaches its
  tiles about 27 ps after the west half, and the RAM pins lead the flops' mean by 64.0 ps (60 ps
  planned), so the earliest RAM pin against the latest flop makes the skew (flops alone:
  94.0 ps). On run 31's tree-stage estimate the latest of the top's flops were the
  sequencer's, behind a builder buffer that drives twelve leaves over about 130 um.
- The global route takes a few short clock nets around the crowd of bank selects in the
  middle of the feeder band (13 in run 29, one in run 18), and its hold repair then adds
  buffers for hundreds of iterations without gain; it is capped at 1% of the instances.
- The tile's Liberty views carry one clock-to-output arc an output, from the late path, so
  early analysis at the top reads a tile's outputs up to 34.95 ps late at SS (run 20,
  `views_liberty` in `signoff/pending`). Early analysis takes the cells' minimum pin
  capacitance from the Liberty ranges, so the tile's clock tree and output stages are faster
  early than late, and a one-arc view can only carry the late figure. The top's views have
  the same limit, and no hold figure for `rst_n`, on which the func constraints set no hold
  requirement.
- In run 45 the hand-off copy of the tile's GDS was taken before the tile's last merge, so it
  differs from the GDS that sign-off read in its date fields alone. The fix (`make handoff`
  now copies it after the tile's `finish` target) has not run in a whole `make signoff`.
- The top's power reading (169.3 mW at TT) counts each tile at its own sign-off run's
  12.6 mW; without the eight tiles it is 68.5 mW.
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
| `make nr_engine-eco`, `make nr_engine-eco-final` | slew, setup, hold and clock-slew repair on the routed top's extracted parasitics (`eco.tcl`), then every net routed again in detail, the unchanged ones along the flow's guides (`eco_route.tcl`), then a resize round on that route's own extraction, where drivers near the slew limits go one size up and only their nets are routed again (`eco_extract.tcl`, `eco_resize.tcl`), then fill and the routed database written before its extraction (`eco_finish.tcl`), then the flow's finish and GDS (variant `eco`, the top that sign-off and the hand-off take) |
| `make signoff` | both levels to GDS side by side, the top through the ECO stage (`make -j2 nr_tile-final nr_engine-eco-final`), their views, `signoff run` on each with `--record`, and our own checks |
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

``make signoff`` from an empty build folder (runs 38 and 39)
=============================================================

Until this run no ``make signoff`` had ended: each level had been built to GDS by its own
targets, and the sign-off runs were started by hand. Run 38 is ``make signoff`` on a fresh
clone of the repository with an empty build folder and an empty ``HOME``, with only the
installed tools on the path, as the release asks. Every figure below comes from it unless a
run is named.

First attempt: the flow's floorplan under ``-j2``
-------------------------------------------------

On commit e94c35a, ``make signoff`` stopped in its fourth minute::

   make[2]: *** No rule to make target 'build/nr_engine/results/asap7/nr_engine/base/2_1_floorplan.sdc',
   needed by 'build/nr_engine/results/asap7/nr_engine/base/2_floorplan.sdc'.  Stop.
   make[1]: *** [flow/nr_engine.mk:91: nr_engine-floorplan] Error 2

``make signoff`` builds both levels with ``make -j2``, and the flow's own makefile, called from
ours, inherited the job server. Its floorplan target names ``2_1_floorplan.sdc`` as a
prerequisite that only the rule of ``2_1_floorplan.odb`` writes, so with two jobs make looked
for the file before that rule had run. Every earlier build had started the levels' targets
one at a time. The flow's sub-makes now run with ``-j1`` (commit fc8f76f), so its steps run in
order while the two levels still build side by side.

Second attempt
--------------

On commit fc8f76f (19:08 onwards; beside it ran parts of the ECO stage, a tile ``--release``
run and a CI dry run, so times are longer than on an idle machine):

==========================================  ============  ================================================
Step                                        Ended         Figures
==========================================  ============  ================================================
tile to GDS (detailed route 1 h 3 min)      20:39         the same as run 20
top to its global route                     20:25         1,658,876 um, 688 and 624 buffers, as run 33
top's detailed route (55 min, 27.3 GB)      21:34         0 violations, 1,543,210 um, as run 33
top's GDS                                   21:55
hand-off views of both levels               about 22:10
tile's sign-off                             22:29         ``SIGNOFF OPEN nr_tile``, 27 passed
top's sign-off                              about 23:30   ``SIGNOFF OPEN nr_engine``, 25 passed
own checks                                  running       see below
==========================================  ============  ================================================

The detailed route of the top passed through 12,502, 1,762, 1,084, 9 and 0 violations, and
both levels came out as runs 20 and 33, so the build repeats exactly from committed files.

Sign-off
--------

The top's sign-off read run 33's figures: setup -62.8 ps at SS, hold -16.5 ps at FF, 914
slew pins at SS (worst 504.8 ps), clock slew 129.7 ps at TT, port-register skew 34.8 ps, IR
1.397%, 223,206 stock DRC markers, group cycles 1,928. DRC, LVS, routing, IR, gate simulation
and the bench pass. ``levels`` is now open only on the tile's open outline goal (run 33 failed
it on a rewritten tile GDS). Power read 169.3 mW at TT, against 68.4 mW in run 33 on the same
database; the cause has not been read.

Our own checks, as far as they had run when this record was written: scan shift passes on the
tile (16 chains of 437 or 438 flops) and the top (16 chains of 3,900 to 3,911 flops), the
gate-level reset and workload runs pass (1,928 cycles as on RTL), the cell mix passes; flat
timing fails at SS (setup -62.8 ps, hold -2.3 ps) and at FF (hold -16.5 ps) in both modes, and
flat clock fails (insertion 625.1 ps, skew 142.0 ps at SS and 112.9 ps at FF). The IR, view and
picture steps were still running and are not judged here, so ``make signoff`` has still not
been seen to end.

Run 39: the release commit from an empty build folder
-----------------------------------------------------

The build folder of run 38 did not survive, so ``make signoff`` ran again on a clean clone of
commit e77c5ff, the release commit, with an empty build folder and an empty ``HOME`` (00:42
onwards). This time it had the machine to itself until the top's sign-off began, and the
ECO stage ran beside the sign-off steps (``engine_eco.rst``, run 40).

==========================================  ============  ================================================
Step                                        Ended         Figures
==========================================  ============  ================================================
top to its global route (46.3 min)          01:47         as run 33
tile to GDS (detailed route 55.9 min)       02:05         324,646 um, the same as run 20
top's detailed route (42.4 min, 26.9 GB)    02:45         0 violations, 1,543,210 um, as run 33
top's GDS                                   03:03
hand-off views of both levels               03:10         sign-off's rebuilt check passes on both levels
tile's sign-off                             03:26         ``SIGNOFF OPEN nr_tile``, 27 passed
top's sign-off (DRC 56 min)                 04:21         ``SIGNOFF OPEN nr_engine``, 25 passed
own checks                                  see below
==========================================  ============  ================================================

Both levels came out as in runs 20, 33 and 38, and so did every sign-off figure: the tile
with setup +23.8 ps, hold +5.5 ps and 12.6 mW, open only on its outline goal; the top with
setup -62.8 ps at SS (column 0's bank grant into its RAM's write data), hold -16.5 ps at FF
(a scan link from column 1's feeder read register into its bank read register), 914 slew
pins at SS, clock slew 129.7 ps at TT, IR 1.397%, and DRC, LVS, routing, gate simulation
and the bench passing. Sign-off recorded its figures in ``runs/signoff.csv``, where the top's
power changes from run 33's 68.4 mW to 169.3 mW.

The power reading is now explained. Sign-off adds each tile at the figure of the tile's own
sign-off run (its note: "each nr_tile counts with the 12.61 mW of its own run"), and its
instance list gives the rest::

   power_mw 169.25   macro_power_mw 149.59   (8 x 12.607 tiles, 9 x 5.41 RAMs)
   column[0].bank.memory.ram  fakeram_256x128  total 2.67 mW from Liberty, plus 3.0 mW

The top's own cells take 19.7 mW. Run 33's 68.4 mW is exactly this figure without the eight
tiles, so that run counted the tiles at nothing.

Our own checks, in ``make signoff`` after the sign-off runs:

========================================  ==========================================================
Check                                     Result
========================================  ==========================================================
scan shift on both final netlists         pass: tile 16 chains of 437 or 438 flops, top 16 chains of
                                          3,900 to 3,912 flops through the eight tiles
four-state reset on both netlists         pass
workload and reset runs on the netlists   pass: 1,928 cycles a group pass, as on RTL, on the tile
                                          and on the top
tile pin alignment                        pass: 279 of 279 west/east pairs, 6,996 flops in 16 chains
cell mix                                  pass: hold buffers under 8% and SLVT at most 32%
flat timing, SS                           fail: setup -62.8 ps in func, hold -2.3 ps in both modes
flat timing, FF                           fail: hold -16.5 ps in both modes
flat clock, SS                            fail: insertion 625.1 ps, skew 142.0 ps
flat clock, FF                            fail: skew 112.9 ps
IR with the workload's activity           pass: tile 0.278% on VDD and 0.240% on VSS, top 1.540% and
                                          1.235%, summed over both levels 1.817% and 1.475% against 3%
tile LEF view                             pass: 838 signal pins, supply pins on M6, 6 layers obstructed
tile Liberty views                        fail, as listed: 842 early clock-to-output figures at SS
                                          and 840 at FF outside the tolerance
top views, pictures                       still running when this record was written (06:00); not
                                          judged here
========================================  ==========================================================

The IR check read the top with its routed parasitics for the first time on this structure
(run 18's 1.403% was an estimate on the tree stage's database). With vectorless activity,
kept as a stress case, the sum reads 4.921% and 5.046%. So ``make signoff`` has again not
been seen to end, since its last steps (the top's view checks and the pictures) run long
after the flat checks.

Run 41: ``make signoff`` with the ECO stage
-------------------------------------------

Run 41 took the ECO stage into ``make signoff`` (commit 1506c97 and the document commits after
it, run at commit 3649825). The build folder of run 39 did not survive, so the run started from
an empty build folder on a clean clone. The stages up to the top's detailed route were started
at a07f7a7, whose flow files are the same, and ``make signoff`` at 3649825 then found them up
to date. In this version the tile's views and sign-off ran while the top was routed, and the
top's sign-off ran beside our own checks.

==========================================  ============  ================================================
Step                                        Ended         Figures
==========================================  ============  ================================================
top's global route (45.9 min)               07:30         as run 39
tile to GDS (detailed route 56.8 min)       07:47         as run 39
top's detailed route (40.1 min, 26.5 GB)    08:27         0 violations, 1,543,210 um, as run 39
tile's sign-off (4 cores)                   08:55         ``SIGNOFF OPEN nr_tile``, 27 passed, as run 39
ECO, repair (40 min)                        09:08         2,785 changed nets, as run 40
ECO, detailed route (45.9 min, 25.9 GB)     09:58         0 violations, 1,545,224 um, as run 40
ECO, fill and GDS                           10:11
top's views                                 10:14         LEF as committed, both Liberty views differ
top's sign-off                              about 11:10   ``SIGNOFF FAIL nr_engine``, 22 passed
==========================================  ============  ================================================

The ECO's result repeats run 40 exactly. Sign-off's slack group passes all 36 items (setup
+19.0 ps, hold +6.4 ps), and electrical and clocks are open only on the pending 22 slew pins
and the one clock pin at 66.3 ps. But three layout groups fail, where the flow's database
passes them (runs 33 and 39)::

   FAIL  routing      5 of 21 items passed, 3236 s
           fail rules/Min_Area/M2: 32514 in build/signoff/nr_engine/routing/violations.txt
           fail rules/Corner_Spacing/M3: 2713 ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc          2 of 9 items passed, 3310 s
           fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 ...
           fail rule/V1.M2.EN.2: 37978 of 'enclosure of V1 by M2 on one side : 5nm' ...
   FAIL  lvs          6 of 7 items passed, 1033 s
           fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS ...

The cause is in ``eco_route.tcl``. It extracted its result for its own timing report before it
wrote ``5_route.odb``, and the extraction drops the detailed router's patch shapes, which are
what fill the M2 minimum areas and the via enclosures. The script now writes the database
first. This fix has not been run. ``rebuilt`` failed because the committed top views were
still those of the flow's database (with the views of this run committed, a rerun of that
check alone passed), and ``levels`` failed because the top's GDS step writes the tile's GDS
again after the tile's sign-off, which ran earlier in this version of ``make signoff``.

Our own flat checks first failed, because they still read the flow's variant, whose final
netlist this version does not build. Run again by hand on the ECO's result, flat timing
passes in both modes at both corners (SS func setup +19.0 ps and hold +22.8 ps, FF func hold
+2.5 ps), and so does the flat clock at FF. The flat clock at SS reads 603.7 ps of insertion
and 120.9 ps of skew (run 39: 625.1 and 142.0 ps), both still over their limits. The top's
IR, view and picture checks were stopped unfinished.

Because the ECO's result fails routing, DRC and LVS, ``make signoff`` signs the flow's routed
database again, as in run 39, with run 39's plumbing. ``runs/signoff.csv`` keeps run 39's
figures, since run 41's recorded figures belong to a database that is not signed.

Run 44: ``make signoff`` after the feeder read check's fix
-----------------------------------------------------------

The build folder of run 43 did not survive, and commit 739d409 changed the feeder read
check in ``rtl/top/nr_engine.sv``: its ``$past(..., 3)`` looked back across a reset of two or
three edges, and it now waits until the three edges it looks back over are out of reset. The
check and its history register are simulation-only, and synthesis reads the RTL with ``-D
SYNTHESIS --ignore-assertions``. To show that the netlist does not change, the top was
synthesized by the flow from commit 18b363a (the RTL before the fix) in a scratch folder and
compared with this run's synthesis at 739d409::

   fb82dea75d06d0dec1994c99eeda6e0d  (18b363a) build/nr_engine/results/asap7/nr_engine/base/1_2_yosys.v
   fb82dea75d06d0dec1994c99eeda6e0d  (739d409) build/nr_engine/results/asap7/nr_engine/base/1_2_yosys.v

The two netlists (200,228 lines) and their SDC are byte for byte the same, and so is the
canonical RTLIL that synthesis starts from, once the checkout path is taken out. The tile's
RTL did not change.

``make signoff`` then ran on a clean clone of commit 739d409 with an empty build folder and an
empty ``HOME`` (03:10 onwards). The bench, vector and document commits that followed
(5226337, 0ed7ab4) were pulled into the clone at 03:50, before any sign-off step; they touch
no flow input. The tile's views and sign-off were run by hand as soon as the tile was built,
beside the top's detailed route and ECO stage, with 4 cores. The first tile sign-off found no
lock folder beside the clone and read ``lock`` as not applicable (26 passed); with the locked
limits put beside the clone it ran again and passed 27.

==========================================  ============  ================================================
Step                                        Ended         Figures
==========================================  ============  ================================================
both levels synthesized                     03:13         the top's netlist as at 18b363a
tile to GDS (detailed route 59 min)         04:35         324,646 um, as runs 20 to 43
top's global route (48 min)                 04:18         as run 39
top's detailed route (49.5 min, 26.5 GB)    05:25         0 violations, 1,543,210 um, as runs 33 to 43
tile's views (``make handoff-tile``)        04:43         byte for byte the committed views
tile's sign-off                             05:45         ``SIGNOFF OPEN nr_tile``, 27 passed
tile's own checks                           05:50         as run 43
ECO, repair (40 min)                        06:07         2,785 changed nets, as runs 40 and 41
ECO, detailed route (41.6 min, 25.9 GB)     06:51         0 violations, 1,545,224 um, as run 41
ECO, resize round (30 min)                  07:29         72 drivers, 21 moved, 324 nets, 0 violations
ECO, fill, finish and GDS                   07:45         1,544,553 um, setup +16.3 ps, hold +6.2 ps
top's views (``make handoff``)              07:51         byte for byte the committed views
top, partial sign-off                       08:05         equiv, slack, electrical, clocks, rebuilt pass
==========================================  ============  ================================================

So the rebuild repeats runs 41 and 43 at every stage: the same detailed route counts, the same
72 resized drivers and the same wire length and slack on the ECO stage's result. Our own tile
checks pass as in run 43 (pin alignment 279 of 279, the netlist bench on the tile level in
271 s, IR 0.278% and 0.240%, the LEF view), and its Liberty views fail as listed (842 and 840
early clock-to-output figures).

On the top, a partial sign-off run (``--only equiv,slack,electrical,clocks,rebuilt -j 12``)
passed all five groups::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 26 s
   PASS  electrical   13 of 13 items passed, 183 s
   PASS  slack        36 of 36 items passed, 183 s
   PASS  clocks       10 of 10 items passed, 294 s
   figures: period_ns=1.25 setup_slack_ns=0.016312 hold_slack_ns=0.006188

Its clock readings give the integration notes' table: mean arrival at the top's registers
532.5 ps at SS, 418.1 ps at TT and 356.7 ps at FF, the furthest port register 33.1 ps from it
(``sequencer.issue_register[23]``), and clock slew 54.8 ps at TT at worst.

``make signoff`` was stopped when it began its second step, for lack of time for the top's
whole sign-off run (about an hour). That step's ``make handoff`` wrote the tile's GDS again
(07:48, new checksum, the database and netlist unchanged), because its prerequisites walk
through the tile's ``finish`` target, whose merge ran again. The tile's sign-off of 05:45
therefore reads an older GDS, and it must run again before the top's whole sign-off run,
whose ``levels`` group reads the tile's record.

Not run: the top's whole sign-off run and our own checks of the top (scan, reset, netlist
bench, flat timing and clock, cell mix, IR, views) on run 44's result, and the pictures.

Run 45: the rest of ``make signoff`` on run 44's build
------------------------------------------------------

Run 44's build folder survived, and ``make signoff`` ran again in the same clone, now at
commit ac740fe, whose commits since 739d409 touch no flow input (08:55 onwards). Its first
step found every stage of both levels up to date. The tile's GDS was merged again all the
same, twice: the flow's merge rule depends on a phony check, so every call of the tile's
``finish`` target merges anew. The rest of the target then ran in order.

==========================================  ============  ================================================
Step                                        Ended         Figures
==========================================  ============  ================================================
both levels, up to date                     08:56         tile GDS merged again
views of both levels (``make handoff``)     09:04         byte for byte the committed views
tile's sign-off (15 min)                    09:19         ``SIGNOFF OPEN nr_tile``, 27 passed
top's whole sign-off run (58 min)           10:17         ``SIGNOFF OPEN nr_engine``, 28 passed
scan shift, four-state reset                10:30         16 of 16 chains at both levels, pass
netlist bench (14 min)                      10:44         every run passes on RTL, tile and top
cell mix, flat timing and clock, IR         12:10         as run 43
LEF and Liberty views, pictures             12:17         as run 43
==========================================  ============  ================================================

The top's whole sign-off run passes every group but the outline goals of both levels. It is
the first whole run on the ECO stage's result in which ``clocks`` passes as it stands (run 43
read SIGNOFF FAIL on its stale pending row)::

   PASS  slack        36 of 36 items passed, 480 s
   PASS  clocks       10 of 10 items passed, 671 s
   PASS  lvs          7 of 7 items passed, 1143 s
   PASS  ir           2 of 2 items passed, 1691 s
   PASS  routing      6 of 6 items passed, 2703 s
   PASS  drc          3 of 3 items passed, 3496 s
           note: 223902 markers lie in 18 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed, 0 s
           fail nr_tile: build/signoff/nr_tile/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN nr_engine (not signed off): 28 passed; open: levels, goals; not applicable: frozen, antenna, faults, record

Its figures (setup +16.3 ps, hold +6.2 ps, 169.31 mW, 1,544,553 um) are those of run 43, and
the record it wrote left ``runs/signoff.csv`` unchanged.

Our own checks on the same databases:

* pass: scan, 16 of 16 chains in the tile (437 and 438 flops) and in the top
* pass: four-state reset on both routed netlists (418 s)
* pass: the netlist bench, the workload (1,928 cycles a group, as on RTL) and the reset runs
  on RTL, the tile's level and the top's level, ``feeder_reset`` among them (844 s)
* pass: pin alignment, 279 of 279 pairs; cell mix (top hold buffers 7.63%, engine 7.03%;
  SLVT 15.22% and 12.69%)
* pass: flat timing in func and shift at SS and FF: setup +16.3 ps, hold +22.8 ps at SS,
  +2.3 ps at FF in func and +5.5 ps at FF in shift; hops at least +406.8 ps setup and +56.5 ps
  hold
* pass: IR summed over both levels, 1.821% VDD and 1.475% VSS with the workload's activity;
  flat clock at FF, 402.8 and 83.6 ps
* fail, as listed: flat clock at SS, insertion 603.8 ps and skew 124.6 ps
* pass: the LEF views of both levels
* fail, as listed: the Liberty views. The tile's early clock-to-output misses on 842 and 840
  of 842 outputs (worst 34.95 ps at SS, 17.74 ps at FF). The top's misses on 304 and 302 of
  304 (25.97 and 15.25 ps), its late figure for ``bank_conflict`` by 9.04 ps at FF, and its
  views hold no ``rst_n`` hold figure (flat 249.9 and 252.3 ps at SS, 155.0 and 160.7 ps at
  FF).

The target then ended with ``Error 2``, from the flat clock and Liberty view checks alone. The
layout pictures were drawn, and the top's, shrunk to 480 pixels, is pixel for pixel the
committed one of run 43.

The hand-off tile GDS is not byte for byte the GDS that the tile's sign-off read. ``make
handoff`` copied it at 08:56, and the top's chain, which walks through the tile's ``finish``
target, merged it again at 09:00. Read record by record, the two files differ only in the
date fields of 189 records (the library header and 188 structure headers). Commit c18ace2
makes ``handoff-tile`` wait for the tile's ``finish`` target, which make runs once in an
invocation, so the copy now follows the last merge. That ordering has not run in a whole
``make signoff`` yet.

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

``make signoff`` from an empty build folder (run 38)
====================================================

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

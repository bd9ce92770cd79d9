Release 1.0
===========

Release 1.0 of Floydada-NR is commit named in the README (the commit that carries this note). It holds the RTL and its testbench, the
reference model and the bench vectors, the constraints of both modes, the flow scripts of both
levels, the sign-off configuration with its pending list, the committed LEF and Liberty views
of both levels, and these documents. The views that are not committed (GDS, netlists, SPEF and
the SDC of each mode) are rebuilt by ``make handoff``.

The release is not signed off. The tile passes every sign-off check but its outline goal. The
top misses setup, hold, slew and clock-slew targets, which the flow's repair and four versions
of the ECO stage have not closed, and its flat clock insertion and skew. The specification lets
the release go on from the best routed database once a target has been missed by three
well-founded attempts, so that the chip team can start on the views.

Every figure below comes from run 39: ``make signoff`` on a clean clone of commit e77c5ff with
an empty build folder, which built both levels to GDS, wrote their views, ran sign-off on each
and then our own checks (``runs/engine_clean_build.rst``). Run 38 on commit fc8f76f read the
same. Its routed top is the same database as runs 31, 33 and 38 (the same detailed route,
1,543,210 um of wire), and its tile is run 20's.

Contents
--------

=============================  ==================================================================
Item                           Where
=============================  ==================================================================
RTL, one module a file         ``rtl/``, with the RAM's behavioural model in ``rtl/macros/``
testbench                      ``tb/``
reference model and program    ``model/``
bench vectors                  ``tests/cases/``, written by ``make cases`` from the model
constraints, by mode           ``flow/nr_tile/constraints.sdc``, ``flow/nr_engine/constraints.sdc``
flow scripts                   ``flow/``, run by ``Makefile``
sign-off configuration         ``signoff/``, ``design.json`` and ``designs/``
committed views                ``views/``: the tile's LEF and SS, TT and FF Liberty and its clock
                               latency, and the top's LEF and SS and FF Liberty
built views                    ``make handoff``: GDS, netlist, SPEF at SS and FF and the SDC of
                               each mode of both levels, and the tile's pin order
documents                      ``doc/``: specification, interface, design review, integration
                               notes and this release note
run records                    ``runs/``
=============================  ==================================================================

Verdicts
--------

=====================================  ==================================================================
Run                                    Verdict
=====================================  ==================================================================
run 39, ``nr_tile``                    SIGNOFF OPEN, 27 passed, open only on the outline goal
run 39, ``nr_engine``                  SIGNOFF OPEN, 25 passed (DRC, LVS, routing, IR, gate simulation
                                       and bench among them); open on slack, clocks, electrical, levels
                                       (the tile's open outline goal) and goals
``signoff run --release``, tile        SIGNOFF FAIL, 28 passed, failed on goals: the outline goal is a
                                       pending row, and the release bars allow none (on the build of
                                       run 33, the same tile)
``signoff run --release``, top         not run for release 1.0 (run 42, after it: SIGNOFF FAIL, 27
                                       passed, failed on the groups with pending rows)
run 39, our own checks                 scan shift, four-state reset, the netlist bench (1,928 cycles),
                                       pin alignment and the cell mix pass; flat timing fails (setup
                                       -62.8 ps at SS, hold -2.3 ps at SS and -16.5 ps at FF), flat
                                       clock fails (insertion 625.1 ps, skew 142.0 ps at SS and 112.9
                                       ps at FF); the IR, view and picture steps had not ended when
                                       this note was written
=====================================  ==================================================================

Open items
----------

Every open item is a row of ``signoff/pending`` with its best figure and cause:

* the outline goals of both levels (tile 11,430.7 um² against 9,300, top 267,085 um² against
  235,000), from the throughput structure;
* setup -62.8 ps at SS on 5 endpoints and hold -16.5 ps at FF on 36 endpoints at the top;
* 914 pins over the 320 ps slew limit at SS and 129.7 ps of clock slew at TT on 6 pins;
* flat clock insertion 625.1 ps against 595 and skew 142.0 ps against 100;
* the tile's Liberty views give one clock-to-output arc an output, up to 34.95 ps late at SS.

The ECO stage that is meant to close the timing, slew and clock-slew misses on the routed top
gave its first routed result in run 40, on run 39's database: 0 router violations, and
sign-off's slack, electrical and clock groups on it read setup +19.0 ps and hold +6.4 ps with
every item passing, 22 slew pins at SS and one clock pin at 66.3 ps at TT
(``runs/engine_eco.rst``). Its other sign-off groups have not run, and release 1.0 does not
contain it: its views and figures are those of the flow's routed database.

Since release 1.0
-----------------

This section is not part of release 1.0. After it, the ECO stage's result became the top that
``make signoff`` signs and hands off (commit 554f5f5 and the commit after it). Run 41 had
shown its routing, DRC and LVS failures to come from an extraction that ran before the stage
wrote its database, and run 42 finished run 41's detailed route again with the database
written first. Its whole sign-off run passes routing, DRC, LVS, IR, gate simulation, the
bench and every setup and hold item (setup +19.0 ps at SS, hold +6.4 ps at FF). The top is
open on 22 slew pins at SS (worst 351.6 ps), one clock pin at 66.3 ps at TT and the outline
goals. Our flat checks pass timing in both modes at SS and FF, and miss flat clock insertion
(603.7 ps) and skew (120.9 ps) at SS. The top's committed views are written from that
result, its LEF with the obstruction widened to the die. ``signoff run --release`` on the top
read SIGNOFF FAIL, 27 groups passed, failing only on the groups with pending rows
(electrical, clocks, levels and goals). The record is ``runs/engine_eco.rst``, run 42.

Commit d86580c ends the ECO stage with a resize round on its own detailed route: drivers of
loads above 288 ps, and of clock pins above 60 ps at SS, go one size up, and only their nets
are routed again. On run 41's ECO route (run 43) it resized 72 drivers and routed 324 nets
again to no violation. Its whole sign-off run passes electrical and clocks as well (setup
+16.3 ps at SS, hold +6.2 ps at FF), so the top is open only on the outline goals of both
levels. ``signoff run --release`` on that result reads SIGNOFF FAIL, 29 groups passed,
failing only on those goals' pending rows. Flat clock insertion reads 603.8 ps and skew
124.6 ps at SS.

Commit 739d409 makes the feeder read check wait after a reset until the three edges that it
looks back over are out of reset, so a legal reset of two or three edges with feeder reads in
flight no longer stops the simulation. The bench's ``feeder_reset`` run applies exactly such
resets. The check is simulation-only, and the top's synthesized netlist is byte for byte the
same. Run 44 rebuilt both levels from an empty build folder on that commit, and its top
repeats run 43's through the ECO stage. Run 45 ran the rest of that ``make signoff``. The
top's whole sign-off run reads SIGNOFF OPEN, 28 groups passed, open only on the outline goals
of both levels, and our own checks read as in run 43.

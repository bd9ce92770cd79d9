Top: clock lines of our own and repair on the global route
==========================================================

Runs 13 to 15 of the run table. The build folder of the earlier runs was gone, so both
levels were built again from the committed scripts: the tile as run 12
(``runs/tile_routed.rst``), and the top first as a trial on the tile's tree-stage views
(run 13), then from the routed tile's views (run 14).

Run 13: trial on the tile's tree-stage views
--------------------------------------------

We started the top at 4_cts of run 12's tile, while the tile was still routing, to try the
tree stage's changes before the real run. The views from the tree stage obstruct M1 to M6 over
the whole tile, as the routed views do, but give the tile's clock 294.3 ps at SS against the
routed 273.4, so the figures below are estimates on an estimate. We saved the database
between the builder's tree and our ``post_cts.tcl`` and ran the script on it again after
each change.

Three faults of the tree stage showed on the placement estimate at TT (51 ohm/um clock
wires, the platform's value, so pessimistic):

* Moving each RAM's clock gate up the builder's tree (run 9's method) hung it on the upper
  net's wire. Column 7's gate sat 270 um from its new driver::

     710.8 column[7].bank.memory.gate.gate/CLK net net7515 driver max_length7516/Y
     578.3 column[6].bank.memory.gate.gate/CLK net net7513 driver max_length7514/Y

  At SS with M5 wire resistance it read 343 ps against the 320 ps limit.
* The builder and the tree stage's wire repair left a few registers and gates over 100 um
  from their driver (``run_local`` 186 ps, the decoder's skid gate 275 ps).
* The merger's part of the tree is fed over a 340 um wire, which run 8 routed about 90 ps
  late, although the placement estimate puts it on time (562 ps against 574 ps).

The fixes (commit 7b8ace4, described in the specification's clock section) are a RAM clock
spine from the tree's root with a repeater line to each gate and delay buffers to bring
each lead to 50 to 75 ps, a repeater line along the south strip for the merger's
part of the tree, and a repeater line for any clock pin over 100 um from its driver. The
window for the leads became 50 to 80 ps (7940042) after one RAM fell to 43.5 ps. A first
version of the merger line took every merger clock pin whose net also fed other logic and
hung 119 of them on one buffer, so it now cuts the tree only where its wire enters the
merger's column (18 entry buffers in run 14).

==========================================  ================  ================
On the trial, placement estimate, TT        before            after
==========================================  ================  ================
clock pins over 60 ps of slew               6, worst 711 ps   3, worst 74 ps
RAM leads over the top flops' mean, SS      51.9 to 80.8 ps   43.5 to 71.2 ps
merger flops against the other top flops    -12 ps            -9 ps
==========================================  ================  ================

We also tried the repairs after global routing on this trial. The setup repair in ``func``
took 584 s and the hold repair found 6,455 endpoints, but both read an SDC that the trial
had copied from placement, with ideal clock latency in the port budgets, so those hold
figures (-470 ps at the decoder's skid registers) were not real and the run was stopped.

Run 14
------

``make nr_engine-final`` on commit 7940042, right after run 12's tile, 8 threads to global
routing and 12 for detailed routing. Views, synthesis, placement and the tree took 58
minutes and global routing with our repair 47.

From the tree stage::

   [INFO FLW-0955] Clock at SS: tile flops 581.5 ps, top flops 577.9 ps, 3 delay buffers.
   [INFO FLW-0965] Merger branch: 18 entry buffers (1 merger pins left on outside wires), 4 delay buffers,
                   4 old buffers removed; merger flops 571.2 ps, other top flops 580.2 ps.
   [INFO FLW-0957] column[4].bank.memory.ram/clk: clock 57.9 ps ahead of the top's flops, 7 delay buffers of its own.
   [INFO FLW-0957] column[7].bank.memory.ram/clk: clock 77.3 ps ahead of the top's flops, 0 delay buffers of its own.
   [INFO FLW-0972] RAM spine: 1 common delay buffers, 3 tree buffers removed.
   [INFO FLW-0973] 3 clock pins over 100 um from their driver got a repeater line.

Every RAM leads by 57.9 to 77.3 ps. Global routing ended with overflow 0 on every layer
(10.7% of the resources, 1,512 mm of wire), and the congestion map
(``nr_engine_congestion_run14.png``, drawn by ``flow/nr_engine/congestion_map.py``) shows the
same crowding above the middle channel as run 8. Our hook then repaired the global route's parasitics:

============================  ============================================  ========
Step                          Result                                        Time
============================  ============================================  ========
design repair                 247 slew misses, 515 buffers in 247 nets      830 s
setup repair, ``func``        171 endpoints, TNS -9,253 to -296 ps          103 s
hold repair, both corners     559 endpoints from -29.7 ps to the 15 ps      782 s
                              margin, 448 hold buffers
============================  ============================================  ========

Hold before repair was -29.7 ps at worst, against -102.6 ps on run 9's global route, since
the merger's clock no longer runs late. Two setup endpoints were left at -252 ps, both on a
bound from ``rst_n`` that exists only in the flow: the SDC that the flow writes after the
scan swap holds a second ``set_max_delay -from rst_n`` without its ``-to`` pin, which then
times the synchronizer's bypass gate. Sign-off reads the committed SDC, which has no such
bound, but the flow's own reports and the SDC of the hand-off views carried it. The scan
swap makes new flops, and the exception lost the pin it named. ``post_floorplan.tcl`` now
drops what is left of the bound after the swap and reads the constraints again. A floorplan
stage run on run 14's synthesis then wrote the bound with its ``-to`` pin, and no other line of
the written SDC changed. Run 14 itself has the stray bound.

The stage's own report then read 498 pins over the 320 ps slew limit, up to 612 ps, on x1
logic gates driving the wire buffers of the first design repair. The hook now runs design
repair once more after the hold repair (commit after 7940042); run 14 was routed without it,
so sign-off's electrical check is expected to fail on these pins.

Detailed routing on 12 threads ended with no violation after 1 h 48 min (29.7 GB), against
2 h 46 min on 8 threads in run 8::

   [INFO DRT-0199]   Number of violations = 16710.    (first pass, 35 min)
   [INFO DRT-0199]   Number of violations = 3270.     (second pass, 45 min)
   [INFO DRT-0199]   Number of violations = 2652.     (third pass, 11 min)
   [INFO DRT-0199]   Number of violations = 76.
   [INFO DRT-0199]   Number of violations = 0.        (after four more short passes)
   [INFO DRT-0198] Complete detail routing.

Run 15: routing layer adjustment, at global route only
------------------------------------------------------

Run 8's detailed route spent most of its passes on end-of-line and short markers on M2 above
the middle channel. We routed run 14's tree-stage database globally again with more of M2
and M3 held back for pin access (adjustments 0.6 on M2, 0.45 on M3 and 0.25 above, set in
the global route's own session, since ``fastroute.tcl`` is read at the floorplan):

=========================  ===============  ===============
Global route               run 14           run 15
=========================  ===============  ===============
M2 demand                  686,005          475,238
M3 demand                  604,944          521,514
M4 to M7 demand            1,177,526        1,550,338
overflow                   0                0
wire length                1,512 mm         1,575 mm
=========================  ===============  ===============

``fastroute.tcl`` now sets these adjustments. Whether they shorten the detailed route, as
they did on other blocks of this flow, is for the next run to show.

What was not run: the flow's last stage (fill, extraction, GDS) had not ended when this
record was written, so run 14 has no sign-off run, no flat checks and no IR figure. The bump
array of 40 um a rail and the gate simulation of the routed netlist are therefore still
unmeasured.

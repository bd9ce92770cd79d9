Tile: routing, GDS and sign-off
===============================

Run 6 of the run table: ``make nr_tile-final`` on commit bfd0828, 8 threads, 2 h 40 min from
synthesis to GDS while other runs shared the machine. Detailed routing took 1 h 52 min of it
and ended with no violation after six iterations (10,165 after the first). The tile came out
at 68.04 x 136.08 um, since the reset fix of bfd0828 added a few flops before the floorplan
sized the die.

The flow's final report, on extracted parasitics (``6_finish.rpt``)::

   tns max 0.00
   worst slack max 116.27
   hold violation count 3
   -2.75   slack (VIOLATED)      fd_rdata[111] -> feed[111]$_DFF_P_, FF

The clock tree reached the flops at a mean of 273.4 ps at SS and 163.4 ps at FF
(``flow/nr_tile/clock_latency.tcl`` on the routed database). The tree stage inserted 2,707
hold buffers and global routing 72 more, 5.2% of the cell area (``checks-cells``); 18.1% of the
cells are SLVT.

Sign-off
--------

``signoff run signoff/nr_tile.toml -j 6 --record`` took 25 minutes and ended::

   SIGNOFF FAIL nr_tile (not signed off): 25 passed; failed: structure
   figures: ... cell_area_um2=5484.5 power_mw=10.502 setup_slack_ns=0.14707
            hold_slack_ns=0.001498 timed_endpoints=19922 exceptions=2

The one failure was ``test_mode``, a tile input that nothing inside reads (the tile's clock
gates take ``scan_en``, and it has no reset synchronizer to bypass). It is now listed under
``[[allow]]`` with that reason (commit da91526), and the whole run, started again for the
verdict that the top's ``levels`` check needs, ended in 25 minutes with::

   SIGNOFF PASS nr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its figures include a clock latency of 279 ps at SS with 41 ps of skew, a static IR drop of
0.29% (2.1 mV, fed at the tile's 25 M6 pin shapes of each rail), 10.5 mW on the bench
workload, no router or DRC violation, and every figure within 2% of the first run's record.

Sign-off's setup and hold slack (+147 and +1.5 ps) differ from the flow's report (+116 and
-2.8 ps), which reads both corners in one session. Its notes say what it did not judge: LVS
traced the GDS's metal to the cells' pins without device extraction (the kit has no LVS
deck), DRC ran on 36 of 98 windows and left 13,350 markers in 13 rules that stock blocks also
break, and the power figure has no glitch power.

Our own checks on the routed database
-------------------------------------

==========================  ===============================================  =======
Check                       Result                                           Time
==========================  ===============================================  =======
scan shift (Verilator)      16 chains, 297 and 298 flops, pattern out of     69 s
                            every ``scan_out`` after the traced length
four-state reset (Icarus)   every control output defined from edge 1, with   42 s
                            ``run`` and ``chain_run`` high, and both low
pin alignment               279 of 279 west/east pairs at the same offset    10 s
                            and layer, signals on M2 to M6, 16 chains
==========================  ===============================================  =======

Run 12: the same tile, built again
----------------------------------

Run 12 of the run table is ``make nr_tile-final`` on commit 431bc63, from an empty build
folder on a new machine, 8 threads and nothing else running for most of it: 1 h 54 min from
synthesis to GDS, of which detailed routing took 79 minutes. The RTL change of 431bc63 is an
assertion that only simulation reads, so the netlist is run 6's (35,930 cells after
synthesis). The router's passes went another way this time (14,786 violations after the
first, then 2,067, 1,549, 38, 5, 5 and 0), but the flow's final report reads as run 6's
(+116.3 ps setup, three hold misses of -2.75 ps at most on ``fd_rdata``).

``signoff run signoff/nr_tile.toml -j 4 --record`` took 40 minutes beside the top's flow and
ended::

   SIGNOFF PASS nr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: ... cell_area_um2=5484.5 power_mw=10.502 setup_slack_ns=0.14707 hold_slack_ns=0.001498

Every recorded figure equals run 6's, so ``runs/signoff.csv`` did not change. Gate simulation
passed 24 of 24 runs, and pin alignment (``make pin-alignment``) passed 279 of 279 pairs.

Run 17: from an empty build folder again, and the release run
-------------------------------------------------------------

Run 17 is ``make nr_tile-final`` on commit 599312e, whose tile RTL and flow are run 12's, from
an empty build folder on a new machine with 8 threads. Synthesis to GDS took 56 minutes, of
which detailed routing took 40 (run 12: 1 h 54 min and 79 minutes with other work beside
it). ``signoff run signoff/nr_tile.toml -j 4 --record`` then passed every check but
``rebuilt``, whose committed views did not yet exist, and left ``runs/signoff.csv`` as it
was, since every recorded figure equals runs 6 and 12. Once ``make handoff`` and ``make
views`` had written the views (commit f49d909), ``signoff run signoff/nr_tile.toml --release
-j 4`` ended::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1034 s
   figures: ... cell_area_um2=5484.5 ... power_mw=10.502 period_ns=1.25 setup_slack_ns=0.14707 hold_slack_ns=0.001498
   SIGNOFF PASS nr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The mutants were 30 of 30 and 20 of 20 caught, gate simulation passed 24 of 24 runs, and the
DRC deck read 36 of the die's 98 windows, as it draws them. On the final netlist our own
scripts passed scan shift through 16 of 16 chains, the four-state reset check (running,
stopped and in traffic), and the netlist bench of the workload and reset runs, whose group
cycles (2,717) equal the RTL's. The view check passed the LEF (838 signal pins against the
database, 279 of 279 pairs aligned) and failed the Liberty views: each output has one
clock-to-output arc, taken from the late path, so the views put the outputs 7.4 to 37.5 ps
later at SS and 3.1 to 19.0 ps later at FF than flat early analysis does. That is listed as
``views_liberty`` in the pending items.

Open
----

* The two mutants of the tile's draw that survived in run 6, a transport select that the
  filter program never uses and a compare lane's reset value, are caught since the bench's
  ``routes`` and ``short_reset`` runs (commit 78b217d).
* The three hold misses of the flow's report are not in sign-off's reading; an ECO on the
  routed database would clear them if they return.

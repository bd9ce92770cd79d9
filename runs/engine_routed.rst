Top: clock tree and global route
================================

Runs 7 and 8 of the run table. Run 8 repeats run 7 from synthesis on the routed tile's
views and is the one that stands; run 7 is described first because its findings shaped it.

Run 7
-----

Run 7 of the run table. The top was synthesized and placed from the RTL of commit bfd0828
(3 threads, 54 minutes), with the tile's views of the earlier session, written from the
tile's placed database. The clock tree stage (commit 13fd0e5) read the tile's views from
its tree stage (``NR_TILE_VIEW_STAGE=4_cts``), whose own clock latency came to 294.3 ps at SS
and 182.8 ps at FF. Global routing (commit c99a848) ran on 8 threads.

From the tree stage's log::

   [INFO FLW-0952] Tile trunk: 7 buffers, 3 levels, at y 8.208 um.
   [INFO FLW-0955] Clock at SS: tile flops 559.9 ps, top flops 546.7 ps, 1 delay buffers.
   [INFO FLW-0957] column\[4\].bank.memory.ram: clock 37.0 ps ahead of the top's flops, 4 levels up.
   [INFO FLW-0957] column\[0\].bank.memory.ram: clock 81.5 ps ahead of the top's flops, 3 levels up.

The RAM clocks lead the top's flops by 37 to 82 ps. Two of the nine stay short of the 50 ps
that the script aims for, since the estimate of a move's gain is read before the move.
Repair then inserted 3,549 hold buffers (5.5% of the top's cell area) and left setup
misses.

In sign-off's ``func`` mode at SS, on placement parasitics after global routing (from
``5_1_grt_func.rpt``)::

   wns -282.1 ps, tns -1046.3 ps (worst corner)
   _22906_/A (NOR2x2_ASAP7_75t_SL)      1250.00 1532.08 -282.08 (VIOLATED)
   core_gate.gate_0/ENA (ICGx1_ASAP7_75t_R) 1508.57 1703.86 -195.29 (VIOLATED)
   column[0].tile/chain_run (nr_tile)   1619.11 1800.96 -181.85 (VIOLATED)

Two causes stand out. The run enable reaches the eight copies of the run gate and the tiles'
``chain_run`` pins late, because a clock gate's own clock arrives about 200 ps before the
flops' and the enable must settle before it. Moving the clock of the run and chain-run
registers up the tree by that much, or a copy of each register beside the gates, should
close it. And the reset's one-period bound from ``rst_n`` ends at a gate of the
synchronizer's bypass, which has no clock, while the port's input delay is counted from the
tree's mean arrival.

Global routing had overflow 0 on every layer, M8 unused, the highest use 17% (M2). Repair after global routing
took seven minutes a thousand nets and was stopped after 8,000 of 43,000; the run that
counts skipped it (``SKIP_INCREMENTAL_REPAIR``). Detailed routing was started on 8 threads
and stopped in its first iteration, since it would not end within the session.

The tile's own run (run 6) made the tile 68.04 x 136.08 um, against the 67.5 x 135 um that
the top's floorplan was built from, so this database does not match the routed tile and is
superseded. Its placement also predates commit 61b7d99, which keeps the reset net's
repeaters through setup repair, so ``make`` from a clean checkout now gives a different
placement. The top has no routed database, no GDS and no sign-off run yet.

Run 8
-----

``make nr_engine-groute`` on commit da91526 (8 threads, 52 minutes from synthesis), with the
routed tile's views (``nr_tile_clock.tcl``: 273.4 ps at SS, 163.4 ps at FF). The die is now
696.82 x 336.96 um for the wider tile, with 9.29 um channels.

From the tree stage's log::

   [INFO FLW-0962] Clock at SS before balancing: tile flops 387.8 ps, top flops 572.6 ps.
   [INFO FLW-0955] Clock at SS: tile flops 559.0 ps, top flops 573.1 ps, 2 delay buffers.
   [INFO FLW-0957] column\[7\].bank.memory.ram: clock -68.3 ps ahead of the top's flops, 1 levels up.
   [INFO FLW-0957] column\[5\].bank.memory.ram: clock 146.9 ps ahead of the top's flops, 5 levels up.
   [INFO RSZ-0032] Inserted 3620 hold buffers.

The first reading of the tile side (387.8 ps) came before the session had timed the new
trunk; the two delay buffers brought the sides within 15 ps. The RAM leads spread from -68
to +147 ps, so the move heuristic needs the arrival of each candidate net read after the
move, not estimated before it. Hold repair covers the RAM inputs meanwhile.

Global routing: overflow 0, 10.7% of the resources used, M8 unused. In ``func`` at SS on
placement parasitics (``5_1_grt_func.rpt``)::

   wns -330.0 ps, tns -914.9 ps (worst corner)
   _22906_/B (NOR2x2_ASAP7_75t_SL)      1250.00 1579.96 -329.96 (VIOLATED)
   column[0].tile/chain_run (nr_tile)   1636.79 1820.07 -183.28 (VIOLATED)
   core_gate.gate_0/ENA (ICGx1_ASAP7_75t_R) 1510.56 1548.22  -37.65 (VIOLATED)

The causes are those of run 7.

Flat checks
-----------

With the routed tile's netlist and extracted SPEF in all eight columns, and the top's netlist
with a global-route estimate of its parasitics (``checks-estimate``, then ``checks-clock-slow``
and ``checks-timing-slow-func``, 4 threads, 291 and 405 s). These are estimates:

=========================================  ==========================================
Figure at SS                               Value
=========================================  ==========================================
clock, the top's flops                     532 to 735 ps (6,489 flops)
clock, each tile's flops                   564 to 609 ps
clock, the RAM pins                        444 to 649 ps, 49 ps ahead of the mean
insertion / skew among flops               735 ps / 203 ps (limits 595 and 100)
setup in ``func``                          -776.1 ps, 119 endpoints
hold in ``func``                           -57.8 ps, 94 endpoints
tile-to-tile hops, setup                   +422.2 to +437.6 ps, all seven met
tile-to-tile hops, hold                    +176.9 to +193.2 ps, all seven met
=========================================  ==========================================

The worst setup path runs from the merger's ``chain_run`` register into tile 0's own
``chain_run_q``, the same enable as above but read flat, where it misses by far more than
the tile's Liberty arc suggested at the top (-183 ps); the gap between the two readings is
not yet explained. The hold misses are scan links in the merger, which the tree stage's
repair met on placement parasitics. FF, ``shift``, and the IR check were not run on this
data. Detailed routing, GDS and the top's sign-off run are next.

Run 9
-----

Run 8's placement, taken again from the tree stage on commit 36fa64b (8 threads, 41
minutes to the end of global routing). Two changes: each RAM's lead is read again after
every move of its gate, and design repair runs once more on the global route's own
parasitics (``post_global_route.tcl``). The reset's one-period bound now names the
synchronizer's first stage.

Placement's estimate takes every wire at the platform's mean resistance, while the global
route puts many long nets on M2 and M3. On run 8's global route, 619 pins broke a slew or
capacitance limit, against 50 on the placement estimate. The repair on run 9's global
route::

   [INFO RSZ-0034] Found 422 slew violations.
   [INFO RSZ-0039] Resized 45 instances.
   [INFO RSZ-0038] Inserted 612 buffers in 379 nets.

It went through the 43,464 nets in about 15 minutes, where the flow's full repair after
global routing had taken about four hours.

From the tree stage::

   [INFO FLW-0957] column\[0\].bank.memory.ram: clock 60.0 ps ahead of the top's flops, 2 levels up.
   [INFO FLW-0957] column\[7\].bank.memory.ram: clock 77.7 ps ahead of the top's flops, 3 levels up.
   [INFO FLW-0957] control_store.ram: clock 54.5 ps ahead of the top's flops, 2 levels up.

Every RAM now leads by 50.6 to 77.7 ps at the tree stage (run 8: -68 to +147 ps).

Both runs read on their global route's parasitics, in ``func`` at SS and FF with sign-off's
SDC (estimates):

==========================  ===============  =========================
Figure                      Run 8            Run 9
==========================  ===============  =========================
setup WNS, SS               -159.7 ps        -96.4 ps
setup TNS, SS               -4,532 ps        -1,968 ps
hold WNS                    -104.7 ps        -102.6 ps
slew or capacitance misses  619              110
worst setup path            run gate enable  control store RAM address
flat setup, SS              -776.1 ps, 119   -776.1 ps, 64
flat hold, SS               -57.8 ps, 94     -55.8 ps, 95
flat insertion / skew, SS   735 / 203 ps     732 / 200 ps
==========================  ===============  =========================

The flat setup figure did not move, and reading the path showed why. The chain-run net
from the merger to tile 0 reaches the tile's pin with a 2.6 ns slew::

    133.5   23.1   46.0  749.9 v wire4805/Y (BUFx24_ASAP7_75t_R)
          2566.9  852.8 1602.6 v column[0].tile/chain_run (nr_tile)

The tile's timing view gives its input pins no transition limit, so no repair saw it, and
at the top the view's setup arc hides the cost that the flat analysis finds inside the
tile. The SDC now sets the cell library's 320 ps on every pin (commit 1196961), which the
ECO stage applies to the routed database. The hold misses are the merger's links, whose
clock arrives about 115 ps later on the global route's estimate than on placement's.
Run 9 was not routed in detail this session, since one detailed route takes 23 GB and run
8's was already under way.

Run 8 to GDS
------------

Run 8's global route (commit da91526) was routed in detail on 8 threads in a work folder of
its own, with that commit's scripts, and taken through the flow's final stages and the GDS
merge. The detailed router took 2 h 46 min and 27.6 GB, most of it in the first three
passes::

   [INFO DRT-0199]   Number of violations = 16548.    (first pass, 55 min)
   [INFO DRT-0199]   Number of violations = 3533.     (second pass, 67 min)
   [INFO DRT-0199]   Number of violations = 2681.     (third pass)
   [INFO DRT-0199]   Number of violations = 64.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

The first pass left 4,902 end-of-line keep-out and 1,897 short markers on M2, most of them
in the feeder band above the middle channel, where the placer gathered the bank-port and
feeder logic (the congestion map of run 8). The GDS merges the routed tile's GDS; the RAM's
cell stays empty, since the platform ships no layout for it.

Run 11: the ECO stage (stopped)
-------------------------------

Run 11 of the run table ran ``eco.tcl`` (commit 3fd4c92) on run 8's routed database. On the
extracted parasitics, with the flow's constraints (``scan_en`` and ``test_mode`` free at the
func period), it read::

   == Routed
   worst slack max -477.1
   worst slack min -82.7
   tns max -510757.0

and repaired 1,379 slew and capacitance misses (872 buffers in 614 nets), 4,157 setup
endpoints (281 resized, 224 cloned) and 639 hold endpoints (1,248 hold buffers). 4,382 nets
lost their wires. The detailed route that followed climbed to 802,266 violations a fifth of
the way into its first pass and was stopped: it took the untouched nets' guides as well
(524,188 guides, against 509,357 in the flow's own route) and appears to have routed them
again over their old wires. The cause is not settled. The stage stays in the flow as
``make nr_engine-eco`` but not in ``nr_engine-final``, and sign-off reads the database
without it.

First sign-off run of the top
-----------------------------

``signoff run signoff/nr_engine.toml -j 6 --record`` on run 8's routed database and GDS
(commit 3fd4c92 with the reset crossing listed). A run that started 15 minutes earlier
without that entry failed only ``crossings`` beside the misses below, and was restarted.
The run's own lines, in the order they came::

   PASS  design, structure, crossings, equiv, rtl, placement, bench (15 of 15), grid,
         parasitics, coverage, corners, macros, exceptions, constrained, sdc, power,
         mutants, lvs
   FAIL  electrical   slew/func/SS: 1379 pins over; worst column[0].tile/fd_rdata[64] 1.374 ns
   OPEN  slack        setup/func/SS: -0.037774 ns, reset_control.core_reset to core_gate.gate_0/ENA
                      hold/func/FF: -0.082737 ns, merger.slot[2].stored[127] to merger.read_select[2]/SI; 257 endpoints
   FAIL  gatesim      0 of 24: nr_output_queue.sv:57: Assertion failed ... from seed3
   FAIL  clocks       port_skew/func/SS/clk: 0.091226 ns (at most 0.0625), merger.m_axis_tdata[70]
                      slew/func/TT: 248.34 ps (at most 60), run_local$_DFF_P_/CLK
   FAIL  ir           drop/VDD: 5.2916 % (at most 2), 37 mV at column[4].tile

The DRC deck cuts the top's GDS into 476 windows and had read 59 of them in 32 minutes,
two at a time, so the run would have needed about four more hours. It was stopped, and
``routing``, ``levels``, ``goals`` and ``record`` did not report, so this run has no
verdict and wrote nothing to ``runs/signoff.csv``. The finished windows held via enclosure
markers between M2 and M8 (V5.M6.AUX.2 13,044, V4.M5.AUX.2 10,000, V7.M8.AUX.2 4,788,
V6.M7.AUX.2 3,700) and M4.S.5 (3,314). All of these are rules that stock blocks break as
well (via arrays under wide straps, and wire rules that the technology LEF does not give the
router), which the check lists apart and does not count against the design, so the windows
read so far showed no failing rule. Every miss is in ``signoff/pending`` with its cause.

Our own checks on the same database (``make signoff-checks``, extracted parasitics of both
levels):

=======================================  ======================================================
Check                                    Result
=======================================  ======================================================
scan shift, top netlist with the tiles   pass, 16 chains, 3,048 shift cycles
four-state reset                         pass
hold buffers, SLVT                       pass: top 5.7% and 19.4%, engine 5.2% and 18.2%
flat setup, func, SS                     -37.8 ps, one endpoint (the same as sign-off's)
flat hold, func, SS / FF                 -37.8 ps (69) / -87.8 ps (269 endpoints)
flat shift, SS / FF                      setup met, hold -37.8 / -82.7 ps
tile-to-tile hops                        all met: setup +427 ps, hold +171 (SS) and +77 ps (FF)
flat clock, SS                           insertion 631.7 ps, skew 200.0 ps among flops
flat clock, FF                           insertion 463.5 ps, skew 203.3 ps
RAM clock lead, SS                       69.3 ps ahead of the registers' mean
static IR, vectorless, tile / top / sum  3.2 to 3.4% / 6.7 to 6.9% / 9.9 to 10.3%
=======================================  ======================================================

The flat setup figure that read -776 ps on the global route's estimate reads -37.8 ps on the
extracted wires: the chain-run net's slew into tile 0 is 1.3 ns extracted rather than
2.6 ns. Our IR script uses vectorless activity, which puts 32 mW into each tile against
the 10.5 mW of the bench workload that sign-off uses, so its figures are pessimistic; the
top's own drop misses by sign-off's reading as well.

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

Top: first synthesis, placement and global route
================================================

Run 2 of the run table, on commit 48b5a54, with ``make nr_engine-groute`` (4 threads). The
tile's LEF and its slow, typical and fast Liberty views were written from the tile's placed
database of run 1, one corner a session and from an SDC without a driving cell.

Synthesis and floorplan
-----------------------

The top's own logic synthesizes to 26,505 cells, or 22,985 without buffers and ties (4,155
um2, 6,489 flops, 36 clock gates). The plan said 16,000 and the review 24,000 to 30,000. The
two crossbars between the eight feeders and the eight banks take about 10,000 cells and the
flops about 6,500, and both follow from the structure, so the specification's planned size
of the top is corrected to about 27,000 cells rather than the design cut.

``flow/nr_engine/floorplan.py`` builds the plan from the tile's LEF: a die of 692.9 x 337.0
um, the eight tiles in one row with 9.83 um channels above a 12.1 um strip, a feeder band of
101.5 um, and the SRAM row flush with the north edge, each bank above its own tile and the
control store at the west end.

Placement
---------

After placement the top holds 33,382 cells (10,207 of them buffers), 6,605 um2, 4.6% of the
core less the macros. In the sign-off ``func`` mode at the slow corner, from
``3_report_func.log``::

   wns -35.5 ps, tns -62.4 ps (worst corner)
   decoder.control_next[7]$_SDFFE_PP0P_/D   1191.20 1226.65  -35.45 (VIOLATED)
   sequencer.fetch_valid$_SDFF_PP0_/D       1191.50 1207.79  -16.29 (VIOLATED)

All six failing paths start at ``reset_control.core_reset`` and run through about fourteen
repeaters over 300 to 350 um to the decoder, the sequencer and the merger. The fix is a
reset tree of its own (one register stage per region), not an exception.

The placement does not follow the plan yet. The feeder and bank-port logic gathers in one
cluster above the middle channel instead of one feeder above each tile, as the picture
``nr_engine_placed.png`` shows. Fences per column stopped the global placer with GPL-0305
(the gradient descent diverged), so they were taken out. Guiding the columns is the next
change to the top's floorplan.

Global route
------------

The first global route ends without overflow, after about 14 extra iterations. Layer use is
17% on M2, 11% on M3, 12% on M4, 7% on M5, 11% on M6 and 1.2% on M7, with a peak of 0.98 of
capacity at the central cluster (``nr_engine_congestion.png``). The feeder band therefore has
room for its bus nets, which closes review case 8 for global routing. The global router took
M7 over the tiles as blocked when M7 is the top routing layer, although the tile's LEF
obstructs only M1 to M6. The route script offers M8 at zero capacity to free M7 there, and
detailed routing must still stop at M7.

Before any repair, timing at global route reads -345 ps (TNS -5,926 ps), with the worst path
from ``sequencer.idle`` to ``decoder.data_count[6]`` through the cluster. No repair after
global route was run.

The early sign-off run on the placed database passes lock, placement (taps), sdc,
constrained and exceptions (SIGNOFF PARTIAL). Not run: the clock tree, detailed routing and
any extraction, and the power grid has had no drop analysis.

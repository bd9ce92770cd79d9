Tile: first synthesis and placement
===================================

Run 1 of the run table, on commit 47f9285, with ``make nr_tile-place`` (8 threads, about
3 minutes of synthesis and 17 of floorplan and placement).

Synthesis
---------

Yosys with the slang front end, no ABC remapping of adders, and LVT, RVT and SLVT cells
gave 35,651 cells and 4,727 um2 for the tile, against a plan of 27,000 cells. The FMA lanes
are the bulk of it: one lane maps to about 2,400 cells with the flow's speed-oriented
mapping, against the 1,750 that the plan allowed. There are 4,760 flops and 20 clock gates.

``LANES`` stays at 8. A 128-bit row holds eight FP16 values, and every word moves or
computes one row a cycle, so a tile with four lanes would need two issues a row. The
filter program already needs more than 2,000 cycles a pass at eight lanes (see the bench
record), so fewer lanes would double the miss. We accept the larger tile and correct the
specification's planned size from this count.

Floorplan and placement
-----------------------

The floorplan hook sizes the die from the synthesized area, counting each flop at the size
of its scan version (the swap adds 347 um2), for 58.5% at the start and an aspect of 1:2:
a die of 67.5 x 135 um. After placement and repair the tile holds 34,498 cells and 1,478
taps, at 57.7% of the core. SLVT is 14.9% of the cells, LVT 21.4% and RVT 63.7%.

From ``build/nr_tile/nr_tile_placed.rpt``::

   tns max 0.00
   worst slack max 220.89
   worst slack min -21.37
   setup violating endpoints: 0
   hold violating endpoints: 123

The worst setup path runs from the FMA lanes' ``input_multiplier_one`` flag, which Yosys
merged into one flop for all eight lanes, through three buffers of fan-out (about 300 ps)
into the multiplier's adder tree. Two first attempts placed at +122 and +183 ps. Spreading
each lane's feeder bits over the whole north edge and lowering the placement density from
0.68 to 0.62 gave the +221 ps of this run.

The 16 scan chains hold 297 or 298 flops each, and ``flow/check_floorplan.py`` passes on
the placed database (58% at the start, 1:2, pins by side, 279 west/east pairs at equal
offsets and layers, M6 as the top layer, every flop on a chain). The check was seen to fail
on a DEF with ``cw_out[5]`` moved 0.48 um::

   FAIL cw_in[5] (M4, y 127.980) and cw_out[5] (M4, y 128.460) differ in layer or offset

``flow/check_placed.tcl`` was seen to fail on this database in two ways: with an SDC in which
one port name was misspelled (``FAIL 1 constraint(s) match nothing``), and on the database
itself, whose 1,958 cells added by placement and repair had unconnected supply pins
(``FAIL 3916 supply pin(s) unconnected``). The flow now runs ``global_connect`` after detailed
placement, and the check passes on a copy of the database with that applied.

Not run yet: the clock tree, routing, and any extraction. A trial of the clock-tree stage
met hold but added 6,486 hold buffers (8.8% of area), mostly on scan hops between flops,
which is the next thing to tune.

Floydada-NR integration notes
=============================

Floydada-NR (``nr_engine``) is the denoising engine of one camera pipe, delivered as one hard
block on ASAP7. The ISP carries two of them, one for each pipe, and they share no signal. Each
engine takes rows from its line-buffer block on a 128-bit AXI4-Stream at its west edge and sends
filtered rows to its aggregation block from its east edge. It runs on one clock, ``clk``, at
800 MHz and has one supply domain. Its ports and their behaviour are given in the interface
specification (Floydada-NR interface), and the design behind them in the design specification
(Floydada-NR design specification).

The block is not signed off. The tile (``nr_tile``) of the present structure passes every
sign-off check but its outline goal (run 20). The delivered top is the ECO stage's result of run
43, the routed top repaired on its own extracted parasitics and routed again (commit d86580c).
Its whole sign-off run passes every group but the outline goals of both levels, and our own
checks pass but the flat clock at SS and the Liberty views, as listed under Open items. Runs
44 and 45 built it again from committed files in an empty build folder and read the same. Every
measured figure below names its run, and a figure that rests on the SRAMs' typical-only timing
view or on a timing abstract is marked as an estimate.

Outline
-------

The block is 758.59 x 352.08 um, a die of 267,085 um² with a core of 262,306 um² (run 43). The
core sits 2.16 um inside the die on every side. From south to north it holds a 12 um strip for
the clock trunk and the reset, run and scan wires, the row of eight tiles (75.6 x 151.2 um
each, 85.536 um apart, so the channels are 9.936 um), a feeder band of about 100 um, and the
row of nine RAMs flush with the core's north edge. The decoder and sequencer sit in a 40 um
column west of the tiles, with the control store above them, and the output merger in a 40 um
column east of them. All figures in these notes are for the block in R0. The outline is over
the specification's goal of 235,000 um² (see Open items).

Pins
----

Every signal pin lies on the west, east or south edge, on the platform's tracks, and is 0.4 um
long. The north edge has none. Each row below is placed in the order given, bus bits from bit 0,
from south to north on the west and east edges and from west to east on the south edge.

=====  =====  ========  ========================================================  ==========================
Edge   Layer  Pitch     Pins, in order                                            Place on the edge
=====  =====  ========  ========================================================  ==========================
west   M4     0.384 um  ``s_axis_tdata[0]`` to ``[127]``, ``s_axis_tuser[0]``     centred between the top
                        and ``[1]``, ``s_axis_tlast``, ``s_axis_tvalid``,         of the tile row and the
                        ``s_axis_tready`` (133 pins, about 51 um)                 core's north edge
east   M4     0.384 um  ``m_axis_tdata[0]`` to ``[127]``, ``m_axis_tuser[0]`` to  centred on the height of
                        ``[3]``, ``m_axis_tlast``, ``m_axis_tvalid``,             tile 7's result-chain
                        ``m_axis_tready`` (135 pins, about 51.5 um)               outputs
south  M5     0.96 um   ``scan_out[0]`` to ``[15]``                               west end
south  M5     0.96 um   ``scan_in[0]`` to ``[15]``                                just west of tile 0
south  M5     2.16 um   ``test_mode``, ``rst_n``, ``clk``, ``scan_en``,           middle, with ``clk`` on
                        ``bank_conflict``                                         the die's centre line
=====  =====  ========  ========================================================  ==========================

``flow/nr_engine/floorplan.py`` writes these rows and ``flow/nr_engine/pins.tcl`` places them.
The exact coordinates are in the LEF abstract.

Supplies and bumps
------------------

The block has one voltage domain, with the supply nets ``VDD`` and ``VSS``, and is timed at SS
(0.63 V, 100 C) and FF. Its grid is built as follows.

======  ==============================================================================
Layer   Supply use
======  ==============================================================================
M1, M2  followpins in every row
M4      the RAMs' supply rails, joined to the M5 straps above them
M5      straps every 5.4 um, in the tiles and at the top
M6      the tiles' supply pins (straps every 5.4 um), and straps every 10.8 um at the top
M7      straps every 10.8 um over the whole die, dropping onto the tiles' M6 pins
M8, M9  1.6 um straps, ``VDD`` and ``VSS`` alternating every 20 um
======  ==============================================================================

Each rail has a bump at every crossing of its own M8 and M9 straps, so a rail's bumps are 40 um
apart and the two rails form a checkerboard. Sign-off takes these bumps as the supply sources,
each as a 16 um pad along its M9 strap (``signoff/nr_engine.power.toml``, written by
``flow/nr_engine/bumps.py``).

=====  =====  ==============================  ==============================
Rail   Bumps  x (um)                          y (um)
=====  =====  ==============================  ==============================
VDD    152    32.16 + 40 i, i = 0 to 18       32.16 + 40 j, j = 0 to 7
VSS    171    12.16 + 40 i, i = 0 to 18       12.16 + 40 j, j = 0 to 8
=====  =====  ==============================  ==============================

The IR figures below hold for these points only, so a different bump map at the chip calls for
the analysis to be run again. Note that the easternmost VDD column lies 6.4 um inside the die's east edge, where a 16 um pad
would reach past it, and that sign-off takes only the part of each pad that lies on its strap.

Static IR drop, as sign-off reads it with the activity of the bench's sustained workload, is
1.40% on the worse rail at the top against its 2% share (run 43), and 0.264% on ``VDD`` and
0.226% on ``VSS`` in the tile against its 1% (run 20). The top's figure is an estimate, since
each RAM draws an assumed 3 mW. Our own script, with the same workload's activity and the
routed parasitics of both levels, reads 1.543% and 1.235% at the top and 0.278% and 0.240% in
the tile, and sums 1.821% on ``VDD`` and 1.475% on ``VSS`` against 3% (run 43). Vectorless, the
sum is 4.921% and 5.046%, which we keep as a stress case.

Layers
------

===========  ==================================================================================
Layer        Use in the block
===========  ==================================================================================
M1           cell pins and followpins
M2, M3       signals
M4           signals, clock nets from here up, west and east pins, RAM pins and supply rails
M5, M6       signals, south pins on M5, supply straps
M7           signals (the only signal layer over the tiles) and supply straps
M8, M9       supply mesh and bumps only
===========  ==================================================================================

The block uses every layer from M1 to M9 and leaves none free for chip wiring. Chip signals must
be routed around it.

Clock
-----

``clk`` runs at 800 MHz in function and at 100 MHz in scan shift, and the block has no other
clock. It enters on M5 at the middle of the south edge. Inside, a trunk along the south strip
feeds the eight tiles' clock pins, the tool's tree feeds the top's registers, and a spine of
repeaters feeds the nine RAM clock gates, which are clocked about 60 ps ahead of the registers
by design. The design specification describes the tree (section Clocks). It is measured as
follows, with extracted parasitics. Insertion, the registers, the skew and the RAM lead are our
own flat reading over both levels (run 43). The mean arrival, the port registers and the clock
slew are sign-off's readings of the top in run 44, which rebuilt run 43's database with the
same wire length and slack.

=============================================  ==================================  ==========
Figure                                         Runs 43 and 44                      Limit
=============================================  ==================================  ==========
insertion, ``clk`` pin to the latest register  603.8 ps at SS, 402.8 ps at FF      595 ps
every register of both levels                  509.8 to 603.8 ps at SS, mean
                                               563.5 ps
mean arrival at the top's registers            532.5 ps at SS, 418.1 at TT, 356.7
                                               at FF
stream (port) registers, furthest from the     33.1 ps at SS                       62.5 ps
mean arrival
skew, all registers and RAM pins               124.6 ps at SS, 83.6 ps at FF       100 ps
RAM clock pins                                 479.2 to 512.5 ps at SS, 64.0 ps
                                               ahead of the registers' mean
clock slew                                     54.8 ps at TT, worst pin            60 ps
=============================================  ==================================  ==========

The stream budgets below count from the mean clock arrival at the block's registers, not from the
``clk`` pin. The Liberty views are written from the routed database, so their port arcs include
the block's own insertion, and chip timing with those views sees it. The stream registers lie
within 33.1 ps of the mean, so the east outputs change close to the time that the budget
assumes.

Reset and test pins
-------------------

===================  ===  ===================================================================
Pin                  Dir  Use
===================  ===  ===================================================================
``rst_n``            in   reset, active low, asynchronous to ``clk`` in function
``test_mode``        in   1 bypasses the reset synchronizer, 0 in function
``scan_en``          in   1 shifts the scan chains and opens every clock gate, 0 in function
``scan_in[15:0]``    in   scan chain inputs
``scan_out[15:0]``   out  scan chain outputs
``bank_conflict``    out  sticky status flag (see Status pin)
===================  ===  ===================================================================

In function, ``scan_en`` and ``test_mode`` are held low and ``clk`` runs. Every reset inside is
synchronous, so the clock must run while ``rst_n`` is low. ``rst_n`` passes a two-stage
synchronizer and must be held low for at least two rising edges of ``clk``, the shortest reset
that the bench applies. A reset that only one edge samples low clears the output merger one
edge before the tiles, and the merger can then take a row of the interrupted pass from tile 7
and send it east after the reset. Counting from the first edge that samples ``rst_n`` low (edge
0), ``s_axis_tready`` and ``m_axis_tvalid`` are low from edge 2, the top is in reset from edge 3 and
the tiles from edge 4. Counting from the first edge that samples ``rst_n`` high (edge 0),
``s_axis_tready`` can rise at edge 3 and the first west beat can be accepted at edge 4. The
software then sends the control words, the configuration and the data, as the interface
specification gives them.

In scan shift, ``scan_en`` and ``test_mode`` are high and ``clk`` runs at 100 MHz. ``test_mode``
bypasses the synchronizer, so ``rst_n`` must then be driven in step with ``clk`` like any other
input. The block has 16 chains from ``scan_in[k]`` to ``scan_out[k]``, each through all eight
tiles and then the top's own flops. The tile's flow stitches its 6,996 flops into 16 chains and
the top's flow its own 6,502 flops onto their east ends, so a chain holds about 3,900 flops
(62,470 in all) and one load takes about 39 us. In run 38 the chains of the routed top are
3,900 to 3,911 flops long, and a pattern shifted through all 16 of them and through the
tile's own 16 (437 or 438 flops). The chip's scan controller
connects the chains as it needs.

Port budgets
------------

Both streams are registered at the block's boundary, and each ``tready`` reaches only a skid
register. The block is timed with the delays below, counted from the mean clock arrival at its
registers. An input delay is the part of the cycle that the neighbour uses before the pin, and
an output delay is the part left to the neighbour after it.

==============================================  =====  ===================  ===================
Ports                                           Mode   Input delay, max     Output delay, max
==============================================  =====  ===================  ===================
``s_axis_tdata``, ``_tuser``, ``_tlast``,       func   560 ps
``_tvalid``
``s_axis_tready``                               func                        500 ps
``m_axis_tready``                               func   625 ps
``m_axis_tdata``, ``_tuser``, ``_tlast``,       func                        500 ps
``_tvalid``
``rst_n``, ``scan_en``, ``test_mode``,          func   500 ps (40%)
``scan_in``
``scan_out``, ``bank_conflict``                 func                        500 ps (40%)
every port                                      shift  4 ns (40%)           4 ns (40%)
==============================================  =====  ===================  ===================

Every minimum delay is 0 ps, so a neighbour's outputs must not change before the block's mean
clock arrival. Each input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and each output with
5 fF of load, and every pin is held to 320 ps of transition. In function ``rst_n`` is bounded by
one period to the synchronizer's first stage and has no hold requirement. Sign-off of run 43
times these budgets in both modes at SS and FF, and every setup and hold item passes.

A pass takes 1,024 west data beats and sends 1,144 east beats (143 rows from each tile). The
bench's sustained workload measures 1,928 cycles a pass on the RTL of commit 4e3fc4c, a pass
of eight groups every 2.4 us, so on average the west stream carries 0.53 data beats a cycle and
the east stream 0.59. A program load adds up to 256 control-word beats and each configuration register one beat. An east stall stops the
block's core once its output queues fill, and a long one then also holds ``s_axis_tready`` low.

East rows
---------

Each east beat is one row of one tile's group, with the tile on ``m_axis_tuser[2:0]`` and the
kind on ``m_axis_tuser[3]`` (1 for a distance row). Rows of one tile arrive in the order that
the program pushes them, and ``m_axis_tlast`` marks each tile's last row of a pass. The order
between tiles depends on back-pressure, so the aggregation block must sort rows by tile, not by
arrival. With the shipped program a tile sends its 15 distance rows, then rows 0 to 3 of its
sixteen blocks, then rows 4 to 7 (the design specification's section on the filter program).

Status pin
----------

``bank_conflict`` is a registered output that rises when two tiles reach one scratchpad bank on
the same edge, and stays high until reset. A correct program never does this, so the pin reports
a fault in the control words that software loaded, and the rows of the passes since then do not
come from the program as written. We suggest that it be wired to an ISP status register or
interrupt. It has no timing relation to the streams and falls under the budget for other ports.

Power
-----

Sign-off's power check reads 169.3 mW at TT for the engine on the bench's sustained workload
at 800 MHz, from the final netlist with its parasitics (run 43). It is made of the
top's own cells (19.7 mW), the eight tiles at 12.6 mW each, the figure of the tile's own
sign-off run (100.9 mW), and the nine RAMs at 5.4 mW each (48.7 mW): 2.4 mW from the RAM's
typical Liberty view plus the 3 mW that the specification's limits give each RAM. The RAM
share rests on a typical-only view, so the figure is an estimate. It has no glitch power,
since the activity comes from a simulation without cell delays.

Views and how to build them
---------------------------

``make handoff`` collects the views of both levels in ``build/handoff/nr_engine/`` and
``build/handoff/nr_tile/``. It needs the routed databases of both levels and builds them first
if they are missing (``make nr_tile-final`` and ``make nr_engine-eco-final``, the top through
the ECO stage). The top is built
against the tile's committed views in ``views/`` (LEF, Liberty at SS, TT and FF, and
``nr_tile_clock.tcl``, the tile's mean clock arrival at its flops, which the top's tree is
built to), so the two levels build side by side, and the top's detailed route waits for the
tile's (``make -j2 nr_tile-final nr_engine-final``). ``make views`` copies the views of both
levels into ``views/``, where they are committed, and sign-off checks that a new build gives
the same views; a tile whose views change is therefore followed by a new build of the top. The chip team places ``nr_engine``, and the tile's views come
along so that the top can be rebuilt and timed flat.

================  ==================================  ===============================  =========================================
View              ``nr_engine``                       ``nr_tile``                      How it is made
================  ==================================  ===============================  =========================================
GDS               ``nr_engine.gds``                   ``nr_tile.gds``                  the flow's last stage, the tile's GDS
                                                                                       merged into the top
LEF               ``nr_engine.lef``                   ``nr_tile.lef``                  written from the routed database, with
                                                                                       the supply pins on M9 (top) or M6 (tile)
                                                                                       and obstructions on every layer used
Liberty, SS       ``nr_engine_slow.lib``              ``nr_tile_slow.lib``             written from the routed database and its
and FF            ``nr_engine_fast.lib``              ``nr_tile_fast.lib``             SPEF, one corner a session, from an SDC
                                                                                       without ``set_driving_cell``
netlist           ``nr_engine.v``, the tiles as       ``nr_tile.v``                    the flow's last stage
                  ``nr_tile`` instances
SPEF, SS and FF   ``nr_engine_slow.spef``,            ``nr_tile_slow.spef``,           the flow's extraction with the platform's
                  ``nr_engine_fast.spef``             ``nr_tile_fast.spef``            one set of rules, so the two are the same
SDC, by mode      ``nr_engine_func.sdc``,             ``nr_tile_func.sdc``,            the level's constraints read as sign-off
                  ``nr_engine_shift.sdc``             ``nr_tile_shift.sdc``            reads each mode
tile pin order                                        ``pin_order.tcl``                side, layer and slot of every tile pin,
                                                                                       written by ``flow/nr_tile/pin_order.py``
                                                                                       and compared with the committed copy
================  ==================================  ===============================  =========================================

Our view check (``make checks-views``) compares every LEF pin of a level with its routed
database (name, side, layer and offset, so the west and east pairs of the tile stay
aligned) and the Liberty's port timing with flat timing of the routed netlist at SS and FF.
On the tile of run 20 the LEF passes (838 signal pins, 279 of 279 pairs aligned), and input
setup and hold agree within 0.01 ps. The clock-to-output figures do not: each output has one
arc, taken from the late path, so the views put the outputs up to 34.95 ps later at SS and
17.74 ps later at FF than flat early analysis. Early analysis takes each cell pin's minimum
capacitance from the Liberty capacitance ranges (0.87 against 1.16 fF at a BUFx12 input at
SS), so the tile's clock tree and output stages are faster early than late. On ``cw_out[75]``
at SS the register's clock arrives at 273.8 ps early and 287.3 ps late, and the port rises
at 465.1 and 483.3 ps (run 39). A view with one arc an output carries only the late figure.
A tool that reads hold from the tile's view
therefore reads it up to 34.95 ps better than it is, and the top's own flow keeps 30 ps of
extra hold margin at the registers that capture tile outputs for this reason. The top's views
in ``views/`` were written from run 43's routed top, the ECO stage's result. Their Liberty
figures through a tile or a RAM are estimates, since they rest on the tile's view and the RAM's
typical-only view. Against flat timing of run 43 they have the same one-arc limit (early
clock-to-output up to 25.9 ps late at SS and 15.2 ps at FF). Two late figures at FF miss by up
to 9.0 ps (``bank_conflict``, 467.0 ps in the view against 476.0 flat), and the views have no
hold figure for ``rst_n``, on which the func constraints set no hold requirement.

The RAM (``fakeram_256x128``) is the platform's abstract. The platform ships no layout for it, so
its nine cells are empty in the top's GDS, and its timing view is typical only, derated by 10%
for both corners. A memory that is to be built in these nine places needs views of its own, and
every figure that rests on the RAMs must then be read again.

Open items
----------

=====================================  ==================================================================
Item                                   State
=====================================  ==================================================================
outlines                               the structure change that brings a pass to 1,928 cycles (commit
                                       4e3fc4c) grows the tile to 75.6 x 151.2 um (11,430.7 um²) at
                                       58%, against the goal of 9,300 um², and the top to 758.59 x
                                       352.08 um (267,085 um²) against 235,000 um²
clock insertion and skew, flat         603.8 ps against 595 and 124.6 ps against 100 at SS (run 43, see
                                       Clock)
hand-off views                         the Liberty views of both levels read clock-to-output from the
                                       late path only (the tile's up to 34.95 ps late at SS, run 20,
                                       the top's up to 25.9 ps, run 43), and the top's views rest on the
                                       tile's view and the RAM's typical view (see Views)
RAM                                    typical-only timing view and no layout (see Views)
scan capture                           no mode of its own in the constraints, and the gate-level scan
                                       check shifts only
LVS and DRC                            sign-off's LVS traces the GDS's metal to the cells' pins without
                                       device extraction, since the kit has no LVS deck. The top's DRC
                                       passes with 223,902 markers in 18 rules that stock blocks also
                                       break (run 43, 548 of its 2,736 windows), and the tile's with
                                       14,017 markers in 13 such rules (run 20, 36 of its 128 windows).
=====================================  ==================================================================

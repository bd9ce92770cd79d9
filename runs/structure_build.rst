Both levels built with the throughput structure (runs 20 to 25)
================================================================

The RTL of commit 4e3fc4c (previous-result registers, an exchange on FMA operand a, 22-row
output queues, fair chain slots) takes a pass in 1,928 cycles, and its tile needs a larger
outline at 58% starting utilization (``runs/throughput_rtl.rst``). These runs build both
levels with it. Every figure below comes from the run named beside it.

The tile (run 20)
-----------------

Run 20 is ``make nr_tile-final`` with the tile scripts of commit 6758ef8 (unchanged since
599312e and in every later commit named here). Synthesis, placement, the clock tree and the
global route ran in one session; that session stopped in detailed routing, and the next one
ran the same ``make`` target, which took the saved global route database and routed it again
from the start.

===========================================  ==============================  ==============================
                                             Run 17 (RTL before 4e3fc4c)     Run 20 (4e3fc4c structure)
===========================================  ==============================  ==============================
synthesized cells                            35,930                          42,237
outline                                      68.04 x 136.08 um               75.6 x 151.2 um
utilization after placement / after repair   --                              60% / 65%
hold buffers (tree stage + global route)     2,707 (run 6)                   4,782 + 27
detailed route                               0 violations, 40 min            0 violations, 54 min, 8 threads, 17.8 GB
setup, sign-off, SS, extracted               +147.1 ps                       +23.8 ps
hold, sign-off, FF, extracted                +1.5 ps                         +5.5 ps
power, bench workload                        10.5 mW                         12.6 mW
IR drop, VDD / VSS                           0.29%                           0.264% / 0.226%
clock at SS, skew, port skew                 279 ps, 41 ps, --               306 ps, 55.0 ps, 29.7 ps
wire length                                  236,624 um                      324,647 um
cell area (sign-off)                         5,484.5 um2                     7,064.2 um2
===========================================  ==============================  ==============================

At the tree stage 4,752 endpoints were inside the 10 ps hold margin, most by a few
picoseconds (TNS -16,203 ps, worst -74.6 ps at the scan input of a control word register),
so hold repair put one buffer on each. Detailed routing had 3,956 violations after its first optimization pass
and ended with none.

Sign-off (``signoff run signoff/nr_tile.toml -j 8 --record``, commit 6758ef8's
configuration with run 20's views): 25 checks passed, among them DRC (0 violations on 36 of
the die's 128 windows, 14,017 markers in rules that stock blocks break too), LVS, routing,
slack (30 of 30), electrical, clocks, IR, gate simulation (24 of 24), bench (15 of 15,
group cycles 1,928) and mutants (28 of 30, one more proved equivalent, and 19 of 20).
Two mutants survived: the clock of one output queue entry's clock gate inverted
(``nr_clock_gate.sv`` line 10, entry 8), which in zero-delay simulation only writes that
entry half a cycle early, and bit 2 of the reset value of the result chain's edge count
(``nr_result_chain.sv`` line 37, reset to 4 in place of 0), which no bench run told apart.
Both now have a test that fails on them (see below).
The outline goal stayed open as listed (11,431 um2 against 9,300). Two checks failed only
because their pending rows were stale: ``rebuilt`` (the views had just been rebuilt and
matched) and ``record`` (the figures had just been recorded). Both rows were removed, and a
second whole run with the committed configuration (``signoff run signoff/nr_tile.toml -j
12``, commit 9ed90cc) read ``SIGNOFF OPEN nr_tile (not signed off): 27 passed; open:
goals``, every recorded figure equal. Its mutant draw again caught 28 of 30 and 19 of 20,
with one more survivor in the full set: ``input_a[11]`` of lane 5's compare stuck at 1 in
its NaN test (``nr_compare_lane.sv`` line 52).

Commit 853a14a adds a test for each of the three survivors, described in Bench vectors
under Exponents one bit from 31, Slot owners and Output path of one tile. None is
equivalent. The clock gate mutant changes only the data that a tile's chain register carries
in an empty slot, for one cycle, and neither the next tile nor the merger reads an empty
slot, so the engine's ports never show it. A new bench of one tile (``tb/nr_tile_tb.sv``,
three runs listed as an extra bench in ``signoff/nr_tile.toml``) checks that data after every
edge and fails on it. The engine's bench now checks the owner of each row's chain slot while
``m_axis_tready`` has stayed high since the release, and the edge count reset to 4 fails
there, in the workload and specials runs for example. The specials case now has operands with
exponents 29, 27 and 23 and a fraction, and the stuck bit of the NaN test fails it. Each
mutant was applied to a copy of the RTL that was not committed, where its new test failed,
and the same test passed on the RTL. With commit 853a14a, ``signoff run
signoff/nr_tile.toml --only bench`` passed 15 of 15 items and ``--only mutants`` caught 30
of 30 (one more proved equivalent) and 20 of 20, and ``--only coverage`` gave 100% of lines
and branches. The three were caught by the tile bench's
``tile=0`` run, ``test=specials`` and ``test=conflict``. Without the extra bench the engine's
bench catches 29 of 30, which is what binds at a release. The top's bench passed 15 of 15
with the changed bench and cases, and its mutant draw caught 29 of 30 and 19 of 20, as recorded before.
Gate simulation and the netlist bench were not run with these changes.

The engine's own draw has two survivors, and no test was added for either, because no input
in function mode tells them from the RTL at the engine's ports. The first holds bit 0 of tile
7's slot owner at 1 (``nr_result_chain.sv`` line 42). The owner feeds nothing but the test
``owner <= tile_id``, and with ``tile_id`` tied to 7 in the engine that test holds for any
three-bit owner, so tile 7 takes every empty slot with or without the mutant.

The second holds the full term of tile 0's queue accept at 0 (``nr_output_queue.sv`` line
59), so that a push into a full queue is taken. ``queue_full`` rises on the edge after the
queue reaches 19 rows, ``run`` falls on the next and the tile's copy of it on the one after.
A push on a running core edge therefore found 18 rows or fewer four edges before, with at
most three pushes since, and never meets a full queue. Under back-pressure tile 0's queue
does reach 22 rows with a push waiting in its word register, but its core clock is stopped
then, and neither the write pointer nor the entry gates move. A reset in that state opens the
gates, and the mutant writes the waiting row into the head entry on the edge that also empties
the queue. Every entry is written again before it is read, and only the data of tile 0's empty
chain slots shows the change, which tile 1 does not read. With ``scan_en`` high the core runs
on into a full queue, but the queue's own assertion then fails on the RTL as well. The mutant
is therefore equivalent in function mode.

Both were checked on copies of the RTL and the bench that were not committed. With each
mutant applied, all thirteen bench runs passed, as they do on the RTL. A count of the edges on
which tile 0's queue was full with a push waiting gave 844 in ``test=backpressure +seed=4``
and 1,408 in ``test=reset_traffic +seed=3``, all with the core clock stopped. A run that reset
the engine while tile 0's queue was full with a push waiting passed on the RTL and on the
mutant, which wrote the head entry on the reset edge. Holding ``scan_en`` high for 40 edges of
a stall failed the queue's assertion on both. At commit cc4f8cf, ``signoff run
signoff/nr_engine.toml --only bench,mutants`` passed 15 of 15 bench items and caught 29 of 30
and 19 of 20 (one more in control proved equivalent), these two surviving, and ``signoff run
signoff/nr_tile.toml --only bench,mutants`` passed 15 of 15 and caught 30 of 30 (one more
proved equivalent) and 20 of 20. Coverage, gate simulation and the netlist bench were not run.

The tile's views (``views/``) and its figures in ``runs/signoff.csv`` come from run 20.

Own view check (``make checks-views-tile``): the LEF passes (838 signal pins, supplies on
M6, six layers obstructed). The Liberty views fail as before: the model's clock-to-output
is one arc an output, from the late path, and the flat early figures of all 842 outputs are
up to 34.95 ps earlier at SS (run 17: 37.5 ps). The late figures agree within 2.9 ps.

The top's placement (runs 21 to 23, trials)
-------------------------------------------

The top was first placed on views of the placed tile (``NR_TILE_VIEW_STAGE=3_place``) while
the tile routed. The floorplan follows the tile: 758.6 x 352.1 um (267,085 um2, run 18:
697 x 337 um). After placement, in sign-off's ``func`` mode at SS with ideal clocks, every
failing endpoint started at ``reset_control.core_reset``:

======  ======================================================  ==========  ==========
Run     Core reset register                                     WNS (ps)    endpoints
======  ======================================================  ==========  ==========
18      placer's choice, beside the sequencer (old RTL)         +105.6      0
21      placer's choice, at rst_n on the south edge             -413.6      302
22      held at the middle of the die, 10 um below the RAM row  -386.1      286
23      held east of the control store, 10 um below the RAMs    -201.2      39
======  ======================================================  ==========  ==========

Synthesis puts the register's output (the inverted core reset) straight on the eight tile
reset pins, with one buffer to the rest of the top. The placer drew that buffer and the
inverter after it towards the tile row, and run 23 spent 450 ps before the first gate of
the reset's logic. In run 18 the inverter stood beside the register. Run 21's and 22's
worst paths also crossed the die twice between the decoder's head at the west edge and its
staging rows at the middle.

The hook before global placement (``flow/nr_engine/pre_global_place.tcl``, commit b564080)
therefore gives the tiles' reset pins a buffer of their own and holds the register east of
the control store, 10 um below the RAM row, where run 18's placer had put it. A later trial
(run 28) with the tiles' buffer and the register held at the middle of the die again read
-394.0 ps after placement, so the west place stays.

The top (runs 24 and 25)
------------------------

Run 24 is ``make nr_engine-final`` at commit b564080, on the routed tile's views. After
placement: ``func`` WNS -85.6 ps on 11 endpoints, all on the reset's paths to the merger,
the decoder's control pointer and the sequencer's fetch; the flow's own SDC, which times
shift paths at the func period, read -474.8 ps.

At its tree stage the builder had hung one leaf of 14 decoder registers (the control words
at the west edge) on a node 691 um east of it, where the tree's other leaves stand 150 to
290 um from their nodes. The clock-net repair strung five buffers along the wire and the
leaf came at 802.6 ps at SS against 575 ps for the other top flops. Hold from the decoder's
skid registers (630 ps) into it missed by 105.6 ps at FF, with 77 ps of setup slack at SS,
and hold repair stopped at -122.1 ps after 32 buffers. Run 24 was stopped in its global
route.

Commit a0ada3c hangs a builder leaf more than 400 um from its tree node beside the nearest
leaf of its tree. Run 25 took run 24's placed database (the placement scripts of a0ada3c
and b564080 are the same) and ran the tree stage of a0ada3c: one leaf moved (691 um, five
buffers removed), the early groups' balancing and RAM leads as before (RAM leads 73.7 to
95.1 ps at SS, control store 51.9 ps), and hold repair started at -79.4 ps and met its 15 ps
margin with 3,181 buffers (4.57% of the top's cell area, own check).

Its global route ran design repair with a 30% slew margin on every net, so that the far
tiles' ``fd_rdata`` inputs (run 18: up to 431.5 ps routed) would keep room for the routed
wires. The repair covered about 300 nets a minute (run 18: about 3,800) and had reached
11,000 of 45,000 after 14 minutes, so it was stopped. OpenSTA sets no transition limit on a
pin alone (STA-0100), so a margin on the tile inputs only was not possible either; commit
49910e3 takes the margin out.

Run 26 ran the global route of 49910e3 on run 25's tree-stage database. Setup repair in
``func`` ended at -180.0 ps on 7 endpoints (``decoder.data_count[10]`` and the reset's other
paths). The cause was the tree stage's hold repair: the core reset register is a link of a
scan chain, its clock comes about 60 ps before the sequencer registers beside it at FF,
and the repair put a 149 ps (SS) delay cell, ``hold10112``, on the register's output, ahead
of the buffer that feeds every reset path. Run 26 was stopped in its hold repair.

Commits ef3b136 and 7e2bd94 keep hold repair (at the tree stage and on the global route)
off the register's nets up to the first fork of its tree, and move the scan input on them
to a buffer of its own. Run 27 ran the tree stage of 7e2bd94 on run 24's placement: the
scan input moved, the two root nets kept, no delay cell on them, and hold repair met its
margin with 3,183 buffers. The worst reset path after the tree stage (placement
parasitics, ``func``, SS) ends at the enable of a copy of the core clock gate: -139.8 ps, of
which 229 ps are the enable net's five wire buffers from the one gate that forms
``run_local || core_reset`` at (234, 281) um to the copy at (439, 230) um. With the delay
cell (run 25) the same path read -297.5 ps.

Run 27's global route (the scripts of 7e2bd94; overflow 0 after the router's extra
iterations, 12 minutes): design repair took 15.6 minutes (879 buffers on 425 nets), and
setup repair in ``func`` ended at -53.7 ps on 11 endpoints (TNS -298.1 ps), the worst at
``core_gate.gate_6/ENA``. Hold repair (2,335 registers that capture tile outputs at 30 ps of
uncertainty, the RAM and tile clock pins at 40 ps) started at -75.2 ps, TNS -7,877 ps; after
1,430 iterations and 1,201 buffers the worst endpoint, the scan input of
``decoder.staging[5].data[31]``, had not moved and TNS stood at -1,435 ps. Neither setup nor
hold was near enough to route in detail, so run 27 was not routed. Its global route was
still in hold repair when these records were written.

Run 29 (commit 3f1cd20, on run 24's placement) gives each of the core clock gate's eight
copies its own copy of the enable gate beside it, fed from the same nets, and removes the
unloaded original. After the tree stage (placement parasitics, ``func``, SS) the reset's
worst path read -70.1 ps at ``core_gate.gate_7/ENA``, with five copies under zero (-70.1 to
-0.9 ps), against run 27's -139.8 ps; hold repair met its margin with 3,183 buffers. Its
global route (overflow 0, 1.69 M um of wire) ran design repair in 14 minutes (900 buffers
on 444 nets), and setup repair in ``func`` ended at -34.9 ps on one endpoint,
``decoder.data_count[10]`` (run 27: -53.7 ps on 11). Hold repair started at -201.2 ps on
2,382 endpoints inside its margin (TNS -13,344 ps, the worst at scan links into the
decoder's staging rows and the banks' read registers), and was at -127.3 ps after 95
buffers when these records were written; it was stopped there, so run 29 has no hold figure
at the end of its global route and was not routed in detail.

What is left, read from these paths:

- setup: the one endpoint left in run 29 is the decoder's data count, whose top bit
  (``data_complete``) gates every kind of beat the head accepts;
- the hold repair's stuck endpoint is a scan link from staging row 3 into staging row 5 of
  the decoder, two registers behind different row clock gates. On run 27's tree-stage
  database with placement parasitics it met hold by +44.3 ps at FF (launch clock 340.7 ps,
  capture 390.5 ps) with 1,110 ps of setup to spare, so the 120 ps between the two stages
  lie in the global route's estimate of those row clock trees; why the repair did not
  delay it was not read.

Run 30: the tree stage in order
-------------------------------

Run 29's saved tree-stage database, read again, showed two causes at the tree stage itself.

The tree stage hangs a repeater line on every clock pin more than 100 um from its driver,
and it did so after the balancing and after the hold repair. Four pins got lines in run 29,
``core_gate.gate_0`` one of them, so its 333 flops (the sequencer's and column 1's feeder
request registers among them) came three buffers later than the balancing had left them. Hold from tile
1's ``fd_req_row[2]`` into ``column[1].feeder.request_row[2]`` then read -104.0 ps at FF, of
which 75 ps are the line::

   186.0 ^ tile_trunk_0_0/Y        203.3 ^ column[1].tile/clk       451.0 v column[1].tile/fd_req_row[2]
   313.5 ^ wire9054/Y              388.0 ^ clock_leaf_0_2/Y         419.1 ^ core_gate.gate_0/GCLK
   570.1 ^ column[1].feeder.request_row[2]$_DFF_P_/CLK             -104.0   slack (VIOLATED)

The same stage ran setup and hold repair in one call with ``scan_en`` free, so the setup
repair chased 4,768 shift paths timed at the ``func`` period and ended at -542 ps.

Commit cc4f8cf puts the lines in before the trunk and the balancing, runs setup repair at the
tree stage in ``func`` alone as the global route does, and gives the 2,335 registers that
capture a tile output the global route's 30 ps of hold uncertainty at the tree stage too.
Run 30 ran that tree stage on run 24's placement (5 minutes): five pins got lines, setup in
``func`` was repaired from 36 endpoints to +3.3 ps, and hold met its margin with 4,361
buffers (run 29: 3,183). The stage now logs the clock at SS after each step::

   [INFO FLW-0990] Clock at SS after the groups: tile flops 584.1 ps, top flops 588.1 ps, latest top flop 677.1 ps.
   [INFO FLW-0990] Clock at SS after legalization: tile flops 587.4 ps, top flops 590.9 ps, latest top flop 680.0 ps.

These figures take the clock wires at M5's resistance, as the tree stage's estimate does. A
timing session of its own on the same database, with the platform's clock wire resistance,
reads the top flops' mean at 708.7 ps and the latest at 847.8 ps (585.9 and 673.7 ps with
M5's). The latest top flops are the sequencer's, behind a builder buffer that drives twelve
leaves over about 130 um. Both estimates exceed the 595 ps insertion limit, so the top's
tree is still too deep for it; run 18's routed top read 636.1 ps.

The hold repair's stuck endpoint of run 29, the scan input of
``decoder.staging[5].data[18]``, is not a tree fault. The global route took the net of its
leaf buffer ``clock_group_127`` (43 um between its pins) 282 um around the crowd of bank
selects in the middle of the feeder band, and its far flop's clock came 160.6 ps late at
FF. Thirteen clock nets were taken around that way (run 18: one). Three global routes of
run 29's tree-stage database were tried against it, and none was kept:

======================================================  ==========  ==================
Global route                                            Overflow    Worst hold, FF
======================================================  ==========  ==================
the flow's settings (as run 29)                         0           -186.3 ps
CUGR router (38 s)                                      5,703       -92.8 ps
M2 and M3 adjustments 0.5 and 0.35 (0.6 and 0.45)       0           -168.7 ps
detoured clock nets routed again with 31,430 signals    0           -201.2 ps
======================================================  ==========  ==================

So the global route's hold repair is left to delay those few endpoints.

Run 30's first global route (commit cc4f8cf): overflow 0, 1.68 M um of wire; design repair
took 14.7 minutes (797 buffers on 398 nets); setup repair in ``func`` ended at -164.5 ps on
9 endpoints (TNS -584.2 ps), the worst again ``decoder.data_count[10]`` (run 29: -34.9 ps).
Hold repair started from -203.7 ps on 752 endpoints (run 29: -201.2 ps on 2,382, since the
tree stage now covers the registers that capture tile outputs). Its TNS came down to
-906.4 ps by the 330th iteration and then stayed there up to the 630th, while the repair
went on adding buffers, all on the scan input of ``decoder.staging[4].data[32]`` and its
like, so the run was stopped and its global route started again with the hold repair cut
at 500 iterations (commit 981d8f8). The second global route read the same figures up to its
hold repair, which ran past the cut (``-max_iterations`` does not bound it) and was at its
730th iteration, TNS still -906.4 ps, when run 30 was stopped for good. Commit b3dd269 bounds
the repair by its buffer count instead (0.3% of the instances, about 700 buffers).

The data count's path, read on the global route before any repair, crosses the die twice in
its cycle. The decoder's registers stand at the west edge (x = 57 um), but the gates that
combine the staging rows' valid flags stand among the rows of banks 4 to 7, in the middle of
the feeder band (x = 342 to 348 um)::

   decoder.data_count[0] (x 57)  ->  _22949_ OA211 (x 348)  ->  wire4395 .. wire4393  ->  _22952_ (x 57)
   _22972_ OR5 (x 58)  ->  wire505 .. wire503  ->  _40413_ OR5 (x 344)  ->  _40416_ (x 342)
   wire496 .. wire494  ->  _42519_ (x 57)  ->  decoder.data_count[10]/D

The placer pulls each staging row toward its bank's write port, and the decoder's accept
logic follows the rows' valid flags. Run 18's placement (old RTL, a narrower die) met this
path; the next placement is to hold the decoder's control and the staging rows' valid flags
at the decoder's column, so that one crossing a cycle is left (the write that clears a
flag).

Run 31: the decoder's count held at its head
--------------------------------------------

Commit 5bc54b2 holds the decoder's eleven count registers and the staging rows' eight valid
flags beside the decoder's head (from 47.5, 279.9 um, five to a row), as the core reset
register is held. Run 31 placed run 30's floorplan with it:

======  ===============================================  ============  ==========
Run     Decoder count and valid flags                    func WNS      endpoints
======  ===============================================  ============  ==========
24      placer's choice (x = 343 to 378 um but one bit)  -85.6 ps      11
31      held beside the head                             +58.4 ps      0
======  ===============================================  ============  ==========

The worst paths after placement now end at ``decoder.packet_first`` and the decoder's
control word pointer (+58 to +61 ps). The tree stage (cc4f8cf's order) put repeater lines on
seven long clock leaves, repaired setup in ``func`` to -30.7 ps on one endpoint
(``core_gate.gate_0/ENA``) and met hold with 4,732 buffers. Its clock at SS on the tree
stage's estimate: tile flops 609.4 ps, top flops 624.1 ps, latest top flop 664.5 ps, all
above the 595 ps insertion limit.

Run 31's global route (commit 5b12a20): overflow 0, 1.66 M um of wire (run 29: 1.69 M um),
the same crowd of bank selects in the middle of the feeder band
(``nr_engine_congestion_run31.png``). Design repair took 12.6 minutes (688 buffers on 334
nets). Setup repair in ``func`` ended at -15.7 ps on one endpoint,
``decoder.staging[5].row_gate.gate/ENA`` (run 30: -164.5 ps on 9, run 29: -34.9 ps on 1).
Hold repair started at -30.3 ps on 738 endpoints, with no scan link of the staging rows among
the worst, and met its 15 ps margin with 624 buffers::

       0 |       0 |       0 |            0 |    +0.0% | -30.306 | -1560.996 | column[1].feeder.request_data[88]$_DFF_P_/D
   final |      80 |     624 |            0 |    +0.1% |  15.005 |   0.000 | sequencer.issue_register[33]$_DFF_P_/D

Its first attempt stopped on the repair's buffer cap at 0.3% of the instances (209 buffers,
-14.6 ps, TNS -72.7 ps), an error that ended the stage, and the cap was raised to 1% with
that error let through (commit 5b12a20). From its 190th iteration to its 730th (buffers 105
to 567) the TNS stayed at -72.7 ps, as in run 30, and then the repair went on to meet the
margin. With setup 15.7
ps short on one clock gate enable and hold met, run 31 went on to the detailed route.

Run 31's detailed route (12 threads, 42.5 minutes, 26.3 GB at its peak) ended with no
violation, and the finish stage wrote its GDS 14 minutes later::

   [INFO DRT-0199]   Number of violations = 12502.     (0th optimization iteration)
   [INFO DRT-0199]   Number of violations = 1084.      (2nd)
   [INFO DRT-0199]   Number of violations = 9.         (3rd)
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1543210 um.

It is the first top of the new structure with a routed database: 43,256 cells and 7,293.2
um2 at the top, hold buffers 7.54% of the top's cell area and 7.02% of the engine's, SLVT
16.0% and 12.8% (own cell-mix check, passes). The layout picture in the README is run 31's.

Run 31's sign-off (``signoff run signoff/nr_engine.toml -j 14 --record``, commit fb4dc4c) was
stopped in its DRC, which had read 37 windows in about six minutes and would not have ended
before landing, so the run has no verdict and recorded nothing. The checks it finished before
that, read from its log:

======================================================  ========================================================
Check                                                   Result on run 31
======================================================  ========================================================
lock, size, design, structure, equiv, crossings, rtl    pass
bench, coverage, mutants                                pass (15 of 15; 29 of 30 and 19 of 20)
gatesim                                                 pass, 24 of 24 on the final netlist
grid, parasitics, corners, power, placement, macros     pass
exceptions, constrained, sdc                            pass
slack                                                   open: setup -62.8 ps at SS in ``func`` (5 of 17,412
                                                        endpoints, column[0]'s bank grant into its RAM's write
                                                        data); hold -16.5 ps at FF (36 endpoints), -8.9 ps at
                                                        TT, -2.3 ps at SS, both modes
electrical                                              open: 914 pins over 320 ps at SS (worst 504.8 ps), 12 at
                                                        TT, 2 at FF
clocks                                                  open: clock slew 129.7 ps at TT on 6 of 6,502 pins
                                                        (``decoder.staging[7]``'s row); port-register skew passes
rebuilt                                                 open: the top's views were not built from run 31
======================================================  ========================================================

The routing, IR, LVS, levels and goals checks were then run alone (``--only``, -j 8):
LVS passed (7 of 7) and routing passed (6 of 6). IR failed on VDD, 2.353% against the top's
share of 2% (16.5 mV at column[7]'s RAM, at the east end of the RAM row), with VSS within.
The goals could not be judged in a run without the bench (no group cycle figure), and
``levels`` reads the tile's last report, which is open on its outline. DRC was not run on
run 31.

Own checks on run 31's routed engine (``flow/checks``, extracted): the flat clock at SS puts
the top's flops at 509.9 to 625.1 ps (mean 571.3 ps) and the RAM clock pins 60.2 ps ahead of
the registers' mean, so insertion reads 625.1 ps against 595 and skew 142.0 ps against 100
(run 18: 636.1 and 218.4 ps). Flat hold at FF in ``func`` reads -16.5 ps, the same worst
endpoint as sign-off's, and every tile-to-tile hop meets hold at FF, the worst +56.5 ps
(column 3 to 4, where the tiles' clocks differ most, 81.7 ps). The SS and shift sessions of
the flat timing check were not run.

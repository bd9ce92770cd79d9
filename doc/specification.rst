Floydada-NR design specification
================================

Design
------

Floydada-NR is the FP16 denoising engine of one camera pipe in the ISP. It takes groups of
sixteen 8x8 blocks from the line buffer on a 128-bit AXI4-Stream at its west edge, computes the
distance of each block to the group's reference block, runs the 3D Haar transform, hard
threshold and inverse transform of the group, and sends the filtered rows and the distance rows
east to the aggregation block on a second 128-bit stream. Eight identical tiles do the
arithmetic. Each tile works on its own group in its own scratchpad bank, and all eight run one
statically scheduled program of 128-bit control words that the top's sequencer issues one a
cycle. The engine is built on ASAP7 at 800 MHz (1,250 ps at SS, 0.63 V, 100 C) and must finish
eight groups every 2,000 cycles (the shipped program measures 1,928, see Throughput). The ports,
the control word, the arithmetic and the registers that software sees are given in the
interface specification (Floydada-NR interface). This document is the plan that we build from.

Figures marked "(plan)" are plan estimates. Where a run has measured a figure, the text gives
the measured value beside it and names the run by its number in the project's run table. The
present design has the throughput structure of commit 4e3fc4c. Tile figures come from run 20,
its first build, and the tile came out identical in runs 33, 38 and 39. Top figures come from
run 31, the first routed top of the structure, and from run 39, which built the same database
again with ``make signoff`` from an empty build folder on the release commit and ran the whole
sign-off run and our own checks on it (runs 33 and 38 read the same). Run 40 is the ECO stage
on run 39's routed top, and where it changed a figure, both the flow's routed figure and the
ECO's are given. Run 42 is the same ECO result with its database written before its
extraction, the top that ``make signoff`` now signs, with a whole sign-off run and our own
checks on it. A few figures of the RTL before the structure change remain, each named by its
run (6, 12, 14 or 18) and marked as old RTL. A figure that rests on the SRAMs' typical-only
timing view, on the tile's timing abstract or on a parasitic estimate before extraction is
marked as an estimate.

Levels and names
----------------

The engine is hardened in two levels. The tile is hardened once and placed eight times in one
row, and the top holds the tiles, the memories and the logic that feeds them.

===================================================  ==================================================
Item                                                 Name
===================================================  ==================================================
tile level (module, sign-off configuration, limits)  ``nr_tile``
top level (module, sign-off configuration, limits)   ``nr_engine``
clock port and SDC clock at both levels              ``clk``
functional mode                                      ``func`` (``clk`` at 1.25 ns, ``scan_en`` = 0,
                                                     ``test_mode`` = 0)
scan shift mode                                      ``shift`` (``clk`` at 10 ns, ``scan_en`` = 1,
                                                     ``test_mode`` = 1)
reset                                                ``rst_n``, active low
FP16 lanes per tile                                  ``LANES``, 4 to 8, planned 8
===================================================  ==================================================

There is one clock domain. The SDC must create the clock as ``clk`` in both modes and name the
modes ``func`` and ``shift``, because the sign-off limits are written against these names.

The interface fixes a row at eight FP16 values. With ``LANES`` below 8 a tile would need two
issues for each row, and that mapping is not defined. The first synthesis (run 1) reported the
tile's area, and ``LANES`` stayed at 8, because the program then missed the cycle limit at
eight lanes and four would have doubled the miss. With the throughput structure the program
meets the limit at eight lanes (see Throughput).

Units
-----

======  ============================  ====================================================  ================
Level   Unit                          Function                                              Cells (plan)
======  ============================  ====================================================  ================
tile    FMA                           eight FP16 fused multiply-add lanes, four pipeline    14,000
                                      stages, result and previous-result registers
tile    compare/select                eight lanes of pass, abs, min, threshold and select,  1,500
                                      one stage, result and previous-result registers
tile    register file                 8 x 128 bits, three read ports and one write port,    4,000
                                      one clock gate per entry
tile    transport                     operand muxes from the eleven sources into every      3,500
                                      unit input, lane exchanges on source RF0X and on
                                      FMA operand a
tile    output queue                  22 rows waiting for a result-chain slot that the      2,500
                                      tile may take
tile    control                       word decode, word and chain feedthrough, feeder       1,500
                                      request and write registers
tile    total                                                                               27,000
top     packet decoder and stream     parses the west stream, stages one row per bank,      2,500
        writer                        writes the banks, the pending registers and the
                                      control store
top     sequencer                     steps the control store with three loop levels and    1,500
                                      pointers, fills each word's bank row, immediate and
                                      last flag
top     feeders and bank ports        eight feeders, eight bank ports with arbitration,     10,000 to 20,000
                                      read and write buses across the row
top     output merger                 8-row FIFO, framing, east skid register               2,000
top     reset, run and clock control  reset synchronizer, distribution of reset, ``run``    500
                                      and ``chain_run``
top     total                                                                               16,000
engine  total                         eight tiles and the top                               232,000
======  ============================  ====================================================  ================

The top's units add up to 16,500 with the lower feeder figure. A count of the feeders' bus
registers, 8:1 selects and staging rows gives 24,000 to 30,000, and the planned 16,000 is
probably low. The first synthesis counted 26,505 cells for the top, or 22,985 without
buffers and ties (run 2), most of it the two crossbars between feeders and banks (about
10,000 cells) and 6,489 flops. The planned size of the top is therefore about 27,000 cells,
with no function cut and nothing added to reach a size. With the throughput structure,
synthesis gives 42,237 cells for the tile (run 20) and 26,675 for the top (runs 33 and 39), so
the engine comes to 8 x 42,237 + 26,675 = 364,571 cells before repair. After routing the
tile's cells take 7,064.2 um² (run 20, whose routed cell count is not in the records), and the
top holds 43,256 cells in 7,293.2 um² (runs 31 and 39), macros not counted. On the old RTL
synthesis gave 35,930 cells for the tile (run 6) and 26,626 for the top (run 14), 314,066 in
all.

Memories are nine ``fakeram_256x128`` macros of the ASAP7 platform (16.72 x 84 um, every pin on
the west edge on M4, typical timing view only): eight scratchpad banks and the control store.
Each macro sits behind one wrapper module. The kit's Verilog model ORs a write into the old
word and drives X after an edge with ``ce_in`` low, which would not match the reference model
for in-place transforms. We therefore write our own behavioural model (a write overwrites, a
read during a write returns the old data, an edge without enable gives X) and name it as the
macro's model. The platform ships no layout for the macro, so its cell is empty in the top's
GDS. Apart from the register files, the output queues, the staging rows and the merger FIFO, no
memory is built from flip-flops.

Data flow
---------

The sequencer reads one word a cycle from the control store, fills in the bank row from its
pointer registers and the immediate from the active threshold registers, and registers the
word with a valid bit into tile 0. Every tile registers the word once and passes it east, so
tile ``k`` executes a word ``k`` running cycles after tile 0. One word can issue an FMA, a
compare, three register reads, a register write, a feeder access and a push, all in the same
cycle. Each tile uses its home bank (bank ``k`` for tile ``k``) unless the word names another.

Operand fetch
~~~~~~~~~~~~~

Each stage below is one register, and none can be added or removed, because the static schedule
counts on a fixed fetch latency. Let a tile execute a feeder read in cycle ``t``. Each row of
the table is the edge at the end of the cycle given.

=======  =======  ============================================  =============================
Edge     Cycle    Register                                      Where
=======  =======  ============================================  =============================
request  ``t``    tile request register (``fd_req_*``)          tile ``k``, north edge
request  ``t+1``  feeder request register, bus to bank ``b``    feeder band, above tile ``k``
E0       ``t+2``  SRAM latches the address                      bank ``b``, SRAM row
E1       ``t+3``  bank read register                            west of SRAM ``b``
E2       ``t+4``  feeder read register, after the 8:1 bank      feeder band, above tile ``k``
                  select
E3       ``t+5``  feeder input register (source FEED)           tile ``k``, north edge
E4       ``t+6``  lane input register, after the transport mux  tile ``k``, at the lane
=======  =======  ============================================  =============================

From the bank read at E0 to the lane input register at E4 is four edges, which is exactly the
specification's limit. A write takes the same two request edges and writes the row at E0 with
the value that its source had in cycle ``t``. The longest wire of the top is E1 to E2, from any
bank to any feeder, up to seven tile pitches (about 480 um). That path therefore has a whole
cycle to itself, and so does the request bus from the feeder request register to E0, which
crosses the row the other way.

Result chain
~~~~~~~~~~~~

A push puts one row (a filtered pixel row or a distance row) into the tile's 22-row output
queue. The result chain is one register per tile carrying 128 data bits, a valid bit and a
5-bit tag (tile number, kind, last). A row that arrives from the west keeps its slot. Each slot
has an owner: the slot that tile 0's chain register loads on chain edge ``n`` belongs to tile
``n mod 8``. An empty slot takes the head of a tile's queue, tagged with the tile's number,
only if its owner is that tile or a tile west of it. Every tile counts the chain edges from
reset, so no owner travels with the slot. With the first empty slot instead, tile 0 took every slot it could and
tile 7's queue filled while the port served the others (2,285 cycles a pass in the model with
24-row queues, against 1,921 with owners, in the throughput structure study). The order between
tiles depends on back-pressure. Only the order within one tile is specified, and the testbench
compares the east stream tile by tile. While ``m_axis_tready`` stays high from a release, it
also checks that each row left in a slot owned by its tile or a tile west of it.

=================================  ==========================
Edges after the row enters tile 0  Register
=================================  ==========================
0                                  tile 0 chain register
``k`` (1 to 7)                     tile ``k`` chain register
8                                  merger FIFO
9                                  ``m_axis`` output register
=================================  ==========================

A row from tile 0 is therefore on ``m_axis_tdata`` nine edges after it enters the chain, one
inside the specification's limit of 10. Each hop is a register, a few buffers and one 10 um
channel. These paths are short, and their risk is hold (see Tile port budgets).

Flow control
------------

Two enables stop parts of the engine. Each is computed at the top and registered once in every
tile near its south edge, and all copies change on the same edge.

=============  ========================================  ========================================
Enable         Moves                                     Falls when
=============  ========================================  ========================================
``run``        sequencer, control store, the core        a tile's output queue could overflow
               registers of every tile, feeders, bank    from the pushes that may still arrive
               ports, all nine SRAMs
``chain_run``  result chain and the queue heads          the merger FIFO could overflow from the
                                                         rows that the chain may still deliver
=============  ========================================  ========================================

While ``run`` is low every core register holds, as if the edge had not happened. Every latency
of the schedule is counted in running cycles. A stop at any point therefore changes the timing
at the ports but not a result. A tile raises ``queue_full`` at 19 of its 22 rows. The top
ORs the eight flags into a register and each tile registers ``run`` again, so up to three more
pushes can land after the count of 19 is seen. The merger FIFO drops ``chain_run`` by the same
rule, with room left for the rows still on their way.

The packet decoder, the staging rows, the merger's read side and skid register, and the reset
and run control are not frozen. The registers below run on the free clock, because the gated
clocks depend on them or the ports must answer during a stop.

============================  =====  ====================================================
Register                      Level  Purpose
============================  =====  ====================================================
reset synchronizer, 2 stages  top    brings ``rst_n`` onto ``clk``
reset copy                    top    resets the top, feeds each tile's reset register
handshake registers           top    ``s_axis_tready``, ``m_axis_tvalid`` and their skid
                                     registers
``run``, ``chain_run``        top    OR of the ``queue_full`` flags, merger FIFO level
run, chain and reset copies   tile   enables of the tile's core and chain clock gates
``queue_full``                tile   output queue at 19 rows or more
============================  =====  ====================================================

SRAM clock gates
~~~~~~~~~~~~~~~~

The nine macros are frozen through their clocks, not their enables. Each macro's clock passes
through its own clock gate, enabled by ``run``. We need this for three reasons:

* A macro's output changes after every enabled edge and becomes unknown after an edge with
  ``ce_in`` low, so it cannot keep a row across a frozen edge. Take back-to-back reads of rows
  R1 and R2 followed by a frozen edge. If the SRAM were clocked on that edge, the bank read
  register would later take R3 or X instead of R2.
* A write in flight must happen once, on the running edge that the schedule counts.
* The sequencer reads the control store every running cycle and must stop with it.

As a consequence, the stream writer and the control-store writes use only running edges. A
write completes only on an edge where the macro's clock runs, and until then the decoder holds
the beat with ``s_axis_tready`` low. Note that a long east stall keeps ``run`` low and so also
stalls the west stream. Inside the tile, ``run`` and ``chain_run`` enable the core and chain
clock gates, and the per-entry gates of the register file and the queues include ``run`` in
their enables.

Banks, passes and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank serves one access a cycle. Feeder requests have priority. If two feeders address one bank
in the same cycle the lower tile number wins, the other access is dropped and ``bank_conflict``
is set (the outcome is given in the interface specification). A correct program does not do
this, and ``bank_conflict`` therefore reports a program fault. The stream writer takes running
cycles in which no feeder addresses the bank. Beat ``j`` of a pass goes to bank ``j mod 8`` and
the writer stages one row per bank, so ``s_axis_tready`` falls when the staging row of the next
beat's bank is still full.

Each bank holds the current group of its tile in one half and the next group in the other. A
pass starts when the sequencer is idle, the previous pass has ended, all eight next halves are
full and no control-word packet is being written. The halves then swap, the pending thresholds
and loop counts become active, and the sequencer starts at address 0. Configuration and control
words apply to the pass that follows them in the stream, and three rules keep it so:

* A configuration packet that follows the last data beat of a pass waits, with
  ``s_axis_tready`` low, until that pass has started. It cannot overwrite the pending values of
  a pass that is already loaded.
* A control-word packet waits while a pass runs and while a fully loaded pass waits to start.
  From the edge that writes its first word until its last word is written, no pass starts.
* A control-store write completes only on an edge where the store's clock runs.

Filter program
--------------

The filter is a program in the control store, so the hardware fixes only its arithmetic. The
program that we ship (``model/cube_program.py``, 216 of the 256 words) works as follows on a
group in its tile's bank.

Each Haar level replaces a pair (p, q) by the sum p + q and the difference q - p, with no
scaling. Along the rows of a block there are two levels (rows 2k and 2k+1, then the sums in
pairs), along the lanes two levels (lanes i and i xor 1, then lanes i and i xor 2 of the
sums, packed back into rows with the select operation), and across the sixteen blocks three
levels at each row position, which leaves the sums of blocks 0 to 7 and 8 to 15. Every
coefficient whose magnitude is below THR0 becomes +0, the two block sums included. The
inverse rebuilds each pair as the sum plus or minus the difference, and removes the factors
of two of the forward transform with exact powers of two in the FMA's multiplier. Without a
threshold it gives back the input up to the rounding of the intermediate sums (within
0.0078 for pixels in [0, 4) on random groups).

Lane i of the distance row of block b (1 to 15) is the sum of (x - x0)^2 over the block's
eight rows, where x0 is the same pixel of block 0. The receiver adds the eight lanes. A tile
pushes its 15 distance rows first, then rows 0 to 3 of blocks 0 to 15, then rows 4 to 7 of
blocks 0 to 15, the last with the last flag.

Because the row transform has two levels and the transform across the blocks three, the
group falls apart into four cubes of 32 rows (rows 0 to 3 or 4 to 7 of blocks 0 to 7 or 8 to
15) that never meet. After a loop of 15 distance rows, the program filters the cubes in the
order of the pushes, each with three software-pipelined loops:

* forward, on a pair of blocks an iteration: the rows and lanes of both blocks and level one
  across the pair, written back in place,
* across, on two row positions an iteration: levels two and three across the cube's eight
  blocks, the threshold and their inverse,
* inverse, on a pair of blocks an iteration: level one of the inverse across the pair, the
  inverse along the rows and lanes of both blocks, and the eight pushes.

Block halves run in the outer loop and row halves in the third loop, so every pointer moves
64 rows a block half and 4 rows a row half. The sequencer sets the last flag of the group's
last row itself (``push_last_final``). The loops lean on the previous-result registers and
the exchange on FMA operand a, which keep short-lived rows off the register file's one write
port. The program needs LOOP0 = 4, LOOP2 = 15 and LOOP3 = 2, and THR0 set to the threshold.
LOOP1 is not used.

The program shipped before the structure change (``model/program.py``, 256 words) runs the
same operations in five loops over the whole group (the distances, the forward transform
along the blocks, the forward and inverse transform across them, and the inverse along the
blocks), and needs LOOP0 = 16, LOOP1 = 8, LOOP2 = 15 and LOOP3 = 63.

``model/filter.py`` states the same filter directly over an 8 x 8 x 16 array, with the same
sequence of FP16 operations, and checks that the engine model running either program gives
the same rows bit for bit.

Throughput
----------

Each tile must filter one group in at most 2,000 cycles. The table counts the work of one group
with the in-lane Haar levels packed through lane exchanges and select merges, at 1.75 FMA
issues a row instead of 3. These are plan figures. The model's program will replace them, and
the sustained workload measures the pass (``FIGURE group_cycles``).

========================================  ==============================  ===============
Work per group                            FMA issues                      Feeder accesses
========================================  ==============================  ===============
15 block distances                        240                             128
forward Haar over lanes, rows and blocks  688                             512
hard threshold                            0 (compare, in the same words)  0
inverse Haar, then push                   688                             384
total                                     about 1,620                     about 1,030
========================================  ==============================  ===============

Each direction of the transform takes 224 issues in the lanes (128 rows at 1.75), 224 across the
rows of each block (16 blocks at 14) and 240 across the blocks (8 row positions at 30). A
distance takes 16 issues (a difference and a square-accumulate for each of its 8 rows). Against
the 2,000 cycles of a pass this uses each resource as follows.

===============================  ====================  ==============
Resource, for each tile or port  Cycles a pass (plan)  Share of 2,000
===============================  ====================  ==============
FMA issue slot                   1,620                 81%
home bank, feeder accesses       1,030                 52%
home bank, stream writer         128                   6%
west port, data beats            1,024                 51%
east port, 8 tiles at 143 rows   1,144                 57%
===============================  ====================  ==============

Each bank has about 970 free cycles, of which the stream writer needs 128. The program leaves at
least one feeder-free word in every 16, which bounds the wait of a staged row at 16 running
cycles. That rule alone would give 125 free cycles a pass, three short of the 128 writes. The
west stream's rate therefore rests on the free cycles that the program has anyway.

The east port shapes the program. A tile pushes 143 rows a pass (128 pixel rows and 15 distance
rows), and the eight tiles push at the same program points one cycle apart. The port moves one
row a cycle, so each tile gets one row every eight cycles, and its 128 pixel rows need 1,024
cycles of port time. The distances must come first, because the in-place transform overwrites
the blocks that they compare, and their rows leave during the forward transform. The first
pixel row is then final no earlier than about 240 + 688 = 928 FMA issues into the pass. The pass
takes at least 928 + 1,024 = 1,952 cycles, plus the 16 cycles at the end of a pass and a few
cycles of pipeline fill, about 1,980 cycles (plan). The inverse transform must therefore finish
pixel rows from its first words and push each row as soon as it is final, interleaved with the
remaining work. If the program instead pushed only after the inverse across the blocks (about
1,168 issues in), the pass would take about 1,168 + 1,024 = 2,192 cycles. The margin of about 20
cycles is the main schedule risk, and the sustained workload is the run that decides it.

The programs before the structure change measured well above this plan. The first took 3,576
cycles a pass (bench on commit 18ef7fa). The last of them issues 1,579 FMA operations and 1,367
feeder accesses a group in 2,692 cycles of words and drain, and the sustained workload measured
2,717 cycles a pass (recorded by the whole sign-off run of run 14, old RTL), which missed the
limit of 2,000 by 36%. Two causes were found. The register file has one write port, and every
lane exchange and every row that waits for its partner needs a register write, so the loops
run at 1.1 to 1.4 register writes per FMA issue and their initiation intervals follow the write
port, not the FMA. And with the across-block inverse as the last step, the first pixel row is
final only after about 1,088 FMA issues, which with 992 cycles of port time gives about 2,100
cycles even for a perfect schedule.

A second program in the model (the cube-order study, commit d86b0aa) filters the group as four
independent cubes of 32 rows, which keeps the push order and brings the first pixel row
forward from cycle 1,606 to 739. It takes 2,434 cycles a pass with the one write port, and
2,357 with a second one. Its loops are bounded by ports, not by the FMA: the push loop needs
32 cycles a block because eight tiles share the one east port, and the other loops need 18
words for every 16 feeder accesses. These bounds alone come to about 2,014 cycles, so neither
the transform order nor a second write port reaches 2,000 with this structure. Fusing the
across-block forward and inverse into one loop and parking some rows would bound it near 1,970
(a counting estimate), but that program does not fit the 256-word control store. The
limit therefore needed a change of structure, which the throughput structure study worked
out in the model and which the RTL now has:

* FMA1, CMP1 and FEED1, a previous-result register behind each unit result, read through
  the unit's source code with the consumer's prev bit,
* a lane exchange on FMA operand a from any source, so that a lane butterfly takes its row
  straight from a unit register,
* output queues of 22 rows that stop the core at 19,
* fair result-chain slots, each with an owning tile,
* a third loop level and last-pass flags in the sequencer.

A value that a loop needs for a few more cycles then stays in a unit register instead of
taking the write port, and the cube program (see Filter program) schedules its loops at
intervals of 18, 33, 33 and 36 words. Without the new registers and the exchange the same
loops schedule at 19, 44, 41 and 48, and the pass takes 2,338 cycles in the model. A pass
issues 1,667 FMA operations and 870 feeder accesses a group.

=======================================  ==========================  =======================
Figure                                   Value                       Source
=======================================  ==========================  =======================
pass, words and drain                    6 + 299 + 4 x 396 + 16 +    model, throughput study
                                         16 = 1,921 cycles
pass with the east port, 22-row queues   1,921 cycles                model, throughput study
same, 20 and 16 rows                     1,962 and 2,092 cycles      model, throughput study
sustained workload, ``group_cycles``     1,928 cycles                bench, commit e5b3639
spacing of tile 0's last rows            1,920, 1,920 and 1,928      bench, commit e5b3639
=======================================  ==========================  =======================

The terms of the first row are the sign rows, the distance loop, the four cubes, the loop ends
and the drain. The bench measures ``group_cycles`` as the spacing of tile 0's last two
``m_axis_tlast`` rows. Tile 0 takes only the chain slots that it owns, one in eight, so that
spacing moves by up to 8 cycles with the phase of the slot count against the pass, while the
pass itself stays at 1,921. The model gives the bench's 1,920, 1,920 and 1,928 when its slot
count starts at 3, and 1,920 three times when it starts at 0, 1, 2, 6 or 7. The limit of 2,000
is met with 72 cycles to spare. Sign-off's bench reads the same 1,928 (runs 20 and 39), and so
do the workload runs on the routed netlists of the tile and the top (run 39). The queue depth is
the price of this. Below 20 rows the queues fill during the inverse loops and stop the core,
because the inverse loop of a cube pushes 32 rows a tile in about 160 cycles, and the port gives
a tile 32 rows in 256.

Clocks
------

There is one clock, ``clk``, at 800 MHz in ``func`` and 100 MHz in ``shift``. Its pin is on the
south edge at the middle of the die. We design the top's tree rather than leave it to stock
clock tree synthesis:

* a trunk along the south strip with eight balanced branches to the tile clock pins,
* one branch north through the middle channel (between tiles 3 and 4) to a spine in the feeder
  band, which clocks the top's registers and the nine SRAM clock gates.

The top branch is delayed to match the tile's own tree. All registers of the engine, in the
tiles and at the top, then share one arrival.

As built in runs 31 and 39, the tree has the parts below.

* The tile's own tree is made by the flow's clock tree builder from the tile's ``clk`` pin,
  with BUFx12 buffers and the clock wires estimated on M5 (19 ohm/um, where the platform
  assumes 51). The tile's build measures the mean clock arrival at its flops at SS and FF
  and hands it to the top with the tile's views.
* The tiles' trunk is our own (``flow/nr_engine/post_cts.tcl``). Seven BUFx12 buffers in
  three levels run along the south strip, pairing neighbours, so that every tile's clock
  pin sees the same wire and the same buffers below the root. A branch longer than 100 um
  gets a repeater at its middle. Run 14 (old RTL) routed the root's two branches without
  one, and the tiles' clock pins came out 46 ps apart.
* The top's registers get the builder's tree, with the tiles' clock pins taken off the net
  first (``flow/nr_engine/pre_cts.tcl``). The run gate is cut into eight copies, each for an
  eighth of its flops from west to east and each with its own copy of the enable gate beside
  it, and the RAM clock gates are ICGx4, since an ICGx1 took 204 ps to drive a RAM's clock
  pin. A leaf drives at most 16 sinks within 25 um. The builder's own choice of up to 30
  sinks in 50 um gave leaves beside the RAMs' pin edges 123.5 ps of clock slew at TT in run
  14 (old RTL). A leaf more than 400 um from its tree node is hung beside the nearest leaf of the same
  tree, because in run 24 the builder hung 14 decoder registers on a node 691 um away.
* Any register or clock gate more than 100 um from its driver then gets a repeater line of
  its own, since sign-off allows 60 ps of clock slew at TT. The lines go in before any
  balancing. In run 29 they came after it, and the 333 flops behind one copy of the run gate
  arrived three buffers later than the balancing had left them.
* Delay buffers then go in at the root of whichever side is early, until the tiles' flops
  (trunk plus the tile's own tree) and the top's flops meet at SS.
* The merger's part of the builder's tree is cut where it enters the merger's column, east of
  tile 7, and fed from a repeater line of its own along the south strip
  (``flow/nr_engine/merger_clock.tcl``). Delay buffers at the line's root bring the merger's
  flops to the other top flops' mean. The builder had fed the column over a 340 um wire,
  which clocked the merger's stream registers about 90 ps late once routed.
* Every group of the top's flops on one driver that arrives more than 20 ps before the mean
  of the top's flops gets a leaf buffer of its own, with delay buffers ahead of it until it
  is within 20 ps of that mean (``flow/nr_engine/leaf_balance.tcl``). The tiles' side is
  then delayed again to meet the top's new mean.
* The nine RAM clock gates hang on a spine of their own (``flow/nr_engine/ram_clock.tcl``):
  a repeater line north through the middle channel from the root of the top's tree, and from
  its end a repeater line to each gate. Delay buffers, first common and then on each gate's
  line, bring every RAM's clock pin to between 50 and 80 ps ahead of the top's flops at SS.
  No delay goes in where a RAM's lead at FF would fall under 62 ps.

The repeater lines use BUFx12 at most 70 um apart, and each stands where the script puts it
before legalization.

The tile's own tree reaches its flops at 306 ps at SS with 55.0 ps of skew (sign-off, run 20),
against the plan's 200 and 30. Its flops' mean arrival is 302.6 ps at SS and 180.3 ps at FF
(run 33, whose tile is run 20's), and these are the figures that the top's build takes from
the tile.

At the top, runs 31 and 39 measure the present tree on the same routed database. Its figures
are flat over both levels with the extracted parasitics of both, except the port registers,
which are sign-off's reading of the top, the flops within one tile, which come from the tile's
own sign-off, and those of the tree stage, which are estimates on placement parasitics.

==========================================  ============================  ======================
Figure at SS                                Runs 31 and 39, routed        Run 31, tree stage
                                                                          (estimate)
==========================================  ============================  ======================
insertion, ``clk`` pin to latest register   625.1 ps                      not read
top's flops                                 509.9 to 625.1 ps, mean       mean 624.1 ps, latest
                                            571.3 ps                      664.5 ps
top's port registers                        within 34.8 ps of the         not read
                                            registers' mean arrival
tiles' flops                                neighbours up to 81.7 ps      mean 609.4 ps
                                            apart (columns 3 and 4)
flops within one tile                       55.0 ps (run 20)              not read
all flops of the engine                     mean 563.7 ps, spread over    not read
                                            115.1 ps
skew, all registers and RAM pins            142.0 ps (112.9 ps at FF)     not read
RAM clock pins                              60.2 ps ahead of the          not read
                                            registers' mean
==========================================  ============================  ======================

Insertion and skew miss their limits, by 30.1 ps and 42.0 ps. The top's tree is too deep for
595 ps. On the tree stage's estimate the top's flops already average 624.1 ps, and the latest
are the sequencer's, behind a builder buffer that drives twelve leaves over about 130 um (runs
30 and 31). The flops alone spread over 115.1 ps, and the RAM pins lead the registers' mean by
60.2 ps, as planned. Neighbouring tiles differ by up to 81.7 ps. The port registers meet
sign-off's limit of 62.5 ps, where run 14 (old RTL) read 123.9 ps. Earlier attempts are in the
run table: the builder's tree alone gave 632 ps of insertion and 200 ps of skew among flops in
run 8, a trial with a root of our own for each place put the feeder band's gates too deep (run
10), and run 18 (old RTL) routed at 636.1 ps of insertion and 218.4 ps of skew.

Sign-off's clock slew at TT misses its 60 ps on the flow's routed top: 129.7 ps on 6 pins, the
row registers of the decoder's staging row 7, whose clock net the global route takes around the
bank selects in the middle of the feeder band (runs 31 and 39). The ECO stage routes that net
again inside its bounding box, and on its result one pin is left over, at 66.3 ps (the
register of ``column[3].feeder.fd_rdata[112]``, runs 40 and 42). The stage's resize round
gives that pin's clock buffer the next size, and no clock pin is over the limit afterwards
(run 43). On the ECO's result flat insertion reads 603.8 ps and skew 124.6 ps at SS, and
402.8 ps and 83.6 ps at FF (run 43). The round moved the RAM clock pins 3.7 ps earlier, to
64.0 ps ahead of the registers' mean (run 42: 603.7 ps and 120.9 ps).

=======================================  =====================  ==========================  ==============================
Item                                     Specification's limit  Plan                        Measured at SS
=======================================  =====================  ==========================  ==============================
insertion, ``clk`` pin to any register   595 ps                 about 500 ps (300 at the    625.1 ps (runs 31 and 39)
                                                                top and 200 in the tile)
tile's own tree                                                 about 200 ps, 30 ps skew    306 ps, 55.0 ps skew (run 20)
skew among all registers, tiles and top  100 ps                 40 ps (500 ps, plus or      115.1 ps among the flops, the
                                                                minus 20)                   top's 509.9 to 625.1 ps (run
                                                                                            31)
SRAM clock pins                                                 about 440 ps, 60 ps early   60.2 ps ahead of the
                                                                                            registers' mean (run 31)
skew with the SRAM clock pins included   100 ps                 about 90 ps (430 to 520     142.0 ps (runs 31 and 39),
                                                                ps)                         112.9 ps at FF (runs 38 and
                                                                                            39)
=======================================  =====================  ==========================  ==============================

The macros' view gives 50 ps of setup and hold on each of their 138 inputs and 218 ps from clock
to output. It is a typical view only, and these figures are estimates. With the SRAM clocks at
the registers' arrival, each of the 9 x 138 = 1,242 inputs would need about 50 ps of hold delay
on top of the 8 ps uncertainty. That is about 6,000 hold buffers, 11 to 13% of the top's cell
area against the limit of 8%. With the SRAM clocks 60 ps early, a register at the mean arrival
(500 ps) launches at about 515 ps, while the macro needs its input held until 440 + 50 + 8 = 498
ps, which leaves 17 ps. At the edges of the two arrival windows, the few picoseconds that remain
come from the route out of the bank's logic column or one buffer. The cost is 60 ps of setup on
the request and write paths into the macros, which have about 300 ps to spare (plan), and the
read path from E0 to E1 gains the same 60 ps.

As measured, hold buffers take 7.54% of the top's cell area and 7.02% of the engine's (run 31),
and 6.95% of the tile's (run 20). The RAM clock pins lead the registers' mean by 60.2 ps at SS
(run 31), and their lead at FF was not recorded on the present structure. The lead shrinks at
FF where a RAM's clock line has more wire than the builder's tree. In run 14 (old RTL) the
control store's fell to about 8 ps at FF once routed, and hold into it missed by 40.3 ps at FF
(116 endpoints, estimates on the RAM's typical view), while the global route's estimate had
read the same path at +27.6 ps. The spine therefore adds no delay where a lead at FF would fall
under 62 ps, and the global route's hold repair keeps 40 ps of uncertainty at the nine RAM and
eight tile clock pins. On the present top, sign-off's worst hold endpoint is not at a RAM. It
is a scan link from column 1's feeder read register into its bank read register, -16.5 ps at
FF on 36 endpoints (runs 31 and 39), and every hold item passes on the ECO's result, at +6.4
ps (runs 40 and 42).

Reset
-----

``rst_n`` is asynchronous to ``clk``. It enters a two-stage synchronizer wrapper at the top,
which ``test_mode`` bypasses. Every flip-flop that needs a reset has a synchronous one, because
the ASAP7 scan flip-flops have no asynchronous reset. The synchronizer output resets the stream
handshake registers, a registered copy resets the rest of the top, and each tile registers that
copy once more near its south edge. Counting from the first edge that samples the new level of
``rst_n`` as edge 0:

====================================================  ===================  =======================
Registers                                             First edge in reset  First edge out of reset
====================================================  ===================  =======================
handshake (``s_axis_tready``, ``m_axis_tvalid``)      2                    3
decoder, sequencer, feeders, merger, rest of the top  3                    3
tiles                                                 4                    4
====================================================  ===================  =======================

The handshake registers thus enter reset one edge before the logic behind them and leave it on
the same edge. A beat accepted on edge 2 can be lost with everything else that the engine
holds, and the first beat after reset can be accepted on edge 4. The tiles leave reset one edge after the top, which does no
harm because no word reaches them before a whole pass of 1,024 beats has loaded.

While reset is asserted, every clock gate of a register that reset clears is held open. These
are the core and chain gates of each tile and the top's core gate. Without this, a reset that
arrives while east back-pressure holds ``run`` low would not reach the frozen registers. The
nine SRAM gates follow ``run`` alone, because the macros hold nothing that reset clears and
every request into them comes from a register that is reset. The per-entry gates of the register file and the queues stay closed, because those registers
hold data only and are not reset. What reset clears is listed in the interface specification.

Test and scan
-------------

The design has full scan. Each tile has 16 chains from ``scan_in[15:0]`` on its west edge to
``scan_out[15:0]`` on its east edge, at the same offsets and layer. The top joins tile ``k`` to
tile ``k+1`` with straight channel nets, like the other west and east pairs. The top's
``scan_in`` pins on the south edge feed tile 0, and the top's own registers are stitched onto
the east end of the 16 chains before its ``scan_out`` pins. The clock gates are ASAP7 ICGs
behind a wrapper with SE on ``scan_en``, which opens all gated clocks during shift. Scan flops
are swapped in and stitched by our own odb script, because ``scan_replace`` fails on ASAP7.

We expected about 5,000 flip-flops a tile and 6,000 at the top, about 46,000 in all, and
chains of about 2,900 (plan). The first syntheses gave 4,760 flops a tile (run 1) and 6,489 at
the top (run 2). The throughput structure brings the tile to 6,996 flops, whose 16 chains hold
437 or 438 flops each, and the top's chains run through the eight tiles and the top's own flops
with 3,900 to 3,912 flops each (run 39). One load therefore takes about 39 us at 100 MHz. A
pattern shifts through all 16 chains of the routed tile and of the routed top with its tiles
(run 39). On the old RTL the chains held 297 or 298 flops in the tile and 2,780 to 2,792 at the
top (runs 1 and 6 for the tile, runs 5 and 8 for the top). Capture has no mode of its own in the
constraints, and the gate-level scan check shifts only.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile is 1:2 (width:height) at a starting utilization of 58%. Its cell area is an estimate
until synthesis reports it. The table derives the outline from the planned cell count and
typical ASAP7 cell sizes (the scan flip-flop ``SDFHx1`` is 0.36 um²).

======================================  ===============
Step                                    Value (plan)
======================================  ===============
scan flip-flops, 5,000 at 0.36 um²      about 1,800 um²
other cells, 22,000 at about 0.095 um²  about 2,100 um²
cell area (estimate)                    about 3,900 um²
core area at 58%, 3,900 / 0.58          about 6,720 um²
width W from W x 2W = 6,720             about 58 um
height 2W, 430 rows of 0.27 um          about 116 um
======================================  ===============

When synthesis gives the cell area ``A``, the width becomes ``sqrt(A / (2 x 0.58))`` and the
height twice that, snapped to the row. The first synthesis gave 35,651 cells and 4,727 um², and
the swap to scan flip-flops adds 347 um², so the tile came to 67.5 x 135 um at 58.5% (run 1).
The FMA lanes took about 2,400 cells each rather than the planned 1,750. The reset fix of the
frozen RTL added a few flops, and the routed tile of the old RTL was 68.04 x 136.08 um (runs 6
and 12), a die of 9,258.9 um² against the 9,300 um² set at the RTL freeze.

The throughput structure makes the tile larger. A trial synthesis of the changed tile (commit
e5b3639, synthesis only) gives 42,237 cells and 5,853.2 um², against 35,930 cells and
4,732.1 um² for the frozen RTL (run 17's synthesis), so 6,307 cells (18%) and 1,121 um²
(24%) more.

=====================================  ==========  ========  =========  ===========
Cells                                  Frozen RTL  Changed   Change     Area change
=====================================  ==========  ========  =========  ===========
flip-flops                             4,760       6,996     +2,236     +650 um²
clock gates                            20          34        +14
AND-OR cells (OA22, OA211, OA222)      7,220       10,411    +3,191     +463 um²
all cells                              35,930      42,237    +6,307     +1,121 um²
=====================================  ==========  ========  =========  ===========

Nearly all the new flops are the 14 extra queue rows of 130 bits and FMA1, CMP1 and FEED1
(384 bits). The netlist is flat, so how the new AND-OR cells split between the queue's
wider read select and the transport's three new sources was not measured. With the scan
swap at 347 um² for 4,760 flops (run 1), the cell area comes to about 6,360 um² (estimate).
That would fill the old core of 8,822.6 um² to about 72% at the start, against the 58% of the
plan. At 58% the core would be about 10,970 um², a tile of about 74.1 x 148.1 um before
snapping to the row (estimate), and the locked outline of 9,300 um² no longer holds.

Run 20 built the changed tile at 75.6 x 151.2 um, a die of 11,430.7 um² with a core of
10,945.5 um². It was 60% utilized after placement and 65% after repair, and its cells take
7,064.2 um² once routed. The tile passes every sign-off check at this outline but the outline
goal, which stays open against 9,300 um².

The lanes are horizontal slices stacked north to south, so each lane's result-chain bits run
straight from the west pins to the east pins. Control decode sits near the west edge, the
feeder registers along the north edge, and the run, chain and reset registers near the south
edge.

Tile pins
~~~~~~~~~

======================================================================  ===  ==========  =====  =====
Ports                                                                   Dir  Width       Edge   Layer
======================================================================  ===  ==========  =====  =====
``cw_in``, ``cw_valid_in``                                              in   128, 1      west   M4
``rc_in_data``, ``rc_in_valid``, ``rc_in_tag``                          in   128, 1, 5   west   M4
``scan_in``                                                             in   16          west   M4
``cw_out``, ``cw_valid_out``                                            out  128, 1      east   M4
``rc_out_data``, ``rc_out_valid``, ``rc_out_tag``                       out  128, 1, 5   east   M4
``scan_out``                                                            out  16          east   M4
``fd_req_valid``, ``fd_req_write``, ``fd_req_bank``, ``fd_req_row``     out  1, 1, 3, 8  north  M5
``fd_wdata``                                                            out  128         north  M5
``fd_rdata``, ``fd_rvalid``                                             in   128, 1      north  M5
``clk``, ``rst_n``, ``run``, ``chain_run``, ``scan_en``, ``test_mode``  in   1 each      south  M5
``tile_id``                                                             in   3           south  M5
``queue_full``                                                          out  1           south  M5
======================================================================  ===  ==========  =====  =====

Each east pin sits at the offset and layer of its west pin, and each channel net is then a
straight M4 run. On the routed tile all 279 west and east pairs match in offset and layer (run
20, and our own check of run 39). The west edge carries 279 pins on 116 um (one every 0.42 um,
about nine M4 tracks), and the north edge 270 pins on 58 um (one every 0.21 um, about four M5
tracks), in the plan. The routed tile's edges are 151.2 and 75.6 um long, which spreads the pins
further. ``tile_id`` is tied at the top. The tile's supply pins are its M6 straps. The pin order
file (``flow/nr_tile/pin_order.tcl``, written by ``pin_order.py`` beside it) is delivered with
the tile.

Tile port budgets
~~~~~~~~~~~~~~~~~

Port delays are counted from the mean clock arrival at the tile's registers, and every tile
port is registered inside the tile.

================================================  ========================  =========================
Ports                                             Input delay, min and max  Output delay, min and max
================================================  ========================  =========================
west inputs (``cw_*``, ``rc_in_*``, ``scan_in``)  -30 ps, 500 ps
north and south inputs                            0 ps, 500 ps
every output                                                                0 ps, 500 ps
================================================  ========================  =========================

The maximum is 40% of the period (500 ps) in and out. It leaves 1,250 - 35 - 500 = 715 ps inside
the tile, where a registered port needs only a clock-to-output and a few buffers. Setup between
tiles has a wide margin.

The minimum on the west inputs covers hold between neighbours. The register that launches in the
west neighbour may be clocked ``s`` ps before ours, where ``s`` is the skew between the two
tiles. Its data then changes ``15 - s`` ps after our mean arrival, where 15 ps is the smallest
clock-to-output of a flip-flop and the 10 um channel adds almost nothing. A minimum input delay
of -30 ps therefore holds for ``s`` up to 45 ps, which covers the planned 40 ps among all
registers. The tile's hold repair puts the delay on the input side inside the tile. All eight
instances then carry it, and the channel nets stay plain wires. Note that the skew limit of 100
ps alone would allow neighbours further apart than this covers. If the flat clock analysis shows
more than 45 ps between neighbours, the west minimum becomes ``15 - s`` and the tile is rebuilt.
The north and south inputs come from the top's registers, and any hold repair on them is made at
the top, where those nets have room.

On the present structure the flops of each tile span 55.0 ps at SS (run 20), and every
tile-to-tile hop meets hold at FF by at least 56.5 ps, flat with extracted parasitics (runs 31
and 39). The worst hop is from column 3 to column 4, where the tiles' clocks differ most, by
81.7 ps. That is more than the 45 ps that the west minimum covers, so by the rule above the
tile would be rebuilt with a new minimum. It has not been, and every hop meets hold with the
present -30 ps. The hops' setup was not recorded on the present structure (run 14, old RTL: at
least +438 ps at SS).

At the north inputs, run 14 (old RTL) missed hold flat by 26.3 ps at SS into tile 4's feeder
inputs, which the tile's timing view read about 25 ps better, so the top's repair did not see
the miss. The top's hold repair on the global route therefore keeps 40 ps of uncertainty at the
eight tile clock pins (and the nine RAM clock pins). The tile's timing view gives each output
one clock-to-output arc, from the late path, up to 34.95 ps later at SS and 17.74 ps later at FF
than flat early analysis of the routed tile (run 20), so the top's repairs at the tree stage and
on the global route also keep 30 ps of hold uncertainty at the top registers that capture a tile
output. On the present top the worst flat hold endpoint is not at a tile but a scan link into a
bank read register, -16.5 ps at FF (runs 31 and 39) and -2.3 ps at SS (run 39).

Top outline
~~~~~~~~~~~

The top is about 640 x 320 um (plan), and 758.6 x 352.1 um as built for the 75.6 um tile (die
area 267,085 um² and core area 262,306 um² in runs 31 and 39, against the 235,000 um² set at
the RTL freeze). The tiles stand 85.536 um apart, so the channels are 9.936 um wide. The top's
outline goal stays open in its sign-off for this reason, as does the tile's. From south to
north it has a strip for the clock trunk, reset, run and scan routing, the tile row, the feeder
band with one feeder above each tile, and the SRAM row. Each bank sits in R0 above its own tile
with its logic column to its west (the macro's pins face west), and the control store is at the
west end above the decoder. The decoder and sequencer take a column west of tile 0, and the
merger a column east of tile 7.

============================  ===  =====================  ===
Across, west to east          um   Up, south to north     um
============================  ===  =====================  ===
decoder and sequencer column  40   south strip            12
gap to tile 0                 10   tile row               116
8 tiles at 58                 464  feeder band            100
7 channels at 10              70   SRAM row               84
gap to the merger             10   halos and core margin  8
merger column                 30
core margin, both sides       16
total                         640  total                  320
============================  ===  =====================  ===

The outline is set by the tile row and the feeder band's tracks, not by cell area. The tiles
take 8 x 6,720 = 53,800 um² and the macros 9 x 1,404 = 12,600 um², and the top's own cells, even
at 30,000, need under 5,000 um².

The feeder band must carry the buses from any bank to any feeder. Every such bus spans the row,
so all of them cross every vertical cut. The horizontal layers that they may use are M4 and M6
in the band and M6 over the macros, which block M1 to M4.

==============================  ===========
Bus nets across a vertical cut  Nets
==============================  ===========
bank read buses, 8 x 128        1,024
feeder write buses, 8 x 128     1,024
feeder requests, 8 x about 12   about 100
stream writer data and row      about 140
total                           about 2,300
==============================  ===========

===============================================  ===========
Horizontal tracks across a vertical cut          Tracks
===============================================  ===========
band, M4 (100 um at 48 nm)                       2,083
band, M6 (100 um at 64 nm)                       1,562
SRAM row, M6 (84 um at 64 nm)                    1,312
total                                            4,957
less the M6 power straps (about one track in 7)  about 4,550
less the router's 25% layer adjustment           about 3,400
===============================================  ===========

The buses take about 2,300 of 3,400 usable tracks, or 67%. A 60 um band would give about 3,200
tracks after the straps and 2,400 usable, a use of 96%, which is why the band is 100 um. The
band also holds the feeders' cells and their local wiring. The top's global route and its
congestion map must confirm this figure before anything else at the top is tuned. The first
global route did (run 2: no overflow, M2 the fullest layer at 17%). On the present structure
run 31's global route has overflow 0 with 1.66 M um of wire, and its detailed route ended with
no violation after 42.5 minutes on 12 threads (26.3 GB at its peak) and 1,543,210 um of wire.
The same route took 38.7 minutes in run 33 and 42.4 minutes in run 39, and the ECO stage's
detailed route of every net ended with no violation after 55.3 minutes and 1,545,224 um (run
40). The share of the routing resources used was not recorded for these runs. The placer still
gathers the bank selects in the middle of the feeder band (run 31's congestion map), and the
global route takes a few short clock nets around that crowd (13 in run 29).

Layers
~~~~~~

The tile routes signals on M2 to M6. The top routes signals on M2 to M7, and M8 and M9 carry
power only. Clock nets start at M4 at both levels, and M1 carries only the cells' own pins and
the followpins. Over the tiles only M7 is free for the top, and it runs vertically in ASAP7. The
east-west buses therefore stay in the feeder band (M4 and M6) and over the macros (M6). The
clock trunk runs in the south strip, and the branch north to the spine uses the middle channel.

Power grid
----------

The grid has followpins on M1 and M2 in every row, vertical M5 and horizontal M6 straps in the
tile and at the top, M7 straps over the whole die, and an M8 and M9 mesh that carries power
only. The tile's M6 straps are its supply pins, and the top's M7 straps drop onto them. The
macros' supply rails are on M4 and connect to M5 straps over the macro. The mesh is fed at a
regular bump array, which sign-off takes as the power sources.

As built, the tile has M5 and M6 straps every 5.4 um. The top has M5 every 5.4 um, M6 every
10.8 um (twice the kit's pitch, since the feeder band's buses need M6 tracks) and M7 every
10.8 um. M8 and M9 carry 1.6 um straps, VDD and VSS alternating every 20 um, and each rail
has a bump at every crossing of its own M8 and M9 straps, 40 um apart, the two rails in a
checkerboard (``flow/nr_engine/bumps.py``). The floorplan step writes the bump list that
sign-off reads and fails if it differs from the committed list. Run 31's IR was first read
against a list written for run 18's narrower die, with no VDD bumps at the east end, and missed
with 2.353% on VDD at column 7's RAM.

The specification allows 3% static IR drop per rail, about 19 mV at 0.63 V. A cell in a tile
sees the top's drop from the bumps to the tile's M6 pins plus the tile's own drop from those
pins to the cell, because the two grids are in series and their drops add. The limit is
therefore split into 1% (about 6 mV) inside the tile and 2% (about 13 mV) at the top, and each
level is signed off against its own share. The tile gets the smaller share because its current
travels a short way from M6 pins that lie over every row, while the top's grid carries the
current of eight tiles and nine macros (3 mW each for this analysis) from the bumps.

Sign-off reads 0.264% on VDD and 0.226% on VSS in the tile (run 20), and 1.397% on VDD
(9.78 mV, at the control store's clock gate) and 1.131% on VSS at the top (run 33, with the
same VDD figure in run 39), both with the activity of the bench's sustained workload. The
top's figure is an estimate, since each RAM draws the assumed 3 mW. Our own script, with the
same workload's activity and the routed top's extracted parasitics, reads 0.278% and 0.240% in
the tile and 1.540% and 1.235% at the top, 1.817% and 1.475% summed against 3% (run 39), so the
sum is met. Its top figures rest on the same 3 mW a RAM and are estimates too. With vectorless
activity, which we keep as a stress case, the sum reads 4.921% and 5.046% (run 39). On the ECO
stage's result sign-off reads 1.40% on the worse rail (run 43).

Budgets
-------

Clock, latency, floorplan and schedule figures are derived in the sections above. The remaining
limits, and what the runs measure against them, are:

==============================  ====================================  ==================================================
Item                            Budget                                Measured
==============================  ====================================  ==================================================
setup                           1,250 ps at SS, 0.63 V, 100 C, with   tile +23.8 ps (run 20). Top -62.8 ps on 5
                                35 ps uncertainty and 5% OCV          endpoints, column 0's bank grant into its RAM's
                                                                      write data (runs 31 and 39), and +16.3 ps after
                                                                      the ECO stage (run 43), estimates through the
                                                                      tiles' timing view and the RAMs' typical view.
                                                                      Flat over both levels -62.8 ps (run 39, an
                                                                      estimate on the RAMs' typical view), +16.3 ps
                                                                      after the ECO (run 43). Missed on the flow's
                                                                      routed top, met after the ECO
hold                            8 ps uncertainty, at the slow and     tile +5.5 ps at FF (run 20). Top -16.5 ps at FF
                                fast corners                          on 36 endpoints, -8.9 ps at TT and -2.3 ps at SS
                                                                      (runs 31 and 39), and +6.2 ps after the ECO
                                                                      stage (run 43), estimates. Flat -16.5 ps at FF
                                                                      (runs 31 and 39) and -2.3 ps at SS (run 39),
                                                                      +2.3 ps at FF after the ECO (run 43). Missed on
                                                                      the flow's routed top, met after the ECO
west stream                     560 ps input delay on data, valid,    the worst setup and hold paths lie inside the
                                user and last, 500 ps output delay    block (run 39), and every setup and hold item
                                on ``s_axis_tready``                  passes after the ECO (run 40)
east stream                     500 ps output delay on data, valid,   as the west stream. Port-register skew 34.8 ps
                                user and last, 625 ps input delay on  at SS against sign-off's 62.5 (run 39), met,
                                ``m_axis_tready``                     and met after the ECO (run 40)
other engine ports, both modes  40% of the period in and out, BUFx4   as the west stream
                                RVT driver, 5 fF load
cells                           tile 27,000, top 16,000, 232,000 in   tile 42,237 (run 20) and top 26,675 (run 39)
                                all (the top is corrected after its   after synthesis, 364,571 in all
                                first synthesis)
Vt mix                          SLVT on at most 32% of cells, LVT     SLVT tile 12.4% (run 20), top 16.0%, engine
                                and RVT free                          12.8% (run 31), and the check passes in run 39.
                                                                      After the ECO top 15.2%, engine 12.7% (run 43)
hold buffers                    under 8% of cell area                 tile 6.95% (run 20), top 7.54%, engine 7.02%
                                                                      (run 31), and the check passes in run 39. After
                                                                      the ECO, which adds 22 hold buffers, top 7.63%,
                                                                      engine 7.03% (run 43)
neighbour timing                setup and hold met on every           hold met, at least +56.5 ps at FF (runs 31 and
                                tile-to-tile path in flat analysis    39 and 43). Setup met, at least +406.8 ps at SS
                                of all eight instances                (run 43)
slew                            320 ps on every pin (the cell         tile met (run 20). Top 914 pins over at SS,
                                library's, set in the SDC)            worst 504.8 ps, 12 at TT and 2 at FF (runs 31
                                                                      and 39), and 22 at SS, worst 351.6 ps, after
                                                                      the ECO (runs 40 and 42), none after the
                                                                      stage's resize round (run 43). Met
==============================  ====================================  ==================================================

Run 40 is the ECO stage on run 39's routed top. It repairs slew, setup and hold on the routed
database's extracted parasitics and then routes every net again in detail, the unchanged nets
along the flow's own guides. Its detailed route ended with no violation, and only sign-off's
slack, electrical and clock groups were run on its result, whose figures equal the stage's
own timing within 0.1 ps. Run 41's whole sign-off run found its routing, DRC and LVS broken by
an extraction that ran before the stage wrote its database. Run 42 wrote it first, and its
whole sign-off run passes routing, DRC, LVS, IR and gate simulation, with the same timing
figures. Its detailed route left 22 slew pins, because that route moves nets between layers
and made some nets slower than the repair had read them. So the stage ends with a resize
round on its own route's extraction, which takes the drivers of loads above 288 ps (72 in
run 43) one size up and routes only their nets again, beside every other net's wire. Run
43's whole sign-off run then passes every group but the outline goals of both levels. The
flow takes this result into the top's sign-off, views and our own checks.

Every stream port is registered at the boundary, and ``m_axis_tready`` and ``s_axis_tready`` each
reach only a skid register and its control. With 625 ps of input delay, ``m_axis_tready`` has
1,250 - 35 - 625 = 590 ps to reach that register, and ``s_axis_tready`` leaves a register with
715 ps to reach the pin.

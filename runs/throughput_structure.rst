Throughput study: previous-result registers, deeper queues and the cube program
================================================================================

The tile keeps its eight lanes, its register file with one write port and its four-cycle
operand fetch, and gains four things: a second holding register behind each unit result
(FMA1, CMP1 and FEED1), a lane exchange on FMA operand a from any source, 24-row output
queues, and fair slots on the result chain. The sequencer gains a third loop level and a
last flag that it sets itself in the last pass of the loops. The filter program
``model/cube_program.py`` uses all of them. It filters each group in four cubes of 32 rows
with three loops a cube, does the same FP16 operations as the direct statement in
``model/filter.py`` and pushes the same rows in the same order.

On the sustained workload's groups (four passes, seed 11, THR0 0.2) the engine model gives
1,921 cycles a pass, against 2,716 for the shipped program and structure. That is 3.9%
under the limit of 2,000 and 21 cycles over the aim of 1,900. With 20-row queues the pass
takes 1,962 cycles. Every figure here comes from the model (``python3
runs/throughput_structure.py`` on commit b6e190f for the final ones). Nothing was built,
simulated in RTL or placed, and the cell counts are estimates.

The structure
-------------

A value that a loop needs for a few more cycles no longer takes the write port. It stays in
its unit's result register until the next result of that unit arrives, and then in the unit's
previous-result register until the one after. A lane butterfly reads its row once as
operand a with lanes exchanged and once as operand c, so with the exchange on operand a it
can take the row straight from the FMA, compare or feeder register.

=====================  =========================================  ===================================
Register or route      Holds                                      Loads
=====================  =========================================  ===================================
``FMA1``               the FMA result before the present one      on every edge that loads the FMA
                                                                  result register, from its old value
``CMP1``               the compare result before the present one  likewise for the compare result
``FEED1``              the feeder row before the present one      likewise for the feeder input
                                                                  register
exchange on ``fma_a``  operand a with lane i from lane i xor d,   word bit ``fma_a_exchange``, d from
                       from any source                            ``exchange`` (1, 2 or 4)
=====================  =========================================  ===================================

The previous-result registers are read through the existing source codes FMA (4), CMP (5)
and FEED (6) with the consumer's prev bit set. The prev bit does nothing with the other
codes, and the push has none.

The output queue grows from 8 to 24 rows, and ``queue_full`` rises at 21 rows, keeping the
margin of three pushes that the run path needs. Each chain slot gets an owner, tile ``n mod
8`` for the slot that passes tile 0 on chain edge ``n``, and a tile takes an empty slot only
if the owner is itself or a tile west of it. Each tile thus gets at least one slot in eight
however busy the tiles west of it are. With the first-empty-slot rule, tile 0 takes every
slot it can, and tile 7's queue fills while the port is busy with the others.

The sequencer's third loop level has its own counter, so block halves run in the outer
loop and row halves in the third. Every pointer then moves 64 rows a block half and 4 rows
a row half, and the cube program needs neither a row move nor a forward of a fifth cube.

Control word
~~~~~~~~~~~~

The new fields use the reserved bits 79:73 and 127:125. A stored word with all of them 0
acts as before, so the shipped program and the bench cases run unchanged (all of
``tests/cases`` rebuilt identical in a scratch folder).

=========  ===================  ==================================================================
Bits       Field                Meaning
=========  ===================  ==================================================================
73         ``fma_a_prev``       FMA operand a from FMA1, CMP1 or FEED1 when ``fma_a`` is 4, 5 or 6
74         ``fma_b_prev``       likewise for ``fma_b``
75         ``fma_c_prev``       likewise for ``fma_c``
76         ``cmp_a_prev``       likewise for ``cmp_a``
77         ``cmp_b_prev``       likewise for ``cmp_b``
78         ``rf_write_prev``    likewise for ``rf_write_src``
79         ``fd_write_prev``    likewise for ``fd_write_src``
125        ``loop_third``       on a word with ``loop`` 2: the end of the third loop, with its own
                                counter; on a ``push_last_final`` word: the third loop must be in
                                its last pass too
126        ``fma_a_exchange``   exchange the lanes of FMA operand a by ``exchange``'s distance
127        ``push_last_final``  the sequencer sets the push's last flag in the last pass of the
                                inner and the outer loop
=========  ===================  ==================================================================

The issued word carries bits 79:73 as stored and stored bit 126 in bit 96. The sequencer
sets issued bit 72 (``push_last``) to stored bit 72, or to 1 when bit 127 is set and the
loops are in their last pass. A level's last-pass flag is set by the jump into its last pass
(the counter reaches ``LOOPn - 1``) and cleared by its loop end that does not jump, each
from the word after the delay slot, so a loop of one pass never sets it.

The program
-----------

After the distances, each cube runs three software-pipelined loops. The row transform has
two levels and the transform across the blocks three, so rows 0 to 3 and 4 to 7 and blocks
0 to 7 and 8 to 15 never meet, and the cubes go in the order of the pushes.

================  =========  ==========  ==========  ============  ===  ======  ======  ==========================================
Loop              Interval   Iteration   Iterations  Runs a pass   FMA  Feeder  Writes  Work of one iteration
================  =========  ==========  ==========  ============  ===  ======  ======  ==========================================
distances         18         47 words    15          1             17   16      6       one distance row, pushed
forward           33         52 words    4           4             32   16      15      rows and lanes of blocks 2j and 2j + 1,
                                                                                        level one across the pair, in place
across            33         52 words    2           4             26   16      20      levels two and three across the eight
                                                                                        blocks at two positions, threshold, inverse
inverse           36         52 words    4           4             36   8       19      level one of the inverse across the pair,
                                                                                        rows and lanes of both blocks, 8 pushes
================  =========  ==========  ==========  ============  ===  ======  ======  ==========================================

FMA, feeder and writes count the FMA issues, feeder accesses and register writes in one
pass of the loop's kernel. The program has 216 of the store's 256 words and needs LOOP0 = 4,
LOOP2 = 15, LOOP3 = 2 and THR0. A pass issues 1,667 FMA operations and 870 feeder accesses.

Moving level one across the blocks into the loops on pairs of blocks is what removed the
old across loops' feeder bound. Those loops read and wrote eight rows for 14 or 15 FMA
issues and ran at the feeder's 18 words a position. Level one needs two blocks at a time,
and the forward and inverse of a block already hold them, so the across loop now reads four
rows for 13 FMA issues a position.

Results
-------

Each step below was measured on the sustained workload's groups in the model, with the
commit named. Steps 0 to 2 and 8 are printed by ``runs/throughput_structure.py`` on commit
b6e190f.

====  ======================================================  =========  ============  ======  ======
Step  Change                                                  Commit     Queue, chain  Pass    Gain
====  ======================================================  =========  ============  ======  ======
0     shipped program and structure                           599312e    8, first      2,716
1     fair chain slots                                        17780ed    8, fair       2,692   24
2     cube-order study program (``runs/cube_order.rst``)      599312e    8, first      2,434
3     previous-result registers and exchange on operand a,    a7994a5    12, fair      2,185   249
      the study's loops at their bounds (18, 18, 18, 18, 26)
4     level one across in the loops on pairs of blocks,       c87b52c    24, fair      1,999   186
      three loops a cube
5     third loop level, no row moves                          e3b1847    24, fair      1,989   10
6     across loop on two positions, in registers 0 to 5       918f0ec    24, fair      1,969   20
7     scheduling seeds (across at 33, inverse at 36)          43b31b6    24, fair      1,949   20
8     wider priority jitter, forward at 33                    b6e190f    24, fair      1,921   28
====  ======================================================  =========  ============  ======  ======

Step 3 takes 2,314 cycles with 8-row queues and fair slots. From step 4 on the queues have 24
rows; with 12 rows step 4 takes 2,292 cycles, because its inverse loop pushes faster than
the port drains. What each part of the structure is worth on the final program:

=======================================================  =====
Final program                                            Pass
=======================================================  =====
as built, 24-row queues, fair slots                      1,921
20-row queues                                            1,962
16-row queues                                            2,092
12-row queues                                            2,220
8-row queues                                             2,408
24-row queues, first empty slot                          2,285
without FMA1, CMP1, FEED1 and the exchange on operand a  2,338
=======================================================  =====

Without the new registers and routes, the same loops schedule at intervals 19, 44, 41 and
48 in place of 18, 33, 33 and 36.

The rows of all 32 groups equal the direct statement bit for bit, the last flags included,
and no feeder meets another on a bank. ``python3 model/filter.py`` now runs both programs
against the direct statement. It failed, as it should, with one 1/2 of the row inverse set
to 3/8 and with the last-flag bit taken out of the program.

Bounds that hold the schedule
-----------------------------

Words and drain come to 6 (sign rows) + 299 (distances) + 4 x 396 (cubes) + 16 (loop ends)
+ 16 (drain) = 1,921, and the east port adds nothing with 24-row queues. The remaining 21
cycles to 1,900 are in these bounds:

* FMA. The inverse loop runs at its bound of 36. The forward loop runs at 33 against 32, and
  the across loop at 33 against 26, where six working registers (the sign rows take the
  other two) and our list scheduler hold them. At their FMA bounds the two loops would save
  72 cycles a pass, so a better scheduler is the lever left for 1,900, if the registers
  allow those intervals at all.
* Loop fills. Each loop run costs its iteration length less its interval: 29 for the
  distances and 19, 19 and 16 for the loops of a cube, 245 cycles a pass in all. Overlapping
  one loop's last pass with the next loop's first words saves little, because a feeder-bound
  tail meets a read-heavy start, and an explicit last pass would not fit the store.
* East port. The inverse loop of a cube pushes 32 rows a tile in about 160 cycles, and the
  port gives a tile 32 rows in 256. The backlog of about 12 rows, plus the bursts of eight,
  drains during the next cube's forward and across loops and, after the last cube, during
  the next pass's distances. Below 20 rows the queues fill and stop the core. Spacing the
  pushes three words apart did not help (step 7's program with 16 rows: 2,118).
* Feeders. Only the distances loop is feeder-bound (16 accesses, 18 words with the
  feeder-free word in every 16). The others use 16 of 33, 16 of 33 and 8 of 36 words.
* Write port. It is no longer a bound: 6 of 18, 15 of 33, 20 of 33 and 19 of 36 words
  write the register file.
* Store. 216 of 256 words. A layout that fuses the inverse of one cube with the forward of
  the next paces the port with 12-row queues, but it then runs a forward for a fifth cube.
  It took 2,089 cycles in a trial between steps 3 and 4 that was not committed, and giving
  the last cube its own inverse loop would need about 300 words.

Two items that were weighed are not taken. Summing the distance rows' lanes in the tile
would cut 13 rows a tile from the port, but those rows leave during the distances loop,
when the port is mostly idle. A buffer in the merger does not help either, because the
result chain delivers one row a cycle, the port's own rate, so such a buffer only fills
while ``m_axis_tready`` is low.

Cost
----

These are estimates from bit counts and the plan's cell ratios (the transport's 3,500 cells
for 64 routes of 128 bits, about 0.43 cells a route bit), not from synthesis.

======================================  ===========  ===========  =================================
Change                                  Flip-flops   Other cells  Where
======================================  ===========  ===========  =================================
FMA1, CMP1, FEED1                       384                       tile, lanes and feeder input
three more sources on seven consumers   21           about 1,150  tile, transport (one-hot
                                                                  selects, AND-OR terms)
lane exchange on FMA operand a          4            about 600    tile, transport (4-way, 128 bits)
output queue, 8 to 24 rows of 130 bits  2,082        about 950    tile, output queue (read
                                                                  select, pointers, 16 gates)
fair slot owner                         3            about 15     tile, result chain (edge
                                                                  count, compare)
decode of bits 79:73 and 96                          about 50     tile, control
tile total                              about 2,490  about 2,765  about 5,250 cells, +15% on 35,930
third loop counter, last-pass flags     13           about 100    top, sequencer
======================================  ===========  ===========  =================================

At 0.36 um2 a scan flip-flop and about 0.095 um2 for other cells, the tile gains about
1,160 um2. Its routed cell area is 5,484 um2 in a core of 8,823 um2 (62%,
``runs/signoff.csv``), which would become about 75% in the same outline. With 20-row queues
the tile gains about 960 um2 (73%) for 1,962 cycles. The queue is most of the cost, and
whether the locked outline of 9,300 um2 still routes at that density is the main risk of
this structure.

RTL changes
-----------

==========================  ===================================================================
Module                      Change
==========================  ===================================================================
``nr_tile_pkg``             issued word: bits 79:73 (seven prev bits) and bit 96
                            (``fma_a_exchange``)
``nr_tile_control``         decode the prev bits into 11-way one-hot selects for ``fma_a``,
                            ``fma_b``, ``fma_c``, ``compare_a``, ``compare_b``, the register
                            write and the feeder write (the push stays 8-way); a one-hot
                            exchange select for operand a
``nr_fma_lane``             a previous-result register beside each lane's result, loaded from
                            the result register on the same enable (``fma_previous``) and
                            reset to +0 with it
``nr_compare_lane``         likewise (``compare_previous``)
``nr_tile``                 ``feed_previous`` beside ``feed`` on the feeder gate's enable, not
                            reset; the new sources into the transport; queue parameter 24
``nr_transport``            sources 8 to 10 (FMA1, CMP1, FEED1) for seven consumers; the lane
                            exchange on the ``fma_a`` output, before the lane input register
``nr_output_queue``         ``ENTRIES`` 24, a 5-bit entry index wrapping at 24 with a wrap bit
                            in each pointer, ``nearly_full`` at 21 rows
``nr_result_chain``         a 3-bit count of chain edges from reset; the head takes an empty
                            slot only if ``(count - tile_id) mod 8 <= tile_id``
``nr_sequencer``            a third loop counter, chosen by ``loop_third`` on a word with
                            ``loop`` 2; three last-pass flags; ``push_last`` from bits 72, 125
                            and 127; stored bit 126 to issued bit 96
``nr_output_merger``        none (8-row FIFO); ``chain_run`` is unchanged
==========================  ===================================================================

No port of the tile or the top changes. The interface specification's stored and issued
word tables (Control words) get the new fields, and its issued word no longer has bits
127:96 all zero. The exchange on operand a adds a 4-way lane select
between the transport and the lane input register, on the path from the register file to
E4, and the transport's sources grow from 8 to 11. Neither path has been timed.

What was not checked
--------------------

* The figures are the model's (``simulate_east``, with ``m_axis_tready`` high). The RTL, the
  bench and ``FIGURE group_cycles`` are unchanged, and ``tests/cases`` was not rebuilt for
  the new program.
* The west stream is not modelled. The program leaves a feeder-free word in every 16, and a
  pass has about 1,030 words without a feeder access against the 128 rows that each bank's
  stream writer needs.
* The scheduler is a heuristic. It gave no schedule for the forward loop under 33 or the
  across loop under 31 in searches of up to 120 seeds (the across loop at 31 was longer and
  no faster), and neither figure is a proof of a bound.
* The across loop once had the sign registers 6 and 7 in its colouring. The bit-exact check
  caught it on two positions, and every loop now gets registers 0 to 5, but the emitter does
  not check that a loop leaves the registers of later loops alone.
* The last-flag rule needs the loops around the marked push to run at least two passes.

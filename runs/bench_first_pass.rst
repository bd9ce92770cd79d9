Bench: first pass on the RTL, and the first mutant draw
=======================================================

``signoff run signoff/nr_engine.toml --only lock,design,bench`` on commit 18ef7fa: lock,
design and all ten bench runs pass, in 4.4 s of RTL simulation. Every east row is compared
bit for bit with the model's rows of its tile.

Throughput
----------

The workload run sends the filter program and four passes back to back, with
``m_axis_tready`` held high. From its log::

   INFO case workload: 4356 beats, 4576 rows, 4 passes, bank_conflict 0
   INFO tile 0 group pass 1: 3576 cycles
   INFO tile 0 group pass 2: 3576 cycles
   INFO tile 0 group pass 3: 3576 cycles
   FIGURE group_cycles 3576

The specification's limit is 2,000. The model issues 2,745 words a pass, so 2,745 cycles
are the program itself and the other 831 are stops of the core while the output queues
are nearly full. The program pushes the 128 filtered rows of each tile in its last loops,
after the transform across blocks has been inverted, and the eight tiles then share one
east port at one row a cycle. Two causes stand, and both are in the program rather than the
hardware: the register file's single write port sets the loops' initiation intervals
(35 to 51 cycles against 14 to 33 FMA issues), and pushes start late. The program is being
rescheduled, and the miss stands in ``signoff/pending`` until it is met.

Mutants
-------

``signoff run signoff/nr_engine.toml --only mutants`` on commit 02eba4e (7 minutes): 26 of
30 caught over all modules and 16 of 20 in control logic, against bars of 26 and 14.
The survivors, each of which needs a better test:

======================================================================  ===================================================
Survivor                                                                Test that is missing
======================================================================  ===================================================
FMA infinity check, exponent bit 0 stuck at 0 (tile 6, lane 2)          an operand with exponent 30 in that lane as a
                                                                        multiplicand
bank 2's grant priority inverted                                        a conflict on bank 2 (only bank 3 is used)
FMA addend sticky bit stuck at 0 (tile 3, lane 2)                       a far-aligned addend whose sticky bit decides
                                                                        the rounding, in that lane
compare key of b, sign inverted (tile 0, lane 4)                        min with a negative b in that lane
THR1 and THR2 write decode stuck at 0                                   a program that uses THR1 or THR2
LOOP register write decode stuck at 1                                   distinct values in every LOOP register, each used
outer loop counter bit 7 stuck at 0                                     an outer loop of more than 128 iterations
queue push accepted when full                                           none can exist: the engine stops the core before
                                                                        a queue is full, so this is redundant logic
======================================================================  ===================================================

The first seven need vectors that put every special operand in every lane of every tile,
conflicts on every bank, and programs that use every configuration register.

The configuration run under random back-pressure was added for the review case in which a
control-word packet arrives while the core is stopped. A copy of the RTL in which the
decoder wrote control words without waiting for ``run`` still passed all ten runs. That
state cannot be reached: a pass ends 16 running cycles after its last word, while tile 7's
last push comes 8 cycles after that word, so ``run`` always falls before the sequencer is
idle and stays high while it is idle. The decoder's wait for ``run`` is therefore
unreachable from the ports, and no port-level test can show it.

Second mutant draw
------------------

The specials case was rebuilt to put every special operand in every lane of every tile
(lane exchanges rotate the operands, and the data rotates by tile), to break rounding ties
with each bit of a far-aligned addend, to use THR1, THR2 and all four loop registers with
distinct counts, and to run an outer loop of 200 iterations. The conflict case now meets
feeders on all eight banks, with reads and writes. On commit 7a9bbde the draw catches 30 of
30 over all modules and 19 of 20 in control logic. Each of the seven faults was also planted
by hand in a copy of the RTL, where it fails the new vectors and passes the old ones. The
outer counter's fault shows only as a hang, which the bench's watchdog reports.

One survivor stands: a push accepted into a full output queue. The engine stops the core
three pushes before a queue can fill, so no input reaches that state.

Queue assertion
---------------

Each tile's output queue now asserts that no push finds it full. In a copy of the RTL whose
``queue_full`` threshold was raised from 5 to 7, the assertion fired in the specials and
conflict runs (``Assertion failed in nr_engine_tb.dut.column[1].tile.output_queue``), and
the clean RTL passes all ten runs on commit 55efb2d.

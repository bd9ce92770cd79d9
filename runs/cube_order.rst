Throughput study: the filter in cube order
==========================================

``python3 runs/cube_order.py`` builds a second filter program and runs the sustained
workload's groups through the engine model with one register write port. Nothing in the
shipped program, the RTL or the bench vectors changes. The study asks whether a different
order of the transform brings a pass under the limit of 2,000 cycles. It does not. The best
program takes 2,434 cycles a pass, against 2,716 for the shipped one in the model.

The order
---------

The transform of a group falls apart into four independent cubes. The row transform has two
levels, so rows 0 to 3 and rows 4 to 7 of a block never meet, and the transform across the
blocks has three levels, so blocks 0 to 7 and blocks 8 to 15 never meet either. A cube is one
row half of one block half, 32 rows. We filter the cubes in the order rows 0 to 3 of blocks 0
to 7, then of blocks 8 to 15, then rows 4 to 7 of both halves. That is exactly the push order
of the shipped program, so the east stream keeps its order.

Each cube runs three loops in one outer loop of four passes:

==================  ==========  ==================================================================
Loop                Iterations  Work of one iteration
==================  ==========  ==================================================================
across forward      4           8 reads, 14 FMA issues, 8 thresholds, 8 writes (one position)
across inverse      4           8 reads, 15 FMA issues, 8 writes
inverse, forward    8           the inverse of one block of this cube with its 4 pushes, and the
                                forward of the same block of the next cube, 64 rows on
==================  ==========  ==================================================================

The forward reads the four front rows of a block, writes their coefficients to the four back
rows and moves the back rows to the front. Rows 4 to 7 therefore lie where rows 0 to 3 lay when
their cube comes, every pointer of the body steps 64 rows a cube, and one copy of the body
serves all four cubes. The distances and the forward of the first cube run before the outer
loop. In the last cube the forward works on rows that are already pushed, which costs nothing
because the east port holds that loop anyway (below).

Results
-------

On commit d86b0aa, 0 of 32 groups differ from the direct statement in ``runs/cube_order.py``, and
every row (4,576 of 4,576) also equals ``model/filter.py``, although the lanes of the forward
transform are packed per row half.

=============================  ==================  ======================
Figure                         Shipped program     Cube order
=============================  ==================  ======================
words                          256                 228
pass, words and drain          2,692               2,434
pass, with the east port       2,716               2,434
first pixel row pushed         cycle 1,606         cycle 739
FMA issues a pass              1,579               1,760
feeder accesses a pass         1,367               1,648
=============================  ==================  ======================

==================  ========  ==============  ============
Loop                Interval  Iteration       Runs a pass
==================  ========  ==============  ============
distances           19        42 words        1
first forward       20        46 words        1
across forward      20        35 words        4
across inverse      21        40 words        4
inverse, forward    32        55 words        4
==================  ========  ==============  ============

The extra FMA issues are the forward of the last cube and the partial iterations at the end
of each loop.

Why this does not reach 2,000
-----------------------------

Three bounds hold whatever the scheduler does. The push loop has 26 FMA issues, but each
iteration pushes four rows and the eight tiles share one east row a cycle, so it cannot run
faster than 32 cycles an iteration without stopping the core. The across loops and the first
forward have 16 feeder accesses and the distances 16 reads, and with the feeder-free word in
every 16 that needs an interval of 18. At these bounds a pass takes 15 x 18 + 8 x 18 + 4 x
(8 x 18 + 8 x 32) = 2,014 cycles before the fill of each loop run, with one register write port
or two. The program reaches 2,434, and the 420 cycles between are the intervals of 19 to 21
that the single write port leaves and the fills of fourteen loop runs.

Going lower needs two changes together. The across forward and inverse of a position must
share one loop, keeping the kept coefficients in registers and spilling the level-one
differences to the bank (29 FMA issues, 24 feeder accesses). And part of each block's rows
must be parked and pushed during the next cube's across loop, so that the push loop can run at
its own bound. With one write port that bound is about 28, because the two halves of the loop
need about 28 register copies for 26 FMA issues. Such a program would take about 1,790 cycles
before fills, and 1,940 to 1,990 with fills of 15 to 20 cycles for each of its ten loop runs, so it reaches the
limit only with every loop at its bound. Our scheduler places the fused across loop at an
interval of 45 to 50, not 30, because the spill writes must stay in the last interval of the
iteration. The first cube's across loop would also have no parked rows to push, so it would
need its own copy (about 55 words), which the store does not have.

The same study program with a second register write port, run as an experiment in the model
only, takes 2,357 cycles. The distances, the first forward and the across loops drop to 18,
their feeder bound, and the push loop stays at 32, where the east port holds it.

Open points
-----------

* The study program does not set the last flag. The group's last row is pushed by the shared
  loop, and moving it out of the loop needs a prologue one interval longer (32 words), four
  words of control and a fifth loop count. The program has 228 of 256 words and the engine
  four count registers.
* If the cube order were adopted, ``model/filter.py`` would have to state its lane packing.
  The rows were equal on every group tried, but a zero of the other sign can differ.
* The forward of the last cube writes rows that are already pushed. This rests on the order
  of the cubes and is checked only by the comparison with the direct statement.

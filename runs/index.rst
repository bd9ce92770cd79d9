Runs  
====

Each row is one run of the flow or the bench that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C) with the specification's 35 ps setup uncertainty and 5% derates,
before the clock tree (ideal clocks). Area is standard-cell area without macros.

=====  ===============  =========  ===============  ===========  ==========  ============  ==========  =========  ======================
Run    Level            Commit     Stage reached    WNS (ps)     TNS (ps)    Hold (ps)     Overflow    DRC        Cell area (um2)
=====  ===============  =========  ===============  ===========  ==========  ============  ==========  =========  ======================
1      ``nr_tile``      47f9285    placement        +220.9       0           -21.4 [1]_    not run     not run    5,048 (34,498 cells)
2      ``nr_engine``    48b5a54    global route     -35.5        -62.4       not read      0           not run    6,605 (33,382 cells)
3      ``nr_tile``      3d9e4ca    clock tree       not read     not read    [2]_          not run     not run    trials, see record
4      ``nr_engine``    df694bb    clock tree       not read     not read    not read      not run     not run    trials, see record
5      both             4653eb9    gate checks      --           --          --            --          --         --
6      ``nr_tile``      da91526    sign-off PASS    +147.1 [3]_  0           +1.5 [3]_     0           0 [4]_     5,485 (38,557 cells)
7      ``nr_engine``    c99a848    global route     -195.3 [5]_  -1,046.3    not read      0           not run    6,557 (38,787 cells)
8      ``nr_engine``    da91526    sign-off [7]_    -37.8 [8]_   -37.8       -82.7 [8]_    0           0 [7]_     6,519 (38,686 cells)
9      ``nr_engine``    36fa64b    global route     -96.4 [6]_   -1,967.9    -102.6 [6]_   0           not run    7,340 (39,403 cells)
10     ``nr_engine``    c2c6644    clock tree       not read     not read    not read      not run     not run    trial, see record
11     ``nr_engine``    3fd4c92    ECO (stopped)    -477 [9]_    -510,757    -82.7         0           802,266    run 8 plus 2,120 cells
12     ``nr_tile``      431bc63    sign-off PASS    +147.1 [3]_  0           +1.5 [3]_     0           0 [4]_     5,485 (38,557 cells)
13     ``nr_engine``    7b8ace4    tree (trial)     not read     not read    not read      not run     not run    trial, see record
14     ``nr_engine``    7940042    sign-off [12]_   +99.5 [8]_   0           -40.3 [8]_    0           0 [12]_    6,831 (40,173 cells)
15     ``nr_engine``    7940042    global route     not read     not read    not read      0           not run    run 14's, layer trial
16     ``nr_engine``    aa9aae0    global route     +1.5 [10]_   0 [10]_     +15.0 [10]_   0           not run    not read
17     ``nr_tile``      599312e    sign-off PASS    +147.1 [3]_  0           +1.5 [3]_     0           0 [4]_     5,485 (38,557 cells)
18     ``nr_engine``    2cf8bfc    sign-off [16]_   +65.9 [8]_   0           -14.1 [8]_    0           0 [16]_    6,874 [14]_
19     ``nr_engine``    2cf8bfc    placement [15]_  -235 [13]_   -2,623.2    not read      not run     not run    trial, see record
20     ``nr_tile``      6758ef8    sign-off [17]_   +23.8 [3]_   0           +5.5 [3]_     0           0 [4]_     7,064 (42,237 cells)
21     ``nr_engine``    6758ef8    placement [18]_  -414 [13]_   -75,867.0   not read      not run     not run    trial, see record
22     ``nr_engine``    (trial)    placement [18]_  -386 [13]_   -65,549.2   not read      not run     not run    trial, see record
23     ``nr_engine``    (trial)    placement [18]_  -201 [13]_   -4,272.0    not read      not run     not run    trial, see record
24     ``nr_engine``    b564080    global route     -85.6 [13]_  -695.4      -122.1 [19]_  0           not run    stopped, see record
25     ``nr_engine``    a0ada3c    global route     not read     not read    +15.0 [20]_   0           not run    stopped, see record
26     ``nr_engine``    49910e3    global route     -180 [21]_   -506.0      not read      0           not run    stopped, see record
27     ``nr_engine``    7e2bd94    global route     -53.7 [21]_  -298.1      -75.2 [22]_   0           not run    not routed
28     ``nr_engine``    (trial)    placement [18]_  -394 [13]_   -68,595.9   not read      not run     not run    trial, see record
29     ``nr_engine``    3f1cd20    tree             -70.1 [23]_  not read    +15.0 [23]_   not run     not run    see record
30     ``nr_engine``    981d8f8    global route     -165 [21]_   -584.2      -148.3 [24]_  0           not run    stopped, see record
31     ``nr_engine``    5b12a20    GDS              -15.7 [21]_  -15.7       +15.0 [25]_   0           0 [26]_    7,293 (43,256 cells)
32     ``nr_engine``    (trial)    ECO (stopped)    -62.8 [27]_  -98.2       -16.5 [27]_   0           1,053,609  run 31 plus 994 buffers
33     ``nr_tile``      e0718e3    sign-off [29]_   +23.8 [3]_   0           +5.5 [3]_     0           0 [4]_     7,064 (42,237 cells)
33     ``nr_engine``    e0718e3    ECO [28]_        -306 [28]_   -654.7      -23.3 [28]_   0           0          run 31 plus ECO
33     ``nr_engine``    e0718e3    sign-off [30]_   -62.8        -98.2       -16.5         0           pass       7,293 (43,256 cells)
34     ``nr_engine``    (trial)    ECO (stopped)    +19.6 [31]_  0           +15.0 [31]_   0           523 [31]_  run 31 plus ECO
35     ``nr_engine``    038d8e4    ECO (stopped)    +19.6 [31]_  0           +15.0 [31]_   0           717 [31]_  run 31 plus ECO
36     ``nr_engine``    51bd67c    ECO (stopped)    +19.6 [31]_  0           +15.0 [31]_   0           717 [31]_  run 31 plus ECO
37     ``nr_engine``    (trial)    ECO [32]_        +19.6 [31]_  0           +15.0 [31]_   0           2,447      run 31 plus ECO
38     ``nr_tile``      fc8f76f    sign-off [33]_   +23.8 [3]_   0           +5.5 [3]_     0           0 [4]_     7,064 (42,237 cells)
38     ``nr_engine``    fc8f76f    sign-off [33]_   -62.8        -98.2       -16.5         0           pass       7,293 (43,256 cells)
39     ``nr_tile``      e77c5ff    sign-off [34]_   +23.8 [3]_   0           +5.5 [3]_     0           0 [4]_     7,064 (42,237 cells)
39     ``nr_engine``    e77c5ff    sign-off [34]_   -62.8        -98.2       -16.5         0           pass       7,293 (43,256 cells)
40     ``nr_engine``    e77c5ff    ECO [35]_        +19.0 [35]_  0           +6.4 [35]_    0           0          run 39 plus ECO
41     ``nr_tile``      3649825    sign-off [36]_   +23.8 [3]_   0           +5.5 [3]_     0           0 [4]_     7,064 (42,237 cells)
41     ``nr_engine``    3649825    sign-off [36]_   +19.0        0           +6.4          0           fail       7,429 (ECO)
42     ``nr_tile``      554f5f5    sign-off [37]_   +23.8 [3]_   0           +5.5 [3]_     0           0 [4]_     7,064 (42,237 cells)
42     ``nr_engine``    554f5f5    sign-off [37]_   +19.0        0           +6.4          0           pass       7,429 (ECO)
43     ``nr_tile``      d86580c    sign-off [38]_   +23.8 [3]_   0           +5.5 [3]_     0           0 [4]_     7,064 (42,237 cells)
43     ``nr_engine``    d86580c    sign-off [38]_   +16.3        0           +6.2          0           pass       7,430 (ECO)
44     ``nr_tile``      739d409    sign-off [39]_   +23.8 [3]_   0           +5.5 [3]_     0           0 [4]_     7,064 (42,237 cells)
44     ``nr_engine``    739d409    ECO [39]_        +16.3        0           +6.2          0           not run    7,430 (ECO)
45     ``nr_tile``      ac740fe    sign-off [40]_   +23.8 [3]_   0           +5.5 [3]_     0           0 [4]_     7,064 (42,237 cells)
45     ``nr_engine``    ac740fe    sign-off [40]_   +16.3        0           +6.2          0           pass       7,430 (ECO)
=====  ===============  =========  ===============  ===========  ==========  ============  ==========  =========  ======================

.. [1] Hold before the clock tree, on the west inputs, whose -30 ps minimum input delay asks
   the tile's own repair for input-side delay at the clock-tree stage.
.. [2] Hold buffers at the tree stage: 6,486 with the stock settings, 2,292 with the changes
   (8 ps margin); the routed run 6 inserted 2,707 (10 ps margin).
.. [3] Sign-off's slack on extracted parasitics: setup at SS, hold at FF. The flow's own
   final report read +116.3 and -2.8 ps (three feeder read data inputs).
.. [4] The detailed router's count, and sign-off's DRC and routing checks (no violation).
.. [5] In sign-off's ``func`` mode at SS on placement parasitics, clock tree built. The path
   group of the reset's one-period bound reads -282.1 ps (run 7) and -330.0 ps (run 8).
.. [6] In sign-off's ``func`` mode on the global route's parasitics, setup at SS and hold at
   FF. Run 8 read the same way gives -159.7 ps, -4,532.1 ps and -104.7 ps.
.. [7] Detailed routing ended with 0 violations and the GDS was merged. Sign-off's first
   whole run was stopped in its DRC, which had read 59 of 476 windows (see the record). At
   global route this run read -183.3 ps and -914.9 ps on placement parasitics.
.. [8] Sign-off's slack on extracted parasitics: setup at SS in ``func``, hold at FF.
.. [9] With the flow's constraints, where shift paths are timed at the func period, on the
   routed database's extracted parasitics before the ECO's repair. The DRC figure is the
   detailed router's count a fifth of the way into its first pass, when it was stopped.

.. [10] At the end of our repair on the global route's parasitics: setup in ``func`` with the
   flow's SDC (the two endpoints left are on a bound that only the flow's SDC holds, see the
   record), hold against the repair's 15 ps margin. Estimates.
.. [11] The detailed router's count, after 1 h 48 min on 12 threads. The flow's last stage
   (fill, extraction and GDS) had not ended when the records were written.
.. [12] A whole sign-off run: SIGNOFF FAIL, with DRC, LVS and routing passing and hold,
   slew and clock misses (``engine_signoff.rst``).
.. [13] In sign-off's ``func`` mode at SS on placement parasitics, ideal clocks. Run 18 read
   +105.6 ps and 0 at the same point.
.. [14] Sign-off's cell area. At global route the repairs ended at setup +1.0 ps and hold
   +15.0 ps on the estimate, with 1,103 hold buffers (run 16: 1,122).
.. [16] A whole sign-off run: SIGNOFF OPEN, with DRC, LVS, routing and setup passing and hold,
   slew, clock slew and throughput open (``engine_signoff.rst``). Detailed routing took 43
   minutes on 12 threads.
.. [17] The new structure (commit 4e3fc4c). Every check passes but the outline goal; the
   run's verdict read SIGNOFF FAIL only on the stale ``rebuilt`` and ``record`` rows, which
   were then removed (``structure_build.rst``).
.. [18] Runs 21 to 23 placed on the placed tile's views, run 28 on the routed tile's. Runs
   22, 23 and 28 held the core reset register at a chosen place (``structure_build.rst``).
.. [19] Hold at FF after the tree stage's repair, on placement parasitics; the repair stopped
   there. The run was stopped in its global route.
.. [20] Run 24's placement with the tree stage of a0ada3c; hold at FF after the tree stage's
   repair, on placement parasitics. Its global route, with a 30% slew margin, was stopped.
.. [21] Setup in ``func`` at SS at the end of the global route's setup repair, on the global
   route's parasitics.
.. [22] Hold at FF during the global route's hold repair, which had not moved its worst
   endpoint after 1,201 buffers; the run was not routed in detail.
.. [23] Run 24's placement with the tree stage of 3f1cd20: setup in ``func`` at SS on
   placement parasitics with the clock tree built; hold at FF at the end of the tree stage's
   repair, against its 15 ps margin. Its global route is in the record.
.. [24] Hold at FF during the global route's hold repair, whose TNS stayed at -906.4 ps from its
   330th iteration to its 730th; the run was stopped there and not routed.
.. [25] Hold at FF at the end of the global route's hold repair, against its 15 ps margin.
.. [26] Violations left by the detailed router. Sign-off's DRC of run 31 is in its record.
.. [27] Run 31's routed database read with extracted parasitics before the ECO's repair, setup
   in ``func`` at SS and hold at FF. The DRC figure is the detailed router's count 30% into
   its first pass, when it was stopped (``engine_eco.rst``).
.. [28] Run 31's flow rebuilt from an empty build folder (the same routed database, setup
   -62.8 ps and hold -16.5 ps), then the ECO stage, which routes every net again: its result
   read with its own extraction, setup in ``func`` at SS and hold at FF. The ECO is not used
   (``engine_eco.rst``).
.. [30] The whole sign-off run on run 33's routed top (the flow's database): ``SIGNOFF FAIL
   nr_engine``, 25 passed; DRC, LVS, routing, IR and gate simulation pass; slack, electrical,
   clocks and the outline goal open; ``levels`` failed on a tile GDS written again after the
   tile's sign-off run, and ``record`` on a pending row that it made stale (``engine_eco.rst``).
.. [31] The ECO keeping the unchanged nets' wires: slack is the repair's estimate; the DRC
   column is the detailed router's count when it stopped on DRT-1231 (run 34 at 80% of its
   third pass, runs 35 and 36 after their second) (``engine_eco.rst``).
.. [32] Every net routed again, the unchanged ones along the flow's guides: slack is the
   repair's estimate; the DRC column is the router's count at 30% of its third pass, where the
   out-of-memory killer stopped it (``engine_eco.rst``).
.. [33] ``make signoff`` from an empty build folder on a clean clone: both levels as runs 20
   and 33, ``SIGNOFF OPEN`` on both (``engine_clean_build.rst``).
.. [34] ``make signoff`` from an empty build folder on a clean clone of the release commit:
   both levels as runs 20 and 33, ``SIGNOFF OPEN`` on both; power 169.3 mW with the tiles
   counted (``engine_clean_build.rst``).
.. [35] Run 37's ECO stage on run 39's top, routed to 0 violations: slack is sign-off's on
   the result, read with its slack, electrical and clock groups only (``engine_eco.rst``).
.. [36] ``make signoff`` with the ECO stage, from an empty build folder: the tile as run 39;
   the top's sign-off on the ECO's result passes setup and hold but fails routing, DRC and LVS
   (patch shapes lost to an extraction before the database was written), so the ECO is taken
   out of ``make signoff`` again (``engine_clean_build.rst``).
.. [37] Run 41's ECO detailed route, finished again with the database written before the
   extraction (commit 554f5f5), and the whole sign-off run on it: routing, DRC and LVS pass,
   every setup and hold item passes, and the top is open on 22 slew pins, one clock pin, its
   outline goal and the tile's; ``make signoff`` signs this result again
   (``engine_eco.rst``).
.. [38] The ECO stage's resize round on run 41's ECO detailed route (commit d86580c): 72
   drivers one size up, 324 nets routed again beside the kept wires; the whole sign-off run
   passes electrical and clocks (clocks after its stale pending row is removed), and the top
   is open only on the outline goals of both levels; the tile's sign-off ran again first
   (``engine_eco.rst``).
.. [29] The tile rebuilt from an empty build folder, the same as run 20 (its views byte for
   byte); sign-off ``SIGNOFF OPEN nr_tile``, 27 passed, open only on the outline goal.
.. [15] Run 18's commit with a placement hook that held each column's feeder and bank read
   registers at their column. The hook was not kept (``engine_column_placement.rst``).
.. [39] ``make signoff`` from an empty build folder after the feeder read check's fix (the
   top's synthesized netlist byte for byte as before): both levels repeat runs 41 and 43
   through the ECO stage; the tile's sign-off reads SIGNOFF OPEN, 27 passed; on the top only
   equiv, slack, electrical, clocks and rebuilt ran, and pass (``engine_clean_build.rst``).
.. [40] The rest of run 44's ``make signoff``, on run 44's build: the tile's sign-off reads
   SIGNOFF OPEN, 27 passed, and the top's whole run SIGNOFF OPEN, 28 passed, open only on the
   outline goals of both levels; our own checks as in run 43 (``engine_clean_build.rst``).

Records:

* ``tile_first_placement.rst``: the tile's first synthesis, the choice of ``LANES``, and placement.
* ``engine_first_placement.rst``: the top's first synthesis, placement and global route.
* ``bench_first_pass.rst``: the bench on the RTL, the group cycle figure, and the first mutant draw.
* ``tile_clock_tree.rst``: the tile's clock tree and hold repair (run 3).
* ``engine_clock_tree.rst``: the top's tree trials (runs 4 and 10).
* ``gate_checks.rst``: scan shift and four-state reset on the placed netlists, and the reset fix (run 5).
* ``tile_routed.rst``: the tile to GDS and its sign-off runs (runs 6 and 12).
* ``engine_routed.rst``: the top through the tree, global and detailed route, its ECO stage and
  its first sign-off run (runs 7, 8, 9 and 11).
* ``engine_clock_lines.rst``: the top built again, with the merger's clock line, the RAM
  clock spine and repair on the global route (runs 13 to 15).
* ``engine_signoff.rst``: the top's whole sign-off runs on runs 14 and 18, and run 16.
* ``engine_column_placement.rst``: the top placed by column, a trial that was not kept (runs
  18 and 19).
* ``engine_clean_build.rst``: ``make signoff`` from an empty build folder (runs 38 and 39).
* ``cube_order.rst``: a study in the model of the filter in cube order, and why it stays above
  2,000 cycles a pass.
* ``throughput_structure.rst``: a study in the model of a tile with previous-result registers,
  24-row queues and fair chain slots, whose cube program takes 1,921 cycles a pass.
* ``throughput_rtl.rst``: that structure in the RTL with 22-row queues, the bench at 1,928
  cycles a pass, mutants, coverage and the changed tile's trial synthesis.
* ``structure_build.rst``: both levels built with that structure: the tile routed and run
  through sign-off (run 20), the top's placement trials and the reset register (runs 21 to
  23), and the top's tree, placement fixes and routing (runs 24 to 31).
* ``engine_eco.rst``: the ECO stage on the routed top (runs 32, 34 to 37, 40, 42 and 43), both levels
  built again from an empty build folder with the top against the tile's committed views
  (run 33), and run 33's whole sign-off run.

The RTL is frozen at commit bfd0828.

Runs
====

Each row is one run of the flow or the bench that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C) with the specification's 35 ps setup uncertainty and 5% derates,
before the clock tree (ideal clocks). Area is standard-cell area without macros.

=====  ===============  =========  ===============  ==========  ==========  ============  ==========  =========  ======================
Run    Level            Commit     Stage reached    WNS (ps)    TNS (ps)    Hold (ps)     Overflow    DRC        Cell area (um2)
=====  ===============  =========  ===============  ==========  ==========  ============  ==========  =========  ======================
1      ``nr_tile``      47f9285    placement        +220.9      0           -21.4 [1]_    not run     not run    5,048 (34,498 cells)
2      ``nr_engine``    48b5a54    global route     -35.5       -62.4       not read      0           not run    6,605 (33,382 cells)
=====  ===============  =========  ===============  ==========  ==========  ============  ==========  =========  ======================

.. [1] Hold before the clock tree, on the west inputs, whose -30 ps minimum input delay asks
   the tile's own repair for input-side delay at the clock-tree stage.

Records:

* ``tile_first_placement.rst``: the tile's first synthesis, the choice of ``LANES``, and placement.
* ``engine_first_placement.rst``: the top's first synthesis, placement and global route.
* ``bench_first_pass.rst``: the bench on the RTL, the group cycle figure, and the first mutant draw.
* ``cube_order.rst``: a study in the model of the filter in cube order, and why it stays above
  2,000 cycles a pass.

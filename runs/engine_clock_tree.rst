Top: clock tree trials
======================

Run 4 of the run table. We built the top's tree on the placed database of run 2 (the 10:34
placement, with the placed tile's views and the tile's own tree taken as 314 ps at SS) and
read the arrivals at SS after each change, from the tree stage and our own
``post_cts.tcl``, before any timing repair. The figures are estimates on placement
parasitics.

================================================  ===============  ===============
Trial                                             Top flops (SS)   Tile flops (SS)
================================================  ===============  ===============
1. builder tree, BUFx12 LVT, one run gate          827 ps mean      598 ps
2. SLVT buffers, trunk of three levels            746 ps mean      533 ps
3. run gate in eight copies                       687 ps mean      536 ps
4. RAM gates ICGx4, gate clusters of 50 um        619 ps mean      563 ps
================================================  ===============  ===============

What the paths showed
---------------------

In trial 1, a flop behind the run gate saw 166 ps to the builder's root (the wire from the
clock pin on the south edge up to the feeder band, with two wire buffers), eight buffers of
the gates' own tree, 60 ps in the gate, and nine buffers below it, each 30 to 36 ps at SS::

   clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)                       174.45
   core_gate.gate/GCLK (ICGx1_ASAP7_75t_R)                    470.73
   clkbuf_leaf_191_column[0].bank.core_clock/Y                807.38

The run gate drove 2,650 flops spread over 475 um of the feeder band, which gave the tree
below it five H-tree levels and their repeaters. Cutting the gate into eight copies, each
for an eighth of the flops from west to east, took 59 ps off (trial 3). The RAM clock gates
drove the RAM's clock pin from an ICGx1 in 204 ps, and with the builder's default of 270 um
for a cluster of gates one leaf buffer drove five of them through 32 fF in 120 ps. ICGx4
gates and clusters of at most 50 um took another 68 ps off (trial 4).

The builder balances the 36 gated branches by adding delay buffers to the shallow ones, so
the deepest branch sets the whole tree's latency. In trial 4 the ungated registers carried
twelve delay buffers in a row ahead of their own tree.

After trial 4, each RAM's gate moved up the tree until the RAM's clock led the top's mean by
at least 50 ps. The leads came to 27 to 95 ps, since a move changes the lead by one buffer.

Where it stands
---------------

The top's registers land at about 620 ps at SS, spread from 552 to 751 ps, against the
specification's 595 ps of insertion and 100 ps of skew. The lone outlier at 751 ps is a
decoder flop at the west edge, fed through three wire buffers that repair added after the
tree. A tree designed as the plan says (a spine through the feeder band with taps above each
column, each tap's region clustered by the builder) should do better than the builder's
balancing of 36 branches over the whole die, and is the next work.

Run 10: a root for each place (trial)
-------------------------------------

Run 10 of the run table tried the designed tree on run 9's placement (commit c2c6644, taken
back in e109097). The decoder column, the merger column and the feeder band each got a root
of their own, reached from the clock pin by repeaters at most 100 um apart along the south
strip and up the middle channel. Each place had one root for its clock gates and one for
its plain registers, the builder made the trees below the roots (``-clk_nets``), and
``post_cts.tcl`` put delay buffers in front of every early group until all met the latest.
We read the arrivals at SS on placement parasitics in a session of our own, stopped after
the builder::

   band_clock_repeater_0/Y .. _3/Y   96, 142, 187, 220 ps (45 ps a repeater)
   band_gate_root/Y                  377 ps
   core_gate.gate_4/CLK              561 ps (five levels below the band's gate root)
   registers behind the band's gates 687 to 770 ps (group means)
   merger's registers                373 ps plain, 443 to 464 ps gated
   decoder's plain registers         488 ps

The repeaters cost 45 ps each, against 25 to 35 ps for the builder's own buffers over the
same distance, and the band's 32 gates (the RAM gates along the north edge among them) sat
five levels below a root that spanned 540 um, so every gated register came 100 to 170 ps
later than with the builder's tree. The delay loop then ran its 20 passes and 578 buffers
without meeting, and the tree stage put the top's flops at 954 ps. The trial was stopped at
the tree stage and taken back. What it showed is still useful: the merger's column hung on
a root of its own came to 373 to 464 ps, about 270 ps earlier than on the builder's tree,
where the column's registers are fed over a 340 um wire from the middle of the band. A
designed tree has to keep the band's gates within two or three levels of the trunk, for
example with one gate root a column.

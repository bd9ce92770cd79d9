The ECO stage on the routed top (runs 32 and 33)
================================================

Run 31's routed top (commit 5b12a20) left setup, hold, slew, clock slew and IR misses in
sign-off (``structure_build.rst``). These runs build the stage that repairs the last
violations on the routed database's extracted parasitics (``flow/nr_engine/eco.tcl``,
``make nr_engine-eco``) and take both levels through it from an empty build folder. Every
figure below comes from the run named beside it.

Run 32: the ECO stage on run 31's routed database
-------------------------------------------------

Run 32 read run 31's routed database (5_route.odb, base variant) in sessions of its own.
Its databases were lost when the machine was replaced, so only the figures below remain,
read from its logs at the time.

The causes on run 31, read with extracted parasitics (the sign-off numbers came out the
same: setup -62.8 ps, hold -16.5 ps, 914 pins over the slew limit):

* Setup: ``_33279_`` (AND4x1) drives 37 fF at 419 ps of slew on
  ``column[0].bank.grant[5]`` into the write data (``wd_in[27]``) of column 0's RAM.
* Clock slew: five clock pins over 60 ps at SS. The row registers of
  ``decoder.staging[7]`` come at 130 to 133 ps on a leaf net with 147 um of routed wire (route box 352 to 390 by 248 to 296 um, sinks at y = 281 to 296 um), the
  read gates of columns 0 and 2 at 93 ps, one ``column[3].feeder.fd_rdata`` register at
  72.6 ps and ``run_local`` at 61.6 ps (one sink 93 um from its BUFx12).
* IR: the bump list that sign-off reads (``signoff/nr_engine.power.toml``) was written from
  run 18's 697 um die. Its VDD bump columns stopped at x = 672.16 um, while run 31's die is
  758.6 um wide with M9 VDD straps at x = 712.16 and 752.16 um, and the worst IR nodes were
  column 7's RAM at x = 708 um (16.5 mV) and merger cells at x = 751 to 756 um (15.5 mV).
  The list was written again from run 31's floorplan (684 VDD and 779 VSS points), and the
  floorplan target now writes it and fails when the committed list differs (seen to fail on
  the old list and pass on the new one).

How the detailed router takes a routed database, read on run 31 (8 threads, one net's wire
taken off):

* With every net's guides kept, track assignment redid all 252,991 wires, a full reroute.
* With the guides of untouched nets cleared, track assignment redid 2 wires; the first pass
  still took 20.7 minutes, the wire length stayed at 1,543,210 um and 367 violations were
  left (M1 and M2 spacing, with the fill cells still in the database).
* A global route in a new session (``-start_incremental``) starts with no demand, and
  ``global_route`` on a routed database routes only the nets without wires (2,779 nets,
  90,457 um) and counts none of the existing wires.

First attempt (wires and guides taken off the 2,779 changed nets only, the other nets' guides
cleared): design repair found 649 pins inside a 10% slew margin and resized 225 cells and
put 994 buffers on 639 nets; setup repair in ``func`` found nothing left; hold repair
brought 187 endpoints to its 15 ps margin with 18 buffers and one resize (worst +15.0 ps).
Two clock nets were taken as detoured (``clknet_leaf_7_clk``, 167.0 um of wire in a 54.8 um
half perimeter, and the row clock of ``decoder.staging[7]``, 180.7 um in 40.0 um). Its
detailed route broke down as run 11's did: 52,171 violations at 10% of the first pass,
972,258 at 20% and 1,053,609 at 30% (run 11: 802,266 at 20%), and it was stopped. The
changed nets' guides came from a global route blind to the wires in place, and the router
keeps the wires of nets without guides fixed.

Second attempt: every signal net's wire and guides taken off after the repair, a full
global route and the flow's detailed route (``eco.tcl`` since). It was in its global route
when the machine was replaced, and has no figures.

The ECO stage on the routed top (runs 32 to 43)
===============================================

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

Run 33: both levels from an empty build folder
----------------------------------------------

The machine was replaced, and the build folder with it, so both levels were built again from
the committed files. From commit 6b3cdce the top is built against the tile's committed views
(``views/``) and no longer waits for the tile's build: the top's synthesis, floorplan and
placement ran beside the tile's flow, and only its tree stage waited for the tile's clock
latency (``views/nr_tile_clock.tcl``, written by ``make handoff-tile`` and committed in
e0718e3).

The tile (``make nr_tile-final``, 8 threads): 73 minutes in all, the detailed route 51.5
minutes (18.2 GB at its peak) with 3,956, 2,984, 86, 4 and 0 violations after its passes, as
in run 20. Its LEF and its SS and FF Liberty, written again by ``make handoff-tile``, are
byte for byte the committed views of run 20, so run 33's tile is run 20's. Its clock
latency, the mean arrival at its scan flops, is 302.6 ps at SS and 180.3 ps at FF.

The top's floorplan wrote the same bump list as the committed one (the floorplan target's
comparison passed), and its placement read +66.7 ps of setup in sign-off's ``func`` mode at
SS on placement parasitics, the worst path from the core reset register to
``sequencer.idle`` (run 31: +58.4 ps). Top synthesis, floorplan and placement took about 12
minutes on 8 threads.

A trial of the tree stage and global route on that placement, with a clock latency guessed
before the tile was routed (290 ps at SS, 180 ps at FF) and not kept, took 10 and 44
minutes. The tree stage read tile flops at 618.9 ps, top flops at 624.2 ps and the latest
top flop at 664.6 ps at SS on its estimate, with the RAM clocks 78.6 to 95.6 ps ahead of the
top's flops. The global route (overflow 0, 1,658,717 um) ended its setup repair in ``func``
at -64.4 ps on 9 endpoints, the worst ``core_gate.gate_0/ENA``, and met its hold margin with
446 buffers.

The top (``make -o nr_engine-place nr_engine-final``, commit e0718e3's scripts) then ran the
tree stage with the tile's measured latency, the global route and the detailed route, and
came out as run 31 to the figure: at the tree stage tile flops 609.4 ps, top flops 624.1 ps
and the latest top flop 664.5 ps on its estimate; at the global route 1,658,876 um (overflow
0), design repair with 688 buffers on 334 nets, setup in ``func`` ending at -15.7 ps on
``decoder.staging[5].row_gate.gate/ENA``, hold met with 624 buffers; and the detailed route
(12 threads, 38.7 minutes, 26.4 GB) ending with 0 violations and 1,543,210 um of wire, run
31's length. Read again with extracted parasitics at the start of the ECO stage, it has run
31's sign-off figures: setup -62.8 ps (TNS -98.2 ps) in ``func`` at SS, hold -16.5 ps (TNS
-98.2 ps), and nine clock pins over 60 ps at SS.

The ECO stage (``eco.tcl`` of commit 6b3cdce, 12 threads) on that database:

* Detoured clock nets, routed again inside their boxes: ``clknet_leaf_7_clk`` (167.0 um of
  wire in a 54.8 um half perimeter) and the row clock of ``decoder.staging[7]`` (180.7 um
  in 40.0 um), as in run 32.
* The global route of every signal net: 1,676,086 um.
* Design repair with a 10% slew margin: 651 pins, 225 cells resized and 984 buffers on 642
  nets. Setup repair in ``func`` (10 ps margin): 2 endpoints, 3 cells swapped to a faster
  Vt, ending at +19.6 ps. Hold repair: 188 endpoints from -16.5 ps (TNS -98.2 ps) to the
  15 ps margin in 221 seconds. On the repair's estimate (extraction on unchanged nets, the
  global route on changed ones): setup +19.6 ps, hold +15.0 ps, 9 clock pins still over
  60 ps at SS.
* Legalisation with the routed cells held passed; 2,785 nets changed in the repair.
* The detailed route (12 threads, 37.6 minutes, 30.2 GB at its peak) ended with no
  violation (13,343, 1,929, 1,108, 11, 1, 1 and 0 after its passes), 1,553,358 um of wire
  and no antenna violation. The stage took 77 minutes in all (12:07 to 13:24 by its files),
  37 of them before the detailed route.

Read with the extraction of its own routes at the end of the stage, the result is worse than
the database it started from::

   == After the ECO
   setup in func       worst slack max -306.1    tns max -654.7
   hold in both modes  worst slack min -23.3     tns min -23.3
   [INFO FLW-0960] After the ECO: 5 clock pins over 60 ps at SS.

The worst setup path (SS, ``func``) runs from ``column[0].feeder.request_data[22]`` to the
write data of column 7's RAM (``wd_in[22]``), across the die. Its register's QN drives 44.0
fF at 572 ps of slew and an AND4x1 drives 43.5 fF at 490 ps, so the two cells take 466 ps;
the next two endpoints are column 7's bank grants into the same RAM (-112.8 and -51.5 ps).
The repair's estimate had read +19.6 ps: it takes the unchanged nets' parasitics from the
extraction of the old routes, but the stage then routes every net again, and nets that were
left alone came out longer. The worst hold path (FF) is a scan link from
``decoder.staging[6].data[3]`` into ``column[3].bank.read_data[109]``, whose capture clock
now passes ``clkbuf_leaf_7_clk`` in 47.5 ps (its neighbour leaf, 32.4 ps): the detoured leaf
that the stage routed again inside its own box.

So the stage completes, but a reroute of every net does not keep what the repair measured.
Ways that follow from these paths, none tried yet: repair again after the stage's own
extraction (a second pass on a database whose routes no longer move), or keep the routes of
unchanged nets and give the changed nets guides from a global route that counts the wires
in place. Until one of them gains, ``make nr_engine-final``, sign-off and the hand-off take
the flow's routed database (commit after e0718e3), and ``make nr_engine-eco`` and
``nr_engine-eco-final`` run the stage on its own.

Sign-off checks on run 33's routed top (``signoff run signoff/nr_engine.toml --only
ir,slack,electrical,clocks -j 8``, commit 0f6acea, the flow's routed database):

* IR passes with the bump list written from the floorplan: VDD 1.397% (9.78 mV at
  ``control_store.gate.gate``, 17.7, 348.6 um), VSS 1.131% (7.92 mV at ``column[6].tile``),
  against the top's share of 2% (run 31 with the stale list: VDD 2.353%). The pending row
  ``nr_engine:ir`` was removed.
* Slack, electrical and clocks read run 31's figures: setup -62.8 ps at SS in ``func`` (5
  endpoints, ``column[0].bank.grant[5]`` into its RAM's ``wd_in[27]``), hold -16.5 ps at FF
  (36 endpoints) and -8.9 ps at TT in ``shift``; 914 pins over 320 ps at SS (worst 504.8
  ps), 12 at TT and 2 at FF; clock slew 129.7 ps at TT on 6 pins of ``decoder.staging[7]``.

``make handoff-engine`` on run 33 wrote the top's LEF and SS and FF Liberty byte for byte as
the committed views (run 31's). DRC, LVS, routing, the bench and gate simulation were not
run on run 33 in this session, nor our own flat checks; for the same database run 31's
record holds routing and LVS passing and the flat clock figures.

Run 33, whole sign-off
----------------------

``signoff run signoff/nr_engine.toml -j 10 --record`` on run 33's routed top (the flow's
database, variant ``base``, commit ad629cc's scripts), 14:45 to 15:35: ``SIGNOFF FAIL
nr_engine``, 25 passed. DRC passes for the first time on the new structure (50 minutes, 548
of 2,736 windows; 223,206 markers in the 18 rules that stock blocks break too, not judged),
as do LVS, routing, IR, gate simulation (24 of 24), the bench, mutants, coverage and the
rest. Open: slack, electrical and clocks with run 31's figures (setup -62.8 ps, hold -16.5
ps at FF, 914 slew pins at SS, clock slew 129.7 ps at TT) and the outline goal. Failed:

* ``record``: nothing failed under the pending row ``nr_engine:record`` any more, since this
  run wrote the top's figures of the new structure to ``runs/signoff.csv`` (group cycles
  1,928, setup -62.8 ps, hold -16.5 ps, 1,543,210 um of wire, 68.4 mW); the row was removed.
* ``levels``: "no run of its own has judged this GDS" for ``nr_tile``. The tile's GDS had been
  written again at 13:48, after its sign-off run of 11:58, by the merge step of the tile's
  finish stage when ``make handoff-engine`` ran it again. ``make signoff`` runs the tile's
  finish before the tile's sign-off in one invocation, so it does not meet this; run by hand
  it does. The tile's sign-off was run again on that GDS (``-j 3 --record``, 15:52 to 16:21):
  ``SIGNOFF OPEN nr_tile``, 27 passed, open only on the outline goal, figures unchanged.

Run 34: the ECO with the unchanged nets' wires kept
---------------------------------------------------

The stage was changed to keep what the repair measured: every signal net is still routed
globally in the session (the global router leaves nets with wires unrouted, 0 um on a
routed test database, and the resizer needs its routes), but after legalisation each net
that the repair left alone gets its routed wire back, copied from a second copy of the
source database, and only the changed nets get guides, over their bounding box widened by
3 um on M2 to M7 and over each pin's cell on M1. On the flow's test design (``gcd``, a hold
margin of 40 ps to force changes) the stage ended with no violation and its own extraction
read within 1 ps of the repair's estimate.

On run 33's routed top (15:04 to 16:23): the same repair as before (2,785 nets changed,
setup +19.6 ps and hold +15.0 ps on the estimate), 45,837 nets kept their wires. The detailed
route went from 19,748 violations after its first pass (19.8 minutes) to 696 after the second
and 523 at 80% of the third, and there stopped::

   [ERROR DRT-1231] Pin column\[2\].feeder.request_data\[40\]$_DFF_P_/SE does not have access point

The pin's net (``net7476``, 57 pins, the feeders' scan enable) was one of the kept nets: it
had its wire and no guide. The detailed router rips up nets near a violation in its later
passes, and a net without guides has no access points to route from. No result.

Run 35: the same, with the kept nets' guides
--------------------------------------------

The stage was split at its database: ``eco.tcl`` writes ``5_4_eco_groute.odb`` and
``eco_route.tcl`` routes it in detail, so that a change to the route restarts there. Run 35
took run 34's ``5_4_eco_groute.odb`` and gave each kept net the guides of the flow's global
route beside its wire (copied from the source database by a one-off script that does what
the changed ``eco.tcl`` does; 45,837 nets, the same count), so that every net stood as the
flow's detailed route had left it. The detailed route (16:34 to 17:10) went from 19,185
violations after its first pass to 717 after the second and stopped in the third on the same
pin::

   [ERROR DRT-1231] Pin column\[2\].feeder.request_data\[40\]$_DFF_P_/SE does not have access point

The pin access step had reported an access point on every pin (``#stdCellPinNoAp = 0``), and
no new, moved or resized cell lies within 2 um of that register (the one-off query of the
database listed 28 cells around it, all as in the source). The cause was not found from the
log; what both runs share is that the router ripped up a kept net whose wire it had not
routed itself.

Run 36: the kept nets FIXED
---------------------------

Each kept net was marked FIXED, as a DEF route with ``+ FIXED``, so that the detailed router
would route the changed nets around it and not rip it up. On the test design the stage
ended with no violation and 254 of 259 kept nets came out with their wire's encoding
unchanged (with ROUTED and guides, the router had written every one again), and setup read
-812.6 ps against the estimate's -804.4 ps (that design's own constraints, far from met).
Run 36 took run 35's database and marked its 45,837 kept nets FIXED with a one-off script
(the mark was read back from the database: 45,837 FIXED nets, ``net7476`` among them). The
detailed route (17:22 to 18:07) read exactly as run 35, 19,185 violations after the first
pass and 717 after the second, and stopped in the third on the same DRT-1231 at the same
pin. So the net's mark does not reach the router's rip-up on this database, and the line
was taken out of ``eco.tcl`` again.

Three runs of 45 to 80 minutes stopped on one pin, so the ECO stage stays out of ``make
signoff`` and the flow's routed database stays the one signed. What is known: the repair
itself is sound and small (2,785 changed nets; setup +19.6 ps and hold +15.0 ps on its
estimate), the router converges quickly around the kept wires (19,185, then 696 or 717
violations), and it stops when a later pass rips up a kept net. Not tried: routing the
changed nets with the router's passes held to the regions of their boxes, or writing the
kept nets as special wiring that the router treats as blockage.

Run 37: every net routed again, the unchanged ones along the flow's guides
--------------------------------------------------------------------------

Runs 34 to 36 show that the detailed router stops when it rips up a wire it has not routed
itself. Run 33's version, which routed every net again, did complete, but along the guides of
a new global route, so unchanged nets took new paths. Run 37 (``eco.tcl`` of this commit) keeps
the first stage as it was and changes what the unchanged nets take into the detailed route:
no wire, but the guides of the flow's own global route, copied from the source database. The
changed nets keep their boxes. The first stage (18:52 to 19:36, 12 threads) repeated run 34's
repair exactly (2,785 changed nets, setup +19.6 ps and hold +15.0 ps on the estimate)::

   [INFO FLW-0971] 2785 nets changed in the repair.
   [INFO FLW-0972] 45837 nets keep the flow's guides; 2785 changed nets are routed inside their boxes.

The detailed route (12 threads, from 21:34) found an access point for every pin and came
down from 16,939 violations after its first pass to 2,698 after its second, with 1,546,076
and then 1,545,357 um of wire, within 0.14% of the flow's 1,543,210 um (run 33's reroute:
1,553,358 um). So the unchanged nets follow their old paths. Run 33's reroute had 13,343 and
1,929 violations after the same passes.

At 30% of its third pass, 58 minutes in, the kernel's out-of-memory killer stopped it::

   Out of memory: Killed process 28148 (openroad.bin) total-vm:24640664kB, anon-rss:22920696kB

The route held 22.9 GB. Beside it ran run 38's whole sign-off of the top (twelve DRC windows,
the IR analysis and the sign-off process) and a dry run of ``.ci/run``, which read about 21 GB
together ten minutes later, and with the peaks of either they passed the machine's 48 GB. It has no result. The stage needs the machine's
memory to itself, or at most one other process of a few GB, and it was not started again in
this session, since run 38 had the machine's remaining hours.

Run 40: run 37 again, with the machine's memory to spare
--------------------------------------------------------

Run 40 is run 37's stage (commit e77c5ff) on run 39's routed top, which is the same database
as runs 31, 33 and 38. The first stage (02:46 to 03:36, 12 threads) repeated the same repair
exactly: 2,785 changed nets, 984 buffers from the slew repair and 22 hold buffers, setup
+19.6 ps and hold +15.0 ps on its estimate. The detailed route was first started beside the
top's sign-off run and stopped by hand after seven minutes, with 44 GB of the machine's 47 in
use. It was started again once the sign-off run had ended (04:22, 12 threads, beside our own
flat checks of a few GB).

It ended with no violation after six passes (55.3 minutes, 26.0 GB at its peak), and antenna
repair found nothing::

   [INFO DRT-0199]   Number of violations = 16939.
   [INFO DRT-0199]   Number of violations = 2698.
   [INFO DRT-0199]   Number of violations = 1562.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1545224 um.

The stage then extracts its own result and times it with the flow's constraints at SS and
FF::

   == After the ECO
   setup in func
   worst slack max 19.0
   hold in both modes
   worst slack min 6.4
   [INFO FLW-0960] After the ECO: 2 clock pins over 60 ps at SS.

===========================  ===============  ===============  ======================
Figure                       Routed (run 39)  Repair estimate  After the ECO (run 40)
===========================  ===============  ===============  ======================
setup, func                  -62.8 ps         +19.6 ps         +19.0 ps
hold, both modes             -16.5 ps         +15.0 ps         +6.4 ps
pins over 320 ps at SS       914              not read         22 (worst 351.6 ps)
clock pins over 60 ps at SS  9                9                2
wire                         1,543,210 um     --               1,545,224 um
router violations            0                --               0
===========================  ===============  ===============  ======================

This is the first ECO on the routed top that completes and gains. Setup came out within
0.6 ps of the repair's estimate, since the unchanged nets kept their paths. Hold lost 8.6 ps
of its estimate, but stays positive. These figures are the flow's own timing, with the
sign-off constraints and both corners loaded.

The stage's finish and GDS steps (``make nr_engine-eco-final``, 05:28 to 05:45) followed, and
then sign-off on variant ``eco`` with only its slack, electrical and clock groups
(``signoff run signoff/nr_engine.toml -D variant=eco --only slack,electrical,clocks``,
6 minutes)::

   OPEN  electrical   11 of 13 items passed, 253 s
           fail slew/func/SS: 22 pins over; worst _38047_/B 0.3516 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 254 s
           fail pending/*: nothing fails under the pending row nr_engine:slack: remove the row
   OPEN  clocks       8 of 10 items passed, 386 s
           fail slew/func/TT: 66.258 ps (at most 60), column[3].feeder.fd_rdata[112]$_DFF_P_/CLK; 1 of 6502 pins over
   figures: period_ns=1.25 setup_slack_ns=0.019047 hold_slack_ns=0.006422

===============================  =======================  ===================
Sign-off figure                  Flow's database, run 39  ECO, run 40
===============================  =======================  ===================
setup, SS                        -62.8 ps (5 endpoints)   +19.0 ps
hold, SS, TT and FF, both modes  -16.5 ps at FF           +6.4 ps
slew, pins over 320 ps           914 at SS, 12 TT, 2 FF   22 at SS (351.6 ps)
clock slew at TT                 129.7 ps on 6 pins       66.3 ps on 1 pin
===============================  =======================  ===================

Every setup and hold item passes on the ECO's database, and the slack group fails only
because its pending row no longer matches anything there. Sign-off's figures equal the
stage's own within 0.1 ps. The 22 slew pins at SS and the one clock pin at 66.3 ps are left.
The other sign-off groups (DRC, LVS, routing, IR, gate simulation) have not run on it.

``make signoff`` still takes the flow's routed database, so the pending rows stay for it.
Taking the ECO into ``make signoff`` changes the signed database, the top's committed views
and our checks' database, and adds about two hours to the run. It is the next step, with a
whole sign-off run and a clean ``make signoff`` to confirm it.

Run 42: the ECO's result with the router's patches
---------------------------------------------------

Run 41 (``make signoff`` with the ECO stage, ``engine_clean_build.rst``) failed routing, DRC
and LVS on the stage's result, and sign-off's routing note named the cause: no wire had a
patch. A scratch script that walks every net's wire with odb's decoder counted the patch
rectangles in run 41's databases:

=================================================  ================  =================
Database (run 41)                                  Patch rectangles  Nets with patches
=================================================  ================  =================
flow's routed top, ``base/5_route.odb``            98,090            33,102
ECO, after its detailed route, 5_4_eco_droute.odb  97,600            33,646
ECO, after its extraction, ``eco/5_route.odb``     0                 0
=================================================  ================  =================

So the extraction in ``eco_route.tcl``, which ran before the stage wrote ``5_route.odb``,
dropped every patch. Commit 554f5f5 splits the stage at the detailed route's database:
``eco_route.tcl`` routes, repairs antennas and writes ``5_4_eco_droute.odb``, and
``eco_finish.tcl`` checks antennas, fills, writes ``5_route.odb`` and only then extracts
and reports. Run 41's ``5_4_eco_droute.odb`` was written by the same detailed route just
before its antenna repair, which found nothing there (0 net and 0 pin violations), so run 42
took it as it was: ``make -o .../eco/5_4_eco_droute.odb .../eco/6_final.gds`` on run 41's
clean clone at commit 554f5f5 (12:05 to 12:28: the finish stage, the flow's finish and the
GDS). The new ``5_route.odb`` is 261.1 MB against 295.3 MB in run 41, and the stage's own
timing is unchanged::

   == After the ECO
   setup in func
   worst slack max 19.0
   hold in both modes
   worst slack min 6.4
   [INFO FLW-0960] After the ECO: 2 clock pins over 60 ps at SS.

``make handoff-engine NR_ENGINE_SIGNED=<eco results>`` (12:42 to 13:00) wrote the top's views
from it. The LEF equals the committed one, and the SS and FF Liberty views equal run 41's
(commit 3942ff7) byte for byte. The tile's sign-off (``signoff run signoff/nr_tile.toml -j 4``,
13:06 to 13:27) read ``SIGNOFF OPEN nr_tile``, 28 passed, open only on its outline goal.

The top's whole sign-off run on the result (``signoff run signoff/nr_engine.toml -D
variant=eco -j 10 --out build/signoff/eco_full``, 13:06 to 13:52) read ``SIGNOFF FAIL
nr_engine``, 25 passed::

   PASS  routing      6 of 6 items passed, 1844 s
   PASS  drc          3 of 3 items passed, 2766 s
           note: the deck ran on 548 of the die's 2736 windows; --seed draws others
           note: 223644 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 831 s
   PASS  ir           2 of 2 items passed, 1091 s
   PASS  gatesim      24 of 24 items passed, 214 s
   FAIL  slack        36 of 37 items passed, 490 s
           fail pending/*: nothing fails under the pending row nr_engine:slack: remove the row
   OPEN  electrical   11 of 13 items passed, 488 s
           fail slew/func/SS: 22 pins over; worst _38047_/B 0.3516 ns (at most 0.32)
   OPEN  clocks       8 of 10 items passed, 722 s
           fail slew/func/TT: 66.258 ps (at most 60), column[3].feeder.fd_rdata[112]$_DFF_P_/CLK; 1 of 6502 pins over
   FAIL  levels       0 of 1 items passed, 0 s
           fail nr_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       15 of 17 items passed, 0 s
           fail power_mw: 68.461, recorded as 169.25 (within 3.39)
           fail setup_slack_ns: 0.019047, recorded as -0.062805 (within 0.025)

* Routing, DRC and LVS pass on the ECO's result, where run 41's failed. The IR figure is
  1.399% (9.79 mV), against 1.397% on the flow's database.
* ``slack`` fails only on its pending row, since every setup and hold item passes: setup
  +19.0 ps at SS, hold +6.4 ps at FF (+18.5 ps at TT, +34.0 ps at SS). The row is removed.
* ``levels`` failed with the tile's sign-off running beside the top's: it ended 21 minutes
  after the top's run had started. The tile's GDS is the one that run judged (its SHA-256 is
  the one in the tile's report), and the same check, run again after it, reads OPEN on the
  tile's open outline goal (below). ``make signoff`` runs the tile's sign-off first.
* ``record`` failed on the power, which without a judged tile run leaves the eight tiles
  out (68.461 mW), and on the setup slack, which the ECO moved from -62.8 to +19.0 ps.

Then ``signoff run signoff/nr_engine.toml --only levels,power,slack,electrical,clocks
--record -j 12`` (13:54 to 14:00, variant ``eco`` as committed, with the slack row removed
from ``signoff/pending``) read levels open on the tile's open outline goal, power 169.32 mW
with each tile at its own run's 12.61 mW, and slack 36 of 36, and wrote power, setup and hold
slack to ``runs/signoff.csv``.

Our own checks ran on run 42's result in the same tree (``make -k signoff-checks pictures``
with this commit's checks on variant ``eco``, 13:55 to 15:16):

* pass: scan shift through all 16 chains of both routed netlists, four-state reset, the
  netlist bench (workload 1,928 cycles, as on RTL, and the reset runs), pin alignment, the
  cell mix (hold buffers 7.63% of the top's cell area and 7.03% of the engine's; SLVT 15.2%
  and 12.7%), the tile's LEF view;
* pass: flat timing in both modes at SS and FF: setup +19.0 ps at SS, hold +22.8 ps at SS
  and +2.5 ps (func) and +5.5 ps (shift) at FF; every tile-to-tile hop, setup at least
  +406.8 ps at SS and hold at least +56.5 ps at FF. The pending row ``flat_hold`` is removed;
* pass: IR with the workload's activity: tile 0.278% and 0.240%, top 1.543% and 1.235%,
  summed 1.821% and 1.475% against 3% (vectorless stress case: 4.921% and 5.046%);
* pass: flat clock at FF (insertion 402.3 ps, skew 83.2 ps);
* fail: flat clock at SS, insertion 603.7 ps against 595 and skew 120.9 ps against 100. The
  tiles of columns 4 to 7 reach their flops at a mean of 574.5 to 577.4 ps and those of
  columns 0 to 3 at 547.3 to 552.9 ps; the flops alone spread over 93.9 ps, and the RAM pins
  lead the registers' mean by 60.2 ps, as planned;
* fail, as listed: the tile's Liberty views (early clock-to-output, one arc an output);
* fail, first read: the top's views. Its Liberty views carry the same one late arc (early
  clock-to-output up to 25.9 ps late at SS and 15.2 ps at FF), two late figures miss by up
  to 9.0 ps at FF (``bank_conflict``), and the views hold no hold figure for ``rst_n``,
  which flat analysis reads at 248.2 ps at SS. These are added to the ``views_liberty`` row.
  Its LEF view failed on every routing layer: write_abstract_lef obstructs the bounding box
  of the block's shapes, which stops 0.877 um short of the die's north edge (351.203 against
  352.08 um). ``flow/handoff_lef.py`` now widens such an obstruction to the die, and the
  check passes on the LEF written again from the same database; the tile's LEF comes out
  unchanged. The committed ``views/nr_engine.lef`` is that LEF.

Last, ``signoff run signoff/nr_engine.toml --release -j 10`` on commit 0cb37b8 (15:17 to
16:16, the same databases and views) read ``SIGNOFF FAIL nr_engine``, 27 passed, failed:
clocks, electrical, levels and goals. These are the groups with pending rows, which the
release bars do not allow. Every other group passes, ``record`` with 17 of 17 items against
the figures recorded above::

   FAIL  electrical   11 of 13 items passed, 442 s
   PASS  slack        36 of 36 items passed, 444 s
   FAIL  clocks       8 of 10 items passed, 567 s
   PASS  lvs          7 of 7 items passed, 1023 s
   PASS  ir           2 of 2 items passed, 1324 s
   PASS  routing      6 of 6 items passed, 2376 s
   PASS  drc          3 of 3 items passed, 3545 s
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  goals        1 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL nr_engine (not signed off): 27 passed; failed: clocks, electrical, levels, goals; not applicable: frozen, antenna, faults

The 22 slew pins were read on the result (a scratch session with the stage's own extraction
before and after the ECO). They sit on 13 nets, with pin boxes of 90 to 130 um, driven by x1
cells: AND4x1 and OR4x1 gates with one load, and the SDFHx1 outputs of two feeder registers
(``column[1].feeder.request_data[81]``, ten pins on its net, and
``column[5].feeder.fd_rdata[78]``). The repair left their drivers and loads as they were. On
the routed database's extraction the 22 pins read 187.3 to 300.9 ps, and after the ECO 320.3
to 351.6 ps. The ECO's detailed route routes every net again along the flow's guides, and
on the one net read in full it gave the net more wire: ``_19304_`` (``_38046_``, AND4x1, to
``_38047_/B``, 114 um apart) went from 18.61 to 24.48 fF of wire capacitance, the gate's
output slew from 227.5 to 296.5 ps and its load pin's from 265.5 to 351.6 ps, with the gate's
input slews on the worst paths about the same (23.1 ps at A before, 20.6 ps at C after). The other twelve nets were not read this far. Six pins of ``request_data[81]``'s net read
295.0 to 300.9 ps before the ECO, above the 288 ps that the repair's 10% slew margin aims at;
why the repair left them was not read.

A second scratch session swapped the 13 drivers to their x2 SLVT cells (AND4x2, OR4x2 and
SDFHx2) on the same wires and the same extraction. All 22 pins then read 157.2 to 246.3 ps,
with setup +19.0 ps and hold +6.4 ps unchanged. This is an estimate: the wider cells were
neither placed nor routed. A trial of a second repair round, the stage run again in a
variant of its own with run 42's result as its source, stopped in its first stage: after
the global route (14.7 minutes), ``repair_design`` ended on ``[ERROR EST-0104] inconsistent
parasitics state``. The cause was not read. Upsizing these drivers in the stage's repair
is the next step, and it was not run.

A rule that picks the drivers by their slew on the routed database alone would reach far
more cells than these 13. A third scratch session counted, on run 41's source database and
its extraction, 2,133 drivers of drive x1 or smaller with a load over 176 ps (55% of the
limit) and 1,443 with one over 220 ps: 774 AND4x1, 768 SDFHx1, 252 OR4x1, 214 HB4xp67 hold
buffers, 105 OAI21x1 and a few others over 176 ps. Each upsized cell routes all its nets
again inside their boxes, so the rule needs a second measure, such as the net's length, or
the cause of the slower reroute, before a run.

Run 43: a resize round on the ECO's own detailed route
------------------------------------------------------

The 22 slew pins of run 42 could not be picked ahead of the ECO's detailed route. Two
scratch sessions read every net over 50 um or with a load over 150 ps, once on run 41's
source database with its extraction and once on run 41's ``5_4_eco_droute.odb`` with the
ECO's extraction. For the 1,340 nets over 85 um with a load over 100 ps and the same driver
in both, the worst load slew after the ECO's route is 0.39 to 1.73 times the one before:
median 1.00, 99th percentile 1.36, 41 nets above 1.2. The detailed route moves nets between
layers, and a rule on the flow's route would have to take far more drivers than fail:

=========================================================  ===========  =================
Rule on the flow's route (x1 or smaller drivers)           Drivers      Of the 13 drivers
=========================================================  ===========  =================
pin box over 85 um                                         1,159        13
pin box over 85 um, load over 185 ps                       1,064        13
pin box over 90 um                                         1,036        12
load over 176 ps (run 42's count)                          2,133        13
=========================================================  ===========  =================

So commit d86580c adds a round on the ECO's own route. ``eco_extract.tcl`` extracts
``5_4_eco_droute.odb`` in a session that writes no database (``eco_droute.spef``).
``eco_resize.tcl`` reads that extraction and takes every driver of a load above 288 ps
(90% of the SDC's 320 ps, the first stage's margin) and every driver of a clock pin above
60 ps at SS (which reads about 10% above TT there) one size up, in its own function and Vt.
Every other cell is locked for the legalisation, the nets of the resized cells lose their
wires and get the first stage's box guides, and every other net keeps its wire for the
detailed route. ``eco_finish.tcl`` then reads ``5_4_eco_resize.odb``.

The round ran on run 41's clean clone with run 41's first two ECO databases, which the new
scripts do not change (``make -o .../5_4_eco_groute.odb -o .../5_4_eco_droute.odb
.../eco/6_final.gds``, 17:05 to 18:12, the scripts of d86580c but for one comment line):

* extraction, 1.6 minutes;
* 72 drivers resized: 32 AND4x1, 30 SDFHx1, 3 OR4x1, 4 BUFx16f to BUFx24, one BUFx4f and two
  clock buffers (BUFx12 to BUFx16f, on ``clknet_1_1__leaf_core_clock_1`` and ``run_local``'s
  leaf); three HB4xp67 hold buffers, at 291.5 to 305.2 ps, have no larger size and stayed;
* on the same wires the 13 failing nets read 192.0 to 246.3 ps at their worst loads, where
  they read 320.3 to 351.6 ps; on the four BUFx24 the gain is only 3.1 to 5.2 ps, since their
  slew comes from the wire, so the rule resizes some drivers for little;
* 21 of the resized cells moved in legalisation and no other cell; 324 nets were routed
  again, and no other net lacked guides;
* detailed route, 5 passes, 44.4 minutes on 12 threads, 30.7 GB peak::

     [INFO DRT-0199]   Number of violations = 3737.
     [INFO DRT-0199]   Number of violations = 450.
     [INFO DRT-0199]   Number of violations = 386.
     [INFO DRT-0199]   Number of violations = 57.
     [INFO DRT-0199]   Number of violations = 0.

  1,544,553 um of wire (1,545,224 before), no antenna violation. Runs 34 to 36, which kept
  wires beside 2,785 changed nets, stopped on DRT-1231; with 324 this one did not;
* the finish on the stage's own extraction: no slew or capacitance violator, setup +16.3 ps,
  hold +6.2 ps, one clock pin over 60 ps at SS (two before).

``make handoff`` wrote the top's views from the result: the LEF is unchanged and both
Liberty views changed. The tile's GDS was merged again on the way, so the tile's sign-off ran
again first (``signoff run signoff/nr_tile.toml -j 4 --record``, 18:37 to 19:00): ``SIGNOFF
OPEN nr_tile``, 27 passed, open only on its outline goal.

The top's whole sign-off run on the result (``signoff run signoff/nr_engine.toml -j 10
--record``, variant ``eco`` as committed, the ``electrical`` row taken out of
``signoff/pending`` beforehand, 18:59 to 19:59) read ``SIGNOFF FAIL nr_engine``, 27 passed::

   PASS  electrical   13 of 13 items passed, 465 s
   PASS  slack        36 of 36 items passed, 470 s
   FAIL  clocks       10 of 11 items passed, 651 s
           fail pending/*: nothing fails under the pending row nr_engine:clocks: remove the row
   PASS  lvs          7 of 7 items passed, 1029 s
   PASS  ir           2 of 2 items passed, 1269 s
   PASS  routing      6 of 6 items passed, 2472 s
   PASS  drc          3 of 3 items passed, 3538 s
           note: 223902 markers lie in 18 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL nr_engine (not signed off): 27 passed; failed: clocks; open: levels, goals; not applicable: frozen, antenna, faults, record

So the 22 slew pins and the clock pin are gone: ``electrical`` passes, and ``clocks`` fails
only on its pending row, which is removed; run again without it (``--only clocks -j 4 --out
build/signoff/eco_clocks``, 20:00 to 20:07) it reads ``PASS  clocks  10 of 10 items
passed``. Setup is +16.3 ps at SS and hold +6.2 ps at FF;
``runs/signoff.csv`` holds these figures, the power (169.31 mW) and the cell area (7,430.4
um2, 7,429 before). ``levels`` and ``goals`` are open on the outline goals of both levels.

Our own checks on the result (``make -k signoff-checks pictures``, 18:37 to 19:56):

* pass: scan shift through all 16 chains of both netlists, four-state reset, the netlist
  bench (workload 1,928 cycles and the reset runs), the cell mix (hold buffers 7.63% of the
  top's cell area and 7.03% of the engine's; SLVT 15.22% and 12.69%), both LEF views;
* pass: flat timing in both modes at SS and FF: setup +16.3 ps at SS, hold +22.8 ps at SS,
  +2.3 ps (func) and +5.5 ps (shift) at FF;
* pass: IR with the workload's activity, top 1.543% and 1.235%, summed with the tile's
  1.821% and 1.475%;
* pass: flat clock at FF (402.8 ps, skew 83.6 ps);
* fail: flat clock at SS, insertion 603.8 ps (603.7 before) and skew 124.6 ps (120.9
  before). The flops are as before (509.8 to 603.8 ps), but the RAM clock pins now arrive
  at 479.2 to 512.5 ps, 3.7 ps earlier, and lead the registers' mean by 64.0 ps. Which of the
  two resized clock buffers or rerouted clock nets moved them was not read;
* fail, as listed: the Liberty views of both levels, with the same counts as in run 42
  (early clock-to-output on every output, two late figures at FF and ``rst_n``'s hold
  figure at the top).

========================================  ===================  ===================
Top, ECO stage's result                   Run 42               Run 43
========================================  ===================  ===================
sign-off slew pins over 320 ps (SS)       22 (351.6 ps)        0
sign-off clock pins over 60 ps (TT)       1 (66.3 ps)          0
setup at SS, hold at FF (sign-off)        +19.0 / +6.4 ps      +16.3 / +6.2 ps
wire length                               1,545,224 um         1,544,553 um
flat clock insertion / skew at SS         603.7 / 120.9 ps     603.8 / 124.6 ps
========================================  ===================  ===================

Last, ``signoff run signoff/nr_engine.toml --release -j 10 --out
build/signoff/eco_release43`` on the same databases, views and pending rows as commit
16b8c89 (20:00 to 21:02) read ``SIGNOFF FAIL nr_engine``, 29 passed, failed only on
``levels`` and ``goals``, whose items are the outline goals' pending rows; ``clocks`` and
``electrical`` pass, and ``record`` passes 17 of 17::

   PASS  drc          3 of 3 items passed, 3661 s
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  goals        1 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL nr_engine (not signed off): 29 passed; failed: levels, goals; not applicable: frozen, antenna, faults

Not run: the round from an empty build folder (its first two stages were run 41's), and
``make signoff`` as one command with it.

Top sign-off on run 14, and run 16
==================================

Run 14's routed database (commit 7940042) got its last flow stage and GDS, and then a whole
``signoff run signoff/nr_engine.toml -j 12 --record``, which took 88 minutes, most of it in
the DRC's 476 windows, twelve at a time. Its verdict::

   SIGNOFF FAIL nr_engine (not signed off): 21 passed; failed: gatesim, routing, ir, drc;
   open: slack, clocks, electrical, goals

Gate simulation, routing, IR drop and DRC failed only because their pending rows from run 8
no longer had a miss under them, so the rows were removed. The figures went to
``runs/signoff.csv``.

=========================  ===========================  ==================================
Check                      Run 8 (da91526)              Run 14 (7940042)
=========================  ===========================  ==================================
setup, SS                  -37.8 ps                     +99.5 ps
hold, FF                   -82.7 ps (257 endpoints)     -40.3 ps (116, into the control store)
slew over 320 ps           1,379 pins, up to 1.37 ns    453 pins, up to 411 ps
port-register skew, SS     95 ps                        123.9 ps
clock slew at TT           248 ps                       123.5 ps
IR drop, top               5.29% and 6.46%              1.16% and 1.04%
gate simulation            0 of 24                      pass
DRC, routing               not finished                 pass (183,537 markers in stock rules)
=========================  ===========================  ==================================

The remaining misses::

   fail hold/func/FF: -0.040263 ns, decoder.control_data[65]$_DFFE_PP_/QN to
        control_store.ram/wd_in[65]; 116 of 17384 endpoints miss
   fail port_skew/func/SS/clk: 0.12393 ns (at most 0.0625),
        merger.m_axis_tdata[85]$_DFFE_PP_/CLK at 0.3831, mean 0.507
   fail slew/func/TT: 123.46 ps (at most 60), column[6].bank.read_data[93]$_DFF_P_/CLK
   fail slew/func/SS: 453 pins over; worst column[1].tile/fd_rdata[67] 0.4113 ns

Causes, read from the routed database with our own timing scripts:

* Hold into the control store. Its write data comes from a leaf that the builder clocked
  70 ps before the decoder's mean, and its clock line has more wire than the builder's tree,
  so its lead shrank from 60 ps at SS to about 8 ps at FF once routed. The global route's
  estimate put the launching leaf 70 ps later than routed, so hold repair there read
  +27.6 ps on this path.
* Port skew. The merger's stream registers hang on free leaves that came 116 ps before the
  top's mean already at the tree stage; the builder balances gated against free branches
  only coarsely. The top's flops spread from 453 to 631 ps at the tree stage.
* Clock slew at TT. Leaves of 8 sinks spread over 40 um beside the RAMs' pin edges, driven
  from 30 um away, routed to 35 ps of wire delay and 118 ps of slew.
* Slew at the tiles' inputs. Run 14 routed without the second design repair (cda49de).

Our own checks on run 14: scan shift 16 of 16 chains and four-state reset pass on the
routed netlists with the tiles; hold buffers 5.8% of the top's area, SLVT 19.0%; pin pairs
279 of 279; flat setup +75.6 ps; flat hold -26.3 ps at SS (the tiles' feeder inputs, which
the tile's timing view reads about 25 ps better) and -40.3 ps at FF (the control store);
every tile-to-tile hop met (hold at least +52.7 ps at FF); flat insertion 626.9 ps and skew
218.3 ps at SS; vectorless IR of both levels summed 6.48% and 7.03%.

Run 16 (aa9aae0) takes these causes into the flow. Every group of top flops on one driver
that is more than 20 ps early gets a leaf buffer of its own and delay buffers
(``leaf_balance.tcl``), the RAM delays stop where the lead at FF would fall under 62 ps,
leaves hold at most 16 sinks within 25 um, and hold repair on the global route keeps 40 ps
of uncertainty at the RAM and tile clock pins. At the tree stage (estimates, SS):

=========================  ================  ================
                           Run 14            Run 16
=========================  ================  ================
top flops                  453 to 631 ps     536 to 615 ps
port registers             453 to 623 ps     540 to 604 ps
groups moved, buffers      --                62 of 641, 34
=========================  ================  ================

Its global route had overflow 0. Design repair fixed 392 nets with 834 buffers, setup repair
in func ended at +1.5 ps, and hold repair added 1,122 buffers to reach +15.0 ps, in 62
minutes. Its detailed route was in its first pass when this record was written, so none of
its figures is routed or signed off. Not done: the tile trunk's 155 um top-level wires have
no repeater, and the routed tiles' clock pins came out 46 ps apart (264 to 310 ps at SS).

Run 18: run 16's flow with trunk repeaters, routed and signed off
-----------------------------------------------------------------

Run 18 (commit 2cf8bfc) is run 16's flow with a repeater at the middle of each of the tile
trunk's two 155 um branches, built from the routed tile of run 17 on a new machine. At the
tree stage the tiles' flops came to 562.0 ps and the top's to 558.5 ps at SS (estimates), with
two delay buffers on the trunk. The global route had overflow 0, and its repairs ended at
setup +1.0 ps in ``func`` and hold +15.0 ps after 1,103 hold buffers, in 40 minutes. The
detailed route ended with no violation after 43 minutes on 12 threads (peak 28.2 GB, 1.45 M um
of wire), where run 14 took 1 h 48 min::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:41:08, elapsed time = 00:43:22, memory = 23952.57 (MB), peak = 28150.27 (MB)

The whole sign-off run (``signoff run signoff/nr_engine.toml -j 9 --record``, 52 minutes, from
a checkout of commit 8c3cac1, whose RTL and flow are run 18's) ended::

   SIGNOFF OPEN nr_engine (not signed off): 24 passed; open: slack, clocks, electrical, rebuilt, goals

DRC, LVS, routing, IR drop, gate simulation (24 of 24), levels and setup pass. The tile's
whole run beside it passed (``SIGNOFF PASS nr_tile``, 27 checks), and ``make handoff`` then
wrote the top's views, which were committed (the run's ``rebuilt`` item had read them before
they existed). ``goals`` is the throughput of this RTL, 2,717 cycles a pass; the RTL has since
changed to 1,928 (``throughput_rtl.rst``).

=========================  =====================================  ======================================
Check                      Run 14 (7940042)                       Run 18 (2cf8bfc)
=========================  =====================================  ======================================
setup, SS                  +99.5 ps                               +65.9 ps
hold, FF                   -40.3 ps, 116 endpoints                -14.1 ps, 45 endpoints
hold, SS and TT            -11.3 ps and -30.4 ps                  -5.6 ps and -3.7 ps, one endpoint each
port-register skew, SS     123.9 ps                               35.7 ps (pass)
clock slew at TT           123.5 ps on 30 pins                    187 ps on 36 pins
slew over 320 ps at SS     453 pins, worst 411 ps                 494 pins, worst 431.5 ps
detailed route             1 h 48 min, 0 violations               43 min, 0 violations
=========================  =====================================  ======================================

The port-register skew is met, as run 16's balancing of early register groups intended. The
hold misses at FF moved from the control store to the tiles' ``fd_wdata`` outputs into the
feeders' request registers, each already behind one hold buffer::

   fail hold/func/FF: -0.014118 ns, column[2].tile/fd_wdata[17] to
        column[2].feeder.request_data[17]$_DFF_P_/D; 45 of 17384 endpoints miss
   fail slew/func/TT: 187 ps (at most 60), column[6].bank.read_data[74]$_DFF_P_/CLK
   fail slew/func/SS: 494 pins over; worst column[6].tile/fd_rdata[68] 0.4315 ns

The global route's estimate read these paths at +15 ps, so the routed wires take up to 29 ps
from them. The clock slew is on the bank read registers of column 6 behind their read clock
gate, and the input slew at the far tiles' ``fd_rdata`` pins, both on wires that the global
route's estimate reads shorter than routed. Each of these is the kind of last miss that the
ECO stage is for, and that stage does not yet complete its detailed route (run 11). It was
not run on run 18.

Our own checks on run 18 (``make`` targets of commit 8c3cac1): scan shift through 16 of 16
chains of the tile and of the top, the four-state reset check (at rest and in traffic), and
the netlist bench (the workload and reset runs on the top's final netlist with the tiles'
final netlists, group cycles 2,717 as on that RTL) pass, as do the hold-buffer and SLVT
shares. Flat timing misses hold by 5.6 ps at SS and 15.8 ps at FF (162 endpoints, the same
feeder request registers), and every tile-to-tile hop is met (hold at least +95.3 ps at FF).
The flat clock check reads 636.1 ps of insertion and 218.4 ps of skew at SS. The repeaters
did what they were for: the eight tiles' flop means now lie within 20.8 ps of each other,
where run 14's tile clock pins were 46 ps apart, and the insertion is set by the top's own
flops on the builder's tree (484.8 to 636.1 ps). The IR check was not run on the routed top.

Floydada-NR integration notes
=============================

Floydada-NR (``nr_engine``) is delivered as one hard block for the ISP. The ISP carries two of
them, one per camera pipe, and they share nothing. Each sits between the line-buffer block on
its west edge and the aggregation block on its east edge, runs on one clock and is built on
ASAP7. Its ports and their behaviour are given in the interface specification (Floydada-NR
interface).

Deliverables
------------

The block is hardened in two levels. The chip team places ``nr_engine``. The tile views are
delivered as well, so that the top can be rebuilt and timed flat.

==================================  ========================  ==============================
View                                ``nr_tile``               ``nr_engine``
==================================  ========================  ==============================
GDS                                 hardened tile             whole block, with the eight
                                                              tiles
netlist (Verilog)                   after routing             after routing, tiles as
                                                              instances
LEF abstract                        yes, for the top's build  yes
Liberty, SS (0.63 V, 100 C) and FF  yes                       yes
SPEF and SDC                        yes                       yes
tile pin order                      yes                       not applicable
==================================  ========================  ==============================

``make handoff`` collects these views in ``build/handoff/``. So far the tile is routed and
signs off, and its views (GDS, LEF, SS and FF Liberty from the routed database, netlist,
SPEF and SDC) exist. The top has reached global routing only, so it has no GDS, netlist after
routing or timing views yet, and the block is not signed off. The macros in the block have a
typical timing view only, so every figure that rests on them (the Liberty arcs through the
banks and the control store in particular) is an estimate, derated in sign-off.

Placement and pins
------------------

The block is about 640 x 320 um (plan estimate). The west stream's pins are on the west edge,
the east stream's pins on the east edge, and ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
``scan_in``, ``scan_out`` and ``bank_conflict`` on the south edge, with ``clk`` at its middle.
The pin layers are given in the LEF abstract. The block uses every metal layer up to M9 (M8
and M9 carry its power mesh only), so no chip wiring can cross it.

Clock and reset
---------------

``clk`` runs at 800 MHz in function and 100 MHz in scan shift, and there is no other clock. The
block's clock insertion, from the pin to its registers, is planned at about 500 ps (at most
595 ps); the current tree reaches 735 ps at SS (an estimate before detailed routing). The stream budgets below count from the mean clock arrival at the block's registers,
not from the ``clk`` pin. The neighbouring blocks' registers should be balanced to that arrival,
which the Liberty view includes in its port arcs.

``rst_n`` is active low and may be asynchronous. It is synchronized inside the block, and the
clock must run while it is low. Hold it low for at least two clock cycles, because a single
sample can be lost in the synchronizer. The block's reset latency is given in the interface
specification. Note that ``s_axis_tready`` and ``m_axis_tvalid`` fall two edges after ``rst_n``
is first sampled low, and that the first west beat after reset can be accepted on the fourth
edge after ``rst_n`` is first sampled high. With ``test_mode`` high the synchronizer is
bypassed, and ``rst_n`` must then be driven synchronously to ``clk``.

Stream budgets
--------------

Both streams are registered at the block's boundary, and each ``tready`` reaches only a skid
register. The block is timed with the following external delays, which the neighbouring
blocks must meet:

=============================================  ==============================  ==============================
Stream                                         Input delay                     Output delay
=============================================  ==============================  ==============================
west (``s_axis_*``, from the line buffer)      560 ps on data, valid, user     500 ps on ``s_axis_tready``
                                               and last
east (``m_axis_*``, to the aggregation block)  625 ps on ``m_axis_tready``     500 ps on data, valid, user
                                                                               and last
other ports, both modes                        40% of the period               40% of the period
=============================================  ==============================  ==============================

The other ports are timed with a BUFx4 RVT driver and a 5 fF load. A pass takes 1,024 west beats
and sends 1,144 east beats. At the specification's 2,000 cycles a pass both streams would carry
a little over half a beat a cycle. The shipped program takes 2,717 cycles a pass (measured by
the sustained workload), so today they carry about 0.4 beats a cycle. An east stall stops the block's core once
its queues fill, and a long one then also holds ``s_axis_tready`` low.

East rows
---------

Each east beat is one row of one tile's group, with the tile on ``m_axis_tuser[2:0]`` and the
kind on ``m_axis_tuser[3]`` (1 for a distance row). Rows of one tile arrive in the order that
the program pushes them, and ``m_axis_tlast`` marks each tile's last row of a pass. The order
between tiles depends on back-pressure, so the aggregation block must sort rows by tile, not by
arrival. With the shipped program a tile sends its 15 distance rows, then rows 0 to 3 of its
sixteen blocks, then rows 4 to 7 (the specification's section on the filter program).

Status pin
----------

``bank_conflict`` is a registered output that is set when two tiles address one scratchpad
bank in the same cycle, and stays set until reset. A correct program never does this, so the
pin reports a fault in the control words that software loaded, and the rows of the passes
since then do not come from the program as written. We suggest that it be wired to an ISP
status register or interrupt. It has no timing relation to the streams and falls under the
budget for other ports.

Scan
----

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, shifted at 100 MHz
with ``scan_en`` and ``test_mode`` high. All clock gates open while ``scan_en`` is high. A chain
is about 2,900 flip-flops long (plan estimate), and the chip's scan controller connects the
chains as it needs.

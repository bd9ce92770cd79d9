Top placement by column (runs 18 and 19)
========================================

The placer gathers the feeder and bank-port logic of all eight columns at the middle channel
(run 14's congestion map), so each tile's rows to and from the bank above it run to the
centre and back, and the far tiles' ``fd_rdata`` nets carried run 14's slew and hold misses.
We tried the floorplan that the data flow suggests: each column's logic between its own RAM
and its own tile, with only the buses between columns running along the band.

The trial
---------

A hook before global placement (``column_registers.tcl``, on a branch of commit 2cf8bfc)
found by name each feeder's ``fd_rdata``, ``request_data``, ``request_row`` and
``request_write`` registers and put every bit in the rows right above its own tile pin, dealt
over eight rows. Each bank's 128 read registers went into a column beside the RAM's
``rd_out`` pins, one row a bit. The gates that feed one register or RAM input alone (the read
select of each ``fd_rdata`` bit, the write-data, address and enable merge of each RAM input)
went with it, 11,656 gates in all. They were held fixed through global placement and freed for
legalization. Run 19 is this trial, and run 18 the same commit without the hook, both from
the routed tile of run 17 and each on eight threads.

The picture of the trial's global placement showed what was meant: the read selects in a
strip over each tile, the write merges beside each RAM, and the band left to wires. The
figures after placement (``3_report_func``, sign-off's ``func`` mode at SS, ideal clocks):

==================================  ==============================  ==============================
                                    Run 18, placer's choice         Run 19, by column
==================================  ==============================  ==============================
wire length after legalization      1.23 M um (0.83 M horizontal)   1.83 M um (1.42 M horizontal)
design repair                       6,655 buffers in 2,289 nets     10,685 buffers in 2,611 nets
design repair time                  9 min                           23 min
setup, ``func``                     +105.6 ps, TNS 0                -235.1 ps, TNS -2,623.2 ps
==================================  ==============================  ==============================

Run 19's worst endpoints were the bank grants, ``merger.write_select``,
``sequencer.issue_valid`` and ``fetch_valid`` and ``decoder.staging_valid``::

   merger.write_select[1]$_SDFFE_PP0P_/D   1191.42 1426.52 -235.11 (VIOLATED)
   sequencer.issue_valid$_SDFF_PP0_/D      1190.94 1414.63 -223.70 (VIOLATED)
   column[7].bank.grant[4]$_SDFF_PP0_/D    1182.61 1371.93 -189.32 (VIOLATED)

Why it lost
-----------

Every bank's read register drives a row bus to all eight feeders, and every feeder's request
register drives one to all eight banks. With the selects at the columns each of those 2,048
nets spans the whole row, where the placer's choice ends most of them at the centre. The
horizontal wire grew by 70% and design repair had to buffer every bus. The bank grant, which
feeds the write merge of its RAM, went with that merge to the RAM, and its request inputs
now cross up to seven columns in the same cycle, through a chain of wire buffers. The
run and stream controls that read every column's state spread the same way.

So the row buses cost less at the centre than along the band, and the misses of run 14 at
the tile inputs are better met where they arise: design repair on the global route, which
run 14 lacked, and hold repair with margin at the tile clock pins (run 16's flow). We kept
the placer's choice and stopped run 19 in its clock-tree stage. Not tried: holding only the
``fd_rdata`` registers at their tiles with the selects left free, which moves the long wire
from the tile's input into the bank-to-feeder cycle, and a placement region for each
column's control. Neither was judged at global route, so the congestion map and hold of
this trial were not read.

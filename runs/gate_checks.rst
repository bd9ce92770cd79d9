Gate-level scan shift and reset checks
======================================

Run 5 of the run table: our own scan shift and four-state reset checks
(``tests/gate/``), on the tile's placed netlist of 13:29 and the top's placed netlist of
10:34, both from the RTL of commit 55efb2d.

Scan shift
----------

Verilator, with cell models written from the ASAP7 TT Liberty functions and a clock gate
model of our own. Every chain traced, and the pattern came out of every ``scan_out`` after
exactly the traced length:

=====  ===============================  ===========================================
Level  Chains                           Lengths
=====  ===============================  ===========================================
tile   16, 4,760 flops                  297 (inverted) and 298 (true), alternating
top    16, through eight tiles and the  2,780 to 2,792, 404 to 408 of the top's own
       top's 6,489 flops                flops on each chain
=====  ===============================  ===========================================

The tile took 61 s and the top 192 s. The tile's database after its clock tree (about 1,000
clock buffers) also passed, in 71 s.

Reset
-----

Icarus, every flop unknown at the start, ``rst_n`` low for 16 edges and high for 300. The
handshakes came out exactly as the interface gives them (``s_axis_tready`` and
``m_axis_tvalid`` defined from edge 2, ``bank_conflict`` from edge 3). These did not::

   FAIL top running: m_axis_tuser is x ... undefined
   FAIL top running: m_axis_tlast is x ... undefined
   FAIL tile running: fd_req_write, fd_req_bank, fd_req_row never defined
   FAIL tile running: rc_out_tag is xx000 (bits 4:3 unknown)

The tile's feeder request fields loaded only on a feeder access, the chain tag loaded from
queue entries that are not reset, and the merger's output row loaded from FIFO entries that
are not reset. None of these is read while its valid bit is low, but they are control
outputs, and an unknown on them reaches the neighbouring tile and the aggregation block. The
fix (commit bfd0828) resets them, and the tag and framing bits now change only with a row.
The bench passed again on that commit (13 of 13 bench items, 30 of 30 and 19 of 20 mutants
caught, 99.8% of lines and 99.1% of branches covered).

After the fix both checks were run again with the routed tile (run 6) in every column of the
top's placed netlist of run 8: reset passed in 227 s (``m_axis_tuser`` and ``m_axis_tlast``
defined from edge 2, every tile output from edge 1), and the scan shift passed in 236 s with
chains of 2,780 to 2,792 flops.

Each check was seen to fail on a bad input: a chain cut by tying one SI pin to 0 (the trace
stops and 148 flops are on no chain), one scan flop's SE tied low (the pattern does not come
out), two SI pins swapped between chains 3 and 4 (each ends on the other's port), and the
reset taken off the output queue's write pointer or off ``bank_conflict`` (the outputs they
drive go unknown).

Not covered: the reset check sees a missing reset only where it reaches a port while the
inputs are idle, and the scan check tests shift only, so an SE pin tied high, which breaks
capture, would pass.

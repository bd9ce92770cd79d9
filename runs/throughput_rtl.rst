The throughput structure in the RTL
===================================

The sustained workload took 2,717 cycles a pass against the limit of 2,000
(``nr_engine:goals:bench_group_cycles``). The throughput structure study had found a tile
structure and a cube-order program that take 1,921 cycles a pass in the model, and the
design review of that change had asked for 22-row queues, a clear of the last-pass flags
and the third loop counter at reset and at every pass start, and no exchange for RF0X with
``fma_a_exchange``. Commit e5b3639 puts the structure into the RTL:

* FMA1, CMP1 and FEED1 behind the FMA, compare and feeder input registers, read through
  codes 4 to 6 with the consumer's prev bit (issued bits 79:73),
* a lane exchange on FMA operand a after its select (issued bit 96), which exchanges RF0X
  back to RF0,
* output queues of 22 rows with ``queue_full`` at 19,
* fair chain slots, where a tile takes an empty slot only if its owner, tile
  ``(edge count - tile_id) mod 8``, is the tile itself or one west of it,
* the sequencer's third loop level and three last-pass flags, which set ``push_last`` from
  stored bits 72, 125 and 127.

No port of the tile or the top changed. The cube program became the shipped program of
every bench case, and the model's defaults became 22-row queues and fair slots. We took the
stop level from the model with east stalls (``python3 runs/queue_stop.py``). At 19 rows no
queue overflows under 40 stall patterns, and at 20 rows 30 of them overflow, because three
pushes can still land after the count is seen.

Sign-off with ``--only lock,design,bench,mutants,coverage -j 4`` on commit 2effccb:

::

    PASS  bench        15 of 15 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 94 s
            note: lines: 99.8% by the design's own bench alone, which is what binds at a release
            note: branches: 99.2% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 670 s
            note: survivor 9 (all): rtl/tile/nr_result_chain.sv:42: column[7].tile.result_chain.owner[0] stuck at 1
            note: survivor 109 (control): rtl/tile/nr_output_queue.sv:59: column[0].tile.output_queue.full stuck at 0 in '!full'
    figures: bench_cycles=9063 bench_group_cycles=1928

==============================================  ===================  ====================
Figure                                          Before (bfd0828)     After
==============================================  ===================  ====================
``group_cycles``, sustained workload            2,717                1,928
pass in the model, words, drain and east port   2,716                1,921
mutants caught, all and control                 30 of 30, 19 of 20   29 of 30, 19 of 20
coverage, lines and branches                    99.8%, 99.1%         99.8%, 99.2%
tile cells, synthesized                         35,930               42,237
tile cell area, synthesized                     4,732.1 um²          5,853.2 um²
tile flip-flops and clock gates                 4,760 and 20         6,996 and 34
==============================================  ===================  ====================

The "before" mutant and coverage figures are those of the bench on 78b217d and bfd0828, and
the "before" synthesis is run 17's. Tile 0's last rows come 1,920, 1,920 and 1,928 cycles
apart. Tile 0 takes only the slots that it owns, so that spacing moves by up to 8 cycles with
the phase of the slot count, and the model gives the same three figures with its count
started at 3.

Three faults turned up on the way. The configuration run's threshold and program packets
followed data beats without ``s_axis_tlast``, so the model and the RTL both counted them as
data and the run never changed a threshold within a pass. Its data packets now end before
each other packet, and two more passes run the direct-order program and the cube program
with LOOP3 = 1. The first full run left a sequencer mutant alive (bit 3 of pointer 2, which
the cube program never sets), and the direct-order pass catches it. And this branch's
testbench lacked the ``reset_traffic`` run that ``signoff/nr_engine.toml`` lists, so coverage
and mutants stopped until main's testbench was merged in.

The two survivors cannot be seen at the ports. Tile 7's owner compare ``owner <= 7`` holds for
every 3-bit owner, and a queue never fills while ``queue_full`` stops the core at 19 rows, so
``!full`` in the push accept never matters. Neither was proved with a formal tool.

Not run: timing of any path, placement, routing, gate simulation, the netlist bench and every
flat check. The exchange on FMA operand a adds a 4-way lane select on the path from the
register file to the lane input register, and the transport has 11 sources in place of 8.
The tile's cell area fills the present core to about 72% (estimate), so the outline of 9,300
um² no longer holds at 58%.

Floydada-NR design review
=========================

The plan was reviewed before any design work, against the targets and the plan alone.
Concrete cases were worked through it (area and pin counts against the floorplan, timing
budgets across the boundaries and corners, the clock and power plans, and the design's own
hazards), and only faults that could be shown were reported. Cases 1 to 12 come from that
review, and cases 13 to 18 from a second reading of the plan. Every fix below is in the design
specification and the interface specification.

Status
------

The status is that of the present structure: the tile of run 20 (signed off but for its
outline) and the top of run 43, the ECO stage's result (commit d86580c), whose whole sign-off
run passes every group but the outline goals of both levels. Runs 6, 12 and 14 measured the
same cases on the structure before commit 4e3fc4c.

=========================  ==========  ===================================================================
Cases                      Status      Evidence
=========================  ==========  ===================================================================
1, 4, 5, 6, 7, 14, 15,     closed      The bench runs named in the cases pass on the RTL, bit for bit
16, 18                                 against the model (15 of 15 bench items on commit 78b217d), and
                                       sign-off's gate simulation passes 24 of 24 runs on the final
                                       netlist of the top in run 43.
3                          closed      The shipped program assembles into the 256-word store.
8                          closed      The top's global route has overflow 0, the ECO stage's detailed
                                       route ends with no violation, and sign-off's routing and DRC
                                       checks pass (run 43).
10                         closed      The first syntheses are counted (runs 1 and 2), and the
                                       specification's planned sizes follow them.
11                         closed      The bench runs with in-place write-back pass on the RTL and in
                                       gate simulation of run 43's final netlist, with our own model
                                       named as the macro's model.
2, 12, 13                  closed      The sustained workload measures 1,928 cycles a pass against 2,000
                                       on the RTL since commit 4e3fc4c (was 2,717), and run 43's
                                       sign-off run reads the same figure; the bursty runs pass. The
                                       changed tile is routed and passes sign-off but for its outline
                                       (run 20, case 19).
9                          closed      Hold buffers are 6.95% of the tile's area (run 20) and 7.63% of the
                                       top's (run 43), under the 8% limit, and hold passes at every
                                       corner on the top (+6.2 ps at FF, run 43).
17                         no test     The state cannot be reached from the ports.
=========================  ==========  ===================================================================

Case 13, the first case of the second reading, was closed by a change of the tile's structure:
the sustained workload measures 1,928 cycles a pass (commit 4e3fc4c), where it measured 2,717.
The change was reviewed like the plan and gave cases 19 to 21 below. Case 22 came from reading
the interface specification against the RTL after the change.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - 1
     - Two back-to-back feeder reads are followed by a frozen edge. If the macro is clocked on
       that edge, the bank read register loses a row or takes X, and the control store loses a
       word the same way.
     - high
     - Every SRAM clock passes through a clock gate enabled by ``run``, so a frozen edge never
       reaches a macro.
     - Backpressure run, with east back-pressure toggling during back-to-back feeder reads,
       compared bit-exact with the model.
   * - 2
     - All tiles use their banks about 80% of cycles at the same program points. A group sent
       as 128 consecutive beats to one bank lands at about 0.2 beat a cycle, so a pass takes
       2,600 to 5,100 cycles, and a beat that arrives while its bank is busy overwrites the one
       in the skid register.
     - high
     - The groups of a pass are interleaved row by row (beat ``j`` to bank ``j mod 8``). The
       writer stages one row per bank and drops ``s_axis_tready`` when the target row is full,
       and the program leaves a feeder-free word in every 16. The bursty runs pass, and the
       sustained workload's pass (2,717 cycles, run 14) is one cycle longer than the model's
       count for the program with the east port (2,716, cube-order study), so the west stream
       adds at most one cycle to the pass. The limit of 2,000 itself is case 13.
     - Sustained workload (``FIGURE group_cycles`` at most 2,000) and a bursty west-stream run.
   * - 3
     - Stored words carry literal row addresses, so the forward transform alone needs 256
       distinct words and the whole schedule about 1,000, against a 256-word store.
     - high
     - The sequencer fills each word's row from pointer registers that step with the loops.
     - The sustained workload's program assembles into the 256-word store.
   * - 4
     - With one chain slot a word and a named tile to fill it, the 1,024 output rows need 1,024
       words with distinct tiles at the end of each group. That does not fit in 2,000 cycles
       beside about 1,600 FMA issues.
     - high
     - Each tile has an 8-row output queue. A row takes the first empty chain slot that passes
       its tile, and ``queue_full`` stops the core through ``run``.
     - Sustained workload, and an assertion that no queue overflows.
   * - 5
     - No tile pin, word field or bank row carries the hard threshold, so the compare has
       nothing to compare with.
     - medium
     - The sequencer fills a 16-bit immediate in each word from the active threshold
       registers, and the immediate is a transport source.
     - Config run with two threshold values across passes.
   * - 6
     - A threshold or loop count sent for the next pass is written in the middle of the current
       pass, and the rest of that pass uses it. A control-word packet writes a store that is
       read every cycle.
     - high
     - Thresholds and loop counts go to pending registers that become active at the swap of
       the halves. A control-word packet waits with ``s_axis_tready`` low until the sequencer
       is idle.
     - Config run that sends configuration in the middle of a pass.
   * - 7
     - Reset is asserted in cycle N, but ``s_axis_tready`` shows 1 until the end of N, so a beat
       is accepted on the edge where the decoder resets and is lost.
     - medium
     - The handshake registers enter reset one cycle before the logic behind them and leave it
       no earlier.
     - Reset run, which resets in mid-traffic and attempts a transfer in the first cycle after
       reset ends.
   * - 8
     - About 2,300 bus nets cross every vertical cut of the top, against about 3,200 tracks in
       a 60 um feeder band and over the macros. That is 96% after the router's layer
       adjustment.
     - high
     - The feeder band is 100 um and the top about 640 x 320 um (696.82 x 336.96 um as built),
       which brings the use to about 67% of the usable tracks. Run 2's global route had no
       overflow, and run 14 routed with overflow 0 and no detailed-route violation.
     - Top global route and its congestion map, before any other tuning of the top (runs 2 and
       14), and sign-off's routing and DRC checks (run 14).
   * - 9
     - With the SRAM clock pins at the registers' arrival, the 9 x 138 macro inputs with 50 ps
       of hold need about 6,200 hold buffers, 11 to 13% of the top's cell area against a limit
       of 8%.
     - medium
     - The SRAM clock pins are clocked about 60 ps ahead of the registers, within the 100 ps
       skew limit. Runs 8 and 9 moved each RAM's clock gate up the top's tree, which hung some
       gates on wires of up to 270 um, so from run 14 the gates sit on a clock spine of their
       own with delay buffers. On run 14's routed database the RAM pins lead the flops' mean by
       73.7 ps flat at SS, and hold buffers are 5.8% of the top's area and 5.2% of the tile's
       (run 6), so the fault shown here is fixed. The control store's line has more wire than
       the builder's tree, and its lead falls to about 8 ps at FF once routed, so hold into it
       misses by 40.3 ps at FF (116 endpoints, an estimate on the RAM's typical view). The skew
       among all registers is 218.3 ps at SS. Run 16 stops adding delay where a RAM's lead at
       FF would fall under 62 ps and keeps 40 ps of hold margin at the RAM clock pins. The ECO
       stage's repair on the routed top's extraction closes the rest: hold passes at every
       corner in run 43, with hold buffers at 7.63% of the top's area.
     - Hold-buffer area and flat clock skew scripts (``flow/checks/``) and sign-off's hold
       check, run on the routed top (run 43).
   * - 10
     - The feeders and bank ports alone need about 11,700 cells before repeaters and staging,
       so the top comes to 24,000 to 30,000 cells rather than the planned 16,000.
     - medium
     - The first synthesis counts the top, and the specification then corrects its planned
       size. No function is cut and nothing is padded.
     - First synthesis cell counts of the tile and the top (runs 1 and 2).
   * - 11
     - The kit's SRAM model ORs a write into the old word and drives X after an edge with
       ``ce_in`` low, so in-place transforms would not match the reference model.
     - medium
     - We write our own behavioural model of the macro and name it as the macro's model.
     - Bench runs with in-place write-back, on RTL (15 of 15 items) and in sign-off's gate
       simulation of run 14's final netlist (24 of 24).
   * - 12
     - Without packing the in-lane Haar levels the FMA count is about 1,940 issues a group, not
       the 1,700 first planned.
     - medium
     - The in-lane levels take 1.75 FMA issues a row through lane exchanges and select merges,
       about 1,620 issues a group. The shipped program issues 1,579 FMA operations a group
       (model), so the count is met. The pass is bounded by the register file's single write
       port instead, which is case 13.
     - Sustained workload (``FIGURE group_cycles``) and the model's issue count.
   * - 13
     - Pushes that start late stretch the pass past 2,000 cycles. With about 1,168 FMA issues
       before the first push, 1,024 rows through the one east port at one a cycle end near
       cycle 2,190.
     - high
     - The program interleaves pushes of finished rows with the remaining work, and the
       schedule budget counts output port cycles. Open at 2,717 cycles a pass. The single
       register-file write port bounds the loops, and with the across-block inverse last the
       first pixel row is final only after about 1,088 FMA issues. A cube order in the model
       takes 2,434 (2,357 with a second write port), and its port bounds alone come to about
       2,014, so the tile's structure changed (cases 19 to 21). The model takes 1,921 cycles
       a pass and the RTL 1,928 since commit 4e3fc4c.
     - Sustained workload (``FIGURE group_cycles``), 2,717 in run 14's sign-off (first
       measured on commit 5809776).
   * - 14
     - A threshold or loop-count packet sent for a later pass overwrites the pending value of a
       pass that is already fully loaded.
     - high
     - A configuration packet that follows the last data beat of a pass waits, with
       ``s_axis_tready`` low, until that pass has started.
     - Config run.
   * - 15
     - Reset does not reach the core registers while ``run`` is low, because ``run`` gates
       their clocks.
     - high
     - Every clock gate driven by ``run`` or ``chain_run`` is held open while reset is
       asserted.
     - Reset run, which resets during an output stall.
   * - 16
     - A pass can start while its control store is being rewritten.
     - high
     - A control-word packet waits while a fully accepted pass waits or runs, and no pass
       starts from the edge that writes the packet's first word until its last word is written.
     - Config run.
   * - 17
     - Control words loaded while ``run`` is low are lost, because the control store's clock
       is gated.
     - high
     - A control-store write completes only on an edge where the store's clock runs, and the
       decoder holds the word with ``s_axis_tready`` low until then. The state cannot arise in
       this design anyway: a pass ends 16 running cycles after its last word, and tile 7's
       last push comes 8 cycles after that word, so ``run`` never falls while the sequencer
       is idle.
     - None at the ports can reach it. A copy of the RTL without the guard passed every run,
       which shows the state is unreachable rather than covered.
   * - 18
     - The order of rows on the east stream depends on back-pressure, so no model can predict
       it.
     - medium
     - Each row carries its tile and kind on ``m_axis_tuser``, ``m_axis_tlast`` marks each
       tile's last row, the order is specified within a tile only, and the testbench compares
       tile by tile.
     - Every bench run.

Review of the throughput change
-------------------------------

Case 13 calls for a structural change. The change studied in the model adds a
previous-result register behind each unit (FMA1, CMP1 and FEED1), a lane exchange on FMA
operand a, 24-row output queues with ``queue_full`` at 21, fair result-chain slots, and a
third loop level with a last-pass flag in the sequencer. Its cube program takes 1,921 cycles
a pass in the model. It was reviewed like the plan, against the targets and the changed plan
alone, and cases 19 to 21 came out of that review. The RTL took the change with 22-row
queues stopping at 19 rows (commit 4e3fc4c).

The review also worked through these cases and found them sound in the model: the queue
threshold of 21 of 24 under 40 patterns of ``m_axis_tready`` stalls (the queues reach 24 rows
and never overflow), fair slots from every phase of the slot count at a pass start (no tile
starves and the pass stays at 1,921), the result chain at 9 edges from tile 0 to the east
port, no read of a holding register before enough results have reached it in a pass, and the
west stream loading 1,024 beats within 1,094 cycles. It found that 22 rows are enough for
1,921 cycles (21 rows give 1,925), and that a group's last row leaves the east port 2,037 to
2,044 cycles after its pass starts, so the group cycle figure must be taken as the spacing of
passes, as the bench does today.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - 19
     - The change adds about 1,160 um2 of cells to a tile whose locked outline has a core of
       8,823 um2, so the starting utilization becomes about 71% against the specification's
       58% (62% even without the deeper queues). At 58% the tile needs a core of about
       10,820 um2 (a die near 75.7 x 149.3 um), and the top a die near 265,500 um2, against
       the locked 9,300 and 235,000 um2.
     - high
     - Open. The queue depth is cut to 22 rows, which the model shows is enough. The changed
       tile synthesizes to 5,853.2 um2 (was 4,732.1), and at 58% its outline is 75.6 x 151.2
       um (11,430.7 um2), which is in the pending list against the locked 9,300.
     - Trial synthesis and floorplan of the changed tile (commit 4e3fc4c), and run 20, which
       routed it at that outline and read ``SIGNOFF OPEN nr_tile``, open on the outline goal alone.
   * - 20
     - The interface specification still describes 8-row queues that stop at 5, the first
       empty chain slot, no previous-result registers or exchange on operand a, two loop
       levels, and no reset of the new registers, so a testbench written from it would expect
       the present behaviour.
     - medium
     - Fixed. The queue, east stream, sources, execution timing, sequencer and reset sections
       changed with the RTL, and the document states that RF0X with ``fma_a_exchange`` gives
       no exchange.
     - Every bench run, on vectors from the changed model (15 of 15 on commit 2effccb).
   * - 21
     - The last-pass flags have no reset and no clear at a pass start. After a reset during
       cube 3's inverse loop, the first pass sets ``push_last`` on word 208 of cube 0 and
       marks the group's 47th row as its last. A loop count of 0 or 1 around the marked push
       never sets the flag, and the group gets no ``tlast``.
     - low
     - Fixed. The flags and the third loop counter clear at reset and at every pass start, and
       the interface states that the loops around the marked push run at least two passes.
     - The config run's pass with LOOP3 = 1. A mutant that drops only the reset clear is
       equivalent, since the pass-start clear always comes first, so no run can catch it.
   * - 22
     - ``rst_n`` is sampled low on exactly one edge while rows flow east with
       ``m_axis_tready`` high. The merger is in reset for one edge (edge 3) and the tiles for
       the next (edge 4). On edge 4 the merger takes the row still held in tile 7's chain
       register, and a row of the interrupted pass (tile 6's, in a scratch simulation of the
       RTL) is valid on the east stream from edge 5, with no pass loaded.
     - low
     - Open in the RTL. The interface specification and the integration notes require
       ``rst_n`` low on at least two edges, and with two edges nothing leaks. The RTL fix,
       holding the merger's FIFO writes for one more edge after its reset, is not made in the
       signed-off design.
     - None in the bench, whose shortest reset is two edges. Found by reading the interface
       specification against the RTL after the structure change, with a scratch simulation.

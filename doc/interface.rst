Floydada-NR interface
=====================

Floydada-NR (``nr_engine``) filters groups of sixteen 8x8 FP16 blocks. Rows arrive on a
128-bit AXI4-Stream on the west edge, eight tiles (``nr_tile``) run one program from the
control store on their own groups, and filtered rows leave on a 128-bit AXI4-Stream on
the east edge. This document gives what is seen at the ports and what software controls.
Everything runs on the single clock ``clk``, on its rising edge.

A row is 128 bits holding eight binary16 values. Lane ``i`` is bits ``16*i+15:16*i``.

Ports of the engine
-------------------

=====================  =====  =====  ===============================================
Port                   Dir    Width  Function
=====================  =====  =====  ===============================================
``clk``                in     1      core clock, 800 MHz
``rst_n``              in     1      reset, active low, asynchronous to ``clk``
``s_axis_tdata``       in     128    west stream data
``s_axis_tuser``       in     2      packet kind, see below
``s_axis_tlast``       in     1      last beat of a packet
``s_axis_tvalid``      in     1      west stream valid
``s_axis_tready``      out    1      west stream ready
``m_axis_tdata``       out    128    east stream data, one filtered or distance row
``m_axis_tuser``       out    4      ``[2:0]`` tile, ``[3]`` row kind (1 = distance)
``m_axis_tlast``       out    1      last flag of the row (see East stream)
``m_axis_tvalid``      out    1      east stream valid
``m_axis_tready``      in     1      east stream ready
``bank_conflict``      out    1      sticky flag, two feeders met on one bank
``scan_en``            in     1      scan shift enable, opens every clock gate
``test_mode``          in     1      test mode, bypasses the reset synchronizer
``scan_in``            in     16     scan chain inputs
``scan_out``           out    16     scan chain outputs
=====================  =====  =====  ===============================================

Both streams follow AXI4-Stream: a beat moves on a rising edge where ``tvalid`` and
``tready`` are both high. ``tkeep`` and ``tstrb`` are not used, and every beat is a whole row.

``scan_en`` and ``test_mode`` must be low in function. ``scan_en`` opens every clock gate of
the engine, so while it is high the register files, the queues and every stopped register load
on every edge. The scan chains are stitched into the netlist after synthesis. In the RTL
``scan_in`` has no load and ``scan_out`` is always 0.

West stream packets
-------------------

The kind of a packet is taken from ``s_axis_tuser`` on its first beat. ``s_axis_tlast``
ends a packet.

=============  ===================  ==========================================================
``tuser``      Kind                 Beats
=============  ===================  ==========================================================
0              data                 rows of the groups of the next pass
1              control words        one 128-bit control word a beat, stored from address 0
2              configuration        one register write a beat
3              reserved             accepted and discarded, never held
=============  ===================  ==========================================================

Data
~~~~

One pass filters eight groups, one per tile, and takes 1,024 data beats. Tile ``k`` works on
group ``k`` in bank ``k``. The groups are interleaved row by row: beat ``j`` of a pass goes to
bank ``j mod 8``, row ``j div 8`` of that bank's next half. Row ``8*b + r`` of a group is
row ``r`` of block ``b`` (block 0 is the reference block). A data beat counter counts the
beats of the pass across packets, so a pass may be sent as one packet or as several, and a
data packet of more than 1,024 beats goes on into the next pass.
``s_axis_tlast`` on a data beat ends the packet, and the beat after it starts a new packet
whose kind is read from its ``s_axis_tuser``, but the pass count does not see it. Once all
1,024 beats of a pass have gone to their staging rows, the next data beat waits in the
decoder until that pass has started.

Control words
~~~~~~~~~~~~~

Beat ``n`` of a control-word packet is written to control store address ``n mod 256``, so a
packet of more than 256 words overwrites its own first words, the later word winning. The words
are written into the store only while the sequencer is idle and only on edges where the core
runs. A control-word packet therefore waits while a pass runs, and also while all 1,024 beats
of the next pass have gone to their staging rows but that pass has not started, so the loaded
groups run on the program that came before them in the stream. From the edge that writes its
first word until its last word is written, no pass starts. A beat of the packet that is only
held in the decoder does not stop a loaded pass from starting: that pass starts, and the packet
then waits until it has ended. Because the store is written only while no pass runs or waits, a
write and a read of the store never meet.

Configuration
~~~~~~~~~~~~~

Each beat writes one pending register: ``tdata[7:0]`` is the register number and
``tdata[31:16]`` the value. The other bits of the beat are ignored. The pending registers are
copied into the active ones when a pass starts, so a pass uses the values that were written
before its start. Values sent between the data beats of a pass therefore apply to that pass. A
configuration packet that follows the last data beat of a pass waits until that pass has
started, so it applies to the pass after it, and a register write never falls on the edge of a
pass start. Two writes to one register act in stream order.

========  ========  =====  ==========================================
Number    Name      Bits   Use
========  ========  =====  ==========================================
0         THR0      16     immediate source 1, the hard threshold
1         THR1      16     immediate source 2
2         THR2      16     immediate source 3
4 to 7    LOOP0-3   8      loop counts, ``value[7:0]``
========  ========  =====  ==========================================

Writes to other numbers are accepted and have no effect. Reset clears every register.

Flow control of the west stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``s_axis_tready`` is a register. Behind it the decoder holds two beats: a head register, whose
beat goes to its target, and a skid register. A beat that has to wait stays in the head
register. ``s_axis_tready`` stays high until one more beat has been taken into the skid
register, and falls on the edge that takes it. It rises again on the edge that passes the head
beat on. A beat waits for any of the reasons above, and a data beat also while the staging row
of its bank is still full. A reserved beat never waits. The decoder fills a staging row and
writes a pending register on any edge, but it writes a staging row into its bank, and a control
word into the store, only on edges where the core runs. A long stall of the east stream
therefore also holds the west stream once a data beat finds its staging row full or a control
word waits (see Output queues and the result chain). ``s_axis_tready`` is low during reset. No
beat is ever dropped once accepted, except by a reset.

East stream
-----------

Each row that a tile pushes to its output queue leaves as one beat. ``m_axis_tuser[2:0]``
gives the tile (and so the group), ``m_axis_tuser[3]`` the kind that the pushing word gave
(0 for a filtered pixel row, 1 for a distance row), and ``m_axis_tlast`` the word's last
flag. The rows of one tile leave in the order in which that tile pushed them. The order
between rows of different tiles is not specified: it depends on back-pressure, because
a tile's queue head takes an empty slot of the result chain that passes it (see Output queues
and the result chain).
``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` hold while ``m_axis_tvalid`` is
high and ``m_axis_tready`` low. While ``m_axis_tvalid`` is low, ``m_axis_tdata`` carries no
row and can change on any edge (see Reset).

A row that tile ``k`` pushes at the end of cycle ``t`` enters the tile's result-chain register
at the end of ``t+1`` at the earliest, and then moves one tile a cycle. A row that enters
tile 0's chain register on edge 0 is on ``m_axis_tdata``, with ``m_axis_tvalid`` high, from
edge 9 on, when the chain keeps moving and the merger holds no earlier row (edge ``9 - k``
for a row that enters tile ``k``'s register on edge 0). The specification's limit is 10.
Behind the chain the merger holds up to ten rows, in an eight-row FIFO, the output register
and its skid register.

Control words
-------------

A control word is 128 bits. The sequencer reads one word a cycle from the store, fills in
its bank row and its immediate, and issues it to tile 0. Tile 0 executes a word one running
cycle after the sequencer issues it, and tile ``k`` executes each word exactly ``k`` running
cycles after tile 0.

Stored word
~~~~~~~~~~~

=========  ===================  ===============================================================
Bits       Field                Meaning
=========  ===================  ===============================================================
2:0        ``fma_a``            source of FMA operand a
5:3        ``fma_b``            source of FMA operand b
8:6        ``fma_c``            source of FMA operand c
9          ``fma_en``           issue an FMA
10         ``fma_neg_prod``     negate the product
11         ``fma_neg_c``        negate the addend
12         ``fma_b_one``        use +1.0 for b
13         ``fma_c_zero``       use -0.0 for c
16:14      ``cmp_a``            source of compare operand a
19:17      ``cmp_b``            source of compare operand b
22:20      ``cmp_op``           compare operation
23         ``cmp_en``           issue a compare operation
31:24      ``lane_mask``        per-lane select for the select operation, bit ``i`` for
                                lane ``i``
33:32      ``exchange``         exchange distance of RF0X and ``fma_a_exchange``: 0 none, 1, 2,
                                3 = distance 1, 2, 4
36:34      ``rf_read0``         register read port 0 address
39:37      ``rf_read1``         register read port 1 address
42:40      ``rf_read2``         register read port 2 address
45:43      ``rf_write_addr``    register write address
48:46      ``rf_write_src``     source written to the register file
49         ``rf_write_en``      write the register file
50         ``fd_en``            one feeder access
51         ``fd_write``         1 = write, 0 = read
52         ``fd_home``          1 = the tile's own bank, 0 = bank ``fd_bank``
55:53      ``fd_bank``          bank number
62:56      ``fd_offset``        row offset, added to the selected pointer
63         ``fd_other_half``    1 = the other half of the bank
66:64      ``fd_write_src``     source of the feeder write data
69:67      ``push_src``         source pushed to the output queue
70         ``push_en``          push one row
71         ``push_kind``        kind tag of the row, 1 = distance
72         ``push_last``        last flag of the row
73         ``fma_a_prev``       FMA operand a from a previous-result register (see Sources)
74         ``fma_b_prev``       likewise for ``fma_b``
75         ``fma_c_prev``       likewise for ``fma_c``
76         ``cmp_a_prev``       likewise for ``cmp_a``
77         ``cmp_b_prev``       likewise for ``cmp_b``
78         ``rf_write_prev``    likewise for ``rf_write_src``
79         ``fd_write_prev``    likewise for ``fd_write_src``
95:80      ``imm``              literal immediate
97:96      ``ptr_sel``          pointer added to ``fd_offset``
99:98      ``imm_sel``          0 literal ``imm``, 1 THR0, 2 THR1, 3 THR2
101:100    ``loop``             0 none, 1 end of inner loop, 2 end of outer loop, 3 end of
                                program
103:102    ``count_sel``        loop count register LOOP0 to LOOP3
111:104    ``target``           address of the loop's first word
113:112    ``step_sel``         pointer stepped after this word
120:114    ``step``             added to that pointer, modulo 128
124:121    ``clear``            mask of pointers cleared after this word
125        ``loop_third``       with ``loop`` 2, the end of the third loop instead of the
                                outer one, and with ``push_last_final``, the third loop must
                                be in its last pass too
126        ``fma_a_exchange``   exchange the lanes of FMA operand a by the ``exchange``
                                distance
127        ``push_last_final``  set the last flag in the loops' last pass (see Sequencer)
=========  ===================  ===============================================================

Issued word
~~~~~~~~~~~

The word that the tiles receive has bits 79:0 as stored, except bits 63:56, which hold the
bank row: ``row[6:0] = (pointer[ptr_sel] + fd_offset) mod 128`` and
``row[7] = current_half xor fd_other_half``, and bit 72, which is the stored ``push_last``
or 1 when ``push_last_final`` is set and the loops are in their last pass (see Sequencer).
Bits 95:80 hold the immediate chosen by ``imm_sel``, bit 96 holds the stored
``fma_a_exchange`` (bit 126), and bits 127:97 are zero.

Sources
~~~~~~~

Every operand, write and push field selects one of eight sources by its code. The three
FMA operands, the two compare operands, the register write and the feeder write each have a
prev bit as well, which turns codes 4 to 6 into the unit's previous result. The values are
those that the tile holds in the cycle in which it executes the word.

====  ====  ===========  =====================================================================
Code  Prev  Name         Value
====  ====  ===========  =====================================================================
0           RF0          register file read port 0 (``rf_read0``)
1           RF1          read port 1 (``rf_read1``)
2           RF2          read port 2 (``rf_read2``)
3           RF0X         read port 0 with lanes exchanged: lane ``i`` takes lane ``i xor d``
4     0     FMA          the FMA result register
5     0     CMP          the compare result register
6     0     FEED         the feeder input register
7           IMM          the issued immediate in every lane
4     1     FMA1         the FMA result before the present one
5     1     CMP1         the compare result before the present one
6     1     FEED1        the feeder row before the present one
====  ====  ===========  =====================================================================

The prev bit has no effect with codes 0 to 3 and 7, and the push has no prev bit, so it
cannot read FMA1, CMP1 or FEED1. With ``exchange`` 0, RF0X equals RF0.

With ``fma_a_exchange`` set, FMA operand a is exchanged after its source is selected: lane
``i`` takes lane ``i xor d`` of the source, with ``d`` from ``exchange`` as for RF0X. This
works with every source. RF0X is then exchanged twice by the same distance, so RF0X with
``fma_a_exchange`` gives no exchange and equals RF0. The other consumers never see this
exchange.

Execution timing
~~~~~~~~~~~~~~~~

Let a tile execute word ``w`` in cycle ``t``. The word's fields then act as follows, in
running cycles of that tile.

=============================  ===============================================================
Field                          Effect
=============================  ===============================================================
register write                 the register is written at the end of cycle ``t``, and word
                               ``w+1`` reads the new value, while a read by word ``w``
                               itself returns the old one
push                           the source value enters the output queue at the end of ``t``
FMA                            the result register changes at the end of cycle ``t+4``, so
                               word ``w+5`` and later read it through source FMA
compare                        the result register changes at the end of cycle ``t+1``, so
                               word ``w+2`` and later read it through source CMP
feeder read                    the bank is read at the end of ``t+2``, and the row reaches the
                               feeder input register at the end of ``t+5``, so word ``w+6``
                               and later read it through source FEED
feeder write                   the bank row is written at the end of ``t+2`` with the source
                               value of cycle ``t``
=============================  ===============================================================

The FMA and compare result registers and the feeder input register hold their values
until the next result arrives. On the edge that loads a new result, the old one moves to the
unit's previous-result register (FMA1, CMP1 or FEED1), which holds it until the result after
that. For example, if words ``w`` and ``w+3`` each issue an FMA and no other FMA issues
in between, words ``w+5`` to ``w+7`` read the result of ``w`` through FMA, and words ``w+8``
and later read it through FMA1 and the result of ``w+3`` through FMA, until the next FMA
result arrives. Every feeder read of the tile loads FEED and FEED1, a dropped read of a bank
conflict included. A pass start clears none of these registers, so the first words of a pass
read what the previous pass left in them. Operand fetch takes four cycles from the bank read
(end of ``t+2``) to the lane input register (end of ``t+6``), where word ``w+6`` can take the
row from FEED.

A read by word ``w+1`` of a row written by word ``w`` of the same tile returns the new data.
The bank edge of an access, for ordering between tiles, is given under Banks and feeders.

FMA
~~~

The FMA computes ``(-1)^neg_prod * a * b + (-1)^neg_c * c`` in IEEE binary16 with one
rounding, round to nearest, ties to even.

#. ``b`` is +1.0 when ``fma_b_one`` is set, and ``c`` is -0.0 when ``fma_c_zero`` is set.
#. Subnormal operands are replaced by zero of the same sign.
#. The product sign is ``sign(a) xor sign(b) xor neg_prod``, the addend sign
   ``sign(c) xor neg_c``.
#. A NaN operand, infinity times zero, or infinities of opposite signs in the sum give the
   canonical NaN 0x7E00.
#. Otherwise an infinite product gives infinity with the product sign, and an infinite
   addend gives infinity with the addend sign.
#. Otherwise the exact sum is rounded once to 11 significant bits, with an unbounded
   exponent range.
#. With a zero product, a non-zero addend is the result. Two zeros give -0 when both are
   negative and +0 otherwise. A non-zero product that cancels the addend exactly gives +0.
#. A rounded magnitude of 2^16 or more gives infinity, and a non-zero rounded magnitude
   below 2^-14 gives zero, each with the sign of the result.

Compare and select
~~~~~~~~~~~~~~~~~~

These operations work on bit patterns and flush nothing. NaN means exponent 31 with a
non-zero fraction.

====  ===========  ==========================================================================
Op    Name         Result in each lane
====  ===========  ==========================================================================
0     pass         a
1     abs          a with bit 15 cleared
2     min          0x7E00 if a or b is NaN, else the smaller by value, with -0 below +0,
                   and a when they are equal
3     threshold    0x7E00 if a or b is NaN, else a when ``a[14:0] >= b[14:0]``, else +0
4     select       b where ``lane_mask`` has the lane's bit set, else a
5-7   reserved     a
====  ===========  ==========================================================================

Sequencer
---------

The sequencer is idle after reset. A pass starts at the end of a running cycle in which the
sequencer is idle (the previous pass has ended), all eight next halves hold their 128 rows, and
no control-word packet is being written. On that edge the halves swap, the pending registers
become active, and the pointers, the loop counters and their last-pass flags clear. If the pass
starts at the end of cycle ``s``, the sequencer issues the word at address 0 in cycle ``s+2``
and then one word each running cycle. Addresses wrap from 255 to 0. When the sequencer is idle,
the core runs and no beat waits ahead of it, a pass whose last data beat is accepted on edge
``a`` starts on edge ``a+3``.

A loop-end field acts one word late: the word after the marked word always issues, so it
belongs to the loop body. A loop end in the delay slot of another acts one word late in the
same way, so its jump follows the word at the first one's target. The sequencer has three loop levels, each with its own counter:
``loop`` 1 ends the inner loop, ``loop`` 2 the outer loop, and ``loop`` 2 with
``loop_third`` the third loop. When such a word issues, its level's counter is compared with
``LOOPn - 1``, where ``n`` is ``count_sel``. While it is smaller, the counter increments and
the word after next is the one at ``target``. Otherwise the counter clears and the sequence
goes on. A count of 0 or 1 runs the body once. A word with ``loop`` 3 ends the program after
the word that follows it, and the loop field of that last word has no effect. If the last word
issues in cycle ``L``, the sequencer is idle again in cycle ``L+16``, so the next pass can
start at the end of that cycle at the earliest.

Each level also has a last-pass flag. Every loop end of the level sets the flag when it jumps
into the level's last pass (the counter becomes ``LOOPn - 1``) and clears it otherwise. The
new value takes effect from the word after the delay slot, so the delay slot of the loop end
that leaves the loop still sees the flag set. A word with ``push_last_final`` issues with
``push_last`` set when the inner and outer flags are set, and the third flag as well if the
word has ``loop_third``. For example, the shipped program marks the last push of its inverse
loop with both bits. That push is the delay slot of the inverse loop's end, and it carries the
last flag only in the last block-pair pass of the last block half of the last row half, which
is the group's last row. A level that runs one pass never sets its flag, so the loops around a
marked push must run at least two passes each, or the group gets no ``m_axis_tlast``.

After each word, pointer ``step_sel`` adds ``step``, and then the pointers in ``clear`` are
set to 0. The row of a word is computed with the pointer values from before its own step.

Banks and feeders
-----------------

Each bank holds 256 rows: the current group of its tile in one half and the next group in
the other. A half is rows 0 to 127 or 128 to 255. After reset the current half is rows 0 to
127 and data is written to rows 128 to 255, so the first pass after reset runs on rows 128 to
255.

A feeder access of a word that a tile executes in cycle ``t`` reaches its bank at the end
of ``t+2``, its bank edge. Accesses to one bank act in the order of their bank edges,
whichever tiles made them, so a read returns the row as written by every access whose bank
edge came earlier. Since tile ``k`` runs ``k`` cycles behind tile 0, word ``w`` of tile
``k`` and word ``w + 1`` of tile ``k - 1`` reach the bank on the same edge.

A bank serves at most one access a bank edge. When several feeders reach one bank on the
same edge, the lowest tile number wins and the other accesses are dropped. ``bank_conflict``
then rises at the end of ``t+1`` and stays high until reset. A dropped read still returns a
row at the end of ``t+5``, namely the bank read register as it stands: the row that the
winner read, or, if the winner wrote, the row of that bank's last read. A dropped write
changes nothing.

The stream writer takes only bank edges that no feeder access reaches. A program that
touches the other half of a bank (``fd_other_half`` = 1) while the next pass is loading
therefore meets the writer's rows in an order that depends on the timing of the west
stream. That order is not specified.

Output queues and the result chain
----------------------------------

Each tile has a 22-row output queue. A row from the west always keeps its result-chain slot.
Every slot has an owner: the slot that tile 0's chain register loads on chain edge ``n``
belongs to tile ``n mod 8``. Chain edges are the edges on which the chain moves, and chain edge 0 is the
tiles' first edge out of reset (edge 4 after the release, see Reset). An empty slot that
reaches tile ``k`` takes the head of its queue only if the slot's owner is tile ``k`` or a
tile west of it, so a tile gets at least one slot in eight however busy the tiles west of it
are. Tile 0 takes only its own slots, and tile 7 any empty slot. For example, slot ``n = 10``
belongs to tile 2: tiles 0 and 1 pass it by, and tile 2 or any tile east of it may fill it.

A tile whose queue holds 19 rows or more stops every core register of the engine
(sequencer, control store, tiles, feeders, banks). The stop is registered three times, so an
edge is a running edge exactly when every queue held fewer than 19 rows after the edge four
edges before it. The core therefore stops on the fourth edge after a queue reaches 19 rows
and runs again on the fourth edge after it falls below 19. Up to three more pushes can land
after the count of 19, so no push finds a queue full (a push into a full queue would be
dropped), no row is lost and every latency above is kept in running cycles. When the east
stream stalls, the merger fills, the result chain stops too, and the queues fill.

Reset
-----

``rst_n`` passes a two-stage synchronizer, bypassed when ``test_mode`` is high. Counting
edges from the first edge that samples ``rst_n`` low (edge 0), ``s_axis_tready`` and
``m_axis_tvalid`` are low after edge 2, so edge 2 is the last edge on which a west beat can be
accepted or an east row taken. The rest of the top is in reset from edge 3 on and the tiles
from edge 4 on. Beats that are still in the decoder's head or skid register at edge 2 are
discarded, the one accepted on edge 2 included. A control word that reached the store on
edge 1 or earlier stays there, because reset does not clear the store. After the first edge
that samples ``rst_n`` high (edge 0), ``s_axis_tready`` rises at edge 3, and a beat can be
accepted from edge 4 on. The stream logic and the top leave reset at edge 3, and the tiles at
edge 4. With ``test_mode`` high every one of these edges comes two edges earlier (the
handshake registers are in reset from edge 0, for example), and ``rst_n`` must then change
in step with ``clk`` like any other input.

``rst_n`` must be sampled low on at least two edges. A reset that only one edge samples low
clears the merger one edge before the tiles, and the merger can then take a row of the
interrupted pass from tile 7 and present it on the east stream after the reset.

While reset is asserted the clock gates of the core and of the result chain are held
open, so that every register is reset even when the engine was stopped by back-pressure.
Reset clears the sequencer, the pointers, the three loop counters and their last-pass
flags, the active and pending registers, the staging rows, the queues, the result chain and
its edge count, the merger and ``bank_conflict``, and sets each tile's FMA, FMA1, CMP and
CMP1 rows to +0. It does not clear the banks, the bank read registers, the control store, the
register files or the feeder input and previous-row registers, so source FEED is undefined until the tile's first
feeder read after reset, and FEED1 until its second.

``m_axis_tuser`` and ``m_axis_tlast`` are 0 after edge 2 and then change only when a row
is presented, so they are never unknown. ``m_axis_tdata`` is defined only while
``m_axis_tvalid`` is high, and in simulation it can be unknown while ``m_axis_tvalid`` is low.
Inside the engine the same holds for each tile's feeder request fields and result-chain
tag, which are 0 after reset, while the data fields beside them are not reset.

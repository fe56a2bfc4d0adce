..
   ============================================================================
   specification.rst  design, pipelines, floorplan and budgets
   ============================================================================

==========================
Longan-RRU specification
==========================

1 Design
========

Longan-RRU is the read-return unpacker of the host processor's memory link.
The link layer delivers one 544-bit flit per cycle at 1.0 GHz. Each flit
carries a header and up to two 256-bit sectors, and each sector is one half of
a 64-byte line that memory returns out of order. The block stores the sectors,
merges the two halves of each line and hands the line back to the core cluster
that asked for it, in allocation order for each of four requester streams,
with the critical 16-byte chunk first.

The block is built in ASAP7 as one top level that instantiates eight copies of
one hardened reorder slice. The top holds the flit register, a four-flit
ingress buffer with link credit return, slot decode, steering of each sector to
its slice, the tag-allocate input and the AHB-Lite configuration port with its
error counters. Each slice owns 128 lines (``LINES``), a tag table in two
128x64 register files, four 64x256 data banks and a 256-bit return bus to its
cluster.

The block sustains two sectors per cycle (64 GB/s) across the slices and one
sector per cycle out of any one slice. Its 1,024 lines in flight cover a
memory round trip of 1 us at the full link rate.

1.1 Levels and names
--------------------

The names below are used by the sign-off limits, the constraints and the
testbench, and are fixed.

=====================  ====================================================
Item                   Name
=====================  ====================================================
Top level              ``longan_rru``
Slice level            ``rru_slice``, instances ``u_slice0`` to ``u_slice7``
Core clock             port and clock ``core_clk``
Fabric clock           port and clock ``fab_clk`` (top only)
Resets, active low     ``core_rst_n``, ``fab_rst_n``
Modes                  ``func``, ``shift``
Sizing parameter       ``LINES``, lines per slice, 64 to 128, planned 128
=====================  ====================================================

The top contains the units listed below, from the west end of the strip to
the east end.

==================  =========================================================
Unit                Content
==================  =========================================================
``flit_ingress``    flit register (T1), four-entry flit buffer (T2), link
                    credit count and ``credit_return``
``slot_decode``     decode of the oldest flit, slice credit counters, issue
                    register (T3)
``tag_alloc``       allocate port register
``sector_column``   four copies, one column register (T4) for each column of
                    two slices
``error_counters``  the seven 32-bit error counters
``ahb_regs``        AHB-Lite slave, CTRL and STATUS, and the crossings
                    between the clocks
==================  =========================================================

The slice contains the units listed below, in the order of its pipeline.

===================  ========================================================
Unit                 Content
===================  ========================================================
``slice_ingress``    input register for sectors and allocations (S1)
``sector_queue``     eight-entry sector queue (S2), in order for each bank,
                     queue departure and ``in_credit``
``bank_control``     write crossbar and bank ports (S3)
``bank_map``         line and half to bank and row
``line_state``       allocated, arrival and poison bits, stream links, checks
                     and error counts
``stream_table``     head, tail, head and next entries, sequence counters,
                     tag table writes and fill reads
``release_pick``     round-robin pick and pick register (S4)
``return_buffer``    read mux, chunk swap, output register and buffer (S6)
===================  ========================================================

Memories, clock gates and synchronizers sit behind the wrappers
``data_bank``, ``tag_ram``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.
The slice's bank index comes from the module ``bank_map``, which holds no
other logic, so that the ECO of section 16.1 changes one small cone.

2 Clocks and modes
==================

The block has two clocks, which are asynchronous to each other. The table
below gives their periods in each mode.

============  ===========  ==================  ==============================
Clock         ``func``     ``shift``           Reaches
============  ===========  ==================  ==============================
``core_clk``  1.0 ns       10 ns (100 MHz)     the whole datapath, all slices
``fab_clk``   2.0 ns       10 ns (100 MHz)     AHB-Lite port, CTRL, STATUS
============  ===========  ==================  ==============================

Mode ``func`` is normal operation with ``scan_en`` low. Mode ``shift`` is
scan shift with ``scan_en`` high, in which every clock gate is open and every
chain shifts at 100 MHz.

The clocks meet only at a few crossings, each through a two-flop synchronizer
or a held value:

- CTRL.CRIT_FIRST, from the fabric domain to the core domain
- the counter read and clear handshake (request, acknowledge and the held
  counter value)
- the core domain's reset state, which the fabric side reads as
  STATUS.CORE_READY
- the two reset ports, each through its own ``reset_sync``

CRIT_FIRST is quasi-static. Software changes it while no line is in flight,
and section 5.5 states what happens to lines in flight if it does not.

3 Flit and sector formats
=========================

A flit is ``flit_data[543:0]``, qualified by ``flit_valid``. The table below
gives its fields.

==========  ========  ========================================
Field       Bits      Meaning
==========  ========  ========================================
type        31:28     flit type
slot 1      27:14     descriptor of sector 1
slot 0      13:0      descriptor of sector 0
sector 0    287:32    256 data bits of slot 0
sector 1    543:288   256 data bits of slot 1
==========  ========  ========================================

Each slot descriptor is 14 bits wide. The table below gives its fields, with
bit numbers inside the descriptor.

======  ======  ==============================================================
Field   Bits    Meaning
======  ======  ==============================================================
valid   13      the sector is present
tag     12:3    slice in tag[9:7], line in tag[6:0]
half    2       half 0 holds chunks 0 and 1, half 1 holds chunks 2 and 3
status  1:0     0 good, 1 poisoned by memory, 2 and 3 reserved
======  ======  ==============================================================

A sector holds two 16-byte chunks, the lower-numbered chunk in bits [127:0].

The flit type decides what the block does with the flit. The table below
lists the types.

=====  ============  ========================================================
Type   Name          Handling
=====  ============  ========================================================
0      idle          discarded at T1, uses no link credit, not counted
1      read return   delivers its valid sectors, uses one link credit
2-15   unknown       uses one link credit, dropped at issue and counted in
                     CNT_TYPE, its credit returned
=====  ============  ========================================================

The strip decodes the slice field of each slot, so each slice receives a
shared sector bus of 532 bits (for each slot: line 7, half 1, status 2, data
256) and its own pair of slot valids. With the two slice fields, which turn
into the valids, these are the 540 bits that fan out from the strip.

4 Top pipeline
==============

4.1 Stages
----------

Cycle numbers count from the cycle in which a flit is on the block's
``flit_`` port (cycle 0). Edge *n* is the rising edge of ``core_clk`` that
ends cycle *n* - 1, and a register written at edge *n* shows its value in
cycle *n*. The table below gives the top's stages for a flit that meets an
empty buffer.

=======  ======  ===================  =====================================
Stage    Edge    Unit                 Work
=======  ======  ===================  =====================================
T1       1       ``flit_ingress``     flit register at the west edge
T2       none    ``flit_ingress``     four-entry buffer, entered only when
                                      the flit in T1 cannot issue
T3       2       ``slot_decode``      oldest flit (buffer head, else T1)
                                      decoded and issued when every slice
                                      that it targets has credits, issue
                                      register
T4       3       ``sector_column``    column register under each column
=======  ======  ===================  =====================================

Flits issue in arrival order, at most one a cycle. A flit issues when every
slice that it targets has a credit for each of its sectors to that slice, so a
flit with both sectors for one slice needs two of that slice's credits. A
read-return flit with no valid slot, and an unknown-type flit, need no slice
credit and issue as soon as they are the oldest.

4.2 Link credits
----------------

The link holds four credits. A non-idle flit uses one credit from its arrival
at T1 until it issues, and ``credit_return`` pulses for one cycle for each
issued flit, registered on the edge at which the flit issues. With the buffer
empty, a flit on the port in cycle 0 is in T1 from edge 1, issues at edge 2,
and its credit pulse is on the port in cycle 2. A link that sends on a credit
in the cycle after it sees the pulse (a turnaround of one cycle) uses the
credit again in cycle 3, so each credit carries a flit every three cycles and
four credits carry one flit per cycle with a cycle to spare. With a two-cycle
turnaround the loop is four cycles and the four credits still carry one flit
per cycle.

The block keeps its own count of the link's credits. The count is zero in
reset, rises by one for each ``credit_return`` pulse from the cycle in which
the pulse is on the port, and falls by one for each non-idle flit taken. After
a core reset the block sends four pulses, one a cycle, which give the link its
four credits.

Idle flits (type 0) need no credit and return none. They are discarded at T1,
never enter the buffer and are not counted, so the link may send them in any
cycle, also while it holds no credit.

A non-idle flit on the port while the block's count is zero is a flit without
credit. It is dropped at T1, counted in CNT_NOCREDIT, and returns no credit.
Its sectors are lost, which leaves their lines incomplete (section 9.4).

4.3 Slice credits
-----------------

Each slice has an eight-entry sector queue, and the top keeps a credit counter
for each slice that starts at 8 after reset. An issued flit takes one credit
for each of its sectors to that slice. The slice returns ``in_credit[1:0]``,
a registered count (0 to 2) of queue entries freed in a cycle, and the top
adds it back. The count includes sectors that are dropped at S3, so every
sector that enters a queue returns its credit.

A credit taken at issue edge *k* is back in the counter for an issue at edge
*k* + 6. The six-cycle loop is shown in the table below.

=======  ==================================================================
Edge     Event
=======  ==================================================================
*k*      flit issues, credit taken
*k* + 1  column register (T4)
*k* + 2  slice input register (S1)
*k* + 3  sector enters the queue (S2)
*k* + 4  sector leaves the queue (S3), ``in_credit`` registered
*k* + 5  column register takes ``in_credit``
*k* + 6  earliest issue that can use the credit
=======  ==================================================================

A credit comes back only when its entry is freed, so the loop is six cycles
plus the mean time *w* that a sector waits in the queue beyond its one cycle
there. Eight credits carry 8 / (6 + *w*) sectors per cycle into one slice,
and a slice must take one sector per cycle, so *w* must stay well below two
cycles. Because a sector may pass older ones that wait for other banks
(section 5.2), *w* is about 0.6 cycles at the single-slice rate and the
limit is about 1.2 sectors per cycle. A queue that was in order for all
banks waited about 1.7 cycles and carried only 0.96 sectors per cycle. A slice
queue always drains into its banks, because every line has its own two rows
there (section 7), so a slice whose return bus is stalled still takes sectors
and returns its credits. A slice that is slow to drain holds the issue of
later flits, which is acceptable because the hold is bounded by the queue's
bank conflicts and by the release reads of those banks, which take priority
over queue writes (section 5.2).

4.4 Allocation path
-------------------

``tag_alloc`` registers the allocate port at edge 1, the column register
forwards the allocation at edge 2 to the slice that ``alloc_tag[9:7]``
names, and the slice input register takes it at edge 3. The slice sets the
line's state at edge 4. A sector needs until S3 (edge 6) to reach the
allocated check, so a sector may enter the block in the same cycle as the
allocation of its line. The allocate port has no ready. Allocations are taken
in every cycle out of reset and ignored in reset.

4.5 Error counting
------------------

Each slice reports its events as registered 2-bit counts (``err_unalloc``,
``err_duplicate``, ``err_busy``, ``err_poison``, ``err_status``), since two
sectors can meet the same fault in one cycle. The top adds them, and its own
CNT_TYPE and CNT_NOCREDIT events, into seven 32-bit saturating counters in
the core domain. The Longan-RRU interface, section 7, lists the counters.

4.6 Sectors of an earlier use
-----------------------------

A sector belongs to the use of its line that is allocated when its flit is on
the port, and that use ends in the cycle in which its beat with ``ret_last``
is taken. A sector can wait in T1 and the buffer behind flits that wait for
another slice's credits, and the line can end its use and be allocated again
in that time. Each column register takes its two slices' last beats as they
are taken (valid and line), one edge later. T1 and every buffer entry compare
their sectors with all eight in every cycle and mark a sector whose line's
last beat was taken, from the cycle in which its flit was on the port. The
mark follows the sector into the issue register, the column register adds a
take seen in T3, and the slice receives the mark on ``in_stale``. From the
cycle before a sector is on the slice's port the slice marks it itself
(section 5.3).

5 Slice pipeline
================

5.1 Stages
----------

The sector path through the slice is a fixed pipeline. The table below gives
its stages, with the edge at which each stage's register is written for a
sector whose flit was on the port in cycle 0 and which meets no contention.

=======  =====  ================  ==========================================
Stage    Edge   Name              Work
=======  =====  ================  ==========================================
S1       4      input register    slot valids, lines, halves, status, data
S2       5      queue             both sectors enter the eight-entry sector
                                  queue
S3       6      bank write        up to two sectors for different free banks
                                  leave the queue, write through
                                  the 2-to-4 crossbar, allocated and arrival
                                  bits checked and set, with forwarding
                                  between the two sectors, poison bits set,
                                  duplicate and unallocated sectors dropped
S4       7      release pick      each ready stream requests, a round-robin
                                  pick is registered
S5       8      bank read         the pick reads its bank, with priority over
                                  writes to that bank
S6       9      output register   four-way read mux, chunk swap, four-beat
                                  output buffer, ``ret_valid``
=======  =====  ================  ==========================================

The first beat of a line that heads its stream is therefore on the return bus
in cycle 9, against the limit of 13 (section 8).

The input register takes the slot valids, lines, halves and status, and the
allocation's valid, line, stream and critical chunk, in every cycle. A slot's
sector data loads only in a cycle in which that slot's ``in_valid`` is set,
and the allocation address only in a cycle in which ``alloc_valid`` is set,
so both are held while their valid is low. The sector queue takes a slot's
data only while the slot's registered valid is set, and the stream table
takes the address only for an allocation that the line state accepts, so a
held value is never read.

5.2 Sector queue and banks
--------------------------

The queue holds eight sectors in arrival order, and slot 0's sector of a flit
is older than slot 1's. A sector is ready when no older sector in the queue is
for the same bank and the release does not read its bank in that cycle. In
each cycle the two oldest ready sectors leave, and they are always for
different banks. Sectors for one bank therefore leave in arrival order, while
a sector may pass an older one that waits for another bank. Since the bank is
a function of line and half, two copies of one half always leave in arrival
order, in any bank map. A sector that is dropped at S3 waits and leaves like
a written one.

An entry is reused, and its credit returned, only once every older entry has
been freed. The queue frees at most two entries a cycle in this order, which
keeps ``in_credit`` within 0 to 2.

The arrival check at S3 is a single-cycle loop. Two sectors that leave in one
cycle are for different banks, so they are never copies of one half. After
the ECO they can be the two halves of one line, and both are taken.

5.3 Line state and allocation
-----------------------------

Each line has the flops below, besides its tag table entry.

==============  =====  ======================================================
Flop            Bits   Meaning
==============  =====  ======================================================
allocated       1      set at allocation, cleared when the line is freed
arrived         2      one for each half, set when the half is written,
                       cleared when the line is freed
poison          2      one for each half, set from status 1, 2 or 3
next            7      the next line of the same stream in allocation order
==============  =====  ======================================================

The allocated, arrived and poison flops of lines 4\ *g* to 4\ *g* + 3 form
group *g*, and load only in a cycle in which the group has an event: an
allocation for one of its lines, whether or not it is taken, a free of one of
its lines, a sector leaving the queue for one of its lines, or the slice's
reset. In any other cycle no bit of the group can change, so the group holds.

An allocation of a free line sets ``allocated``,
links the line at the tail of its stream and gives it the stream's next
sequence number. Each stream counts its allocations in an 8-bit sequence
counter that starts at 0 after a core reset and wraps. An allocation of a line
that is still allocated is ignored and counted in CNT_BUSY. The line, its
stream and the sequence counter are then unchanged. With ``LINES`` below 128,
an allocation of a line number at or above ``LINES`` is handled the same way,
and a sector for such a line is unallocated.

A sector waiting in the slice is marked as one of an earlier use in the same
way as in the strip (section 4.6). S1 compares its line with the last beats
taken in the last two cycles, and each queue entry, and each sector at S3,
with the last beat taken in the last cycle. A marked sector finds its line
not allocated at S3, whether or not the line is allocated again by then.

At S3 a sector is checked in this order, and counted at most once:

#. The line is not allocated, or the sector is marked: dropped, counted in
   CNT_UNALLOC.
#. The half has arrived already: dropped, counted in CNT_DUPLICATE. The stored
   data and poison bit are unchanged.
#. Otherwise the sector is written, its arrival bit set, and its poison bit
   set from its status. Status 1 is counted in CNT_POISON, status 2 and 3 in
   CNT_STATUS.

5.4 Streams
-----------

The slice keeps four streams. Each has a head pointer, a tail pointer, a head
entry register holding the tag table entry of its head line, two sent bits
for the halves of the head line, a next entry register holding the entry of
the line after it, and its sequence counter. The head line is the oldest
allocated line of the stream. Only a head line can have a half sent, so the
sent bits live with the stream.

An allocation can link behind a stream's only line on the same edge at which
that line's second beat is picked. The new line then becomes both head and
tail, its entry is loaded straight into the head entry and the tag table is
not written. The pipeline model of section 15 found that linking it behind the
freed line instead leaves the stream without a head, so the line is never
released.

5.5 Release
-----------

A stream requests a pick when its head entry is loaded, the half that it must
send next has arrived, and the output buffer can take the beat. The pick is
round-robin among the requesting streams, one beat a cycle. The half to send
is chosen as below.

- First beat, with ``cfg_crit_first`` high: the half that holds the critical
  chunk (``crit[1]``), with that chunk in ``ret_data[127:0]``. The sector's
  two chunks are swapped when ``crit[0]`` is 1.
- First beat, with ``cfg_crit_first`` low: half 0, in natural order.
- Second beat: the half whose sent bit is still clear, in natural order.

The second beat is chosen from the sent bits, not from the control bit, so a
change of CRIT_FIRST between the two beats of a line, or a fabric reset that
restores it, can neither repeat nor skip a half. The first beat of each line
follows ``cfg_crit_first`` as sampled at the edge before its pick.

Picking the second beat frees the line, since both of its halves are then
sent. The stream's sent bits clear and the next entry moves into the head
entry, so one stream can send a beat every cycle. ``ret_chunk`` gives the
chunk number in ``ret_data[127:0]``, ``ret_last`` marks the second beat, and
``ret_error`` is the poison bit of the beat's half.

5.6 Output buffer
-----------------

The output register and buffer hold four beats. A beat stays on the bus,
unchanged, until ``ret_ready`` takes it. Picks stop while the buffer could not
take the beats already picked and in flight (S4 and S5), so no beat is lost
when ``ret_ready`` falls.

6 Tag table and next-entry fills
================================

A tag table entry is 64 bits: stream (2), critical chunk (2), sequence number
(8) and echoed address bits (52). The slice holds two copies, A and B, in two
128x64 register files with one read and one write port each. Both copies
receive the same write at allocation, so that any line can be read on either
copy.

The tag RAMs are read for one purpose only, to fill an entry register of a
stream. A stream waits for a fill when its next entry is empty, no read for
it is in flight, and a line is linked behind the line that the entries hold,
or when its head entry is empty after the head moved on. A stream has at most
one read in flight, so a line is never read twice for one fill. The fills come from two sources:

#. The allocation itself, when it links the new line directly behind the head
   or into an empty stream. The entry goes straight into the next entry or the
   head entry, with no read, and its RAM write is skipped.
#. A fill read for a waiting stream. When two streams wait, the
   lowest-numbered one and the next are both served, one on each copy. A lone
   fill goes to copy A and copy B in turn.

Arriving sectors never read the tag table, so nothing competes with a fill
read. A read's data arrives in the cycle after its address and is written into
the next entry at the following edge. When the head entry empties at that same
edge (the head line's second beat is picked), the data goes straight into the
head entry instead. One stream can therefore send one beat every cycle: its
head line gives two cycles of beats, which is the time that the read for the
line after next needs.

The rule has two reasons:

- Throughput of one stream. A fill that had to share a read port with lookups
  for arriving sectors could lose a cycle whenever back-to-back flits brought
  sectors of other lines, and a lost beat on the return bus is never made up.
- Tag RAM power. The Liberty charges every clock edge of a register file
  (section 10), so every read that fills nothing, and every write of an entry
  that is loaded at allocation, is pure loss.

Heads move at most once a cycle, so fills seldom meet in one cycle. Without
the alternation copy A took every fill and copy B, written at every
allocation, was never read.

The Liberty's read of a register file during a write to the same row is not
relied on. A line is read only once it is linked behind a head, which is at
least one cycle after its entry was written.

7 Bank map
==========

A slice stores 256 sectors, two for each of its 128 lines, in four banks of 64
rows. Each line has its own two rows, so a sector never waits for space. The
map, computed in ``bank_map``, is given below.

========  =============================
Output    Function
========  =============================
bank      ``line[1:0]``
row       ``{line[6:2], half}``
========  =============================

Both halves of a line share a bank, and a stride of four lines puts all of a
slice's traffic on one bank. The ECO of section 16.1 replaces the bank function
with an XOR fold and keeps the row.

8 Performance
=============

8.1 Latency
-----------

The latency of a beat is counted from the cycle in which its sector's flit is
on the ``flit_`` port to the first cycle in which ``ret_valid`` is high with
that beat on its return bus. The requirement applies to a sector whose line
heads its stream, without contention. The testbench measures it thus:

- The line heads its stream when every earlier line of its stream in that
  slice has had both beats sent at the time the sector arrives.
- Without contention means that the slice holds no sector of another line,
  no other stream has a beat to send, ``ret_ready`` is high, and the flit
  meets an empty flit buffer, so that it issues at once. A flit that waits
  behind others held back for credits of another slice waits for the link,
  and that wait adds to its latency one for one. The line's own two sectors
  may arrive in one flit.
- The first beat counts from its own sector's arrival. The second beat counts
  from the later of its own sector's arrival and that of the first half,
  because the first half must go first.

The table below gives the design's latency in cycles under these conditions,
with the bank map of section 7 and after the ECO of section 16.1.

===========================================================  ======  =========
Case                                                         Map     After ECO
===========================================================  ======  =========
first beat                                                   9       9
first beat, both halves in one flit, the first half in       10      9
slot 1
second beat, its half arriving three or more cycles after    9       9
the first half
second beat, its half arriving two cycles after the first    10      9
half, behind the first beat's read of the same bank
second beat, its half arriving with or before the first      10      10
second beat, both halves in one flit, the first half in      11      10
slot 1
===========================================================  ======  =========

The first half is the one that the first beat carries (section 5.5).

The second beat follows the first by at least one cycle, because the return
bus carries one beat a cycle. Before the ECO both halves of a line share a
bank, so a flit that carries both writes slot 1's half one cycle after slot
0's. A second half that arrives exactly two cycles after the first wants to
leave the queue in the cycle of the first beat's bank read, which takes
priority (section 5.2), and is written one cycle later. The bench prints
``FIGURE head_latency_cycles``, the largest latency measured over both
arrival orders of a line's halves, both slot orders and arrival gaps of zero
to four cycles: 11 with the frozen bank map and 10 after the ECO, against the
limit of 13.

8.2 Throughput
--------------

The bench measures throughput in two runs. The table below gives the figures
and their targets.

=================================  ========  ==============================
Figure                             Target    Run
=================================  ========  ==============================
``link_sectors_per_kcycle``        2,000     ``+test=workload``
``slice_sectors_per_kcycle``       1,000     ``+test=one_slice``
=================================  ========  ==============================

``link_sectors_per_kcycle`` counts the sectors taken from the link in each
1,000 cycles of a steady window of uniform traffic (tags spread evenly over
slices, streams and lines, and a backlog of returns at the link), with a link
turnaround of one cycle. Two sectors per cycle (64 GB/s) give 2,000.

``slice_sectors_per_kcycle`` counts the beats that leave one slice in each
1,000 cycles, with all traffic sent to that slice over all its lines. The run
has a single-stream phase and a four-stream phase and prints the lower of the
two rates. One beat per cycle gives 1,000. The rate holds only while the
slice's ingress carries more than one sector per cycle, which section 4.3
derives.

One beat per cycle turns over half a line per cycle, so the slice's 128 lines
cover only 256 cycles from allocation to last beat. The single-slice runs
therefore use a memory return time (from the allocation's cycle on the port to
the flit with the line's later half) of at most 200 cycles. The block's own
latency of about 10 cycles and the spread of arrivals then keep about 110 of
the 128 lines in flight, and the rest is margin. At a 1 us round trip
the run would read 256 beats per 1,000 cycles whatever the design did. With
``LINES`` = 64 the return time of these runs is at most 100 cycles.

9 Resets
========

9.1 Reset of each domain
------------------------

Every register resets synchronously from the output of its domain's reset
synchronizer, except the two ``reset_sync`` instances, which assert at once
and release on the second rising clock edge after their port rises. A reset
ends at that edge. Each domain's clock must run during its reset. Data
registers that are read only under a valid bit have no reset. The core
synchronizer's output reaches each column through one column reset register,
and each slice registers its ``core_rst_n`` port once more. A slice therefore
enters reset on the third core edge after ``core_rst_n`` falls. Until then its
return port runs on, so ``ret_valid`` may stay high and beats may be taken on
the first three edges of the reset. The link layer discards them with the
rest of the reads in flight (see below).

The table below gives what each reset clears and keeps.

=============  ============================================================
Reset          Effect
=============  ============================================================
core alone     Clears the flit register and buffer, the link credit count,
               the slice credit counters (to 8), the column registers, every
               slice's lines, queue, streams, sequence counters and output
               buffer, and the seven error counters. ``ret_valid`` falls and
               a beat not yet taken is lost. CTRL is unchanged. The counter
               holding register is not cleared. After the reset, four
               ``credit_return`` pulses follow in consecutive cycles.
fabric alone   Returns CTRL to its reset value (CRIT_FIRST = 1), which
               reaches the core domain through its synchronizer, and abandons
               any counter handshake. The core domain, its lines and its
               counters are unchanged.
both           Each domain as above. The resets may assert and release in
               any order and at any time relative to each other.
=============  ============================================================

The link layer and the request side share ``core_rst_n``. A core reset clears
their credits and tags together with the block's state, and the link layer
discards the returns of reads issued before it. A core reset alone therefore
drops every line in flight without leaving stale credits or tags on either
side.

9.2 Minimum length
------------------

Both resets must be held low for at least 16 cycles of ``fab_clk`` (32 ns) in
mode ``func``. The table below gives the longest chain that each reset must
clear, with both clocks at their ``func`` periods and one extra edge for a
synchronizer that goes metastable.

===================================================  =====================
Chain                                                Time
===================================================  =====================
core reset to slice state (column reset register,    3 core edges, 3 ns
slice reset register, state)
core reset seen by the fabric side (CORE_READY       3 fabric edges, 6 ns
falls, a waiting counter transfer ends)
fabric reset to an idle handshake (request flop      1 fabric edge, 4 core
cleared, seen low by the core side, acknowledge      edges, 3 fabric edges,
cleared, seen low by the fabric side)                12 ns
===================================================  =====================

The synchronizers assert their outputs at once, so the chains start at the
port's falling edge. The longest chain takes 12 ns, so 32 ns clears every
synchronizer, pipeline and handshake with a margin of more than two. The
pipelines need no flush, because every valid bit of T1 to S6 resets directly
and the data behind a valid bit is read only when it is set.

9.3 First use of each port
--------------------------

A port may carry its first transfer in the cycle that begins at the edge where
its domain's reset ends. The table below gives the rule for each port.

=================  ========================================================
Port               First use after its domain's reset ends
=================  ========================================================
``alloc_``         in the cycle that the releasing edge begins
``flit_``          a non-idle flit once the link holds a credit, the first
                   pulse counting from its own cycle, idle flits at any time
``ret_``           ``ret_ready`` is ignored in reset and read from the first
                   cycle, ``ret_valid`` is low until the first beat
``ahb_``           an address phase in the cycle that the releasing edge of
                   the fabric reset begins
=================  ========================================================

A request side that cannot see the block's synchronizer may wait for the first
``credit_return`` pulse, which comes later than the release. No port accepts a
transfer while the logic behind it is in reset. Flits and allocations during a
core reset are ignored and not counted, and AHB-Lite transfers during a fabric
reset are ignored.

9.4 Lost sectors
----------------

A sector lost with a flit without credit or of unknown type leaves its line
incomplete, which stops its stream until a core reset. This is a failure of
the link, not of the block, and CNT_NOCREDIT and CNT_TYPE make it visible.

10 Clock gating and power
=========================

10.1 Macro clock gates
----------------------

Each macro's clock goes through a ``clock_gate`` beside the macro (both
clocks of a tag RAM, each through its own gate) that is enabled only for an
access. The gate's test enable is ``scan_en``.

The macros' Liberty charges the energies below, which the power estimates of
this section use. All figures are at 1.0 GHz.

=======================================  ===========  =====================
Item                                     Liberty      Per access or cycle
=======================================  ===========  =====================
clock pin, each edge                     1.345 pJ     2.69 pJ a clock pulse
data, address or enable pin, each        0.013 pJ     1.7 pJ for random
transition                                            256-bit data
leakage                                  128.9 uW     0.13 mW
=======================================  ===========  =====================

A gated clock pulse for one access therefore costs 2.69 pJ, which is
2.69 mW for one access per cycle. A free-running clock would cost 2.82 mW for
a bank against its budget of 2.5 mW, and 5.51 mW for a tag RAM, whose two
clocks both run, against 1.5 mW. The budgets allow at most 0.88 clock pulses
per cycle on a bank and 0.51 on a tag RAM.

The workload moves 0.25 sectors and 0.125 lines per cycle through each slice,
and the single-slice rate moves one sector and half a line per cycle. The
table below gives the accesses per cycle on each macro at both rates and the
estimated power. Each sector is written once and read once. Each line is
written into both tag copies and read at most once for a fill, shared between
the copies.

=============  ==============  ==================  ========  ========
Macro          Rate            Accesses per cycle  Estimate  Budget
=============  ==============  ==================  ========  ========
64x256 bank    workload        0.125               0.88 mW   2.5 mW
64x256 bank    single slice    0.5                 3.14 mW   2.5 mW
128x64 tag     workload        0.19 to 0.25        0.85 mW   1.5 mW
128x64 tag     single slice    0.75                2.35 mW   1.5 mW
=============  ==============  ==================  ========  ========

The write crossbar drives every bank's data pins from the queue, so the
bank figures count 1.66 pJ of data pin energy each time a sector leaves the
queue (0.25 times a cycle at the workload and once a cycle at the single-slice
rate). The tag figures count 0.42 pJ of data pin energy for each allocation,
and the workload's figure takes all fills on one copy.

Both budgets hold at the workload. The project's power script measures each
macro at the single-slice rate from the activity of ``+test=one_slice`` (its
busiest 1,000 cycles, typical corner, extracted parasitics of the routed
slice). The table below gives its figures on the slice of commit 8ae9871 and
later, which alternates lone fills between the tag copies.

=============  ==================  ========  =================
Macro          Measured            Budget    Outcome
=============  ==================  ========  =================
64x256 bank    1.51 to 1.53 mW     2.5 mW    within
128x64 tag A   2.17 mW             1.5 mW    over, open
128x64 tag B   2.16 mW             1.5 mW    over, open
=============  ==================  ========  =================

The banks come in well under the estimate above, because data pins change
less than random data would. The tag RAMs stay over their budget at this
rate, since every line that passes through the table costs one write pulse
on each copy and one read pulse on one of them. Even a table that wrote each
entry into one copy only and read it once would need about 1.6 mW per tag RAM
at one beat per cycle. The item is open. Before the alternation, copy A took
every fill and read 2.83 mW.

10.2 Register clock gates
-------------------------

Most registers of both levels load on few cycles and hold on the rest. Up to
release 1.0 each of them held through a multiplexer in front of a
free-running scan flop, so every such flop's clock pin switched on every
cycle. These flops were 5,340 of the slice's 6,518 flops and drew 6.3 mW, and
5,252 of the top's 6,257 flops and drew 7.8 mW (sign-off power check of
release 1.0, typical corner, workload). From release 1.1 the clock of these
registers is gated.

The gates are inferred by synthesis from the enables of the RTL, and are not
instantiated in the RTL. Release 1.1 gated only the enables that the RTL
already had, so its RTL stayed as released at commit fcc88f2, and the
testbench, its coverage, the mutants that the sign-off command draws from
the RTL and the proofs of the project stood unchanged. A register behind a gate loses its hold multiplexer, so
the gate's enable alone decides whether it loads. Synthesis puts in
``ICGx1_ASAP7_75t_R``, and the layout's repair sizes each gate for the flops
and tree behind it.

Registers that share one enable form a set. A set of 4 bits or more gets
gates, with at most 32 bits behind one gate. A smaller set keeps its
multiplexers. The table below gives the reasons for the two bounds.

=============  =======  =====================================================
Bound          Value    Reason
=============  =======  =====================================================
least bits     4        ``ICGx1`` (0.262 um2) takes the area of two hold
                        multiplexers (``AO22x1``, 0.131 um2), and its clock
                        pin (2.19 fF) loads the tree like four or five flop
                        clock pins (0.48 fF each), so a smaller set saves
                        little
most bits      32       one gate and at most one level of tree buffers
                        behind it, so the enable loses little of the
                        register clock's latency at the gate's pin
=============  =======  =====================================================

The upper bound was set from synthesis trials of the slice, with the
``ret_ready`` budget of release 1.0. With no upper bound, synthesis put at
most six bits behind each of 972 gates and missed its clock estimate by 8 ps.
With 8 to 64 bits it missed by 24 ps, since a deeper tree behind a gate takes
that latency from the enable's setup. With 4 to 32 bits it met the clock with
5 ps to spare. The layout sizes up gates with many flops, up to
``ICGx8DC`` (0.700 um2), in which case a gate of four bits costs more area
than its multiplexers did, and saves only clock power.

The table below gives the gated registers of each level in the routed
layouts of release 1.2.

==========  =====  ===========  ===============  ============================
Level       Gates  Gated flops  Ungated flops    Largest gated groups
                                with an enable
==========  =====  ===========  ===============  ============================
slice       280    5,000        340              ``u_queue.lane_store``,
                                                 ``u_return.skid_data``,
                                                 ``u_line_state.link``
top         170    5,239        13               ``u_flit_ingress.buffer_bus``,
                                                 ``u_flit_ingress.t1_bus``,
                                                 ``u_column*.column_bus``
==========  =====  ===========  ===============  ============================

The smallest gated group is 4 bits. Each 7-bit ``link`` entry of a line gets
one gate. In release 1.2 the one-bit ``poisoned`` flag of each line kept its
multiplexer, and release 1.3 gates it with its group of lines (section 10.3).
No synchronizer flop has an enable, so none is behind a gate.

Every gate's test enable (``SE``) is driven by ``scan_en``. Synthesis ties
the test pin of the gates that it adds low, and the layout's scan stage
moves each to ``scan_en`` when it swaps the flops for scan flops, so that
every gate is open in shift mode and every chain shifts. The top's chains
take the flops behind gates with the others of their clock.

A gate checks its enable at its own clock pin, which lies earlier in the
tree than the flops that it feeds. Synthesis splits a wide enable's flops
among its gates by bit index, and in the top's register arrays such a group
can span a whole array. Before global placement the layout therefore shares
each enable's flops out again among its gates by place, and after it sets
each gate at the centre of its own flops, where legalization finds room. The
clock tree is built through the gates to the flops and balanced over both.

10.3 Enables of release 1.3
---------------------------

Release 1.3 gives enables to the slice's registers that loaded in every
cycle, although the workload brings a sector to a slice in about a quarter of
the cycles. The table below lists them with their enables (sections 5.1 and
5.3).

=============================  =====  =========================================
Register                       Flops  Loads when
=============================  =====  =========================================
``u_ingress.sector_data``      512    the slot's ``in_valid`` is set
``u_ingress.take_addr``        52     ``alloc_valid`` is set
``u_line_state.allocated``,    640    its group of four lines has an
``arrived``, ``poisoned``             allocation, a free, a sector leaving the
                                      queue, or the reset
=============================  =====  =========================================

The lines, halves, status and allocation fields beside the data still load in
every cycle, because they lie in the cone of the bank map ECO (section 16.1)
and must keep their slack. A group of four lines holds 20 flops, the most
that fit behind one gate of 32 bits, so the line state takes 32 gates and 32
enables. Groups of two lines would take 64 of each, and in synthesis of the
slice they cost 25 um2 more cell area than groups of four. The allocation term
of a group's enable is the allocation's valid rather than its acceptance,
which would put the 128-way read of ``allocated`` before the gates.

Every register keeps its value in every cycle in which it is read. With no
sector of an earlier use (section 5.3), the line state is equal to that of
release 1.2 in every cycle, which ``make proof-line-state`` proves by
induction over the registers of both, with the marks tied low.

Synthesis of the slice gives the figures below before and after these
enables. The gate counts include the eight macro clock gates (section 10.1).

==============================  ===========  ===========
Figure                          Release 1.2  Release 1.3
==============================  ===========  ===========
clock gates                     288          338
flops behind a gate             5,000        6,204
flops without a gate            1,518        314
cells                           21,601       21,943
cell area                       10,225 um2   10,258 um2
==============================  ===========  ===========

10.4 Hold repair and power recovery of release 1.3
--------------------------------------------------

Hold repair at both levels may use the delay cells ``HB1xp67`` to
``HB4xp67`` (RVT), which the layout bars elsewhere with the other cells of
the smallest pins. At FF an ``HB4xp67`` gives 2.4 times the delay of a
``BUFx2`` in 1.4 times its area, and 1.8 times that of a ``BUFx4`` in the
same area, so a hold path needs fewer cells and switching nodes. In release 1.2 the block's
hold chains on ``flit_data`` drew 1.39 mW, and these chains also loaded the
data paths that setup repair then drove harder.

The slice repairs hold on placement estimates to 13 ps over zero, the
largest fall from estimated to extracted slack at a register of release
1.2, and on the extracted routes to 6 ps. Flat timing at the top reads the
slice's own paths exactly as the slice alone does, and the paths from
``ret_ready`` up to 9.7 ps worse, all of which keep over 12 ps there.

After detailed routing, a stage of the slice resizes cells on paths with
over 15 ps of setup slack, on the extracted routes, and then repairs setup
and hold on those routes again. It leaves alone the clock gates and tree,
the port buffers, the spare cells, the hold cells, and the fanout cones of
the ingress and pick line registers and of ``ret_ready``, which the bank
map ECO needs (section 16.1). The block has no such stage, since its repair
gave back each change at setup margins of 15 and 10 ps.

The bank map ECO drives each bank map's loads from one fold output cell for
every four loads, taken in order along the slice's width, since one cell for
a dozen loads spread over the slice took 120 ps at SS on the release 1.3
slice.

The scan outputs of the slice are driven by ``BUFx4_ASAP7_75t_R``. In mode
func their budget leaves 200 ps from a chain's last flop to the 10 fF port
load at SS, of which a ``BUFx2`` took 65 ps.

The power of each level at the workload and its hold buffers, by class, are
in the run record of power recovery, sections 1 and 5.

11 Scan
=======

The block has 37 scan chains, each within one clock domain. Chains are
stitched by location after the first global placement. The table below gives
their assignment.

================  ========  =================================================
Chains            Ports     Domain and place
================  ========  =================================================
0 to 31           [31:0]    core, four in each slice, slice *n* on
                            [4n+3:4n], at most about 1,700 flops each
32 to 35          [35:32]   core, strip
36                [36]      fabric, east end of the strip
================  ========  =================================================

``scan_en`` drives the test enable of every clock gate and is buffered as a
tree. No chain ends on the first stage of a synchronizer. In the RTL the scan
outputs are tied low and the chains are added in the layout.

12 Floorplan
============

12.1 Slice
----------

The slice's macros fix most of its area. The table below gives them.

======================  =====  ================  ============  ============
Macro                   Count  Size              Area          Use
======================  =====  ================  ============  ============
``fakeram7_64x256``     4      33.25 x 46.80 um  6,224.4 um2   data banks
``fakeregfile_128x64``  2      8.36 x 33.60 um   561.8 um2     tag copies
======================  =====  ================  ============  ============

The slice's macro area is 6,786 um2. About 5,900 flops take 2,150 um2 as scan
flops, and about 21,000 other cells take 1,750 um2, so the cells need about
3,900 um2. At 56% utilization, which die cost sets, the slice needs
(6,786 + 3,900) / 0.56 = 19,100 um2. The height is two banks (93.6 um), the
ingress band (20 um) and a clearance of 8.4 um, which is 122 um, and the width
follows as about 157 um.

The first synthesis gave more cell area than this estimate, and the queue
that lets sectors leave in order per bank (section 5.2) added about 6% of
cells. At RTL freeze the routed slice held 5,284 um2 of cells and 51 um2 of
taps, which with the macros make 12,124 um2. At 56% these need 21,650 um2.

The extra area went into the height, for two reasons. The cells that grew
are the sector queue's, which lie in the ingress band along the full width
of the slice, so a taller band gives them room where they are placed, while
the centre column between the banks keeps the width that the bank pins and
the read mux were routed in. The block also stacks two slices in height and
four in width, so a micron of slice height costs the block about half the
area of a micron of width (section 12.2).

The register clock gates of release 1.1 (section 10.2) took the hold
multiplexers out, and the routed slice holds 4,714 um2 of cells against
5,332 um2 in release 1.0 (sign-off runs release_r7 and release_r3), and
58 um2 of taps. With the macros these make 11,558 um2, which at 56% need
20,639 um2. The
outline gives the area back in height, for the same reasons, and keeps the
width, the ingress band and the bank stack. The table below gives the outline
of release 1.1.

==============================  ===========================================
Item                            Value
==============================  ===========================================
width                           3,040 sites of 0.054 um = 164.16 um
height                          461 rows of 0.270 um = 124.47 um
area                            20,433 um2
utilization, release 1.1        11,558 / 20,433 = 56.6%
two banks, stacked              2 x 46.80 + 0.27 um = 93.87 um
ingress band                    25.0 um
space under the lower banks     124.47 - 93.87 - 25.0 = 5.60 um
==============================  ===========================================

Release 1.0 used 489 rows (132.03 um, 21,674 um2) for 12,124 um2 at RTL
freeze. The width is unchanged, and the pins keep their edges and layers
(section 12.3). Their places along each edge follow the placement, as the
generated pin tables of both levels give them. The lower banks
keep a 2 um halo above the ingress band, which leaves 3.6 um of rows between
them and the band. The power grid's M6 straps keep their pitch of 5.4 um from
an offset of 0.513 um, which gives 23 straps over the new height, and the tap
columns keep their distance of 25 um. Each of these follows from the outline
in the layout scripts.

The slice is laid out from its data flow, with the ingress edge (south in the
slice's own frame) facing the strip and the return edge opposite:

- banks 0 and 1 flush to the west edge (MY, pins facing the centre), banks 2
  and 3 flush to the east edge (R0), each pair stacked down from the return
  edge
- tag RAMs A and B back to back on the centre line, just above the ingress
  band
- an ingress band of 25 um along the ingress edge for the input register and
  sector queue
- the centre column of 91.5 um between the banks for the write crossbar,
  control and read mux, and the output buffer along the return edge

12.2 Block
----------

The block has two rows of four slices with the top logic in a strip between
them. Slices 0 to 3 form the north row (R0), west to east, and slices 4 to 7
the south row, mirrored (MX), so that every ingress edge faces the strip and
every return edge lies on the block edge. Column *c* holds slices *c* and
*c* + 4. The strip holds, from west to east, the flit register, buffer,
decode and allocate register, a column register bank under each column, and
at the east end the AHB-Lite port, counters and synchronizers.

The table below derives the block outline from the slice's.

==============================================  ==========================
Item                                            Size
==============================================  ==========================
four slices in a row                            4 x 164.16 um = 656.64 um
three channels between slices                   3 x 5.04 um = 15.12 um
rounding to the site grid and M5 tracks         0.05 um
**width**                                       **671.81 um**
two slice rows                                  2 x 124.47 um = 248.94 um
strip                                           150 rows = 40.50 um
north and south port-buffer bands               2 x 15 rows = 8.10 um
**height**                                      **297.54 um**
==============================================  ==========================

The block is 671.81 x 297.54 um (199,892 um2, against the limit of
211,000 um2). In release 1.0 it was 312.66 um high (210,049 um2), on the
slice of 132.03 um. A channel is the slice pitch, a whole number of
return-edge pin pitches, less the slice width, and its 5.04 um (against the
limit of 10 um) hold no standard cells. Had the slice of release 1.0 gained
its area in width (170.80 x 126.90 um), the block would have been 698.32 x
302.40 um (211,172 um2), over its limit.

The block's M8 straps run east to west every 10.8 um in pairs, VSS and then
VDD 3.2 um above it, from 3.0 um above the south edge. At this height the
last pair puts its VSS strap into the north port-buffer band, and a narrow
VDD strap runs along the north edge, as one does along the south edge, so
that the port buffers of both bands have both supplies within a few microns.

12.3 Pins and layers
--------------------

The table below gives the pin edges and layers of both levels.

======  ===========================  ====================  =========
Level   Edge                         Ports                 Layer
======  ===========================  ====================  =========
block   west                         ``flit_``,            M4, M6
                                     ``alloc_``,
                                     ``credit_return``,
                                     ``core_clk``,
                                     ``core_rst_n``
block   north (slices 0 to 3),       ``ret_``              M7
        south (slices 4 to 7)
block   east                         ``ahb_``,             M4, M6
                                     ``fab_clk``,
                                     ``fab_rst_n``,
                                     ``scan_``
slice   ingress (facing the strip)   all but ``ret_``      M5
slice   return                       ``ret_``              M5
======  ===========================  ====================  =========

The west edge carries 615 pins. At 0.192 um on each of M4 and M6 they take
about 60 um, centred on the strip. Each north or south edge carries 1,328
pins, a group of 332 along the return edge of each of its four slices.

From release 1.3 every signal pin of both levels stands where release 1.2
put it, in the same order. Release 1.2 placed them from the netlist, and
with the gated RTL of release 1.3 that placement moved slice pins by up to
95 um and 3,308 of the block's 3,434 pins. Each level now places its pins
from a plan written from the release 1.2 layout (``scripts/pin_plan.py``).
The slice's ``in_stale`` pins, which release 1.2 has not, stand on free M5
tracks beside ``in_valid`` (``flow/rru_slice/pins.tcl``).

The slice routes signals on M1 to M6 and has its supply pins (VDD, VSS) on
M6. The top routes signals on M1 to M7. M8 and M9 carry the power mesh over
the whole block and join the slices' M6 supply pins. The block's supply pins
are on M9.

The static IR drop limit of 3% per rail is shared between the levels, since
their drops add: 1.0% inside the slice and 2.0% in the top's grid.

12.4 Cell count
---------------

The plan estimated about 26,000 cells for a slice and 17,000 for the top,
about 225,000 for the block. Those were synthesis figures, and the layout
adds clock trees, port buffers, and the buffers of timing, slew and hold
repair, which the plan did not count. The plan's estimate is corrected to the
as-placed count of the routed layouts, which the table below breaks down for
the three releases (runs release_r3, release_r7 and spares_r3, the last
in the run record of the spare cell base; taps, fillers and macros
excluded). ``scripts/cell_count.py`` groups the cells by the names that
synthesis, repair, the clock tree and the spare stage give them. It counts
the 14 input buffers that the block's route stage adds again as port
buffers, which the first count of release 1.1 took as logic. The design is
neither padded nor cut to meet the estimate.

====================================  ==========  ==========  ==========  ==========  ==========  ==========
Cells                                 Slice 1.0   Slice 1.1   Slice 1.2   Top 1.0     Top 1.1     Top 1.2
====================================  ==========  ==========  ==========  ==========  ==========  ==========
synthesized netlist                   29,829      21,595      21,595      20,595      13,313      13,313
logic of the netlist after layout     29,387      21,642      21,670      20,761      13,544      13,470
spare cells                                                   336                                 504
timing repair buffers                 3,418       2,666       2,738       5,257       5,911       5,990
slew and wire-length repair buffers               6           3           5,113       7,587       7,476
hold buffers                          1,925       3,581       3,284       2,615       4,804       3,733
port buffers                          604         604         609         3,333       3,353       3,355
clock tree buffers                    264         225         157         253         235         243
**placed**                            **35,598**  **28,724**  **28,797**  **37,332**  **35,434**  **34,771**
====================================  ==========  ==========  ==========  ==========  ==========  ==========

The block of release 1.2 holds 8 x 28,797 + 34,771 = 265,147 placed cells
(265,226 in release 1.1 and 322,116 in release 1.0). The clock gates of
release 1.1 took the hold multiplexers out of the netlist, and its gated
registers' clocks arrive through the gates, which the layout's hold repair
answers with more buffers. Release 1.2 adds the spare groups and the
slice's four scan output buffers; the rest of its change is the spread of
repair between two layouts.
The logic of the netlist changes in count during layout because synthesis's
buffers are removed and cells are remapped while timing is repaired. The
sign-off command's size check compares the synthesized netlists with 1.5
times its cells setting of each level (78,000 and 51,000).

12.5 Spare cells
----------------

From release 1.2 both levels carry groups of spare cells in their base
layers, so that a change that arrives after the base masks are made can be
wired in metal alone (section 16.2). A group is one row of 21 cells of the
RVT flavour, as the table below lists. Every gate input and each flop's D is
tied to the group's tie-low cell, and the gate outputs are left open.

===================  =====  ==========================================
Master               Count  Instance names
===================  =====  ==========================================
``SDFHx1``           2      ``spare_<group>_sdfh0``, ``sdfh1``
``NAND2xp33``        4      ``spare_<group>_nand0`` to ``nand3``
``NOR2xp33``         4      ``spare_<group>_nor0`` to ``nor3``
``AOI22xp33``        2      ``spare_<group>_aoi0``, ``aoi1``
``OAI22xp33``        2      ``spare_<group>_oai0``, ``oai1``
``INVx1``            4      ``spare_<group>_inv0`` to ``inv3``
``BUFx2``            2      ``spare_<group>_buf0``, ``buf1``
``TIELOx1``          1      ``spare_<group>_tie``, on net ``spare_<group>_low``
===================  =====  ==========================================

A group is 7.07 um long (1.91 um2). Each is placed by query of the rows,
which stop at the macro halos, in the free room nearest its grid point, as
the table below gives for both levels.

=======  ======  ==============================================================
Level    Groups  Grid
=======  ======  ==============================================================
slice    0-3     the centre line of the ingress band, at 1/8, 3/8, 5/8 and 7/8
                 of the width
slice    4-15    three columns by four rows over the centre column between the
                 banks' halos; the top row in the output buffer band (the top
                 20 um), the rows 22.4 um apart; group 14, whose point falls
                 on the tag RAMs, stands just above them
block    0-19    two rows of ten along the strip, a quarter of the strip in
                 from each slice row, on ``core_clk``
block    20-23   the east end on ``fab_clk``: group 20 at the east edge next to
                 the ``ahb_hresp`` pin, groups 21 to 23 one group further in at
                 a quarter, a half and three quarters of the strip's height
=======  ======  ==============================================================

The spare flops hang on the ungated root of their domain's clock
(``core_clk``, or ``fab_clk`` in groups 20 to 23), so that the clock tree
balances them with the other sinks and a change needs no clock edit. They are
stitched into their domain's chains like every other scan flop, with SE on
``scan_en`` and SI from the chain, and only D is tied. A change that uses a
spare flop rewires its D and reads its QN, which also drives the next scan
input of its chain.

The groups are placed and fixed before global placement. The gates, the tie
cell and the tie net are marked dont_touch, so that no repair sizes, moves or
removes them. The flops are left free of that mark, because the clock tree
builder must connect their clock pins, and their fixed place holds them. The
floorplan check (``make check-floorplan-slice``, ``make check-spares-top``)
holds the count of each master at each level, the fixed status, the ties,
the clock of each group and the places above.

The table below gives the cost of the spare cells.

=============================  =============  ===============
Item                           Slice          Block strip
=============================  =============  ===============
groups                         16             24
cells                          336            504
cell area                      30.6 um2       45.8 um2
utilization                    +0.15 points   +0.02 points
power at the workload, TT      0.04 mW        not split
=============================  =============  ===============

The spare cells' power is nearly all in the spare flops' clock pins, from the
power check's instance table of run spares_r2.

13 Port budgets
===============

13.1 Block
----------

The block's budgets come from the requirements. They count from the mean
clock arrival at the port registers, and minimum delays are 0. The table below
lists them for mode ``func``.

=================  =========  ==========  ===============  ==============
Ports              Direction  Clock       Max delay        Source
=================  =========  ==========  ===============  ==============
``flit_``          input      core_clk    400 ps           requirements
``alloc_``         input      core_clk    450 ps           requirements
``credit_return``  output     core_clk    400 ps           requirements
``ret_`` outputs   output     core_clk    550 ps           requirements
``ret_ready``      input      core_clk    550 ps           this section
``ahb_``           both       fab_clk     1,000 ps         requirements
``scan_``          both       its domain  40% of period    this section
=================  =========  ==========  ===============  ==============

The requirements leave ``ret_ready`` open, and it takes the return bus's
550 ps. In mode ``shift`` every port has 40% of its clock's period. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 10 fF.

13.2 Slice
----------

One set of slice budgets holds for all eight instances, because every slice
has the same neighbours at the same distances: the column registers in the
strip on its ingress edge, and the block's port buffers on its return edge.
The column registers drive the slice inputs and capture the slice outputs, so
each strip crossing is one register, one wire of at most about 150 um with
repeaters, and the slice's port buffer. The return bus crosses only the 4 um
port-buffer band, so its slice budget is the block's budget plus that band,
and for ``ret_ready`` also the top's hold buffer on that input.

Every slice input goes to a register through its port buffer alone, and every
slice output comes from a register, except ``ret_ready``, which reaches the
output buffer's control through a few gates. From release 1.1 that control
includes the enables of the clock gates of the output buffer's registers
(``u_return.out_data`` and ``out_meta``), which are checked at the gates' own
clock pins, up to about 70 ps ahead of the registers' clock at SS. This leaves most of the cycle to
the top on the strip crossings, and to the slice on the return bus. The
Longan-RRU timing budgets document, section 3, derives the figures from the
top's stage delays and gives them for both modes. Minimum delays are 0, so
the column register's clock-to-output and wire at FF must cover the spread of
the port registers around their mean. The wire shares are estimates until
flat timing with extracted parasitics across both levels confirms them at SS
and FF.

13.3 Clock insertion and the return bus
---------------------------------------

Port budgets count from the mean clock arrival at the port registers, as the
sign-off timing check does. The top's clock insertion delay from the
``core_clk`` pin to the slices' output registers is therefore not part of the
``ret_`` output budget. From the mean arrival at the output registers to the
data port, the period less the 550 ps output delay and the 30 ps uncertainty
leaves 420 ps for the output register's clock-to-output, the slice's output
path and the port buffer. The sign-off clocks check bounds the spread of the
port registers' arrivals around that mean. The top's tree is balanced to the
slices' internal insertion delay, read from their timing views, which keeps
the output registers of all eight slices within that spread.

13.4 Clock balance across the levels
------------------------------------

The block's own timing run takes the port reference at the mean clock arrival
of the strip's registers, because the slices enter it as timing views. Flat
timing across both levels takes the mean over every register, and the
slices hold 52,144 of the 58,353 (89%). If the strip's mean lies *d* after
the mean of the slices', the flat reference lies 0.89 *d* before the block's,
which takes that much from the hold slack of every input port and gives it to
the output ports, and the other way round for a negative *d*.

The tree builder balances each column tap against the slices' largest
insertion delay in their timing views, which leaves the strip's registers
later than the slices' mean, by 9 to 18 ps at SS and 0 to 5 ps at FF in the
placements of the taller slice. The strip's tree scales more with the corner
than the path into a slice, so one delay cannot zero *d* at both corners.
After the tree is built, the layout therefore tries one buffer of each size
in front of every slice's clock pin, keeps the one (or none) that gives the
smaller *d* at the worse corner, and stops if *d* then exceeds 10 ps at SS
or FF. With the slices' own spread of about 4 ps between columns, the mean
arrivals of the eight slices and of the strip lie within about 15 ps of each
other, which flat timing reports (10.6 ps at SS and 6.4 ps at FF in release
1.0, 15.9 ps and 12.3 ps in release 1.1, whose gated slices' trees differ
more between the columns). The offsets that remain decide which ports
lose hold slack in flat timing, and the layout repairs those ports for hold
with 0.9 times the larger offset more than the budget asks (at least 1 ps),
and the other side with 1 ps. This covers every ``core_clk`` port but the
clock, the core scan chains' ``scan_in`` and ``scan_out`` and ``scan_en``
included. A fixed allowance for both sides was tried
first: its 1,900 further hold buffers on the flit inputs raised the static
drop at the west end of the strip over the block's share. The sign-off
constraints are unchanged.

14 Timing targets
=================

The table below gives the timing targets of both levels.

==================================  ======================================
Target                              Value
==================================  ======================================
setup corner                        SS, 0.63 V, 100 C, maximum RC
hold corners                        FF with minimum RC, and SS
core clock                          1.0 ns (``func``), 10 ns (``shift``)
fabric clock                        2.0 ns (``func``), 10 ns (``shift``)
clock uncertainty                   30 ps setup, 10 ps hold
on-chip variation                   5% early and late, cells and nets
SRAM macros (typical view only)     10% early and late
SLVT share                          at most 28% of cells at each level
clock-pin slew                      at most 60 ps at TT
crossings between the clocks        at most 1.0 ns, no hold check
==================================  ======================================

Flat timing across both levels, with each slice's extracted parasitics, must
close at SS and FF in both modes, for the frozen design and again after the
ECO.

In mode ``shift`` the sign-off timing of each level holds ``scan_en`` at 1
by case analysis, and so the test pin (``SE``) of every register clock gate.
Its sessions still clock every register: in release_r8 the slice's shift
sessions hold 6,518 clock sinks and the top's 6,257, as many as mode
``func``, and its timing audit at SS lists 13,035 and 12,504 register data
pins, none of them untimed in either mode. Each level's 5,000 and 5,239
flops behind gates have their scan inputs timed there, at worst +10.8 ps (slice) and
+10.6 ps (top) of hold at FF. No register of either level takes no clock
in those sessions.

OpenSTA as the flow and the flat timing use it does otherwise. Under a case
of 1 on ``SE`` (or on ``ENA``) it disables two of the three ``CLK`` to
``GCLK`` arcs of ``ICGx1_ASAP7_75t_R``: the rising arc, which
has no ``when`` condition and is disabled by the constant, and the falling
arc with ``when: !ENA * !SE``. Only the falling arc with
``when: (ENA) + (!ENA * SE)`` stays, so ``GCLK`` takes no rising edge and the
flops behind the gate have no clock. ``scripts/icg_case.tcl`` shows this on
one gate and one flop; the same probe with the cell name changed gave the
same for the RVT sizes ``ICGx2`` to ``ICGx5`` and ``ICGx8DC``. The layouts
also use LVT and SLVT flavours of these gates, which were not probed. The flat timing's shift sessions therefore hold the
gates' test pins at 0 instead, with ``scan_en`` at 1 at the scan flops,
which leaves the rising arc and the same clock arrivals; they also time the
gates' enable checks, which shift does not need.

The shift paths of the gated registers are so timed by: the sign-off's
shift sessions of each level, at SS, TT and FF; hold at FF in mode ``func``
on the same tree and the same ``Q`` to ``SI`` paths; the flat timing's
shift sessions across both levels, at SS and FF; and the scan shift
simulation through all 37 chains, which checks their function without
delays. No shift path of a register is timed by none of them. ``scan_en``
itself is constant in both modes and its change between them is timed in
neither (Longan-RRU timing budgets, sections 3 and 4).

15 Protocol models
==================

The message protocol and the slice pipeline are model-checked in Murphi.
The message model covers allocate, sector,
beat and tag free at two streams and three lines, and poison. The pipeline
model follows the slice cycle by cycle with its per-bank queue order,
arrival and sent bits, the stream table's head, next, after and tail
registers, fills from tag copies A and B, bank conflicts and credits. Both check ownership of lines,
data, order and deadlock. The Longan-RRU protocol models document gives what
they leave out, what they found and the choices their writer made. Each
counterexample becomes a directed case of the testbench.

16 ECOs
=======

16.1 Bank map
-------------

After sign-off, the request side's tag stride of four lines piles onto one
bank (section 7). The ECO changes the slice's bank function to an XOR fold of
tag and half bits and keeps the row, as the table below shows.

========  ===================================================================
Output    Function after the ECO
========  ===================================================================
bank      ``line[1:0] ^ line[3:2] ^ line[5:4] ^ {line[6], half}``
row       ``{line[6:2], half}`` (unchanged)
========  ===================================================================

The map stays one to one, since the row gives ``line[6:2]`` and ``half``,
and the two halves of a line fall into different banks. The ECO is applied to
the frozen slice database with the outline, pins and macro placement
unchanged, and all eight instances take it. The frozen RTL and scripts stay as
they are. The change to ``bank_map`` is a patch that the ECO flow applies to
a copy. The stride pattern must then give one beat per cycle out of the slice
that it targets, and flat timing must close again at both levels.

16.2 Register port ERROR response
---------------------------------

The second change arrives once the base masks are made, so it is wired in
metal alone through the spare cells of section 12.5. A transfer to an
unmapped offset of the AHB-Lite port, which is any word of ``haddr[11:2]``
other than 0, 1 and 4 to 10, gets the two-cycle ERROR response of AHB-Lite
instead of OKAY. The table below gives the port's outputs in each cycle of
such a transfer.

=========================================  =================  =============
Cycle                                      ``ahb_hreadyout``  ``ahb_hresp``
=========================================  =================  =============
address phase (``hsel``, ``htrans[1]``     as before          as before
and ``hready`` high)
first data-phase cycle                     0                  1
second data-phase cycle                    1                  1
=========================================  =================  =============

An unmapped read returns 0 and an unmapped write is ignored, as before.
Mapped registers and the counter handshake keep their behaviour and timing,
and a transfer whose address phase falls in the second ERROR cycle is taken
as normal. Two registers on the fabric reset, ``error_first`` and
``error_second``, hold the response (``ahb_hreadyout`` is low while
``error_first`` is set, ``ahb_hresp`` is high while either is). The Longan-RRU
interface notes, section 7.4, give the port after the change.

The change goes onto the design that carries the bank map ECO, since that is
the design on the masks: the block's routed database, whose DEF equals the
frozen block's, with the ECO slices. Its RTL and bench are a patch of their
own, applied after the bank map patches. The layout stage takes the change's
gates from a synthesis of the patched block that may use only the spare
groups' gate masters, maps them by script onto the nearest free spare cells
of the four east-end groups, and wires them in metal. ``ahb_hresp`` leaves
its constant driver and is driven through the spare ``BUFx2`` next to its
pin, and ``ahb_hreadyout``'s port buffer takes the new logic. The changed
nets are routed again incrementally. No cell is added, moved, sized or
removed, and a hold miss may be repaired only with spare buffers or
inverter pairs. Configuration ``longan_rru_metal_eco`` judges the result
against the block's routed DEF with the base layers, pins, pin order,
outline and ports kept, and without the frozen block's constant-output
allowance for ``ahb_hresp``.

17 RTL freeze
=============

The RTL is frozen at commit ca36110, the last commit that changed rtl/. It
gives the slice's free-running registers their enables (section 10.3), for
the savings that the power split of release 1.2 showed (run record of power
recovery, section 1). The RTL of releases 1.0 to 1.2 was frozen at commit
fcc88f2, on which the whole sign-off run of the slice passed. A later change
to the RTL needs a reason from a report, a review or a failing test, and is
recorded in runs/. Release 1.1 changed no RTL: its clock gates come from
synthesis (section 10.2).

The outline joins the limits at freeze. The table below gives the outlines
of both releases, each at 56% slice utilization, against the die area goals
of the limits.

=======  ============================  ============================  ===========
Level    Release 1.0                   Release 1.1                   Goal
=======  ============================  ============================  ===========
slice    164.16 x 132.03 um,           164.16 x 124.47 um,           21,700 um2
         21,674 um2                    20,433 um2
block    671.81 x 312.66 um,           671.81 x 297.54 um,           211,000 um2
         210,049 um2                   199,892 um2
=======  ============================  ============================  ===========

Both block outlines keep the 5.04 um channels and the 48.6 um of strip and
port-buffer bands.

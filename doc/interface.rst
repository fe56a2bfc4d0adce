..
   ============================================================================
   interface.rst  ports, registers and colliding requests
   ============================================================================

======================
Longan-RRU interface
======================

1 Design
========

Longan-RRU takes read-return flits from the memory link layer on its west
edge, stores their sectors in eight reorder slices, and returns each 64-byte
line as two 256-bit beats on the return bus of the slice that owns its tag.
The request side names each line in advance on the allocate port. The
AHB-Lite port on the east edge holds the control bit and seven error
counters. Cycle numbers and pipeline stages are those of the Longan-RRU
specification, sections 4 and 5.

2 Block ports
=============

All ports are synchronous to the clock given, except the two resets. Buses of
the return group are packed arrays indexed by slice (``ret_data[s]`` belongs
to slice *s*). The table below lists the ports of ``longan_rru``.

==================  ===  ===========  ==========  ===========================================
Port                Dir  Width        Clock       Meaning
==================  ===  ===========  ==========  ===========================================
``core_clk``        in   1            (clock)     core clock, 1.0 GHz
``core_rst_n``      in   1            async       core domain reset, active low
``fab_clk``         in   1            (clock)     fabric clock, 500 MHz, asynchronous
``fab_rst_n``       in   1            async       fabric domain reset, active low
``flit_valid``      in   1            core_clk    a flit is on ``flit_data``
``flit_data``       in   544          core_clk    flit (specification, section 3)
``credit_return``   out  1            core_clk    one link credit returned in this cycle
``alloc_valid``     in   1            core_clk    an allocation is on the ``alloc_`` bus
``alloc_tag``       in   10           core_clk    slice in [9:7], line in [6:0]
``alloc_stream``    in   2            core_clk    requester stream of the line
``alloc_crit``      in   2            core_clk    critical chunk of the line
``alloc_addr``      in   52           core_clk    address bits, echoed on ``ret_addr``
``ret_valid``       out  8            core_clk    a beat is on slice *s*'s bus
``ret_ready``       in   8            core_clk    the cluster takes the beat
``ret_data``        out  8 x 256      core_clk    two chunks of the beat's half
``ret_line``        out  8 x 7        core_clk    line of the beat (tag[6:0])
``ret_stream``      out  8 x 2        core_clk    stream of the line
``ret_seq``         out  8 x 8        core_clk    sequence number of the line in its stream
``ret_addr``        out  8 x 52       core_clk    address bits given at allocation
``ret_half``        out  8            core_clk    half carried by the beat
``ret_chunk``       out  8 x 2        core_clk    chunk number in ``ret_data[127:0]``
``ret_last``        out  8            core_clk    second beat of the line
``ret_error``       out  8            core_clk    the beat's half is poisoned
``ahb_hsel``        in   1            fab_clk     slave select
``ahb_haddr``       in   12           fab_clk     byte address, [11:2] used
``ahb_htrans``      in   2            fab_clk     transfer type, [1] used
``ahb_hwrite``      in   1            fab_clk     write transfer
``ahb_hsize``       in   3            fab_clk     ignored, every access is a word
``ahb_hwdata``      in   32           fab_clk     write data, data phase
``ahb_hready``      in   1            fab_clk     previous transfer complete
``ahb_hrdata``      out  32           fab_clk     read data, data phase
``ahb_hreadyout``   out  1            fab_clk     low for a wait state
``ahb_hresp``       out  1            fab_clk     0 (OKAY) in the frozen design, 1 (ERROR)
                                                  for unmapped offsets after the metal ECO
``scan_en``         in   1            both        scan shift enable, low in ``func``
``scan_in``         in   37           both        chain inputs
``scan_out``        out  37           both        chain outputs
==================  ===  ===========  ==========  ===========================================

Chains 0 to 35 of ``scan_in`` and ``scan_out`` belong to ``core_clk`` and
chain 36 to ``fab_clk`` (specification, section 11).

3 Slice ports
=============

The slice's ports face the strip, except the return group, which leaves on the
opposite edge. Every port is synchronous to ``core_clk``. The table below
lists the ports of ``rru_slice``.

====================  ===  ===========  =====================================================
Port                  Dir  Width        Meaning
====================  ===  ===========  =====================================================
``core_clk``          in   1            core clock
``core_rst_n``        in   1            synchronous reset from the column reset register
``in_valid``          in   2            slot *k* carries a sector for this slice
``in_line``           in   2 x 7        line of slot *k*'s sector
``in_half``           in   2            half of slot *k*'s sector
``in_status``         in   2 x 2        status of slot *k*'s sector
``in_data``           in   2 x 256      data of slot *k*'s sector
``in_stale``          in   2            slot *k*'s sector belongs to an earlier use of its line
``in_credit``         out  2            queue entries freed at the last edge, in arrival order, 0 to 2
``alloc_valid``       in   1            an allocation for this slice
``alloc_line``        in   7            line to allocate
``alloc_stream``      in   2            stream of the line
``alloc_crit``        in   2            critical chunk of the line
``alloc_addr``        in   52           address bits of the line
``cfg_crit_first``    in   1            CTRL.CRIT_FIRST, quasi-static
``err_unalloc``       out  2            sectors for unallocated lines, this cycle
``err_duplicate``     out  2            duplicate sectors, this cycle
``err_busy``          out  2            allocations of busy lines, this cycle (0 or 1)
``err_poison``        out  2            sectors with status 1, this cycle
``err_status``        out  2            sectors with status 2 or 3, this cycle
``scan_en``           in   1            scan shift enable
``scan_in``           in   4            chain inputs
``scan_out``          out  4            chain outputs
``ret_valid``         out  1            as the block's ``ret_valid[s]``
``ret_ready``         in   1            as the block's ``ret_ready[s]``
``ret_data``          out  256          as the block's return group, one slice wide
``ret_line``          out  7
``ret_stream``        out  2
``ret_seq``           out  8
``ret_addr``          out  52
``ret_half``          out  1
``ret_chunk``         out  2
``ret_last``          out  1
``ret_error``         out  1
====================  ===  ===========  =====================================================

The strip keeps these rules at the slice's ports:

- ``in_valid`` and ``alloc_valid`` may first be high in the cycle after the
  one in which ``core_rst_n`` rises, and the slice takes them from the second
  clock edge after it rises.
- ``in_valid[k]`` is high only against a slice credit, so the sector queue
  never holds more than eight sectors.
- Slot 0 is older than slot 1 in the same cycle.
- ``in_stale[k]`` is high when the beat with ``ret_last`` of slot *k*'s line
  was taken in a cycle from the one in which the sector's flit was on the
  link port up to two cycles before the sector is on ``in_``. The slice
  itself marks a sector whose line's last beat is taken in the cycle before
  the sector is on ``in_``, or later, until the sector is checked.
- ``in_credit`` and every ``err_`` count are registered, and are 0 in reset.

4 Link port
===========

4.1 Flits
---------

A flit is taken at every rising edge of ``core_clk`` at which ``flit_valid``
is high. There is no ready, and the link may send a flit in every cycle. The
flit types, slot descriptors and sectors are given in the specification,
section 3.

4.2 Credits
-----------

The link starts with no credit after a core reset and receives four
``credit_return`` pulses, one a cycle, starting in the second cycle out of
reset (section 8). It spends one credit for each non-idle flit and gains one
for each pulse. A pulse may be spent from the cycle in which it is on the
port.

The block counts the link's credits the same way. A non-idle flit that
arrives while the block's count is zero is a flit without credit. The table
below gives the credits that each kind of flit uses and returns.

==============================  ===========  ==========================================
Flit                            Uses         Returns
==============================  ===========  ==========================================
idle (type 0)                   no credit    nothing, discarded at T1, not counted
read return, with sectors       one credit   one pulse at issue
read return, no valid slot      one credit   one pulse at issue, as soon as it is the
                                             oldest flit
unknown type (2 to 15)          one credit   one pulse at issue, as soon as it is the
                                             oldest flit, counted in CNT_TYPE
any non-idle, without credit    no credit    nothing, dropped at T1, counted in
                                             CNT_NOCREDIT
non-idle, during core reset     no credit    nothing, ignored, not counted
==============================  ===========  ==========================================

A read-return flit whose sectors are dropped in the slice (unallocated or
duplicate) is a normal flit at issue and returns its credit then. Its sectors
return their slice credits when they leave the slice queue.

At most one pulse is on ``credit_return`` in a cycle. A flit that issues while
pulses after a reset are still going out adds one more pulse at the end of
the sequence, so no credit is lost.

5 Allocate port
===============

An allocation is taken at every rising edge of ``core_clk`` out of core reset
at which ``alloc_valid`` is high. There is no ready, and allocations during a
core reset are ignored and not counted. The request side must keep these
rules:

- It shares ``core_rst_n`` with the block, and after a core reset it holds no
  allocated tag.
- It allocates a line no later than the cycle in which the flit with the
  line's first sector is on the link port.
- It does not allocate a tag whose line is still allocated.
- It allocates a tag again only after the beat with ``ret_last`` for that
  tag's line has been taken on the return bus (``ret_valid``, ``ret_ready``
  and ``ret_last`` high at one edge).
- It uses line numbers below ``LINES`` (128 as planned).

An allocation of a free line links it at the tail of its stream and gives it
the stream's next sequence number. Sequence numbers count the taken
allocations of each stream of each slice, start at 0 after a core reset and
wrap at 256.

6 Return bus
============

6.1 Handshake
-------------

Each slice has its own return bus. A beat is taken at a rising edge of
``core_clk`` at which ``ret_valid`` and ``ret_ready`` are both high. While
``ret_valid`` is high and ``ret_ready`` low, every ``ret_`` field holds its
value. ``ret_valid`` comes from a register and does not depend on
``ret_ready`` in the same cycle. ``ret_ready`` may change in any cycle. The
only exception to the hold rule is a core reset, which drops a beat that has
not been taken.

The beats of one stream come in allocation order, and the first beat of each
line comes before its second. Beats of different streams may interleave in
any order, also between the two beats of a line.

6.2 Beat contents
-----------------

The table below gives the fields of a beat.

==============  =============================================================
Field           Value
==============  =============================================================
``ret_data``    the two chunks of the half, lower-numbered chunk in [127:0],
                except in a first beat under critical-chunk-first with an
                odd critical chunk, where the two are swapped
``ret_line``    line number of the tag (tag[6:0]), the bus gives the slice
``ret_stream``  ``alloc_stream`` of the line
``ret_seq``     sequence number given at allocation
``ret_addr``    ``alloc_addr`` of the line
``ret_half``    the half carried
``ret_chunk``   number of the chunk in ``ret_data[127:0]``
``ret_last``    1 for the line's second beat
``ret_error``   1 when the half arrived with status 1, 2 or 3
==============  =============================================================

The order of the halves follows ``cfg_crit_first`` as sampled at the edge
before the pick of the first beat. The table below gives both beats of a line for each critical chunk.

======  ===========  ==================  =====================  ==================
CRIT    alloc_crit   First beat          ``ret_data`` [127:0]   Second beat
FIRST                (half, chunk)       and [255:128]          (half, chunk)
======  ===========  ==================  =====================  ==================
1       0            half 0, chunk 0     chunk 0, chunk 1       half 1, chunk 2
1       1            half 0, chunk 1     chunk 1, chunk 0       half 1, chunk 2
1       2            half 1, chunk 2     chunk 2, chunk 3       half 0, chunk 0
1       3            half 1, chunk 3     chunk 3, chunk 2       half 0, chunk 0
0       any          half 0, chunk 0     chunk 0, chunk 1       half 1, chunk 2
======  ===========  ==================  =====================  ==================

The second beat always carries its chunks in natural order.

6.3 Flow
--------

A slice takes sectors whether or not its cluster takes beats, because every
line has its own two rows in the slice's banks. A cluster that holds
``ret_ready`` low therefore never holds the link or other slices. The slice
stops picking while four beats are picked and not yet taken.

7 AHB-Lite port
===============

7.1 Transfers
-------------

The port is an AHB-Lite slave on ``fab_clk``. A transfer is taken in its
address phase at a rising edge at which ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high. Every access is a word access at
``ahb_haddr[11:2]``. ``ahb_haddr[1:0]`` and ``ahb_hsize`` are ignored, so a
narrow write acts as a word write. In the frozen design ``ahb_hresp`` is
always 0 (OKAY), and transfers to CTRL, STATUS and unmapped addresses
complete with no wait state. Unmapped addresses read 0 and ignore writes.
After the metal-only ECO of release 1.2, unmapped addresses answer with the
ERROR response of section 7.4.

7.2 Register map
----------------

The table below gives the registers. Offsets are byte addresses.

======  ===============  ============  =======  ===================================
Offset  Name             Access        Reset    Content
======  ===============  ============  =======  ===================================
0x000   CTRL             RW            0x1      bit 0 CRIT_FIRST, bits 31:1 read 0
0x004   STATUS           RO            0x0      bit 0 CORE_READY, bits 31:1 read 0
0x010   CNT_TYPE         R, W clears   0        flits of unknown type
0x014   CNT_NOCREDIT     R, W clears   0        flits without credit
0x018   CNT_UNALLOC      R, W clears   0        sectors for unallocated lines
0x01C   CNT_DUPLICATE    R, W clears   0        duplicate sectors
0x020   CNT_BUSY         R, W clears   0        allocations of busy lines
0x024   CNT_POISON       R, W clears   0        sectors with status 1
0x028   CNT_STATUS       R, W clears   0        sectors with status 2 or 3
======  ===============  ============  =======  ===================================

CTRL is reset by the fabric reset only. CRIT_FIRST reaches the slices through
a two-flop synchronizer and the column registers, within 8 core cycles of the
end of the write's data phase. A first beat picked eight or more core cycles
after the ``fab_clk`` edge that ends the write's data phase follows the new
value.

STATUS.CORE_READY is the core domain's reset state seen through a two-flop
synchronizer on ``fab_clk``. It falls within three ``fab_clk`` edges after
``core_rst_n`` falls, and rises within three ``fab_clk`` edges after the core
reset ends. It is 0 while the fabric domain is in reset, and rises two
``fab_clk`` edges after the fabric reset ends, while the core domain is out
of reset.

7.3 Counters
------------

The counters are 32 bits wide, saturate at 0xFFFFFFFF and are cleared by the
core reset only. A write of any data to a counter clears it. Each sector is
counted at most once, in the first of CNT_UNALLOC, CNT_DUPLICATE and (for a
sector that is taken) CNT_POISON or CNT_STATUS that applies. The slices report
up to two events each in a cycle, and the counters add all of them.

An event reaches its counter a few core cycles after the slice's check at S3
or the top's decision at T1 or issue. Counts read after 32 idle core cycles
are exact.

A counter access while CORE_READY is 1 crosses to the core domain by a
four-phase request and acknowledge handshake, and the data phase is held by
wait states until it completes, at most 16 ``fab_clk`` cycles. The outcomes
are these:

- A read returns the counter's value at one core cycle between the address
  phase and the end of the transfer.
- After a clear the counter holds the events counted from one core cycle
  between the address phase and the end of the transfer. Events near that
  cycle may fall on either side of the clear.

A counter access while CORE_READY is 0 completes with no wait state. A read
returns 0 and a clear does nothing.

7.4 ERROR response after the metal ECO
--------------------------------------

This section holds for the metal-only ECO of release 1.2. The frozen design
answers OKAY to every transfer, as given in section 7.1. After the ECO, a
transfer to an unmapped offset (any word of ``ahb_haddr[11:2]`` other than 0,
1 and 4 to 10) gets the two-cycle ERROR response of AHB-Lite. The register
map, the timing of mapped transfers and the counter handshake are unchanged.

The table below gives the outputs in each cycle of a transfer to an unmapped
offset. In its address phase the outputs still belong to the previous
transfer, or to an idle bus.

=========================  =================  =================  =================
Cycle                      ``ahb_hreadyout``  ``ahb_hresp``      ``ahb_hrdata``
=========================  =================  =================  =================
address phase              previous transfer  previous transfer  previous transfer
first data-phase cycle     0                  1                  0
second data-phase cycle    1                  1                  0
=========================  =================  =================  =================

An unmapped read returns 0 and an unmapped write is ignored. The next address
phase is taken at the end of the second cycle like any other. A mapped
transfer there keeps its usual timing, and an unmapped one starts a new ERROR
response at once. ``ahb_hready`` must be low in the first cycle, as the bus
returns this port's ``ahb_hreadyout`` during its data phase, and no transfer
is taken then.

A fabric reset ends the response at the first rising edge of ``fab_clk``
after ``fab_rst_n`` falls. From that edge until the reset ends,
``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0. A transfer to an unmapped
offset in the first cycle out of reset gets the whole response. The core
reset does not affect the response.

8 Resets at the ports
=====================

Each reset ends at the second rising edge of its clock after the port rises
(the releasing edge). The cycle that this edge begins is the first cycle out
of reset, and a port may carry a transfer in it. Both resets must be held
low for at least 32 ns (specification, section 9). The table below gives what
each port does while a reset is asserted.

==================  ==========================================  =======================================
Port                Core domain in reset                        Fabric domain in reset
==================  ==========================================  =======================================
``flit_``           ignored, not counted                        unaffected
``credit_return``   0, then four pulses after the reset         unaffected
``alloc_``          ignored, not counted                        unaffected
``ret_``            ``ret_valid`` 0 from the third core edge,   unaffected
                    ``ret_ready`` ignored from then on
``ahb_``            CTRL and STATUS as usual, STATUS reads 0,   ``ahb_hreadyout`` 1, ``ahb_hrdata`` 0,
                    counter reads 0 and clears ignored with     every transfer ignored
                    no wait state
==================  ==========================================  =======================================

After the core reset the first allocation may be on the port in the first
cycle out of reset. A request side that cannot see the releasing edge waits
for the first ``credit_return`` pulse, one cycle later. After the fabric reset
the first address phase may be in the first cycle out of reset.

Each slice registers the core reset twice on its way, so a slice's return
port runs on for the first three core edges after ``core_rst_n`` falls. Beats
taken then belong to reads issued before the reset, which the link layer
discards.

9 Where requests meet
=====================

The tables of this section give the outcome wherever two requests meet on one
line, tag, bank or port. "Either" means that the block may take either
outcome, and a testbench must accept both.

9.1 Allocations and sectors of one line
---------------------------------------

The table below covers an allocation meeting sectors or another allocation of
the same tag.

==========================================  ==========================================================
Case                                        Outcome
==========================================  ==========================================================
allocation and the flit with the line's     sector taken
first sector in the same cycle
allocation earlier than the first sector    sector taken
allocation one cycle after the flit, flit   sector taken
meeting an empty buffer and queue
allocation two or more cycles after the     sector dropped and counted in CNT_UNALLOC if it reached
flit                                        S3 before the allocation reached the slice, else taken.
                                            With an empty buffer and queue it is dropped. A dropped
                                            half leaves the line incomplete.
sector for a line never allocated           dropped, counted in CNT_UNALLOC
allocation of a tag whose line is still     ignored, counted in CNT_BUSY. The line, its stream, its
allocated                                   entry and the stream's sequence counter are unchanged.
allocation of a busy tag, before the flit   CNT_BUSY, as above
with the line's last missing half is on
the link
allocation from 4 cycles before             taken as a new line. A sector of the earlier use that is
``ret_valid`` first shows the line's        checked before that use's last beat is taken is taken
last beat                                   into the new line or counted as a duplicate, and one that
                                            is checked later is dropped (below)
allocation between those two windows        either
allocation after the last beat is taken     taken as a new line
(the request side's rule)
two allocations of one free tag in          first taken, second counted in CNT_BUSY
consecutive cycles
allocation of line ``LINES`` or above       ignored, counted in CNT_BUSY
(``LINES`` below 128)
sector sent while a use of its tag is       dropped at S3 once that use's beat with ``ret_last`` has
allocated, up to and including the cycle    been taken, counted in CNT_UNALLOC, also when the line is
in which that use's beat with ``ret_last``  allocated again by then and also for a copy of a half that
is taken                                    arrived already. It never enters a use that is allocated
                                            after that take.
sector of an earlier use of a tag that is   taken as a half of the new line, or counted as a duplicate
allocated again, sent after the new         if that half has arrived. The block cannot tell the uses
allocation                                  apart, and the link must not send it.
sector for a freed line, not allocated      dropped, counted in CNT_UNALLOC
again
==========================================  ==========================================================

9.2 Halves of one line
----------------------

The table below covers sectors that meet on one line.

==========================================  ==========================================================
Case                                        Outcome
==========================================  ==========================================================
both halves in one flit                     both taken, the line is complete
two equal halves in one flit                slot 0 taken, slot 1 dropped and counted in
                                            CNT_DUPLICATE
half that arrived already, in a later       dropped, counted in CNT_DUPLICATE, stored data and
flit, checked while the line is allocated   poison unchanged. Section 9.1 gives a copy that is
                                            checked after the line's last beat is taken
half that arrived already and was sent,     dropped, counted in CNT_DUPLICATE (the line is still
second half not yet sent                    allocated)
duplicate with a different status           dropped, counted in CNT_DUPLICATE only. ``ret_error``
                                            follows the first copy
sector with status 1                        taken, ``ret_error`` 1, counted in CNT_POISON
sector with status 2 or 3                   taken, ``ret_error`` 1, counted in CNT_STATUS only
==========================================  ==========================================================

9.3 Banks
---------

The slice's banks are single-ported. The table below covers accesses that
meet on one bank.

==========================================  ==========================================================
Case                                        Outcome
==========================================  ==========================================================
beat read and sector write on one bank in   read first, the write waits in the queue
one cycle
two sectors in the queue for one bank       the older one leaves, the younger leaves in a later cycle
two sectors for different banks             both leave in one cycle, unless an older sector for a
                                            third bank is also ready
older sector waiting for its bank, younger  the younger one may leave first. Order between banks is
sector for another bank                     free
dropped sector (unallocated or duplicate)   waits for its bank and leaves in order with the other
                                            sectors for that bank, like a written one
both halves of one line in one flit         one bank before the ECO, so slot 0's half is written
                                            first and slot 1's one cycle later. Different banks after
                                            the ECO, written in one cycle
==========================================  ==========================================================

Every line has its own two rows, so two sectors never meet on one row except
as duplicates, which are not written.

9.4 Return bus and streams
--------------------------

The table below covers beats that meet on one return bus.

==========================================  ==========================================================
Case                                        Outcome
==========================================  ==========================================================
two or more streams ready in one cycle      round-robin, one beat a cycle. Order across streams is
                                            free
lines of one stream                         allocation order, both beats of a line before the next
                                            line's first beat
second half arrives before the first        held until the first beat is sent
(critical) half
``ret_ready`` low                           beats wait, sectors are still taken and credits returned
CRIT_FIRST changed while lines are in       each half sent exactly once. Each line's first beat
flight                                      follows either the old or the new value, its second beat
                                            is the other half in natural order
fabric reset while lines are in flight      as a change of CRIT_FIRST to 1
==========================================  ==========================================================

9.5 Link and credits
--------------------

The table below covers flits that meet on the link port and in the buffer.

==========================================  ==========================================================
Case                                        Outcome
==========================================  ==========================================================
flit and a credit pulse in the same cycle   the flit may use that pulse's credit
idle flit with no credit held               discarded, not counted
idle flit while a slice stalls the issue    discarded, the held flits are unchanged
non-idle flit while the link holds no        dropped, counted in CNT_NOCREDIT, no pulse
credit
flit that needs more credits of a slice     waits, and every later flit waits behind it. Idle flits
than it holds                               are still discarded
flit with both sectors for one slice        needs two of that slice's credits at issue
flits dropped at issue (unknown type)       credit pulse at issue, no slice credit taken
==========================================  ==========================================================

9.6 Registers and resets
------------------------

The table below covers register accesses that meet a reset, a clear or a
change of the control bit.

==========================================  ==========================================================
Case                                        Outcome
==========================================  ==========================================================
any transfer while the fabric domain is in  ignored, ``ahb_hreadyout`` 1, ``ahb_hrdata`` 0
reset
transfer in the first cycle after the       taken normally
fabric reset ends
counter read while CORE_READY is 0          0, no wait state
counter clear while CORE_READY is 0         nothing, no wait state
counter read that meets the start of a      either the counter's value as the core side copied it or
core reset                                  0, never a mix of the two. The transfer ends no later than
                                            the cycle after CORE_READY falls
counter read that meets a fabric reset      abandoned with the rest of the fabric domain. The next
                                            counter access after the reset completes normally
counter clear that meets a fabric reset     either acts or not. The next counter access after the
                                            reset completes normally
event in the cycle of a clear               either counted after the clear or lost with the counts
                                            before it
event that would pass 0xFFFFFFFF            counter stays at 0xFFFFFFFF
CTRL write during a core reset              taken, reaches the slices after the core reset ends
CTRL write while lines are in flight        see section 9.4
==========================================  ==========================================================

===============================
Longan-RRU protocol models
===============================

1 Models
========

The in-order release of read returns, tag reuse and the slice's sector
credits are checked with two Murphi models before the slice RTL is written.
Both run with ``make -f model/model.mk model`` (rumur, C compiled with
``cc -O2 -mcx16``), and their outputs go to ``build/model/``. Both models
treat every message that the receiving state does not expect as an error.

The table below lists the two models.

==========================  ====================================================
model                       content
==========================  ====================================================
``model/protocol.m``        messages: allocate, sector, beat, tag free
``model/slice_pipeline.m``  slice pipeline of the specification, section 4, one
                            rule per clock edge
==========================  ====================================================

2 Message model
===============

The request side allocates one of three lines to one of two streams, with a
critical half. The link returns each half once, in any order, alone or with
another sector (both halves of one line may share a flit), good or poisoned.
The slice releases each stream's lines in allocation order as two beats,
critical half first when critical-chunk-first is enabled at the first beat,
and the other half second. The return bus accepts a beat whenever it is
ready, and the request side reuses a tag, for either stream, once it has
accepted that line's ``ret_last`` beat. The control bit may change at any
step.

Allocations and sectors reach the slice in the order in which they enter the
block. This stands for the timing of the block, in which the allocation path
is three stages shorter than the sector path. Lines and streams are
scalarsets, so symmetric states are merged.

The checks are: a slice line is held by exactly one allocation of the
request side, a line is listed once and in allocation order, every beat
carries its own line, half and poison status, the first beat is the critical
half (or half 0 with the bit clear), the second beat is the other half, and
no allocation meets a busy line and no sector meets an unallocated line or a
half that has already arrived. Deadlock freedom is checked as an invariant:
while a tag is busy, a slice or bus step, or a link delivery that a busy
line still waits for, is enabled. Every such step moves a busy line closer
to release, so under a fair link and ready every line is released.

One message is in flight in each direction (ingress and return). Rumur's
own liveness check did not finish within five minutes and was replaced by
the invariant above.

3 Pipeline model
================

The pipeline model steps the slice of the specification, section 4, on one
rule per clock edge, with the slice port inputs chosen by the environment
before each edge. It holds the input register, the sector queue with
in-order removal of up to two sectors a cycle, the allocated, arrival,
poison and sent bits, the per-stream head and tail pointers with head and
next entries, the tag table with its one-cycle fill read on two ports, two
data banks (``bank = line[0]``) with reads ahead of writes, the release pick
with round-robin between streams, the bank read register, the output buffer
with ``ret_ready`` stalls, the returned credits and the top's credit
counter.

The checks of section 2 apply, and in addition: the credit counter, the
sectors in flight, the queue and the returned credits always add up to the
queue depth (so the counter never exceeds it), the queue and the output
buffer never overflow, a stream that still holds lines has its head pointer
on its oldest line with the head entry loaded or being filled, a fill never
reads a tag table entry that was not written, and no cycle passes without a
pick while the output has room and the oldest line of some stream has its
next half in the bank. The last check covers one stream sending one beat
every cycle.

The model is cut down as the table below shows, to finish in under five
minutes.

=======================  ==================  =================================
item                     specification       model
=======================  ==================  =================================
lines, streams           128, 4              3, 2
sector queue             8 entries           2 entries
output buffer            4 beats             3 beats (the least that sustains
                                             one beat a cycle)
data banks               4                   2
strip stages             T3, T4              none (sector reaches the slice
                                             port one cycle after issue)
allocation path          3 stages            input register only, sectors
                                             from the next cycle on
critical-chunk-first     may change          fixed at 1
critical half            0 or 1              0 (with the bit fixed and any
                                             arrival order, 1 only renames
                                             the halves)
poison status            any sector          always good
tag table fill ports     ingress lookup or   prefetch only
                         prefetch
=======================  ==================  =================================

The shorter paths make a sector meet its allocation with no cycle to spare
and let the request side reuse a tag earlier than the block allows, so they
are the harder case. The changing control bit and poison are checked by the
message model. With two streams on two ports a fill never waits, so the
port arbitration for four streams is not covered. An ingress lookup reads
the same entry as the prefetch for the line that a stream waits for, so it
is not modelled apart.

4 Results
=========

The table below gives the size of the final runs on two threads.

====================  ============  ============  ========
model                 states        rules fired   run time
====================  ============  ============  ========
``protocol.m``        2,699,228     10,064,770    91 s
``slice_pipeline.m``  3,880,668     8,283,196     51 s
====================  ============  ============  ========

Both models end with "No error found". A copy of the message model that
frees the line in the slice after its first beat was seen to fail (2,021
states) on the progress invariant, with the second half of the line left in
the slice, so the checks do act. The copy is not kept.

5 Findings
==========

5.1 Allocation behind a line that leaves on the same edge
----------------------------------------------------------

The pipeline model failed the head pointer check on stream 0 with this
trace at the slice ports:

=====  ===========================  ==========================
cycle  allocation                   sectors
=====  ===========================  ==========================
0      line 0, stream 0, crit 1     line 0 half 0
1                                   line 0 half 1
3      line 1, stream 0, crit 0
=====  ===========================  ==========================

Line 0 was the only line of stream 0, so it was both head and tail. Its
second beat was picked in cycle 4, on the same edge at which the allocation
of line 1 was taken. The allocation linked line 1 behind the tail (line 0)
and loaded the next entry, while the free of line 0 moved the head pointer
to line 0's old next pointer, which was still empty. Stream 0 then had no
head, line 1 was never released, and a later allocation of stream 0 would
have been released ahead of it.

Fix: when an allocation links behind a stream's only line and that line's
second beat is picked on the same edge, the new line becomes the head (head
pointer, head entry and tail) and skips the tag table write. The testbench
case is ``tests/cases/model_alloc_behind_freed_tail.txt``.

5.2 Fill read timing
--------------------

No bubble and no deadlock was found in the fill scheme of the
specification. After the second beat of the head line is picked, the next
entry moves into the head entry and the fill for the following line is
issued in the next cycle. It returns on the edge at which the new head
line's second beat is picked, so the bypass of a returning fill into the
head entry is needed on every line and has no cycle of slack. A fill that
waits one cycle for a port gives a one-cycle bubble, which with four
streams can only arise when two streams need a fill in the same cycle.

6 Decisions
===========

The following choices were made where the specification is silent.

* A returning fill goes to the head entry when the head entry empties on
  that edge, and to the next entry otherwise.
* The fill for a stream is requested when its head entry is loaded, its next
  entry is empty, the head line has a successor and no fill for the stream
  is in flight. A stream with a fill in flight does not request again.
* A pick is allowed while the output buffer plus the beats in the pick and
  read registers is below the buffer depth.
* The second sector of a flit leaves the queue only when the first leaves
  and the two use different banks.
* A tag table entry is dead once its line is freed. The models treat a read
  of it as an error.

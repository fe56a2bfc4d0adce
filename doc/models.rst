..
   ============================================================================
   models.rst  Murphi models of the message protocol and slice pipeline
   ============================================================================

===============================
Longan-RRU protocol models
===============================

1 Models
========

The in-order release of read returns, tag reuse, the slice's sector credits,
the per-bank departure order of the sector queue and the fills of the stream
entries from the tag table are checked with two Murphi models. ``make model``
builds and runs them (rumur, C compiled with ``cc -O2 -mcx16``, two threads)
outside CI. The outputs go to ``build/model/``, or to the folder that
``MODEL_BUILD`` names. Both models treat every message that the receiving
state does not expect as an error.

The table below lists the models and the runs that ``make model`` makes of
them. The pipeline runs differ only in the constants at the top of the file,
which ``model/model.mk`` sets.

==============================  ==========================  =====================================
Run                             Source                      Content
==============================  ==========================  =====================================
``protocol``                    ``model/protocol.m``        messages: allocate, sector, beat, tag
                                                            free
``slice_pipeline``              ``model/slice_pipeline.m``  slice pipeline, two streams, three
                                                            lines, frozen bank map
``slice_pipeline_fold``         ``model/slice_pipeline.m``  as above, with the ECO bank fold
                                                            (``BANK_FOLD``)
``slice_pipeline_one_stream``   ``model/slice_pipeline.m``  one stream of four lines, tags
                                                            reused in the order freed
                                                            (``TAG_FIFO``)
``slice_pipeline_copies``       ``model/slice_pipeline.m``  one stream of three lines, with
                                                            duplicate sectors from the link
                                                            (``DUPLICATES``)
==============================  ==========================  =====================================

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
is three stages shorter than the sector path. The per-bank departure of the
sector queue does not change this, because a sector still reaches the
allocated check at S3 at the earliest. It lets sectors of different halves
land in another order than they arrived, which the model already covers by
letting the link return halves in any order. Lines and streams are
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

3.1 Contents
------------

The pipeline model steps the slice of the specification, section 5, with one
rule per clock edge. The slice port inputs of a cycle (allocation, flit and
``ret_ready``) are chosen by the environment, and every register is written
from the values of the cycle before the edge. The model holds the units
below, each as the RTL builds it.

* Sector queue. Positions are kept oldest first from the read pointer. A
  sector is ready when no older held sector is for its bank and the bank is
  not being read, and the two oldest ready sectors leave. A freed position
  stays counted until every older position is free. The read pointer passes
  at most two free positions a cycle, and their count is ``in_credit``, which
  the top's credit counter adds.
* Line state. Allocated and arrival bits, with the check at S3 and the
  forwarding between the two leaving sectors. A line is freed on the edge
  after its second beat is picked, from the pick register.
* Streams. Head, next, after and tail line registers, head and next entries
  with their loaded bits, the head's two sent bits and the link of each
  line. The after line is reloaded from the link of the new next line in the
  cycle after the head moves on.
* Tag table. Copies A and B, written together at allocation unless the
  entry goes straight into a head or next entry. A fill read is issued for a
  stream whose head entry is empty or whose next entry is empty behind a
  head, and its data arrives in the next cycle. The port swap sends the
  first fill port to copy B in every other cycle with a fill.
* Release. Round-robin pick between the streams, the pick register, the
  bank read with priority over writes, the output register and buffer of
  four beats, and the slot count that stops picks, which does not see
  ``ret_ready`` of the same cycle.

The entry of a line is modelled as its line number, which stands for the
sequence number and address bits that make it unique among lines in flight.
Stale values that the RTL keeps in registers and RAM rows outside their
valid bits (tag table and link rows of freed lines, next and after lines of
short streams) are undefined in the model, so that any use of one is an
error.

3.2 Checks
----------

The table below lists the checks of the pipeline model. Every run makes all
of them.

======================================  ===================================================
Check                                   Failing case
======================================  ===================================================
return bus checker                      a beat of a free tag, on the wrong stream, out of
                                        allocation order, with another line's entry, with
                                        data of a later copy, with a wrong ``ret_last``, a
                                        first beat that is not half 0, or a repeated half
bubble in the release pipeline          no pick while the oldest unfinished line of a
                                        stream has its next half in the bank, unless two
                                        or more beats wait in the output buffer
two sectors for one bank                the two leaving sectors share a bank
first copy of a half dropped            a first copy meets an unallocated line or an
                                        arrived half
later copy of a half taken              a duplicate is written over or ahead of its
                                        first copy
queue and buffer overflow               an entry beyond eight queue positions (two in the
                                        model) or four buffer beats
credits conserved                       top counter, sectors in flight, queue positions and
                                        ``in_credit`` do not add up to the queue depth
stream registers follow allocation      head, next, after or tail line, or a link, is not
order                                   the stream's unfinished lines in allocation order
entries belong to their lines           a loaded head or next entry holds another line
fills in flight belong to their lines   a fill reads another line, or fills a loaded
                                        entry
fill reads a tag entry that was not     a fill reads a row whose line was loaded straight
written                                 into an entry, or a freed row
fill reads a tag row written on the     read and write of one row in one cycle
same edge
one fill a cycle                        both copies are read in one cycle
copy A (or B) takes two reads more      the alternation between the copies drifts
after line reloaded from a link that    the reload reads a link that was never written
was not written
line freed with a half not read         a line is freed before both halves were read
a busy line can always progress         a tag is busy while no sector is owed, no stage
                                        holds work and no stream can pick or fill
======================================  ===================================================

The last check stands for deadlock freedom in the way of section 2. A sector
waits in the queue only for an older sector of its bank or for a read of its
bank. Every read takes a half that has already arrived, and no new half of
that bank can arrive past the waiting sector, so the reads of its bank stop
and the sector leaves. Rumur's
liveness check, in place of the progress invariant, found no error on the
main run but took 588 s, over the limit of five minutes.

Covers confirm that every run reaches the cases that the checks are for: a
sector that has passed an older one, a fill for the next entry that meets
the head's second beat, two halves of one line ready to leave together (fold
run), a later copy behind its first copy (copies run) and a reload of the
after line (one-stream run). A cover that is never hit fails the run.

3.3 Limits
----------

The model is cut down as the table below shows, so that every run finishes
in under five minutes.

=========================  ====================  ======================================
Item                       Design                Model
=========================  ====================  ======================================
lines, streams             128, 4                3, 2 (one stream of 4 in the
                                                 one-stream run, of 3 in the copies run)
sector queue               8 positions           2 positions
output buffer              4 beats               4 beats
data banks                 4, ``line[1:0]``      2, ``line[0]``. Fold run:
                                                 ``line[0] ^ half``
strip stages               T3, T4                none (sector reaches the slice port
                                                 one cycle after issue)
allocation path            3 stages              input register only, sectors from
                                                 the next cycle on
critical-chunk-first       may change            fixed at 1
critical chunk             any                   0 (with the bit fixed and any
                                                 arrival order, another chunk only
                                                 renames the halves)
sector status              any                   good, and a later copy stands for
                                                 other data or status
unallocated sectors, busy  counted and dropped   not sent
allocations
entries                    sequence, address     line number
=========================  ====================  ======================================

The shorter paths make a sector meet its allocation with no cycle to spare
and let the request side reuse a tag earlier than the block allows, so they
are the harder case. The changing control bit and poison are checked by the
message model.

Each run leaves out more, as listed below.

* ``slice_pipeline`` and ``slice_pipeline_fold``: no stream ever holds more
  than three lines, so the after line is never reloaded, and with two
  streams on two ports no fill waits for a port.
* ``slice_pipeline_one_stream``: one stream, so no round-robin and no fills
  of two streams, and a line is allocated only in the order in which the
  lines were freed, which fixes the bank pattern to alternate banks.
* ``slice_pipeline_copies``: one stream, at most one later copy per
  allocation, sent before the line's second beat is picked, and no tag reuse
  while a copy of the line's sectors is still in the slice. The interface
  leaves a later copy outside these bounds to the link's own rule.

The arbitration of the fill ports among four streams is not covered by any
run. Section 5.2 gives the argument that fills never meet, which makes it
unused. The queue is modelled by position order, not by the RTL's matrix of
older bits, whose assertions in ``sector_queue`` cover it. Resets are not
modelled.

4 Results
=========

The table below gives the size of the final runs of ``make model`` on two
threads. The whole target took 10 min 4 s.

===============================  ===========  ============  ========
Run                              States       Rules fired   Time
===============================  ===========  ============  ========
``protocol``                     2,699,228    10,064,770    83 s
``slice_pipeline``               8,142,608    17,407,084    137 s
``slice_pipeline_fold``          8,187,368    17,492,348    142 s
``slice_pipeline_one_stream``    5,047,760    11,295,688    87 s
``slice_pipeline_copies``        9,521,640    20,130,514    130 s
===============================  ===========  ============  ========

Every run ends with "No error found", and every cover is hit. The table
below shows that the checks act. Each row is a copy of the pipeline model
with one rule of the design taken out, run with the constants of the run
named. The states are those explored up to the first error, which vary with
the order in which the two threads work. The copies are not kept.

===================================  ==========  ===================================  ==========
Rule taken out                       Run         Check that failed                    States
===================================  ==========  ===================================  ==========
per-bank order in the queue          copies      two sectors for one bank             4,976
fill bypass into the head entry      main        bubble in the release pipeline       1,177,951
after line reload                    one-stream  stream registers follow allocation   9,097
                                                 order
fourth beat of the output buffer     main        bubble in the release pipeline       99,706
===================================  ==========  ===================================  ==========

Taking out the term of the fill flag that sends a fill issued on a head
move to the head entry gave no error on the main run (8,142,608 states),
because no fill is issued on a head move (section 5.2).

5 Findings
==========

5.1 Allocation behind a line that leaves on the same edge
----------------------------------------------------------

The first pipeline model failed the head pointer check on stream 0 with this
trace at the slice ports.

=====  ===========================  ==========================
Cycle  Allocation                   Sectors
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
line, head entry and tail) and skips the tag table write. The RTL does so,
and the present model checks it. The testbench case is
``tests/cases/model_alloc_behind_freed_tail.txt``.

5.2 Fill timing
---------------

The present model finds no fault in the per-bank queue or in the fills of
the design. A fill is needed only in the cycle after a head moves on, for
the line after next, and heads move at most once a cycle, so two fills never
meet. The one-fill invariant holds on every run, so the second fill port and
the choice of the lowest waiting stream are never used, and every fill is a
lone fill that goes to copy A and copy B in turn. The same holds for four
streams, since a fill never waits for a port and therefore never leaves a
head entry empty.

The fill for the line after next is read in the cycle after the head moves
on and returns on the edge at which the new head's second beat can be
picked, so the bypass of a returning fill into the emptied head entry is
needed for one stream to send a beat every cycle and has no cycle of slack.
The one-stream run also shows that the after line is reloaded from its link
in time, one cycle before the next head move can need it.

The earlier pipeline model used an output buffer of three beats and checked
for bubbles only in cycles with room in the buffer. The slot loop from pick
to ``ret_ready`` is four cycles, so three beats give three beats in four
cycles. The present model uses the design's four beats and allows a cycle
without a pick only while two or more beats wait in the buffer, and the row
of section 4 shows that three beats fail that check.

5.3 Directed cases
------------------

The pipeline model found no counterexample on the design. The traces of the
copies in section 4, run again with ``ret_ready`` held high and completed so
that every line is returned, are directed cases of the testbench. Each case
was replayed on the model with the design's eight queue positions, which
passes it and gives the beat cycles in the case file, and on the copy that
fails it. None of them points to a design fault. The table below lists the
cases, with the line numbers and bank map of the design.

=======================================  =====================================  ====================
Case file in ``tests/cases/``            Content                                Copy that fails it
=======================================  =====================================  ====================
``model_copy_behind_bank_read.txt``      a sector of bank 1 passes a first      per-bank order
                                         copy that waits for a read of bank 0,  taken out
                                         and later copies with status 1 stay
                                         behind their first copies and are
                                         dropped
``model_fill_into_emptied_head.txt``     the fill for the line after next       fill bypass taken
                                         returns on the edge at which the       out
                                         head's second beat is picked and
                                         loads the head entry
``model_after_line_reload.txt``          a stream of four lines reloads its     after line reload
                                         after line from the link when its      taken out
                                         head moves on
=======================================  =====================================  ====================

6 Decisions
===========

The following choices were made where the specification is silent.

* A line is freed from the pick register, one edge after its second beat is
  picked, and its head moves on at the pick itself. Between the two the line
  is allocated but belongs to no stream.
* A returning fill goes to the head entry when it was read for the head, or
  when the head moves on at the edge at which it returns, and to the next
  entry otherwise.
* A stream with a fill in flight does not request another.
* The port swap changes with every cycle that has a fill. A swap only on
  lone fills would differ only if two fills could meet, which they cannot.
* A pick is allowed while the output buffer plus the beats in the pick and
  read registers is below the buffer depth.
* A tag table row, and the link of a line, are dead once the line is freed.
  The model treats a read of either as an error.
* A later copy of a half that reaches S3 while its line is freed is dropped
  as unallocated. The request side must not reuse the tag while such a copy
  is still in the slice.

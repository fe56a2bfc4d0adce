.. ============================================================================
.. stream_table_mutants.rst  surviving mutants of the slice and their answers
.. ============================================================================

===========================================
Run record: stream table and queue mutants
===========================================

1 Result
========

The slice's mutant run left eight survivors, of which the control draw's six
put its score at the bar of 70%. Four of them were sector queue faults that
move a departure by a cycle, and the testbench now catches all four. The
stream table survivors change no port of the slice, and all seven (98, 103
and 109 of the slice's run, 2, 24, 25 and 92 of the top's) are proved so
with SBY from reset. The proof of 109 rests on list invariants of the link
table, whose induction at the slice's 128 lines is split into one task for
each term and stream (section 4).

The table below gives both runs before and after, from
``signoff run signoff/rru_slice.toml --only mutants`` and
``signoff run signoff/longan_rru.toml --only mutants``, each with ``-j 4``.

==================  ============  ============  ===================================
Run and draw        Before        After         Survivors after
==================  ============  ============  ===================================
slice, all          28 of 30      29 of 30      7
slice, control      14 of 20      17 of 20      98, 103, 109
top, all            26 of 30      27 of 30      2, 24, 25
top, control        18 of 20      19 of 20      92
==================  ============  ============  ===================================

The slice's survivors before were 7, 25, 92, 98, 100, 103, 105 and 109.
The top's run draws other mutants. Its figures after are those of commit
c3f2c09, which brought the held-sector and near queue episodes of the ECO's
bench into the frozen bench (section 4).

2 Queue survivors
=================

Mutants 25, 92, 100 and 105 of the slice's run each act on one pair of queue
positions: a sector waits behind an older one of another bank, or one fewer
sector leaves in a cycle. The return bus watch allows 3 cycles of margin and
no check looked at the queue's timing, so a sector that left a cycle late
was never seen.

The answers are the checks described in the record of the short-streams idle
cycles. The restored watch stopped mutant 100 first:

.. code-block:: text

   BENCH FAIL: prefetch: cycle 7297: short streams in slice 0: slice 0 return
   bus idle in 1 of 243 cycles with a complete line waiting, first in cycle 6834

The check of each flit's issue against the slice credits now stops 25, 92
and 100 in ``+test=one_slice``:

.. code-block:: text

   BENCH FAIL: one_slice: cycle 742: flit held, expected issued at the edge
   ending cycle 740, slice credits 8 8 8 8 8 8 2 8

Mutant 105 needs three sectors of three banks ready at once, the two oldest
in positions 6 and 7 and the third in position 3, after the wrap. None of
the runs reached that state in any slice. An SBY cover of the queue alone,
with the top's credit rule as an assumption, reached it in 10 cycles (run
once from the build folder and not kept), and its trace gave the episode now
in ``+test=credits``: a stream whose lines
lie in banks 0, 0, 2 and 3 waits behind a head whose first half comes last,
and a burst of second halves, which ask for no beat, meets the reads of
those banks. The episode runs in each slice with the positions turned by 0
to 7, and stops mutant 105:

.. code-block:: text

   BENCH FAIL: credits: cycle 4998: flit held, expected issued at the edge
   ending cycle 4996, slice credits 2 8 8 8 8 8 8 8

The check that a beat is read only after its half is written was seen to
fail on a release that asks for a beat when either half has arrived, in
``+test=latency`` (a copy of the release pick changed for the test, not a
drawn mutant).

3 Stream table survivors
========================

A stream's after line is reloaded from its link in the cycle after its head
moves on, and nothing reads it in that cycle. The triple condition only
decides what is written into the after line at the edge where the head moves
on, so mutants of it write a value that is overwritten before it is read.
The survivors of this kind are 98 and 103 of the slice's run and 2, 25 and
92 of the top's. Survivor 24 of the top's run holds ``want_head`` of one
stream at 0, and no run of the testbench ever raised it.

The proof is in ``proofs/``. The slice stands as in ``rtl/`` with its stream
table, release pick and tag RAMs, and every other unit gives any value at
its outputs in every cycle. All slice ports are free, resets included. A
copy of the stream table with the mutation in one stream, any one but fixed,
runs beside the slice's own on the same inputs, and starts in the same state
with the slice's reset register low. The proof asserts that the two copies
hold the same registers, the next and after lines only where the stream has
them, and drive the same outputs, the tag read address only with a read,
which is all that the tag RAM looks at. The copy's link read gives the
slice's value for the same line and any value for another. From equal
outputs the rest of the slice sees the same inputs, so the mutated slice's
ports follow the original's. The front end reads no
concurrent assertion, so the RTL's own are left out of the copies.

The mutated stream, and the probe line of the link tasks (section 4), were
at first registers that only hold their value and have no initial value.
Prep removes such a register as undefined (``Handling D = Q ... removing D
path`` in its log), so in those runs the mutated stream was not free, and
the probe line's terms of task links came out constant. Both registers now
load a free input at the first edge and hold it after, and every task but
links was run again with them. A probe line term changed on purpose then
fails in the induction step, as it must.

The table below gives each task of ``proofs/stream_table_mutants.sby``, run
with smtbmc and k-induction of depth 4 (depth 1 for the link tasks), on z3
where the line state is free and on Yices where it is real (m109 and the
link tasks, section 4). The times of m109 and the link tasks are those of
runs alone, the longest for the link tasks, and the others are those of
``make proof-stream-table``.

==========  ============================================  ===========  ========
Task        Mutation or check                              Result       Time
==========  ============================================  ===========  ========
m98         after line equals tail, inverted in triple    proved       4 s
m103        ``!pair`` at 0 in triple                      proved       6 s
t2          ``pair`` at 0 in ``!pair`` of triple          proved       4 s
t25         ``multiple`` at 1 in triple                   proved       4 s
t92         after line write condition inverted           proved       9 s
t24         ``want_head`` at 0                            proved       22 s
pair        pair condition inverted (a caught fault)      fails        0 s
m109        ``pick_valid`` at 1 in ``stale``              proved       19 s
link tasks  terms of the list invariants, 48 tasks        proved       112 s
links       the same invariants all at once               not proved   stopped
reach       covers of the mutated conditions              3 of 3       6 s
==========  ============================================  ===========  ========

Task pair fails in step 1, as it must. Task reach reaches a head moving on
with an allocation in a stream of three lines (step 4) and of more (step
5), and a last beat in the pick register without a pick (step 4). A cover of
``want_head``, run once, was not reached within 12 steps, which agrees with
t24.

The proof runs from the checkout with these commands, for a make target of
the project's choosing (``WORK`` is its folder):

.. code-block:: text

   python3 proofs/mutate_stream_table.py . $WORK
   sed -e "s|@ROOT@|$PWD|" -e "s|@WORK@|$WORK|" proofs/stream_table_mutants.sby \
       > $WORK/stream_table_mutants.sby
   cd $WORK && sby -j 4 -f stream_table_mutants.sby m98 m103 t2 t25 t92 t24 reach
   cd $WORK && sby -j 4 -f stream_table_mutants.sby m109 loaded0 ... notnext3
   cd $WORK && ! sby -f stream_table_mutants.sby pair

4 Open and not checked
======================

Mutant 109 reloads the after line also in a cycle with no pick, when the
pick register still holds a last beat. Without a pick the register takes
stream 0 and the state of its head, so the mutant acts on stream 0 while
its head waits for its second beat. The reload reads the link of the next
line. That link was written together with the after line, or read into it
in the cycle after the head last moved on, and no other stream can write
it. The after line is therefore reloaded with its own value, and no input
sequence was found in which a port changes. No testbench test was added.

Tasks m109 and the link tasks keep the slice's real line state, with its
allocation check and link table. Task m109 assumes that the after line
equals the next line's link wherever the stream has an after line, and
passes in 19 s. Without the assumption its induction fails on the after
line (3.5 min). The link tasks assert that property on the slice alone,
together with the list invariants that carry it:

- every head, next and tail line is allocated and owned by its stream, and
  the next line is not the head;
- every other allocated line's link points to an allocated line of the same
  stream, neither its head nor its next line, whose recorded predecessor is
  that line;
- a loaded head, and a fill in flight, belong to a live stream.

The owner and the predecessor of each line are ghost registers of the
proof. A line that has moved on counts as free while its last beat is in
the pick register. The invariants are assumed a cycle earlier at one probe
line, any one but fixed, and at each stream's next line, which are the only
lines that the step needs. The tasks cut the tag RAM data and the head
arrival bits, which only widens the choice of pick, and read the tables
through one-hot selects with the link table mapped to flops.

Asserted all at once (task links), the invariants did not finish at 128
lines in any of the forms below, and with the slice's LINES set to 16 it
was stopped at 15 min. Those runs, and a pass with LINES set to 8 in 41 s,
had the probe line fixed by prep (section 3), so its terms were not
checked. The attempts are listed below, each with its time when it was
stopped.

======================================================  ========  ========
Form of task links                                       Solver    Stopped
======================================================  ========  ========
asserted at every line, depth 1                          z3        28 min
asserted at every line, depth 1                          Yices     8 min
asserted at every line, depth 2                          Yices     7 min
at one free line, all lines assumed a cycle before       Yices     28 min
at one free line, five lines assumed, depth 2            Yices     25 min
the same, bit level                                      abc pdr   25 min
five lines, cuts and one-hot selects, depth 1            Yices     25 min
the same, link table mapped to flops (task links)        Yices     25 min
one task for each term, all four streams in each         Yices     9 min
======================================================  ========  ========

In the last form 9 of the 12 tasks passed, in 14 s to 318 s, and the after
line and the probe line's two terms that exclude the head and the next line
were stopped. The induction is now split into 48 tasks, one for each of
the 12 terms (seven of a stream, five of the probe line) and each stream,
a probe line term being asserted where the line belongs to that stream.
Every task assumes all terms a cycle earlier and asserts its own term, so
together the tasks show that the whole invariant is inductive at the
slice's 128 lines. The base case is the reset. The first edge is a reset
edge, after which no line is allocated, no head is live, no fill is in
flight and the pick register is empty, so every term holds, and the step
out of a reset is part of each task's induction. The table below gives the
tasks, each run as its own SBY call with 11 at a time, and the time of a row
is the longest of its four streams.

=========================  ==========================================  ========
Tasks                      Term asserted                               Time
=========================  ==========================================  ========
loaded0 to loaded3         a loaded head belongs to a live stream      18 s
pending0 to pending3       a fill in flight belongs to a live stream   18 s
head0 to head3             head line allocated and owned               18 s
tail0 to tail3             tail line allocated and owned               18 s
next0 to next3             next line allocated, owned, not the head    17 s
after0 to after3           after line equals the next line's link      18 s
stale0 to stale3           no half sent while the after line reloads   18 s
member0 to member3         probe line's link allocated                 45 s
owner0 to owner3           probe line's link owned by its stream       112 s
pred0 to pred3             probe line is its link's predecessor        44 s
nothead0 to nothead3       probe line's link not the head              37 s
notnext0 to notnext3       probe line's link not the next line         78 s
=========================  ==========================================  ========

All 48 and m109 pass in ``make proof-stream-table``, which now runs them
with ``-j 4`` and fails if any of them fails. The whole target took
366 s. Mutant 109 is therefore proved unobservable at the slice's ports.
Survivor 7 stays open.

Survivors 21 and 104 of the top's run were queue faults of one pair of
positions each: the clear of ``older[3][1]`` in slice 2 stuck on, and
``older[2][5]`` ignored by the second pick in slice 6. The ECO's bench
caught their kind with two episodes that the frozen bench lacked, a sector
held at the wrap while the queue fills behind it (``hold_pass``) and a
third ready sector two positions from the first (``queue_pass`` with
``near``). Commit c3f2c09 adds both to the frozen bench, with lines chosen
for the frozen bank map, and calls them from ``+test=credits`` as the ECO's
bench does. Hand-mutated RTL with each fault fails ``+test=credits`` (line
20 never sent, and five lines left open), and the top's mutant check reads
27 of 30 and 19 of 20 on that bench. A sweep of hand-mutated RTL with a fault of
kind 21 on one of the queue's 56 ordered pairs of positions in slice 0
found 24 pairs caught (19 in ``+test=credits``, 5 more in
``+test=prefetch``). The other 32 were caught by no test. The run record
of the sector queue age-bit pairs gives the episodes
that now reach every pair and the proof of the faults that none can reach.

Survivor 7 of the slice's run holds the
read enable pin of tag copy B's register file high, while the read clock
gate keeps the real enable, so the register file reads only when it
should and no output changes. A testbench check of the tag read rule of
the specification, section 6, at the register files' pins caught it in
``+test=latency``, but the sign-off command's design check fails a bench
that reaches inside the design, so the check was not kept and 7 stays a
survivor. Signoff's own score counts the
proved mutants as survivors, since it does not run these proofs.

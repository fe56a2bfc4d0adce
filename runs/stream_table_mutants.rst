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
stream table survivors change no port of the slice: five of them, and the
want-head survivor of the top's run, are proved so with SBY from reset, and
one (slice run number 109) stays open.

The table below gives both runs before and after, from
``signoff run signoff/rru_slice.toml --only mutants`` and
``signoff run signoff/longan_rru.toml --only mutants``, each with ``-j 4``.

==================  ============  ============  ===================================
Run and draw        Before        After         Survivors after
==================  ============  ============  ===================================
slice, all          28 of 30      29 of 30      7
slice, control      14 of 20      17 of 20      98, 103, 109
top, all            26 of 30      26 of 30      2, 21, 24, 25
top, control        18 of 20      18 of 20      92, 104
==================  ============  ============  ===================================

The slice's survivors before were 7, 25, 92, 98, 100, 103, 105 and 109.
The top's run draws other mutants, and its survivors are the same before and
after.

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

The table below gives each task of ``proofs/stream_table_mutants.sby``, run
with smtbmc and z3, k-induction of depth 4.

=========  ============================================  ===========  ========
Task       Mutation                                       Result       Time
=========  ============================================  ===========  ========
m98        after line equals tail, inverted in triple    proved       5 s
m103       ``!pair`` at 0 in triple                      proved       12 s
t2         ``pair`` at 0 in ``!pair`` of triple          proved       6 s
t25        ``multiple`` at 1 in triple                   proved       8 s
t92        after line write condition inverted           proved       9 s
t24        ``want_head`` at 0                            proved       18 s
pair       pair condition inverted (a caught fault)      fails        2 s
m109       ``pick_valid`` at 1 in ``stale``              not proved   13 s
reach      covers of the mutated conditions              3 of 3       3 s
=========  ============================================  ===========  ========

Task pair fails in step 1, as it must. Task reach reaches a head moving on
with an allocation in a stream of three lines and of more (step 4), and a
last beat in the pick register without a pick (step 5). A cover of
``want_head``, run once, was not reached within 12 steps, which agrees with
t24.

The proof runs from the checkout with these commands, for a make target of
the project's choosing (``WORK`` is its folder):

.. code-block:: text

   python3 proofs/mutate_stream_table.py . $WORK
   sed -e "s|@ROOT@|$PWD|" -e "s|@WORK@|$WORK|" proofs/stream_table_mutants.sby \
       > $WORK/stream_table_mutants.sby
   cd $WORK && sby -j 4 -f stream_table_mutants.sby m98 m103 t2 t25 t92 t24 reach
   cd $WORK && ! sby -f stream_table_mutants.sby pair

4 Open and not checked
======================

Mutant 109 reloads the after line also in a cycle with no pick, when the
pick register still holds a last beat. The reload reads the link of the next
line, which equals the after line wherever the stream's lists are well
formed, so the mutant is believed to change nothing. The proof fails at
induction because the link table is free here. A bounded check with the
slice's own line state did not get past step 4 in 28 minutes. An unbounded
proof needs an invariant that every linked line lies in its own stream,
which was not written.

Survivors 21 and 104 of the top's run are queue faults of one pair of
positions in slices 2 and 6, which the queue episode in ``+test=credits``
does not reach, and they stay open. Survivor 7 of the slice's run holds the
read enable pin of tag copy B's register file high, while the read clock
gate keeps the real enable, so the register file reads only when it
should and no output changes. A testbench check of the tag read rule of
the specification, section 6, at the register files' pins caught it in
``+test=latency``, but the sign-off command's design check fails a bench
that reaches inside the design, so the check was not kept and 7 stays a
survivor. Signoff's own score counts the
proved mutants as survivors, since it does not run these proofs.

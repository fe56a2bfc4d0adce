.. ============================================================================
.. short_streams_idle.rst  idle return bus cycles in the short-streams run
.. ============================================================================

==============================================
Run record: idle cycles under the rate watch
==============================================

1 Result
========

The rate watch of the short-streams phase of ``+test=prefetch`` is back in
the testbench, around the traffic and the drain as in the deep-streams
phase. With the watch as it was, every slice failed it. The idle cycles are
a fault of the watch, not of the design, and the watch now judges a line
complete from the time that its halves are in their banks.

.. code-block:: text

   BENCH FAIL: prefetch: cycle 7977: short streams in slice 0: slice 0 return
   bus idle in 6 of 294 cycles with a complete line waiting, first in cycle 7479

The line above is from the sign-off build of the bench. The simulator gives
14 idle cycles of 324 in slice 0 on the same stimulus, since its start state
differs, and the figures below are from its runs and waveform dumps.

2 Cause
=======

The watch called a stream's head line complete once both halves had been on
the flit port for 12 cycles, which is the pipeline's 9 cycles from the port
to the return bus plus a margin of 3. The specification lets a half take
longer before the stream may ask for a beat:

- A flit waits in the top's buffer while its slice has no credit for it
  (section 4.3), and the slice's credits come back only as its queue drains.
- A sector waits in the sector queue behind an older sector for its bank,
  and while the release reads its bank, since reads take priority over
  writes (section 5.2, and the banks table in section 9 of the Longan-RRU
  interface).
- A stream asks for its next beat only once that half has arrived, that is,
  once it is written into its bank (section 5.5).

In slice 7 the first idle cycle was cycle 12049. The pick register was
empty in cycle 12047, because no stream asked for a beat in cycle 12046.
The dump shows the two streams that had lines waiting:

- Stream 0, head line 25 (0x19), needed its half 1 first. The half was on
  the port in cycle 12037 and was issued 3 cycles late, at the edge ending
  cycle 12041, because slice 7 had no credit left. In the queue it waited one
  cycle behind line 113 half 1 (0x71), an older sector for the same bank 1,
  left the queue in cycle 12046 and was read in cycle 12048.
- Stream 1, head line 39 (0x27), had sent half 0 and needed half 1. The half
  entered the queue in cycle 12044 and was held there until cycle 12046 by
  reads of bank 3: the two beats of line 115 (0x73) of stream 2 and, between
  them, line 39's own first beat.

The watch had counted line 25 as complete since both halves reached the port
by cycle 12037. In slice 0 the first idle cycles, 7441 and 7442, follow the
same pattern: line 84 half 0 sat in the queue from cycle 7434 to 7438 while
the stream's three lines ahead of it, all in bank 0, were read.

3 Fix
=====

The testbench rebuilds each slice's sector queue from the ports. A flit's
sectors enter its slice's queue three cycles after its ``credit_return``
pulse, which marks its issue. Every beat on the return bus marks a read of
its bank two cycles earlier. Each cycle the two oldest sectors that have no
older sector for their bank, and whose bank is not read, leave, as section
5.2 states. The reference model keeps the edge at which each half is
written. The watch's 12 cycles now count from the port cycle from which an
uncontended sector would be written at that edge, 6 edges before it, so the
watch keeps its margin of 3 cycles and its argument is unchanged.

Two checks hold the rebuilt queue to the design:

- A beat must not be read before its half is written. After a stall the
  output buffer hides when beats were read, so this check waits until the bus
  has been idle for 10 cycles with the rebuilt queue empty.
- Each flit must issue at the first edge at which its slices have the
  credits for it, with credits coming back three cycles after their queue
  positions are freed in order, at most two a cycle (sections 4.1, 4.3 and
  5.2). The check waits for a cycle without a pulse after a core reset, and
  for exact queues in the slices that the flit targets.

The rebuilt departures matched the design's in every cycle of the three
slices compared in the dump of ``+test=prefetch`` (720, 670 and 714
departures), except one in slice 3 during a stall, where the buffer hid the
read. The deep-streams watch had watched no cycle at all, because the twelve
phases of ``ret_ready`` before it let every beat out first. It now also runs
through each phase in which ``ret_ready`` is high, which gives 108 to 126
watched cycles in each slice. Fewer phases would have done the same, but
they changed the random stimulus of the later phases, and two mutants of the
top's run that the short-streams phase had stopped by chance then survived.

4 Figures
=========

The table below gives the cycles that the short-streams watch counted in
each slice on one stimulus, with the watch as it was and as it is now.

=======  =============================  =============================
Slice    Port arrival (idle / watched)  Bank write (idle / watched)
=======  =============================  =============================
0        14 / 324                       0 / 231
1        14 / 335                       0 / 201
2        19 / 424                       0 / 309
3        14 / 209                       0 / 93
4        20 / 440                       0 / 332
5        12 / 391                       0 / 250
6        19 / 431                       0 / 327
7        16 / 300                       0 / 147
=======  =============================  =============================

All ten runs pass in the simulator and in the sign-off bench
(``signoff run signoff/longan_rru.toml --only bench``, 14 of 14 items).
The checks were seen to fail on faults: the watch stops slice mutant 100 in
``+test=prefetch``, and the issue check stops slice mutants 25, 92 and 105
(see the record of the stream table mutants).

5 Not checked
=============

The queue is rebuilt with the bank map of section 7, so the ECO's patch of
the testbench must change the map in the reference model. After a stall the
write check only resynchronizes the rebuilt queue, and the issue check skips
slices whose queue is not exact, so runs with a random ``ret_ready`` check
the issue timing only between stalls. Head entry fills are not modelled,
which is what the 3 cycles of margin in the watch still cover.

6 Core reset with the ECO map
=============================

With the patches of the ECO applied, the sign-off bench failed the write
check in two runs, and passed it with the frozen tree:

.. code-block:: text

   BENCH FAIL: reset_core: cycle 311: slice 4 line 91 half 1: beat in cycle
   310, but the sector queue holds the half until edge 308
   BENCH FAIL: reset_both: cycle 347: slice 4 line 91 half 1: beat in cycle
   346, but the sector queue holds the half until edge 344

This was a fault of the testbench. In ``+test=reset_core`` the first flit
after the core reset (port cycle 301) carries both halves of line 91 for
slice 4. The credit pulses that follow the reset absorb its issue, so the
rebuilt queue takes its sectors one cycle late and is marked inexact. The
waveform shows both halves leaving the design's queue in cycle 306, in banks
3 and 2, the pick of half 1 in cycle 308 and its beat in cycle 310, which is
the latency of 9 cycles that section 8.1 gives after the ECO. The rebuilt
queue lets both halves leave in cycle 307 and then is empty, so after ten
quiet cycles it was marked exact again and the beat was judged against the
late write edge. With the frozen map the two halves share bank 3, half 0
leaves the rebuilt queue only in cycle 309, and the queue was still inexact
when the beat came.

The write check now keeps the edge at which its slice's queue became exact
again, and takes a write modelled at or before that edge as it takes a write
after a stall. The change does not depend on the bank map. The table below
gives the bench items of the three sign-off configurations after the change.

=========================  ============  =============
Configuration              Before        After
=========================  ============  =============
``rru_slice_eco``          12 of 14      14 of 14
``longan_rru``             not rerun     14 of 14
``rru_slice``              not rerun     13 of 13
=========================  ============  =============

The patched run gives ``bench_stride_sectors_per_kcycle`` = 1000 and
``bench_head_latency_cycles`` = 10. The mutant runs were not repeated after
this change.

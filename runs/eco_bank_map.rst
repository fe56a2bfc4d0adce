.. ============================================================================
.. eco_bank_map.rst  bank map ECO of the slice
.. ============================================================================

=================================
Run record: bank map ECO
=================================

1 Cause
=======

The request side allocates the lines of a slice with a tag stride of four.
With the frozen map (bank ``line[1:0]``) every sector of 32 consecutive
allocations, both halves included, goes to one bank. That bank must take a
write and a read for every sector, and reads have priority, so sectors wait
in the slice queue, the slice credits and then the link credits run out.
The bench run ``+test=stride`` on the frozen RTL shows the pile-up:

.. code-block:: text

   slice 0, stride of four lines, 740 allocations: 946 beats in 1500 cycles
   link cycles: 461 with two sectors, 0 with one, 1039 without credit, 0 with nothing ready
   memory return time: 140 to 180 cycles at the memory, 548 cycles at most to the flit
   head latency under the stride load: first beat 41, second beat 43 cycles
   FIGURE stride_sectors_per_kcycle 630

2 Fix
=====

``bank_map`` takes the XOR fold of the specification, section 16, and keeps
the row. The row still holds ``line[6:2]`` and ``half``, so the map stays one
to one. An exhaustive count over all 128 lines and both halves gives 256
distinct (bank, row) pairs, with the two halves of every line in different
banks. In any run of 16 lines of the stride at most 10 of the 32 sectors
share a bank, against all 32 before.

The change is the patch ``eco/bank_map.patch``. ``make eco-tree`` copies the
RTL, the testbench, the constraints, the designs and the test cases into
build/eco/tree and applies every patch in eco/ without fuzz, and stops on a
patch that does not apply. ``make eco-synth-slice`` synthesizes the patched
slice with the frozen slice's settings. Its netlist is the reference of the
ECO's equivalence check. ``bank_map`` stays a module of its own with five
instances (two in ``u_queue``, three in ``u_bank_control``), and each grows
from 8 buffers to 6 XOR2 cells and 6 buffers.

The table below gives the synthesis figures of both netlists.

=====================  ==========  ==========
Figure                 Frozen      ECO
=====================  ==========  ==========
Cells                  29,835      29,353
Registers              6,518       6,518
Cell area              10,953 um2  10,895 um2
Estimated worst slack  -54.8 ps    -103.1 ps
SLVT share             6.3%        4.9%
=====================  ==========  ==========

Synthesis re-optimizes the rest of the slice too, so these netlists differ
beyond ``bank_map``. The slack is the synthesis estimate before layout. The
slice's equivalence job, run by hand on this netlist against the patched
RTL, ended equivalent (exit 0). The netlist holds ``bank_map`` as its first
module, and scripts/remove_ports.py edits only the first module, so the
module was moved behind ``rru_slice`` in a copy before ``scan_out`` was taken
off.

3 Testbench
===========

Three bench patches go with the RTL patch:

- ``eco/stride_test.patch`` adds ``+test=stride``. It allocates the lines of
  slice 0 in stride order (0, 4, ... 124, then 1, 5, ... 125, and so on), on
  the four streams in turn, and waits while the next line is still busy.
  Memory returns take 140 to 180 cycles, as in ``+test=one_slice``. It
  counts the beats of the slice over 1,500 cycles after 700 cycles of
  warm-up. Heads seen under this load wait for other streams and for the
  queue, so ``head_latency_cycles`` is measured afterwards on 24 lines of the
  stride sent one at a time into the idle slice, in the six arrival orders
  of ``+test=latency``, both halves in one flit included. The latency under
  load is printed as ``stride_head_latency_cycles``, with no target.
- ``eco/slice_stall.patch`` rebuilds the bench's stall of one slice for the
  folded map. The frozen stall reads bank 0 for about 40 cycles, which the
  fold makes impossible, and ``+test=errors`` on the patched RTL failed with
  "the stall ended before a flit could be sent without credit". The new
  stall holds lines on all four streams so that round-robin reads bank 0 in
  windows of eight cycles, and sends the flits without credit first.

- ``eco/queue_episode.patch`` rebuilds the queue episode of
  ``+test=credits``, which holds three sectors ready together for three
  banks, for the folded map. Under the fold the two halves of a line lie in
  banks that differ in bit 0, so the frozen episode's lines no longer built
  that state, and a queue mutant of the ECO slice's draw (105, the age bit
  of positions 3 and 7 held in the second pick) survived. Every stream 0
  line now reads its first half first, the last one holds only that half,
  and lines are chosen by the bank of the half that they carry. The ECO
  slice's mutant run then catches 105 in ``+test=credits``.

With these patches every run of the bench but ``+test=prefetch`` passes on
the patched RTL, in the simulator and in the sign-off command's bench check
(see section 5).

4 Figures
=========

The table below gives the figures of ``make eco-stride-before`` (frozen RTL)
and ``make eco-stride-after`` (patched RTL), both with the patched bench.

=====================================  ========  =========  ========
Figure                                 Frozen    ECO        Target
=====================================  ========  =========  ========
``stride_sectors_per_kcycle``          630       1,000      1,000
``head_latency_cycles``                11        10         13
first beat without contention          10        9
``stride_head_latency_cycles``         43        22
longest return to the flit (cycles)    548       284
=====================================  ========  =========  ========

Seeds 2 and 3 gave 612 and 642 before and 1,000 after, and the same head
latencies. The head latencies without contention match the table of the
specification, section 8.1.

5 Sign-off configurations
=========================

The ECO has its own configurations, signoff/rru_slice_eco.toml and
signoff/longan_rru_eco.toml. Each includes the locked limits of its level,
names the frozen routed database in ``[frozen]`` with its ports, pin shapes,
pin order and outline kept, and adds the goal of at least 1,000 on
``bench_stride_sectors_per_kcycle``. The slice adds the bound of 13 cycles on
``bench_head_latency_cycles``, which the top's locked limits already hold.
Their designs point at the patched tree.

The table below gives the checks run so far.

=========================================  ==============================
Run                                        Outcome
=========================================  ==============================
slice, ``--only lock,design``              PASS, 2 of 2
top, ``--only lock,design``                PASS, 2 of 2
slice, ``--only bench``                    FAIL, 13 of 14 items
=========================================  ==============================

The bench check gave ``bench_stride_sectors_per_kcycle`` = 1000,
``bench_head_latency_cycles`` = 10 and ``bench_stride_head_latency_cycles``
= 22. Its one failure is ``+test=prefetch``:

.. code-block:: text

   fail run/test=prefetch: BENCH FAIL: prefetch: cycle 7884: short streams in
   slice 0: slice 0 return bus idle in 1 of 321 cycles with a complete line waiting

That run's short-stream phase has just gained a check of the return bus
rate, and it fails on the frozen RTL as well (14 idle cycles of 324), so the
ECO does not cause it.

6 Not checked
=============

The layout of the ECO does not exist yet, so none of the layout, timing,
equivalence, frozen or goal checks has run on it. ``[frozen]`` keeps ports,
pins, pin order and outline only. Macro placement, which must also stay
unchanged, is not among its items unless ``placement`` is kept with the
removed cells of the ``bank_map`` cone listed as exceptions. The ECO's own
project checks (reset, scan, flat timing) have not run.

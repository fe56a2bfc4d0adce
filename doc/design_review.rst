..
   ============================================================================
   design_review.rst  review findings and their fixes
   ============================================================================

==========================
Longan-RRU design review
==========================

1 Scope
=======

Before any design work, the architecture plan of Longan-RRU was read against
the requirements by reviewers who had no part in it and who had only the
requirements and the plan. They worked concrete cases through the plan, and
reported only faults that they could show with a failing case. The plan was
then fixed, and the specification carries every fix. No requirement was eased.

A second reading of the plan later raised four more cases. They are listed in
section 3 with the project's answer to each.

Severity is serious where the case breaks a requirement, loses data or hangs
the block, and minor where it loses an error count or a margin. Bench runs are
named by their plusargs (``+test=NAME``).

2 First review
==============

2.1 Serious findings
--------------------

The table below lists the serious findings, each with the test or run that
shows the failing case passing.

+------+------------------------------------+----------+--------------------------------+---------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none        | Test or run                     |
+======+====================================+==========+================================+=================================+
| R1   | Two sectors can leave a slice      | serious  | ``in_credit[1:0]`` returns 0   | ``+test=credits``: both sectors |
|      | queue in one cycle, but a one-bit  |          | to 2 credits a cycle           | of every flit in one slice on   |
|      | in_credit returned one credit for  |          | (specification, section 4.3).  | different banks, then a burst   |
|      | them. A flit with lines 3 and 9    |          |                                | of four such flits after idle   |
|      | for slice 2 lost a credit, and     |          |                                | issues without a gap.           |
|      | after seven such flits the link    |          |                                |                                 |
|      | deadlocked.                        |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| R2   | One stream could send only two     | serious  | Each stream has a next entry,  | ``+test=one_slice``,            |
|      | beats in four cycles, because its  |          | filled ahead, and a fill goes  | single-stream phase, and the    |
|      | head entry was read from the tag   |          | straight into an emptying head | pipeline model.                 |
|      | RAM only after the line's second   |          | entry (specification, section  |                                 |
|      | beat.                              |          | 6).                            |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| R3   | One beat per cycle turns over half | serious  | The single-slice runs use a    | ``+test=one_slice`` and the     |
|      | a line per cycle, so 128 lines     |          | memory return time of at most  | ECO's stride run, each printing |
|      | cover only 256 cycles. At the 1 us |          | 200 cycles over all lines of   | its return time.                |
|      | round trip a single-slice run      |          | the slice (specification,      |                                 |
|      | reads 256 beats per 1,000 cycles   |          | section 8.2).                  |                                 |
|      | whatever the design does.          |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| R4   | A reserved-status sector for a     | serious  | Status 2 and 3 are delivered   | ``+test=errors``: status 1, 2   |
|      | head line was dropped, so its      |          | as poisoned and counted apart. | and 3 on head lines and on      |
|      | stream stopped until a core reset. |          | Two poison bits per line set   | waiting lines.                  |
|      | A poisoned half that waited in a   |          | ``ret_error`` (specification,  |                                 |
|      | bank lost its poison.              |          | section 5.3).                  |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| R5   | A core reset alone left the link   | serious  | The link layer and the request | ``+test=reset_core`` and        |
|      | with its old credits plus four new |          | side share ``core_rst_n``, so  | ``+test=reset_both`` in         |
|      | pulses, and the request side with  |          | their credits and tags clear   | mid-traffic, then traffic from  |
|      | tags of dropped lines. Flits then  |          | with the block (specification, | the first credit pulse.         |
|      | overflowed the buffer and tags     |          | section 9.1).                  |                                 |
|      | were lost.                         |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| R6   | CRIT_FIRST changed between the two | serious  | Two sent bits per line. The    | ``+test=control`` toggles       |
|      | beats of line 9 (a fabric reset    |          | second beat is the half not    | CRIT_FIRST and                  |
|      | restores it to 1). With only a     |          | yet sent (specification,       | ``+test=reset_fab`` resets the  |
|      | first-beat flag, half 0 went out   |          | section 5.5).                  | fabric domain while lines are   |
|      | twice and half 1 never.            |          |                                | half sent.                      |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| R7   | The slice outline did not close at | serious  | Slice outline about 158 x 122  | Floorplan check (utilization)   |
|      | 56%. The 5,900 flops as scan flops |          | um and block about 660 x 295   | at trial placement and at RTL   |
|      | take 2,150 um2, which left 0.06    |          | um, fixed from the placed area | freeze.                         |
|      | um2 for each other cell.           |          | at RTL freeze (specification,  |                                 |
|      |                                    |          | section 12).                   |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| R8   | With the flit buffer as a full     | serious  | A flit issues from T1 when the | ``+test=workload``              |
|      | stage, a credit came back after    |          | buffer is empty, and its pulse | (``link_sectors_per_kcycle``),  |
|      | five cycles with a one-cycle link  |          | is registered on that edge.    | and ``+test=credits`` with a    |
|      | turnaround, so four credits        |          | The loop is three cycles       | two-cycle turnaround.           |
|      | carried 1.6 sectors per cycle      |          | (specification, section 4.2).  |                                 |
|      | against 2.                         |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| R9   | A head line whose non-critical     | serious  | The second beat's latency      | ``+test=latency``, both arrival |
|      | half came 20 cycles before its     |          | counts from the later of its   | orders                          |
|      | critical half sent its second beat |          | own and the first half's       | (``head_latency_cycles``).      |
|      | 31 cycles after that sector        |          | arrival (specification,        |                                 |
|      | arrived, failing a plain reading   |          | section 8.1).                  |                                 |
|      | of the 13-cycle bound.             |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| R10  | The macro Liberty charges 1.345 pJ | serious  | Each macro clock, both clocks  | The project's macro power       |
|      | on every clock edge. Free-running, |          | of a tag RAM, goes through a   | script on the activity of       |
|      | a bank draws 2.8 mW against 2.5 mW |          | clock gate beside the macro,   | ``+test=workload``.             |
|      | and a tag RAM 5.5 mW against 1.5   |          | enabled only for an access     |                                 |
|      | mW.                                |          | (specification, section 10).   |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+

2.2 Minor findings
------------------

The table below lists the minor findings.

+------+------------------------------------+----------+--------------------------------+---------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none        | Test or run                     |
+======+====================================+==========+================================+=================================+
| M1   | An AHB-Lite transfer in the first  | minor    | A reset ends when its          | ``+test=reset_fab`` and         |
|      | two cycles after ``fab_rst_n``     |          | synchronizer releases, and the | ``+test=reset_core``, each with |
|      | rose met logic still held in       |          | first transfer may start in    | an access in the first cycle    |
|      | reset, and a write was lost with   |          | the next cycle (specification, | out of reset.                   |
|      | an OKAY response.                  |          | section 9.3).                  |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| M2   | A core reset during a counter read | minor    | The holding register is not    | ``+test=reset_core``, with the  |
|      | cleared the holding register while |          | cleared by the core reset.     | reset in each cycle of the      |
|      | the fabric side captured it,       |          |                                | counter handshake.              |
|      | giving a mix of old bits and       |          |                                |                                 |
|      | zeros.                             |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| M3   | Two poisoned or unallocated        | minor    | The slices report 2-bit counts | ``+test=errors``, two faults in |
|      | sectors in one cycle gave one      |          | (specification, section 4.5).  | one flit.                       |
|      | error pulse, so one event went     |          |                                |                                 |
|      | uncounted.                         |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| M4   | The top's estimate spent all       | minor    | The estimate carries about     | Sign-off size check at the      |
|      | 17,000 cells before the scan shift |          | 2,500 repair cells at the top  | first synthesis of each level.  |
|      | hold repair (about 1,700 buffers)  |          | and 3,000 in the slice.        |                                 |
|      | and the input hold buffers.        |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+

2.3 Checked and found sound
---------------------------

The review also worked through the following and found no fault: the field
and bus widths, the macro areas and their fit, the pin counts on every edge,
the strip's routing tracks, the SRAM read path (about 590 of 1,000 ps), the
wire from the strip to a column, the port budgets against the mean clock
arrival, flop-to-flop hold at FF, the slice credit loop (six cycles for eight
credits), the output buffer loop, an allocation in the same cycle as its
first sector, tag reuse after the last beat, read priority over writes
without deadlock, the 37 scan chains each within one domain, the 32 ns
minimum reset, the IR split between the levels, and the ECO bank map (one to
one, with the two halves of a line in different banks). The review also took
the bound on prefetch delays for sound, which the second reading disproved
(C2 in section 3).

3 Second reading
================

The table below lists the cases of the second reading. C3 is not a fault of
the design, and the table gives the reason.

+------+------------------------------------+----------+--------------------------------+---------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none        | Test or run                     |
+======+====================================+==========+================================+=================================+
| C1   | Whether an idle flit uses a link   | serious  | A type 0 flit needs no credit  | ``+test=credits``: idle flits   |
|      | credit was open. If the link       |          | and returns none. It is        | while the link holds no credit  |
|      | spends credits on idles that the   |          | discarded at T1, never enters  | and during a slice stall.       |
|      | block drops silently, four idles   |          | the buffer and is not counted  |                                 |
|      | hang the link. If the link sends   |          | (specification, section 4.2).  |                                 |
|      | idles freely and the block returns |          |                                |                                 |
|      | a credit for each, the link gains  |          |                                |                                 |
|      | credits and overflows the buffer   |          |                                |                                 |
|      | at the next slice stall.           |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| C2   | Ingress lookups took both tag read | serious  | The tag table is read only to  | ``+test=prefetch``: one stream  |
|      | ports for four back-to-back flits  |          | fill a stream's entry          | sends 48 complete lines while   |
|      | with two other lines each, so the  |          | registers, so arriving sectors | back-to-back flits bring        |
|      | fill for the line after next found |          | never compete with a fill, and | sectors of other streams, and   |
|      | no port in time and a beat was     |          | a fill goes straight into an   | the bus may not idle. Also      |
|      | lost. One such burst every eight   |          | emptying head entry            | ``+test=one_slice`` and the     |
|      | beats gives at most 889 sectors    |          | (specification, section 6).    | pipeline model.                 |
|      | per 1,000 cycles.                  |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| C3   | At SS the ``ret_`` outputs have    | none     | Port budgets count from the    | Sign-off timing: the sdc check  |
|      | 1,000 - 550 - 30 = 420 ps, and the |          | mean clock arrival at the port | (budgets at the mean arrival),  |
|      | top's clock insertion to the       |          | registers, as sign-off does,   | the clocks check (port register |
|      | return registers of the far slices |          | so the top's insertion delay   | spread) and slack at SS on the  |
|      | was estimated at 425 ps before     |          | is not inside the 420 ps. The  | routed top. Flat timing across  |
|      | OCV.                               |          | sign-off clocks check bounds   | both levels.                    |
|      |                                    |          | the spread of the port         |                                 |
|      |                                    |          | registers around that mean     |                                 |
|      |                                    |          | (specification, section 13.3). |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| C4   | At one beat per cycle from one     | serious, | A tag RAM is read only to fill | The project's macro power       |
|      | slice, half a line is allocated    | open     | an entry register, the RAM     | script on the activity of       |
|      | each cycle and written to both tag |          | write is skipped for lines     | ``+test=one_slice``: 2.17 and   |
|      | copies, and lookups read them as   |          | loaded straight into a head or | 2.16 mW on the two tag RAMs,    |
|      | well: about 2.7 mW per tag RAM     |          | next entry, and lone fills     | 1.53 mW at most on a bank.      |
|      | against 1.5 mW. Uniform traffic,   |          | alternate between the copies   |                                 |
|      | at a quarter of the rate, hides    |          | (specification, section 6).    |                                 |
|      | it.                                |          | The single-slice rate still    |                                 |
|      |                                    |          | needs about 2.2 mW per tag     |                                 |
|      |                                    |          | RAM, which stays open          |                                 |
|      |                                    |          | (specification, section 10).   |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+

4 Findings during the build
===========================

The models and the testbench found the cases below after the plan was fixed.
Each is fixed in the specification and the RTL, as the table below shows.

+------+------------------------------------+----------+--------------------------------+---------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none        | Test or run                     |
+======+====================================+==========+================================+=================================+
| P1   | An allocation that links behind a  | serious  | The new line becomes head and  | ``+test=prefetch`` replays the  |
|      | stream's only line on the edge at  |          | tail and loads the head entry  | pipeline model's trace, with    |
|      | which that line's last beat is     |          | (specification, section 5.4).  | the allocation delay swept over |
|      | picked was linked behind the freed |          | The RTL already did so; the    | 1 to 12 cycles.                 |
|      | line, so the stream lost its head  |          | plan did not say it.           |                                 |
|      | and the new line was never         |          |                                |                                 |
|      | released.                          |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| B1   | The issue decision read the credit | serious  | Returned credits count in the  | ``+test=credits`` (sustained    |
|      | counter before the credits         |          | cycle they arrive.             | rate into one slice).           |
|      | returned in that cycle were added, |          |                                |                                 |
|      | so the loop from issue to returned |          |                                |                                 |
|      | credit took seven cycles, not six. |          |                                |                                 |
|      | Back-to-back flits into one slice  |          |                                |                                 |
|      | carried 1,153 sectors per 1,000    |          |                                |                                 |
|      | cycles against 1,333.              |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| B2   | The slice queue released sectors   | serious  | Sectors leave in order for     | ``+test=one_slice``, ``FIGURE   |
|      | in order overall, so a head sector |          | each bank (specification,      | slice_sectors_per_kcycle``.     |
|      | waiting for the bank being read    |          | section 5.2). Occupancy fell   |                                 |
|      | held every younger sector. Queue   |          | to 1.6 and the rate reached    |                                 |
|      | occupancy averaged 2.7, the credit |          | 1,000.                         |                                 |
|      | loop stretched to about 7.7        |          |                                |                                 |
|      | cycles, and one slice returned 959 |          |                                |                                 |
|      | sectors per 1,000 cycles against   |          |                                |                                 |
|      | 1,000.                             |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+

5 Reading of the changed sections
=================================

The per-bank departure order of the sector queue (specification, section
5.2) and the fill-only reads of the tag table (section 6) changed the plan
after its review. Those sections, with the latency, reset and return-port
sections that depend on them, were read against the requirements by one
reviewer who had no part in them and who worked concrete cases for about
ten minutes. The table below lists the faults reported, each with a failing
case.

+------+------------------------------------+----------+--------------------------------+---------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none        | Test or run                     |
+======+====================================+==========+================================+=================================+
| V1   | Seven flits for bank 0 of slice 0  | serious  | Latency without contention now | ``+test=latency``, held case    |
|      | hold the link for that slice's     | as the   | also requires that the flit    | after the figure: the flit      |
|      | credits, and a flit for an empty   | section  | meets an empty flit buffer; a  | waits 5 cycles and its first    |
|      | slice 1 behind them issues at edge | defined  | wait for credits of another    | beat takes 14 cycles, 9 alone   |
|      | 14 and returns its beat after 14   | it       | slice adds one for one         | plus 5, which the bench checks. |
|      | cycles, where section 8.1 promised |          | (specification, section 8.1).  |                                 |
|      | 11 and the requirement 13.         |          | The requirement's "without     |                                 |
|      |                                    |          | contention" covers the link.   |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| V6   | At one beat per cycle each tag RAM | serious  | None yet: both copies must     | runs/tag_ram_power.rst and      |
|      | takes 0.5 writes and 0.25 reads a  |          | hold every line so that either | signoff/pending                 |
|      | cycle, 2.17 mW against 1.5 mW.     |          | can fill; writing one copy     | (tag_ram_power_one_slice).      |
|      |                                    |          | would still need about 1.6 mW. |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| V2   | A second half arriving exactly two | minor    | The latency table gives 10 for | ``+test=latency`` (gaps of the  |
|      | cycles after the first meets the   |          | that case (section 8.1).       | second half).                   |
|      | first beat's read of the same bank |          |                                |                                 |
|      | and leaves one cycle later: 10     |          |                                |                                 |
|      | cycles, where the table gave 9.    |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| V3   | The bench left both one-flit       | minor    | Section 8.1 defines the figure | ``+test=latency``               |
|      | orders out of                      |          | over both slot orders. The     |                                 |
|      | ``head_latency_cycles`` (10), and  |          | bench measures all 18 arrival  |                                 |
|      | the specification defined it over  |          | cases and its figure covers    |                                 |
|      | them (11).                         |          | them: 11 cycles, 10 after the  |                                 |
|      |                                    |          | ECO.                           |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| V4   | Read literally, "a stream waits    | minor    | A stream has at most one tag   | The pipeline model, whose       |
|      | for a fill when its next entry is  |          | read in flight (section 6), as | invariants forbid a beat sent   |
|      | empty" issued a second read for    |          | the RTL already did.           |                                 |
|      | line M while the first was in      |          |                                | twice.                          |
|      | flight, sending M twice and losing |          |                                |                                 |
|      | the line behind it.                |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| V5   | ``ret_valid`` stays high and beats | minor    | The lag of three core edges is | Not tested apart.               |
|      | are taken for three core edges     |          | stated (specification, section |                                 |
|      | after ``core_rst_n`` falls, while  |          | 9.1; interface, section on     |                                 |
|      | the interface table said 0.        |          | resets).                       |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+

The reviewer found no fault in the queue's duplicate handling, credit return
at two a cycle, freedom from deadlock with reads before writes, both halves
in one flit before and after the ECO, allocation in the cycle of a sector,
reallocation after a line is freed, the fill ports and the output buffer
under ``ret_ready`` changes.

6 Reading of release 1.1
========================

Release 1.1 gates the register clocks (specification, section 10.2), redraws
both outlines (section 12) and raises the slice's ``ret_ready`` budget to
700 ps (Longan-RRU timing budgets, section 3). These changes were read
against the requirements by one reviewer who had no part in them, with the
plan, the constraints, the flow scripts and the logs of the trial layouts.
The table below lists the faults reported, each with a failing case.

+------+------------------------------------+----------+--------------------------------+---------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none        | Test or run                     |
+======+====================================+==========+================================+=================================+
| G1   | At the block height of 297.54 um   | serious  | The M8 pairs start at 3.0 um,  | Sign-off IR drop of the block,  |
|      | the M8 pair pattern from 4.0 um    |          | which puts the last VSS strap  | release_r7 (1.38% VDD).         |
|      | drops the last pair's VDD strap,   |          | into the north band, and a     | layout of cg_top_r6).           |
|      | and the north port-buffer band has |          | narrow VDD strap runs along    |                                 |
|      | none within 4.5 um: 9.1% of VDD    |          | the north edge (section 12.2). |                                 |
|      | drop against 2.0%.                 |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| G2   | The plan still gave the outlines   | minor    | Sections 12.1 and 12.2, the    | Reading only.                   |
|      | of release 1.0: 489 rows, 13.16 um |          | integration notes and the      |                                 |
|      | under the lower banks, 25 M6       |          | README give the new outlines:  |                                 |
|      | straps, a block 312.66 um high.    |          | 461 rows, 5.60 um, 23 straps,  |                                 |
|      |                                    |          | 297.54 um.                     |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| G3   | The 700 ps ``ret_ready`` budget    | minor    | All three slice configurations | Sign-off sdc check of the slice |
|      | stood in the constraints only: the |          | hold ``ret_ready`` to 0.70 ns; | in release_r7.                  |
|      | slice's sign-off files still held  |          | section 13.2 and the budgets   |                                 |
|      | 0.62 ns, so a return to 620 ps     |          | give the path through the      |                                 |
|      | would pass, and section 13.2 did   |          | gates' enables; the run record |                                 |
|      | not state that ``ret_ready`` now   |          | of register clock gating keeps |                                 |
|      | ends on gate enables checked up to |          | cg_top_r1.                     |                                 |
|      | about 70 ps before the registers'  |          |                                |                                 |
|      | clock.                             |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| G4   | Section 10.2 counted 5,340 enabled | minor    | The table now counts from the  | ``make report-gates`` on the    |
|      | flops in the slice, and its table  |          | routed layout: 5,000 flops     | release_r7 layouts.             |
|      | 5,008 gated and 340 ungated bits,  |          | behind 280 gates and 340 with  |                                 |
|      | 5,348.                             |          | multiplexers. Synthesis's own  |                                 |
|      |                                    |          | note counts 5,008 gated bits;  |                                 |
|      |                                    |          | the 8 are the unread diagonal  | Traced from release_r7's        |
|      |                                    |          | of the queue's age matrix,     | synthesized netlist.            |
|      |                                    |          | which synthesis counts behind  |                                 |
|      |                                    |          | eight gates and then removes   |                                 |
|      |                                    |          | (run record of register clock  |                                 |
|      |                                    |          | gating, section 2).            |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| G5   | The 4-bit bound rests on           | minor    | Section 10.2 states that a     | Reading only.                   |
|      | ``ICGx1`` (0.262 um2), but the     |          | sized-up gate of four bits     |                                 |
|      | layout sizes 48 of the slice's and |          | costs more area than its       |                                 |
|      | all 170 of the top's gates up to   |          | multiplexers and saves clock   |                                 |
|      | ``ICGx8DC`` (0.700 um2), so a      |          | power only. The sizes are kept |                                 |
|      | 4-bit group in the top costs more  |          | for the gates of 32 flops.     |                                 |
|      | than its 0.525 um2 of              |          |                                |                                 |
|      | multiplexers.                      |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+

The reviewer found no fault in the reset of gated registers (a reset is part
of each gate's enable, and a short gated pulse when the top's reset asserts
is cleared within the 32 cycles of reset), in synchronizers (none has an
enable), in the fabric domain's gated registers and chain 36, in the test
enable of every gate, in the chains' count of flops, in the regrouping of
flops among gates of the same clock, enable and test enable, in the budgets
across the boundary (the top needs 74 ps of the 150 ps that ``ret_ready``
now leaves it), or in the floorplan arithmetic and the area and channel
limits.

7 Reading of release 1.2
========================

Release 1.2 puts spare cells into both levels (specification, section 12.5)
and takes the register port change through them as a metal-only ECO
(section 16.2). The plan was read against the requirements before the work,
for ordinary operation, limits and mode changes, and budgets together. The
table below lists the findings, each with its failing case, the fix and the
test or run that covers it.

+------+------------------------------------+----------+--------------------------------+---------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none        | Test or run                     |
+======+====================================+==========+================================+=================================+
| E1   | After the ECO ``ahb_hresp``        | serious  | Spare group 20 stands at the   | Whole sign-off run of           |
|      | switches and meets a spare gate    |          | east edge next to the          | ``longan_rru_metal_eco``        |
|      | with no port buffer between,       |          | ``ahb_hresp`` pin, and the ECO | (electrical and structure); its |
|      | since the layout's port buffering  |          | drives the port through its    | first frozen and structure      |
|      | skips an output that was constant  |          | ``BUFx2``. The metal ECO's     | checks in the run record of the |
|      | in the frozen block (synthesis     |          | configuration has no           | metal-only ECO, section 3.      |
|      | drives it with ``BUFx2`` from a    |          | constant-output allowance.     |                                 |
|      | tie). The electrical check's port  |          |                                |                                 |
|      | buffer item fails, and a kept      |          |                                |                                 |
|      | allowance for ``ahb_hresp``        |          |                                |                                 |
|      | matches nothing and fails.         |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| E2   | Spare scan flops with SE and SI    | serious  | Spare flops are stitched into  | The spare check                 |
|      | on the tie cell are still taken by |          | their domain's chains like     | (``check_spares.tcl``: SE from  |
|      | both levels' chain stitchers, so   |          | every scan flop, SE on         | ``scan_en``, SI on a chain),    |
|      | each loads 0 in shift and every    |          | ``scan_en``, only D on the     | the floorplan check's chain     |
|      | bit behind it reads 0; if the      |          | tie. The ECO rewires only D    | count, and the scan shift       |
|      | stitchers skip them, the checks    |          | and reads QN, which still      | simulation of every chain on    |
|      | count scan flops on no chain.      |          | drives the next scan input.    | the base and on the metal ECO.  |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| E3   | The ECO makefile built one tree    | serious  | The bank map ECO's patches are | Whole sign-off runs of          |
|      | from every patch in eco/ in name   |          | listed in their order. The     | ``longan_rru_eco`` and          |
|      | order, so a register port patch    |          | register port patches stand in | ``longan_rru_metal_eco`` in one |
|      | there would enter the bank map     |          | eco/register_port/, and the    | ``make signoff``.               |
|      | ECO's tree, whose layout ties      |          | metal ECO's tree applies the   |                                 |
|      | ``ahb_hresp`` low, and fail its    |          | bank map patches and then      |                                 |
|      | rtl and gatesim checks. The order  |          | those, in an order that        |                                 |
|      | of the patches would rest on their |          | eco/eco.mk states.             |                                 |
|      | file names.                        |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| E4   | The change needs about 20 gates,   | minor    | The cones take 28 gates (6     | The metal ECO stage's plan and  |
|      | not 12.                            |          | ``INVx1``, 8 ``NAND2xp33``, 14 | record (run record of the       |
|      |                                    |          | ``NOR2xp33``), two flops and   | metal-only ECO, section 2).     |
|      |                                    |          | one ``BUFx2``, which the four  |                                 |
|      |                                    |          | east-end groups hold.          |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| E5   | Synthesis with the block's cells   | minor    | The change is synthesized from | ``barred_cells.py`` and the     |
|      | gives gates that no spare group    |          | the patched block with every   | plan's master count.            |
|      | holds.                             |          | other combinational cell       |                                 |
|      |                                    |          | barred.                        |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| E6   | The sign-off tools cannot read the | minor    | The frozen start is the routed | The frozen check of             |
|      | layout tool's database as the      |          | block's DEF.                   | ``longan_rru_metal_eco``.       |
|      | frozen start.                      |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| E7   | A hold miss at FF on the register  | minor    | A miss may be repaired only    | The metal ECO stage's timing    |
|      | port inputs (+10.2 ps in release   |          | with spare buffers or inverter | at FF and the sign-off run; no  |
|      | 1.0) could need repair.            |          | pairs.                         | miss arose.                     |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| E8   | The four-state reset check ran on  | minor    | It also runs on the ECO's      | ``make check-reset-x-metal``,   |
|      | the patched RTL only.              |          | netlists of both levels.       | and ``check-reset-x-metal-bad`` |
|      |                                    |          |                                | on a netlist whose error flop   |
|      |                                    |          |                                | has no reset.                   |
+------+------------------------------------+----------+--------------------------------+---------------------------------+

Two findings arose during the work. The slice's chain 0 came to end on a
flop whose QN also feeds logic, so that ``scan_out[0]`` met logic with no
buffer (the electrical check's port buffer item failed on the first slice
with spare cells); each scan output now has a buffer of its own. The block
closed at 0.1 ps of setup at the flow with the spare groups, on the strip's
paths to column 3; the repair on extracted routes now aims 10 ps over zero.
Both are in the run record of the spare cell base.

8 Reading of release 1.3
========================

Release 1.3 recovers power and area at their causes (Longan-RRU
specification, sections 10.3 and 10.4). Its plan was read against the requirements and
release 1.2 before the work, for ordinary operation, limits and mode
changes, and budgets together. The table below lists the findings, each
with its failing case, the fix and the test or run that covers it. Rows
whose test is a whole sign-off run are covered once the release run has
passed.

+------+------------------------------------+----------+--------------------------------+---------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none        | Test or run                     |
+======+====================================+==========+================================+=================================+
| P1   | Recovery to a margin read on the   | serious  | The slice's recovery stage     | The bank map ECO stage on every |
|      | frozen levels spends the slack     |          | leaves the fanout cones of the | attempt's slice (run record of  |
|      | that the bank map ECO needs in the |          | line registers that the ECO    | power recovery, sections 4.3    |
|      | write crossbar select, and the     |          | changes (ingress and pick) and | and 5); whole sign-off runs of  |
|      | block ECO keeps the frozen block's |          | of ret_ready alone. The top    | rru_slice_eco and               |
|      | layout, so its top cannot be       |          | has no recovery stage: its     | longan_rru_eco and their flat   |
|      | repaired for the ECO slice's       |          | repair was taken back at       | timing in make signoff.         |
|      | ret_ready.                         |          | margins of 15 and 10 ps. On    |                                 |
|      |                                    |          | the gated RTL the fold missed  |                                 |
|      |                                    |          | by 190 ps, and each fold       |                                 |
|      |                                    |          | output now drives at most four |                                 |
|      |                                    |          | loads.                         |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| P2   | Reordering the chains hangs wire   | serious  | Chains keep their order by     | Power split of the scan shift   |
|      | on functional QN nets, which       |          | place. Hold repair puts its    | class before and after (run     |
|      | switch at workload activity and    |          | cells at the scan input (the   | record of power recovery,       |
|      | slow every path out of those       |          | delay cells at the SI pin),    | sections 2 and 5); scan shift   |
|      | flops.                             |          | and no chain was reordered.    | simulation; setup at SS in      |
|      |                                    |          |                                | sign-off.                       |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| P3   | Balancing each gate's flops to the | serious  | The clock tree builder and its | Setup at SS on every gate       |
|      | ungated flops puts the gate's      |          | settings are unchanged, and no | enable in the sign-off runs of  |
|      | clock pin earlier, and enables     |          | gate pin is moved earlier by   | both levels; power split of the |
|      | that start at ungated registers    |          | hand. The ingress data enables | clock classes.                  |
|      | then miss setup at the gate.       |          | start at the slice's in_valid  |                                 |
|      |                                    |          | and alloc_valid pins, whose    |                                 |
|      |                                    |          | setup the slice's sign-off     |                                 |
|      |                                    |          | holds against their 350 ps     |                                 |
|      |                                    |          | budget; the line state enables |                                 |
|      |                                    |          | start at the slice's input     |                                 |
|      |                                    |          | registers.                     |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| P4   | 5% under a power limit asks about  | serious  | The split states the fixed     | Power split of both levels      |
|      | 10% of what the layout controls,   |          | part (13.0 mW a slice, the     | before any change (section 1 of |
|      | since power_mw adds the macros'    |          | slices' figures at the top)    | the run record) and the         |
|      | budgets, and the planned changes   |          | and the changes aim at the     | power_goals target in the       |
|      | acted only on the repair and hold  |          | free registers and the clock   | targets check.                  |
|      | classes.                           |          | tree by RTL enables.           |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| M1   | A hold buffer count can be met     | minor    | The goal is the hold buffers'  | hold_area in the targets check, |
|      | with fewer, larger cells, and      |          | area, 70% of release 1.2's at  | which fails on a faulty copy    |
|      | release 1.0's count hid short      |          | each level.                    | (check-targets-bad).            |
|      | paths behind hold multiplexers.    |          |                                |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| M2   | The fixed outline lets the slice   | minor    | Recovery resizes only, and the | utilization in the targets      |
|      | lose about 380 um2 of cells before |          | utilization target stays 56%   | check.                          |
|      | its utilization falls under 55%.   |          | within one point.              |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| M3   | Recovery could resize clock gates, | minor    | The recovery stage keeps them, | The recovery stage's kept count |
|      | tree cells, port buffers and spare |          | and the hold cells, as         | in its log; spare and           |
|      | cells.                             |          | set_dont_touch.                | electrical checks in sign-off.  |
+------+------------------------------------+----------+--------------------------------+---------------------------------+
| M4   | Recovery could break hold that was | minor    | The recovery stage repairs     | Hold at SS and FF in both modes |
|      | met before it.                     |          | hold and setup on the          | in sign-off, and flat timing of |
|      |                                    |          | extracted routes after it,     | the frozen and ECO levels.      |
|      |                                    |          | with the delay cells.          |                                 |
+------+------------------------------------+----------+--------------------------------+---------------------------------+

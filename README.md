# Longan-RRU

Longan-RRU is the read-return unpacker of the host processor's memory link,
hardened in ASAP7 at 1.0 GHz. It takes one 544-bit flit per cycle from the
link layer, stores each 256-bit sector in the slice that owns its line, and
returns every 64-byte line to its core cluster in request order for each of
four streams, critical 16-byte chunk first. The block is one top level
(`longan_rru`) with eight copies of one hardened reorder slice (`rru_slice`),
each with four 64x256 data banks and two 128x64 tag RAMs: 48 macros in all.

![Routed block](doc/images/longan_rru_routed.png)

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, the timing budgets in doc/budgets.rst, the integration
notes in doc/integration.rst, the protocol models in doc/models.rst and the
review table in doc/design_review.rst.

## Status

**Release 1.0 is commit c3f2c09.** The figures below come from one `make
signoff` on a fresh clone of that commit, with the build folder empty at the
start (run release_r3; runs/release_r3.rst). It rebuilt both levels and the
bank map ECO of both from RTL to GDS, ran the four sign-off configurations
with `--record`, and ran every project check in the same command. Later
commits on main change documents, run records, the proofs and their make
targets, and the testbench, and none of them changes the RTL, a layout
script or a layout figure of the run. The testbench of commit f1553c3
holds sectors in the queue in six patterns from every position, and the
bench, coverage and mutant checks of all four configurations, run again on
that commit, give release_r3's figures (run record of the sector queue
age-bit pairs, section 4).

| configuration | verdict | checks |
|---|---|---|
| `rru_slice` | **SIGNOFF PASS** | 28 passed, record written |
| `longan_rru` | **SIGNOFF PASS** | 29 passed, record written |
| `rru_slice_eco` | **SIGNOFF PASS** | 29 passed, record written |
| `longan_rru_eco` | **SIGNOFF PASS** | 30 passed, record written |

Of the project's own checks, the equivalence proof of the placed slice, the
four-state reset, the scan shift through all 37 chains, the bump check, the
port tables, the ECO's proof against the patched RTL, the check that the
block ECO's DEF equals the frozen one, and flat timing at SS and FF in both
modes, frozen and ECO, passed. The targets check failed on the tag RAM power
alone.

**The design is not signed off on the tag RAM power target.** At one beat
per cycle from one slice each tag RAM draws 2.17 mW against 1.5 mW. Three
attempts missed it (runs/tag_ram_power.rst): reads only for fills, writes
skipped for directly loaded lines, and fills alternated between the two
copies. Both copies of the tag table are written at every allocation, so
that either can fill, and those writes alone cost about 1.35 mW per RAM.
The item stands in signoff/pending, the only open row, and the release goes
on from this layout.

The table below gives each target of the specification's limits against the
figure of run release_r3.

| target | limit | slice (`rru_slice`) | block (`longan_rru`) |
|---|---|---|---|
| setup slack, func, SS, 5% OCV, 30 ps | >= 0 | +7.2 ps | +9.6 ps |
| hold slack, func, FF, 10 ps | >= 0 | +6.4 ps | +10.1 ps |
| setup / hold, scan shift at 100 MHz | >= 0 | +5.41 ns / +6.4 ps | +412 ps / +10.1 ps |
| static IR drop (share of the 3%) | 1.0% / 2.0% | 0.41% | 1.47% VDD, 1.42% VSS |
| IR drop at one beat per cycle from one slice | 1.0% | 0.51% (slice 6) | |
| clock-pin slew at TT | <= 60 ps | 28.9 ps | 31.6 ps |
| DRC, LVS, router markers | none | none | none |
| outline (die area) | <= 21,700 / 211,000 um2 | 164.16 x 132.03 um, 21,674 um2 | 671.81 x 312.66 um, 210,049 um2 |
| slice utilization | 56% (one point) | 56.2% | |
| channels between slices | <= 10 um | | 5.04 um |
| cells as synthesized | <= 1.5 x the cells setting (78,000 / 51,000) | 29,829 | 20,595 |
| cells as placed | plan about 225,000 for the block | 35,598 a slice | 322,116 (8 x 35,598 + 37,332) |
| link rate, `FIGURE link_sectors_per_kcycle` | >= 2000 | 2000 | 2000 |
| one slice, `FIGURE slice_sectors_per_kcycle` | >= 1000 | 1000 | 1000 |
| head latency, `FIGURE head_latency_cycles` | <= 13 cycles | 11 cycles | 11 cycles (10 after the ECO) |
| bank power at one beat per cycle | <= 2.5 mW | 1.53 mW | |
| tag RAM power at one beat per cycle | <= 1.5 mW | 2.17 mW (open) | |
| coverage, lines / branches | >= 90% | 98.4% / 97.9% | 98.6% / 97.6% |
| mutants, all / control | >= 85% / 70% | 97% / 85% | 90% / 95% |
| flat timing, func SS (setup / hold) | >= 0 | | +15.3 / +28.5 ps |
| flat timing, func FF (setup / hold) | >= 0 | | +191.2 / +10.2 ps |
| flat timing, shift SS and FF (hold) | >= 0 | | +28.5 ps SS, +10.2 ps FF |
| clock mean arrival spread, top and 8 slices | <= 15 ps | | 10.6 ps SS, 6.4 ps FF |
| flat timing of the ECO, func SS / FF (setup / hold) | >= 0 | | +15.4 / +28.5 ps, +191.0 / +10.2 ps |

The block holds 322,116 placed cells. The plan's estimate of about 225,000
counted synthesized cells only, and is corrected to the as-placed figure in
the specification, section 12.4, with its breakdown: the layout adds timing,
slew and hold repair buffers, port buffers and clock trees (5,769 cells a
slice and 16,737 at the top). The design is neither padded nor cut to meet
the estimate.

## Closed and open

Closed in release_r3: the ECO's flat timing reads the netlists and the
parasitics of each corner that the ECO levels' sign-off runs wrote, as the
frozen flat timing does, and its clock arrivals now agree with the frozen
ones on the same block layout; `FIGURE head_latency_cycles` covers every
arrival order of a line's halves that the specification, section 8.1,
names (11 cycles, 10 after the ECO); the latency case in which a flit waits
behind flits held for another slice's credits (doc/design_review.rst, V1)
runs in `+test=latency` and is checked, 14 cycles, its 9 alone plus 5
cycles of wait; and the frozen bench holds the queue episodes that catch
the frozen block's mutants 21 and 104. After the run, the stream table
proof was extended to slice mutant 109 (48 induction tasks of its list
invariants at 128 lines), and a fault in the proof's harness, which had
held the mutated stream fixed, was corrected and every task run again.
After that, the testbench was given held-sector episodes that reach every
pair of the sector queue's positions (commit f1553c3), and the queue faults
that no episode can reach were proved unobservable, with the credit bound
that the proof rests on (commits 2cc78e0 and 645f3d8).

Open, with its figure (signoff/pending):

| item | figure | limit | record |
|---|---|---|---|
| tag RAM power at one beat per cycle from one slice | 2.17 mW | 1.5 mW | runs/tag_ram_power.rst |

Weaknesses that are known and listed: the return bus's `ret_ready` input
reaches each slice with a narrow setup margin (+17.4 ps in flat timing at
SS); the slice's scan inputs have +6.4 ps of hold and +7.2 ps of setup;
slice mutant 7 holds tag copy B's read enable pin high while its read clock
gate keeps the real enable, changes no read and is not caught, since the
bench may not look inside the design; the stream table mutants 2, 24, 25 and 92 of the block's
draw (2, 25, 26 and 92 of the block ECO's), and 98, 103 and 109 of the
slice's, survive in the sign-off score and are proved unobservable by `make
proof-stream-table` (109 through list invariants of the link table,
runs/stream_table_mutants.rst, section 4). Of 280 faults on the sector
queue's age bits (five kinds on each of the 56 ordered pairs of positions),
a probe of hand-mutated RTL finds the bench catching 256 in every slice
copy. The other 24, in the second pick on pairs five to seven positions
apart, are proved unobservable at the queue's outputs by `make
proof-queue-pairs` under the slice's credit bound (run record of the
sector queue age-bit pairs, section 5). `make proof-credit-loop` proves that
bound for every slice, for core resets of the length that the
specification, section 9.2, asks for. A reset pulse that falls between two
clock edges would break it. The RTL is frozen at commit fcc88f2.

## ECO

The bank map ECO of specification section 16 is a patch in eco/ and a
scripted stage on each level's routed database (flow/eco.mk). The sign-off
command's frozen check reads 20 cells added, 74 resized, 17 of them moved
(each by at most 1.35 um), none removed and 577 nets rerouted in the slice,
and no change of ports, netlist or clock tree in the block, whose routed
DEF equals the frozen one. The ECO netlist is proved equal to the patched
RTL. On the patched RTL the stride run gives 1,000 sectors per 1000
cycles against 630 on the frozen design (runs/release_r2.rst, section 5),
and the head latency figure falls from 11 to 10 cycles. The slice's setup
slack at SS goes from +7.2 to +17.2 ps with hold at +6.4 ps, and the
block's stays at +9.6 and +10.1 ps (runs/release_r3.rst, section 5). Flat
timing of the ECO reads the parasitics of each corner from the ECO levels'
own sign-off runs, and its clock arrivals agree with the frozen ones to
0.1 ps (runs/release_r3.rst, section 4).

![Routed ECO slice](doc/images/rru_slice_eco_routed.png)

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design rules, testbench, coverage and mutants of the
sign-off command on the top (the slice is tested where it stands), the slice
through synthesis and global placement with its floorplan check and the proof
of the placed netlist against the RTL, and the early sign-off run of each
level. Other targets:

| target | what it does |
|---|---|
| `make place-slice`, `make gds-slice`, `make views-slice` | slice through placement, to GDS, and its LEF and Liberty views |
| `make place-top`, `make gds-top` | top through placement and to the merged GDS |
| `make signoff` | both levels to GDS, the whole sign-off run of each, the project's own checks, and then the same for the ECO; `SIGNOFF_RECORD=--record` writes the figures to runs/signoff.csv |
| `make handoff` | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists and SDC of both levels, frozen and ECO |
| `make port-tables` | the generated pin and budget tables in doc/tables |
| `make eco-tree`, `make eco-layout-slice`, `make eco-top` | the bank map ECO: patched tree, slice ECO, block on the ECO slice |
| `make eco-stride` | the stride test on the frozen and on the patched RTL |
| `make check-eco-top-def` | the block ECO's DEF against the frozen block's (`check-eco-top-def-bad` shows it failing on a moved pin) |
| `make eco-picture-slice` | picture of the routed ECO slice |
| `make checks` | equivalence, four-state reset, scan shift, flat timing and target checks |
| `make proof-stream-table`, `make proof-queue-pairs`, `make proof-credit-loop` | SBY proofs that the surviving stream table mutants and the far second-pick faults of the sector queue change no output, and of the slice credit bound (outside CI) |
| `make model` | the Murphi models (needs the Debian package rumur; outside CI) |

Each layout stage writes its own database under build/, which is a folder of
generated files and never committed; a stage is redone when the content of
its inputs changes.

## Tools

The project needs the machine's sign-off command `signoff`, which judges
every level; only SIGNOFF PASS counts as signed off. Synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
listed in tools/README.rst, and only tools/ names them. OpenROAD and OpenSTA,
KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts are used
as installed.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog of the slice (rtl/slice), the top (rtl/top), the wrappers (rtl/common) and the SRAM simulation models |
| tb/ | self-checking testbench and reference model |
| model/ | Murphi models of the protocol and the slice pipeline |
| proofs/ | SBY harnesses and the generators of their mutated copies |
| constraints/ | SDC of both levels, by mode |
| flow/ | layout scripts of each level, one a stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and open items |
| designs/ | design descriptions read by the sign-off command |
| runs/ | run table and run records |
| doc/ | specification and notes |
| tools/ | tool setup |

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

**Release 1.1 is commit d8bf716, and it is the signed-off release** (run
release_r8; run record of release_r8). It gates the clock of the registers of
both levels (specification, section 10.2). Its release run was `make signoff
SIGNOFF_RECORD=--record` on a fresh clone of d8bf716 with an empty build
folder and a missing lock folder, from 13:12 to 15:46 UTC: every
configuration gave SIGNOFF PASS, and every project check passed but the
targets check, which fails on the tag RAM power row alone, as in release 1.0.
`make handoff-frozen` and `make handoff-eco` wrote the 44 views of both
levels, frozen and ECO, beside the run on its build, and `make handoff` after
it found all of them current. Later commits on main change documents, records, a probe
script and the ECO picture's make target only. The figures in this README come from run release_r8
unless a run is named.

**Release 1.0 is commit c3f2c09, the previous release** (run release_r3;
run record of release_r3). It still builds from its own commit. Its `make
signoff` needs the folder of its sign-off lock file, /var/cache/longan, to
exist, or `SIGNOFF_LOCK` set to a file in an existing folder; from commit
dbfd5fc the recipe makes that folder itself.

| configuration | verdict | checks |
|---|---|---|
| `rru_slice` | **SIGNOFF PASS** | 28 passed, record written |
| `longan_rru` | **SIGNOFF PASS** | 29 passed, record written |
| `rru_slice_eco` | **SIGNOFF PASS** | 29 passed, record written; stride 1,000, head latency 10 |
| `longan_rru_eco` | **SIGNOFF PASS** | 30 passed, record written; stride 1,000, head latency 10 |

The project's own checks in release_r8: equivalence proof of the placed
slice EQUIVALENT; four-state reset, scan shift through all 37 chains, bump
list and both pin tables pass; flat timing passes at SS and FF in both modes
for the frozen layouts and for the ECO; the ECO netlist is proved equal to
the patched RTL and the block ECO's DEF equals the frozen one. The targets check fails on the tag RAM power alone.

**The design is not signed off on the tag RAM power target.** At one beat
per cycle from one slice each tag RAM draws 2.17 mW against 1.5 mW. Three
attempts missed it (run record of tag RAM power): reads only for fills, writes
skipped for directly loaded lines, and fills alternated between the two
copies. Both copies of the tag table are written at every allocation, so
that either can fill, and those writes alone cost about 1.35 mW per RAM.
Register clock gating does not touch the tag RAMs. The item stands in
signoff/pending, the only open row, and the release goes on from this layout.

Release 1.1 gates the clock of every register group of 4 to 32 bits that
shares an enable, with gates that synthesis infers from the RTL's enables,
so the RTL, the testbench and the mutant draw stay as released
(specification, section 10.2). The slice's power at the workload fell from
30.4 to 24.0 mW and the block's from 277.4 to 222.4 mW, and the outlines
were drawn again at 56%. The table below gives each target of the
specification's limits against the figure of run release_r8, with release
1.0's (run release_r3) where it changed.

| target | limit | slice (`rru_slice`) | block (`longan_rru`) |
|---|---|---|---|
| setup slack, func, SS, 5% OCV, 30 ps | >= 0 | +5.9 ps (1.0: +7.2 ps) | +9.8 ps (+9.6 ps) |
| hold slack, func, FF, 10 ps | >= 0 | +4.4 ps (+6.4 ps) | +10.6 ps (+10.1 ps) |
| setup / hold, scan shift at 100 MHz | >= 0 | +5.41 ns / +4.4 ps | +327 ps / +10.6 ps |
| static IR drop (share of the 3%) | 1.0% / 2.0% | 0.27% VDD, 0.26% VSS (0.41%) | 1.38% VDD, 1.19% VSS (1.47%, 1.42%) |
| IR drop at one beat per cycle from one slice | 1.0% | 0.44% VDD, 0.55% VSS (0.51%) | |
| clock-pin slew at TT | <= 60 ps | 32.2 ps (28.9 ps) | 25.7 ps (31.6 ps) |
| DRC, LVS, router markers | none | none | none |
| outline (die area) | <= 21,700 / 211,000 um2 | 164.16 x 124.47 um, 20,433 um2 (21,674 um2) | 671.81 x 297.54 um, 199,892 um2 (210,049 um2) |
| slice utilization | 56% (one point) | 56.6% (56.2%) | |
| channels between slices | <= 10 um | | 5.04 um |
| power at the workload, TT | <= 25.0 / 230 mW | 24.0 mW (30.4 mW) | 222.4 mW (277.4 mW) |
| cell area | | 4,714 um2 (5,332 um2) | 5,114 um2 of its own (5,265 um2) |
| cells as synthesized | <= 1.5 x the cells setting (78,000 / 51,000) | 21,595 (29,829) | 13,313 (20,595) |
| cells as placed | plan about 225,000 for the block | 28,724 a slice (35,598) | 265,226 (322,116) |
| link rate, `FIGURE link_sectors_per_kcycle` | >= 2000 | 2000 | 2000 |
| one slice, `FIGURE slice_sectors_per_kcycle` | >= 1000 | 1000 | 1000 |
| head latency, `FIGURE head_latency_cycles` | <= 13 cycles | 11 cycles | 11 cycles, 10 after the ECO (as in release 1.0) |
| bank power at one beat per cycle | <= 2.5 mW | 1.53 mW | |
| tag RAM power at one beat per cycle | <= 1.5 mW | 2.17 mW (open) | |
| coverage, lines / branches | >= 90% | 98.4% / 97.9% | 98.6% / 97.6% |
| mutants, all / control | >= 85% / 70% | 97% / 85% | 90% / 95% |
| flat timing, func SS (setup / hold) | >= 0 | | +5.8 / +38.1 ps (+15.3 / +28.5) |
| flat timing, func FF (setup / hold) | >= 0 | | +197.1 / +10.6 ps (+191.2 / +10.2) |
| flat timing, shift SS and FF (hold) | >= 0 | | +38.1 ps SS, +10.6 ps FF (+28.5, +10.2) |
| clock mean arrival spread, top and 8 slices | about 15 ps (plan) | | 15.9 ps SS, 12.3 ps FF (10.6, 6.4) |
| flat timing of the ECO, func SS / FF (setup / hold) | >= 0 | | +2.7 / +37.9 ps SS, +191.2 / +10.6 ps FF (+15.4 / +28.5, +191.0 / +10.2) |
| flat timing of the ECO, shift SS and FF (hold) | >= 0 | | +37.9 ps SS, +10.6 ps FF (+28.5, +10.2) |
| block ECO's own run, setup func SS | >= 0 | | +6.0 ps into `u_slice5/ret_ready` (+9.6 ps) |

## Closed and open

Closed in release 1.1: the register clock gates of both levels, with their
test enables on `scan_en`, the flops of each enable shared out among its
gates by place and each gate set at the centre of its flops (farthest flop
at most 23.0 um away in the slice and 25.2 um in the top, 5.0 and 7.2 um at
the median, `make report-gates`); the slice outline of 461 rows and the
block's of 297.54 um; the power targets of 25.0 mW for the slice and 230 mW
for the block, held by the targets check (`power_levels`); the slice's
`ret_ready` budget of 700 ps, since the top's hold buffer on that input took
the setup margin; the scan_en tree's slew, repaired on global routes with
the case lifted; the block's M8 straps, which now give the north port
buffers a VDD strap; and the sign-off lock's folder, which `make signoff`
now makes. The sector bus's repeaters were measured (12.9 mW of the top's
31.4 mW in run cg_top_r1) and three changes to their plan were weighed; none
recovered power without costing timing, and none was made (run record of
register clock gating, section 6).

Open, with its figure (signoff/pending):

| item | figure | limit | record |
|---|---|---|---|
| tag RAM power at one beat per cycle from one slice | 2.17 mW | 1.5 mW | run record of tag RAM power |

Weaknesses that are known and listed: the slice's scan inputs have +4.4 ps
of hold and +5.9 ps of setup, and its worst functional hold is +12.4 ps; the
top's setup into `ret_ready` is +9.8 ps at SS in the block's own run and
+5.8 ps in flat timing (u_slice5), and after the ECO +6.0 ps and +2.7 ps,
the tightest margins of the release; the mean clock arrivals of the top and
the eight slices spread over 15.9 ps at SS in flat timing, above the plan's
15 ps (specification, section 13.4); slice mutant 7 holds tag copy B's read
enable pin high while its read clock gate keeps the real enable, changes no
read and is not caught, since the bench may not look inside the design; the
stream table mutants 2, 24, 25 and 92 of the block's draw (2, 25, 26 and 92
of the block ECO's), and 98, 103 and 109 of the slice's, survive in the
sign-off score and are proved unobservable by `make proof-stream-table` (109
through list invariants of the link table, run record of stream table and queue mutants,
section 4). Of 280 faults on the sector queue's age bits (five kinds on each
of the 56 ordered pairs of positions), a probe of hand-mutated RTL finds the
bench catching 256 in every slice copy. The other 24, in the second pick on
pairs five to seven positions apart, are proved unobservable at the queue's
outputs by `make proof-queue-pairs` under the slice's credit bound (run
record of the sector queue age-bit pairs, section 5). `make
proof-credit-loop` proves that bound for every slice, for core resets of the
length that the specification, section 9.2, asks for. A reset pulse that
falls between two clock edges would break it. The RTL is frozen at commit
fcc88f2. The layout sizes many register clock gates up to `ICGx8DC`, so a
gate of four bits costs more area than the multiplexers it replaced (design
review, G5). Synthesis counts 8 more gated bits in the slice than the
layout's gates drive: they are the unread diagonal bits of the sector
queue's age matrix, which synthesis counts in their positions' gate groups
and then removes, so no register is lost (run record of register clock
gating, section 2; design review, G4).

Shift timing of the gated registers: the sign-off's own shift sessions hold
`scan_en` at 1 and still clock every register of both levels (6,518 clock
sinks in the slice and 6,257 in the top, as in mode func, and no register
data pin untimed in the timing audit), so no register is left without a
clock there. sta, as the flow and flat timing use it, passes no rising edge
through `ICGx1_ASAP7_75t_R` with `SE` held at 1 (it disables the
unconditional rising `CLK` to `GCLK` arc; `scripts/icg_case.tcl`), so the
flat timing's shift sessions hold the gates' test pins at 0 instead. No
shift path of a register is timed by none of the checks (specification,
section 14; run record of release_r8, section 4).

## ECO

The bank map ECO of specification section 16 is a patch in eco/ and a
scripted stage on each level's routed database (flow/eco.mk), applied again
to the release 1.1 databases. On them the ECO's timing repair resizes 150
cells of the slice, and the legalizer moves them and 20 neighbours, each by
at most 2.32 um; the slice ECO's frozen check passes with those 170 cells
listed, the ECO netlist is proved equal to the patched RTL, and the block
ECO's routed DEF equals the frozen one (run record of release_r8, section
5). In release_r8 both ECO configurations passed their whole runs (slice: 29
checks, 312 cells added, 1,698 resized, 170 moved, setup +11.5 ps, hold
+4.1 ps, 24.1 mW; block: 30 checks, setup +6.0 ps, hold +10.6 ps, 223.3 mW;
stride 1,000 sectors per 1000 cycles and head latency 10 cycles in both),
and the ECO's flat timing passed at SS and FF in both modes, with +2.7 ps of
setup into `u_slice5/ret_ready` at SS, its tightest margin. In release 1.0
the stride run gave 1,000 sectors per 1000 cycles on the patched RTL against
630 on the frozen design (run record of release_r2, section 5), and the head
latency figure fell from 11 to 10 cycles (run record of release_r3, section
5); the RTL, the patch and the bench are unchanged since.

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
| `make report-gates`, `make report-bus-power` | distance from each register clock gate to its flops on both final layouts, and the top's repeater power behind each register bus |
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

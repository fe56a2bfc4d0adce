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

The figures below come from one `make signoff` on a clean checkout of commit
df66446 (run release_r1, build folder empty at the start; runs/release_r1.rst).
That run gave **SIGNOFF PASS** for `rru_slice` and for `longan_rru`, each in
modes func and shift at SS, TT and FF. Of the project's own checks, the
equivalence proof, the four-state reset, the scan shift through all 37 chains
and the bump check passed; the targets check failed on the tag RAM power (open,
below); the port tables check failed on a stale block table (regenerated in
63b242f); and flat timing passed in three sessions while its func FF session
was killed for lack of memory with four sessions side by side. That session
was repeated alone on the run's outputs and passed (+10.2 ps of hold), and
flat timing now runs two sessions at a time. The ECO levels ran after the
frozen ones in the same command (section "ECO" below).

**The design is not signed off**: the tag RAM power target is missed and
listed in signoff/pending, and the release run's own checks did not all pass
in that one run.

The table below gives each target of the specification's limits against the
measured figure of that run.

| target | limit | slice (`rru_slice`) | block (`longan_rru`) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (29 checks) | PASS (30 checks) |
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
| cells as synthesized | <= 1.5 x plan | 29,829 (plan 26,000) | 20,595 (plan 17,000) |
| cells as placed, whole block | plan about 225,000 | 35,598 a slice | 322,116 (8 x 35,598 + 37,332) |
| link rate, `FIGURE link_sectors_per_kcycle` | >= 2000 | 2000 | 2000 |
| one slice, `FIGURE slice_sectors_per_kcycle` | >= 1000 | 1000 | 1000 |
| head latency, `FIGURE head_latency_cycles` | <= 13 cycles | 10 cycles | 10 cycles |
| bank power at one beat per cycle | <= 2.5 mW | 1.53 mW | |
| tag RAM power at one beat per cycle | <= 1.5 mW | 2.17 mW (open) | |
| coverage, lines / branches | >= 90% | 98.4% / 97.9% | 98.6% / 97.6% |
| mutants, all / control | >= 85% / 70% | 93% / 70% | 87% / 90% |
| flat timing, func SS (setup / hold) | >= 0 | | +15.3 / +28.5 ps |
| flat timing, shift SS and FF (hold) | >= 0 | | +28.5 / +10.2 ps |
| flat timing, func FF | >= 0 | | +191.2 / +10.2 ps (session repeated alone) |
| clock mean arrival spread, top and 8 slices | <= 15 ps | | 10.6 ps SS, 6.4 ps FF |

The block holds 322,116 placed cells against the plan's 225,000. The per-bank
queue added 6% of the slice's cells, and the layout added about 5,800 cells a
slice and 16,700 at the top (clock trees, port buffers, hold buffers of the
scan and port paths), which the plan had not counted.

## Closed and open

Closed in this run: slice utilization at 56% (21,674 um2 outline), the
block's IR drop inside its 2.0% share, flat hold at FF (+10.2 ps, from
-0.7 ps) and the flat clock balance, which the block's tree now holds to the
slices' mean clock arrival (specification, section 13.4).

Open, with its figure (signoff/pending):

| item | figure | limit | record |
|---|---|---|---|
| tag RAM power at one beat per cycle from one slice | 2.17 mW | 1.5 mW | runs/tag_ram_power.rst |

Weaknesses that are known and listed: the return bus's `ret_ready` input
reaches each slice with a narrow setup margin (+17.4 ps in flat timing at
SS); the slice's scan inputs have +6.4 ps of hold and +7.2 ps of setup; the
latency case in which a flit waits behind flits held for another slice's
credits is defined out of the latency target and is not run on the bench
(doc/design_review.rst, V1); the bench's `head_latency_cycles` leaves out
the one-flit arrival orders (V3); slice mutant 109 of the stream table is
neither killed nor proved unobservable (runs/stream_table_mutants.rst). The
testbench gained the restored rate watch after df66446 (commits c49afeb and
b0a1844), which lifts the slice's control-mutant score from 70% to 85%
(runs/stream_table_mutants.rst); the table above gives the figures of
df66446. The RTL is frozen at commit fcc88f2.

## ECO

The bank map ECO of specification section 16 is a patch in eco/ and a
scripted stage on each level's routed database (flow/eco.mk): 20 XOR cells in
the slice, 75 bank loads moved, no placed cell moved, and the block unchanged
on the ECO slice's views. The ECO netlist is proved equal to the patched RTL.
On the patched RTL the stride run gives 1000 sectors per 1000 cycles against
630 on the frozen design, with a head latency of 10 cycles. In release_r1
the slice ECO passed 29 sign-off checks and failed the record check, since
runs/signoff.csv had no row for its configuration yet (added since). The
block's ECO leaves its routed database as it was, so its DEF equals the
frozen one, and the sign-off command's frozen check stops on that ("frozen.start
is the final layout itself"). The block ECO met timing, IR, LVS and the
bench, and its mutant check read 80% against 85% with the testbench of
df66446 (runs/release_r1.rst).
The ECO is not released: release 1.0 waits for one run in which every level,
the ECO included, passes from a clean checkout.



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
| `make signoff` | both levels to GDS, the whole sign-off run of each, the project's own checks, and then the same for the ECO |
| `make handoff` | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists and SDC of both levels, frozen and ECO |
| `make port-tables` | the generated pin and budget tables in doc/tables |
| `make eco-tree`, `make eco-layout-slice`, `make eco-top` | the bank map ECO: patched tree, slice ECO, block on the ECO slice |
| `make checks` | equivalence, four-state reset, scan shift, flat timing and target checks |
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
| constraints/ | SDC of both levels, by mode |
| flow/ | layout scripts of each level, one a stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and open items |
| designs/ | design descriptions read by the sign-off command |
| runs/ | run table and run records |
| doc/ | specification and notes |
| tools/ | tool setup |

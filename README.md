# Longan-RRU

Longan-RRU is the read-return unpacker of the host processor's memory link,
hardened in ASAP7 at 1.0 GHz. It takes one 544-bit flit per cycle from the
link layer, stores each 256-bit sector in the slice that owns its line, and
returns every 64-byte line to its core cluster in request order for each of
four streams, critical 16-byte chunk first. The block is one top level
(`longan_rru`) with eight copies of one hardened reorder slice (`rru_slice`),
each with four 64x256 data banks and two 128x64 tag RAMs: 48 macros in all.
The bank map ECO of the specification, section 16.1, is a patch in eco/ and a
scripted stage on each level's routed database (flow/eco.mk). From release
1.2 both levels carry spare cells (section 12.5), and the register port's
ERROR response (section 16.2) is a metal-only ECO through them
(flow/metal_eco.mk).

![Routed block](doc/images/longan_rru_routed.png)

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, the timing budgets in doc/budgets.rst, the integration
notes in doc/integration.rst, the protocol models in doc/models.rst and the
review table in doc/design_review.rst.

## Releases

Release 1.1 is the signed-off release. Release 1.2 (spare cells in both
levels and a metal-only ECO of the register port) is not signed off yet: its
spare cell base, the bank map ECO on it, the metal ECO's stage, patch, bench
and configuration and their checks have landed, with the first layouts and
sign-off runs in the run records of the spare cell base and of the metal-only
ECO; its release run has not been made.

| release | commit | run | state |
|---|---|---|---|
| 1.1 | d8bf716 | release_r8 ([run record](runs/release_r8.rst)) | signed off |
| 1.0 | c3f2c09 | release_r3 ([run record](runs/release_r3.rst)) | previous release, still builds from its own commit |

In release_r8 all four sign-off configurations (`rru_slice`, `longan_rru` and
their ECOs) gave SIGNOFF PASS. The figures in this README come from run
release_r8 of commit d8bf716 unless a run is named.

## Targets

The table below gives each target of the specification's limits against the
figures of release 1.1.

| target | limit | slice (`rru_slice`) | block (`longan_rru`) |
|---|---|---|---|
| setup slack, func, SS, 5% OCV, 30 ps | >= 0 | +5.9 ps | +9.8 ps |
| hold slack, func, FF, 10 ps | >= 0 | +4.4 ps | +10.6 ps |
| setup / hold, scan shift at 100 MHz | >= 0 | +5.41 ns / +4.4 ps | +327 ps / +10.6 ps |
| static IR drop (share of the 3%) | 1.0% / 2.0% | 0.27% VDD, 0.26% VSS | 1.38% VDD, 1.19% VSS |
| IR drop at one beat per cycle from one slice | 1.0% | 0.44% VDD, 0.55% VSS | |
| clock-pin slew at TT | <= 60 ps | 32.2 ps | 25.7 ps |
| DRC, LVS, router markers | none | none | none |
| outline (die area) | <= 21,700 / 211,000 um2 | 164.16 x 124.47 um, 20,433 um2 | 671.81 x 297.54 um, 199,892 um2 |
| slice utilization | 56% (one point) | 56.6% | |
| channels between slices | <= 10 um | | 5.04 um |
| power at the workload, TT | <= 25.0 / 230 mW | 24.0 mW | 222.4 mW |
| cell area | | 4,714 um2 | 5,114 um2 of its own |
| cells as synthesized | <= 1.5 x the cells setting (78,000 / 51,000) | 21,595 | 13,313 |
| cells as placed | plan about 225,000 for the block | 28,724 a slice | 265,226 |
| link rate, `FIGURE link_sectors_per_kcycle` | >= 2000 | 2000 | 2000 |
| one slice, `FIGURE slice_sectors_per_kcycle` | >= 1000 | 1000 | 1000 |
| head latency, `FIGURE head_latency_cycles` | <= 13 cycles | 11 cycles | 11 cycles, 10 after the ECO |
| bank power at one beat per cycle | <= 2.5 mW | 1.53 mW | |
| tag RAM power at one beat per cycle | <= 1.5 mW | 2.17 mW (open) | |
| coverage, lines / branches | >= 90% | 98.4% / 97.9% | 98.6% / 97.6% |
| mutants, all / control | >= 85% / 70% | 97% / 85% | 90% / 95% |
| flat timing, func SS (setup / hold) | >= 0 | | +5.8 / +38.1 ps |
| flat timing, func FF (setup / hold) | >= 0 | | +197.1 / +10.6 ps |
| flat timing, shift SS and FF (hold) | >= 0 | | +38.1 ps SS, +10.6 ps FF |
| clock mean arrival spread, top and 8 slices | about 15 ps (plan) | | 15.9 ps SS, 12.3 ps FF |
| flat timing of the ECO, func SS / FF (setup / hold) | >= 0 | | +2.7 / +37.9 ps SS, +191.2 / +10.6 ps FF |
| flat timing of the ECO, shift SS and FF (hold) | >= 0 | | +37.9 ps SS, +10.6 ps FF |
| block ECO's own run, setup func SS | >= 0 | | +6.0 ps into `u_slice5/ret_ready` |

## Closed and open

Every limit in the table is met except the tag RAM power, the one row of
signoff/pending, on which the targets check fails:

| item | figure | limit | record |
|---|---|---|---|
| tag RAM power at one beat per cycle from one slice | 2.17 mW | 1.5 mW | run record of tag RAM power |

Both copies of the tag table are written at every allocation, and those
writes alone cost about 1.35 mW per RAM, so three attempts missed the target.
The design is not signed off on it, and the release goes on from the
release_r8 layout. What each release closed is in the
[release history](runs/history.rst). The known weaknesses and limits, with
their reasons, are in the Longan-RRU integration notes, section 12.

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
| `make signoff` | both levels to GDS, the whole sign-off run of each, the project's own checks, and then the same for the bank map ECO and the metal ECO; `SIGNOFF_RECORD=--record` writes the figures to runs/signoff.csv, and `SIGNOFF_LOCK` names the lock file |
| `make handoff` | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists and SDC of both levels, frozen, bank map ECO and metal ECO (`make handoff-frozen`, `handoff-eco` and `handoff-metal` write one variant) |
| `make check-spares`, `make check-spares-bad` | the spare groups of both routed levels, and the check failing on a slice with a group taken out |
| `make metal-eco-tree`, `make metal-eco-plan`, `make metal-eco`, `make signoff-metal-eco` | the metal ECO: patched tree, the change's cones from the spare-only synthesis, the stage on the routed block, and its sign-off run and own checks (`metal-equiv`, `check-reset-x-metal`, `check-scan-metal`, `metal-flat-timing`, each `-bad` where it has one) |
| `make port-tables` | the generated pin and budget tables in doc/tables |
| `make eco-tree`, `make eco-layout-slice`, `make eco-top`, `make eco-stride`, `make eco-picture-slice` | the bank map ECO: patched tree, slice ECO, block on the ECO slice, the stride test on the frozen and on the patched RTL, and a picture of the routed ECO slice |
| `make check-eco-top-def` | the block ECO's DEF against the frozen block's (`check-eco-top-def-bad` shows it failing on a moved pin) |
| `make checks` | equivalence, four-state reset, scan shift, flat timing and target checks |
| `make report-gates`, `make report-bus-power` | distance from each register clock gate to its flops on both final layouts, and the top's repeater power behind each register bus |
| `make proof-stream-table`, `make proof-queue-pairs`, `make proof-credit-loop` | SBY proofs that the surviving stream table mutants and the far second-pick faults of the sector queue change no output, and of the slice credit bound (outside CI) |
| `make model` | the Murphi models (needs the Debian package rumur; outside CI) |

Each layout stage writes its own database under build/, which is a folder of
generated files and never committed. A stage is redone when the content of
its inputs changes.

## Tools

The project needs the machine's sign-off command `signoff`, which judges
every level, and only SIGNOFF PASS is signed off. Synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
listed in [tools/README.rst](tools/README.rst), and only tools/ names them.
OpenROAD and OpenSTA, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts are used as installed.

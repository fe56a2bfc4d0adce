# Longan-RRU

Longan-RRU is the read-return unpacker of the host processor's memory link,
hardened in ASAP7 at 1.0 GHz. It takes one 544-bit flit per cycle from the
link layer, stores each 256-bit sector in the slice that owns its line, and
returns every 64-byte line to its core cluster in request order for each of
four streams, critical 16-byte chunk first. The block is one top level
(`longan_rru`) with eight copies of one hardened reorder slice (`rru_slice`),
each with four 64x256 data banks and two 128x64 tag RAMs: 48 macros in all.
Both levels carry spare cells in their base layers (specification, section
12.5). Two ECOs stand on the frozen design as patches in eco/ and scripted
stages on the routed databases: the bank map ECO of the slice (section 16.1,
flow/eco.mk) and the metal-only ECO that answers unmapped register offsets
with ERROR (section 16.2, flow/metal_eco.mk).

![Routed block](doc/images/longan_rru_routed.png)

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, the timing budgets in doc/budgets.rst, the integration
notes in doc/integration.rst and the review table in doc/design_review.rst.

## Releases

Release 1.3 is commit a5de0dd, made by run release_r11 ([run
record](runs/release_r11.rst)): all five sign-off configurations
(`rru_slice`, `longan_rru`, their bank map ECOs and `longan_rru_metal_eco`)
gave SIGNOFF PASS, and every project check passed but the targets check, on
the tag RAM power row. It is the release that is signed off. It recovers
power and area ([run record](runs/power_recovery.rst)), and drops sector
copies that were sent for an earlier use of their line, with the flat hold
allowance on the core scan ports ([run record](runs/stale_copies.rst)).
Release 1.2 is the previous release. After release 1.3 the testbench of
one slice at 64 lines has landed (commit a52b611). It changes no RTL,
constraint or layout, so release 1.3 stands as signed off.

| release | commit | run | state |
|---|---|---|---|
| 1.3 | a5de0dd | release_r11 | current release, tag RAM power open |
| 1.2 | de3f060 | release_r9 ([run record](runs/release_r9.rst)) | previous release, still builds from its own commit |
| 1.1 | d8bf716 | release_r8 ([run record](runs/release_r8.rst)) | still builds from its own commit |
| 1.0 | c3f2c09 | release_r3 | first release, still builds from its own commit |

## Targets

The table below gives each target of the specification's limits against the
figures of run release_r11 of commit a5de0dd. Release 1.2's figures are in
its [run record](runs/release_r9.rst).

| target | limit | slice (`rru_slice`) | block (`longan_rru`) |
|---|---|---|---|
| setup / hold, func, SS / FF, 5% OCV | >= 0 | +3.3 / +7.9 ps | +9.2 / +7.3 ps |
| setup / hold, scan shift at 100 MHz | >= 0 | +5.40 ns / +7.9 ps | +370 / +7.3 ps |
| static IR drop (share of the 3%) | 1.0% / 2.0% | 0.50% VDD, 0.49% VSS | 1.09% VDD, 1.08% VSS |
| IR drop at one beat per cycle from one slice | 1.0% | 0.60% VDD, 0.55% VSS | |
| clock-pin slew at TT | <= 60 ps | 29.3 ps | 28.8 ps |
| DRC, LVS, router markers | none | none | none |
| outline (die area) | <= 21,700 / 211,000 um2 | 164.16 x 124.47 um | 671.81 x 297.54 um |
| slice utilization | 56% (one point) | 56.44% | |
| channels between slices | <= 10 um | | 5.04 um |
| SLVT share of cells | <= 28% | 14.1% | 26.0% |
| power at the workload, TT | <= 25.0 / 230 mW | 21.9 mW | 205.9 mW |
| cells as placed | plan about 225,000 | 28,249 a slice | 260,766 |
| link rate / one-slice rate, sectors per 1,000 cycles | >= 2000 / 1000 | 2000 / 1000 | 2000 / 1000 |
| head latency | <= 13 cycles | 11 cycles | 11 cycles |
| bank / tag RAM power at one beat per cycle | <= 2.5 / 1.5 mW | 1.53 / 2.17 mW (tag RAM open) | |
| coverage, lines / branches | >= 90% | 98.5% / 98.1% | 98.7% / 97.8% |
| mutants, all / control | >= 85% / 70% | 97% / 90% | 87% / 95% |
| flat timing, func SS / FF (setup, hold) | >= 0 | | +9.2, +27.7 / +190.5, +5.5 ps |
| flat timing, shift SS / FF (hold) | >= 0 | | +31.1 / +8.1 ps |
| bank map ECO: stride, sectors per 1,000 cycles / head latency | >= 1000 / <= 13 | 1000 / 10 | 1000 / 10 |
| bank map ECO: setup / hold, func, SS / FF | >= 0 | +2.6 / +0.6 ps | +9.2 / +7.7 ps, flat +9.2 / +0.6 ps |
| metal ECO: whole sign-off | SIGNOFF PASS | | SIGNOFF PASS |
| metal ECO: cells added, moved, sized, removed | none | | none (29 spare cells used, 48 nets rewired) |
| metal ECO: setup / hold, func, SS / FF | >= 0 | | +9.3 / +7.7 ps, flat +9.3 / +0.6 ps |

## Closed and open

In run release_r11 every limit in the table is met but one. The tag RAM
power at one beat per cycle from one slice (2.17 mW against 1.5 mW) is the
one row of signoff/pending. Both copies of the tag table are written at
every allocation, and those writes alone cost about 1.35 mW per RAM, so
three attempts missed the target (run record of tag RAM power). The power
and hold buffer goals of release 1.3 (each level's power 5% under its
limit, and hold buffer area 30% under release 1.2's) are met: 21.86 and
205.87 mW, 117.1 and 90.5 um2. Every ECO script and patch in the tree
still runs on this layout, and none is left unused. What each release
closed is in the [release history](runs/history.rst), and the known
weaknesses and limits, with their reasons, are in the integration notes,
section 12.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design rules, testbench, coverage and mutants of the
sign-off command on the top, the project's testbench of one slice at 64
lines with its run on a faulty line state, the slice through global
placement with its floorplan and spare cell checks and the proof of the
placed netlist against the RTL, the block through its spare cell stage with
its spare cell check, and the early sign-off run of each level. Other
targets:

| target | what it does |
|---|---|
| `make gds-slice`, `make views-slice`, `make gds-top` | each level to GDS, and the slice's LEF and Liberty views |
| `make signoff` | both levels to GDS, the whole sign-off run of each and the project's own checks, then the same for the bank map ECO and the metal ECO; `SIGNOFF_RECORD=--record` writes runs/signoff.csv, `SIGNOFF_LOCK` names the lock file |
| `make handoff` | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists and SDC of both levels, frozen, bank map ECO and metal ECO (`handoff-frozen`, `handoff-eco`, `handoff-metal`) |
| `make test-slice-lines`, `make test-slice-lines-bad` | one slice at 64 lines at its own ports, lines at or above 64 included, and the same bench on a line state whose absent lines read as allocated, where it must fail (both in CI) |
| `make checks` | equivalence, four-state reset, scan shift, flat timing, targets, bumps, port tables and spare cells |
| `make eco-layout-slice`, `make eco-top`, `make eco-stride` | the bank map ECO on each level and its stride test |
| `make metal-eco-plan`, `make metal-eco`, `make signoff-metal-eco` | the metal ECO's cones, its stage on the routed block, and its sign-off run and own checks |
| `make port-tables`, `make proof-stream-table`, `make proof-line-state`, `make model` | generated pin tables, SBY proofs, the line state's equivalence to release 1.2 with no marked sector and Murphi models (the last three outside CI) |
| `make proof-take-address` | the proof that no slice output depends on the allocation address in a cycle without `take_valid`, and its failure when the address is free in every cycle (outside CI) |

The checks written for this project have `-bad` targets that show them
failing on a faulty copy of their input. Each layout stage writes its own
database under build/, which is never committed, and is redone when the
content of its inputs changes.

## Tools

The project needs the machine's sign-off command `signoff`, which judges
every level, and only SIGNOFF PASS is signed off. Synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
listed in [tools/README.rst](tools/README.rst), and only tools/ names them.
OpenROAD and OpenSTA, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts are used as installed.

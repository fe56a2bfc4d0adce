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

**Not signed off.** The figures below come from the whole sign-off runs named
in the last column, on the commit given under "Figures". Open items are listed
in signoff/pending and below the table.

The table below gives each target of the specification's limits against the
measured figure. Slice figures come from the whole sign-off run
rru_slice_signoff_r6 (SIGNOFF PASS) on commit fcc88f2; block figures come
from the whole run longan_rru_signoff_r2 on commit fcc88f2 (RTL) with the block layout of 7723563.

| target | limit | slice (`rru_slice`) | block (`longan_rru`) |
|---|---|---|---|
| setup slack, func, SS 0.63 V 100 C, 5% OCV, 30 ps | >= 0 | +14.1 ps | +16.9 ps |
| hold slack, func, FF, 10 ps | >= 0 | +5.5 ps | +3.2 ps |
| setup / hold, scan shift at 100 MHz | >= 0 | +5.41 ns / +5.5 ps | +377 ps / +3.2 ps |
| static IR drop (share of the 3%) | 1.0% / 2.0% | 0.47% | 1.79% (power and IR checks alone, after the whole run's 2.02%) |
| clock-pin slew at TT | <= 60 ps | 25.7 ps | 32.0 ps |
| DRC, LVS, router markers | none | none | none |
| SLVT share of cells | <= 28% | 6.3% (synthesis) | 20.8% (final netlist) |
| slice utilization | 56% | 58.2% (open) | |
| channels between slices | <= 10 um | | 5.04 um |
| cells as synthesized | <= 1.5 x plan | 29,829 (plan 26,000) | 20,595 (plan 17,000) |
| link rate, `FIGURE link_sectors_per_kcycle` | >= 2000 | | 2000 |
| one slice, `FIGURE slice_sectors_per_kcycle` | >= 1000 | 1000 | 1000 |
| head latency, `FIGURE head_latency_cycles` | <= 13 cycles | | 10 cycles |
| bank power at one beat per cycle | <= 2.5 mW | 1.53 mW | |
| tag RAM power at one beat per cycle | <= 1.5 mW | 2.17 mW (open) | |
| coverage, lines / branches | >= 90% | 98.4% / 97.9% | |
| mutants, all / control | >= 85% / 70% | 93% / 70% | 87% / 90% |

## Closed and open

Both levels run from RTL to GDS, and the whole sign-off run has been made on
each in both modes (func and shift) at the SS, TT and FF corners.

- **Slice.** Run rru_slice_signoff_r6 ended **SIGNOFF PASS** (28 checks).
- **Block.** Run longan_rru_signoff_r2 passed 28 checks and failed one:
  the static drop on VSS, 2.02% against the block's 2.0% share. The bump
  array of the power sources was then moved, and a run of the power and IR
  checks alone on the same layout (build/signoff/longan_rru_ir) read 1.79%
  on VSS and VDD. The whole run has not been repeated since, so the block is
  not signed off.
- **Flat timing** across both levels (scripts/flat_timing.tcl, each slice
  copy with its own parasitics) meets setup in both modes at SS (+15.2 ps in
  func) and FF, and hold at SS, but reads -0.7 ps of hold at FF on the
  west flit inputs: the flat run takes the mean clock arrival over the
  slices' registers as well, which lies 48 ps before the strip's west
  registers. The block's own run passes that path with +3.2 ps.
- **Throughput and latency** goals are met: 2000 sectors per 1000 cycles
  at the link, 1000 from one slice, and a head latency of 10 cycles
  against 13.

The open items, each with its figure, are listed in signoff/pending:

| item | figure | limit |
|---|---|---|
| slice utilization | 58.2% | 56% |
| tag RAM power at one beat per cycle from one slice | 2.17 mW | 1.5 mW |
| flat hold at FF, west flit inputs | -0.7 ps | 0 |

Not done yet: the ECO (XOR-fold bank map) of the requirements, the hand-off
views of the block (LEF, Liberty), and a slice outline resized to 56% at the
frozen RTL (21,650 um2, specification section 17). The RTL is frozen at
commit fcc88f2.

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
| `make signoff` | both levels to GDS, the whole sign-off run of each, and the project's own checks |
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

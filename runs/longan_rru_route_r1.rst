.. ============================================================================
.. longan_rru_route_r1.rst  block from real slice views to GDS
.. ============================================================================

===========================================
Run record: block placement, tree and route
===========================================

1 Result
========

The block was taken from synthesis to a merged GDS on the routed slice's
views (164.16 x 126.90 um). The outline is 671.814 x 302.400 um, with
channels of 5.04 um between the slices of a row and the outer slices next to
the west and east edges. The last layout ended with no global route
overflow and no wiring fault, and on the flow's own extraction the worst
setup slack at SS is +2.5 ps and the worst hold slack +7.7 ps. The router's
own check leaves 34 end-of-line markers on M7 at the return pins of the
north edge, which the sign-off routing check does not count. Fifteen runs
led there, and each section below gives the failure that one or more of
them showed and the change that followed.

2 Strip floorplan
=================

The first placement on the real outline put the flit ingress under
column 1 and pulled every column bank toward it, since the ingress feeds all
four banks. Fences on the column banks then stopped detailed placement:

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed, 180240 sites short: fixed
   cells, blockages and regions leave too few where these cells may stand.

Only registers keep their unit's name after flat synthesis, so a fence holds
the registers and pushes their unnamed logic out to the 4 um bands. The
placement stage now sets the strip's registers down in arrays, holds them
while the placer spreads the logic around them, and frees them for
legalization and repair:

* the flit datapath as 532 bit slices at the west end (flit register, four
  buffer entries and issue register in one row, bits in the order of their
  link pins), then flit control, slot decode and tag allocation;
* each column bank under the ingress pins of its own slices, in x order of
  the pins that its registers serve (x = 73 to 146 um, 235 to 308 um,
  404 to 477 um and 573 to 646 um);
* the register port, counters and fabric reset at the east end.

3 Clock trunk
=============

The placed slice views gave ``core_clk`` a pin load of 2,917 fF (the
unbuffered tree inside), which put 1.4 ns of latency and 2.4 ns of slew on
the leaf into each slice. The routed views give 9.7 fF and a
``max_clock_tree_path`` of 163 to 191 ps at SS, and the tree builder takes
that delay into its balance. Under each tap the slice clock pins are reached
in about 30 ps and the strip registers in about 200 ps.

The trunk is an H along the middle of the strip: out from the west port to
the centre, back to two branch points, then to one tap under each column.
Three changes were needed before it held on global routes.

* With a double-width rule, the router kept the trunk on M2, where the rule
  is undefined, and each 168 um segment took 200 ps. The rule was dropped.
* Segments of 168 um took 70 to 100 ps each. Repeaters now stand at most
  85 um apart.
* The router put the trunk on M4. It now keeps to M6 and M7, which reaches
  the taps 30 ps sooner at SS.

The trunk's buffers are named after their output net with ``_buffer``
added, because the first version gave cell and net one name and the
sign-off netlist reader refused it (``Cannot add cell `\clock_centre'``).

4 Long nets
===========

On the first global route, repair left -246 ps on the sector bus from the
issue register to the column 3 bank. Routed on M2 and M3, each bit drew a
chain of 23 ``BUFx2`` cells at about 25 um pitch. Nets whose pins lie over
40 um apart now keep to M4 to M7 at global route (4,765 nets), and the
buffers that repair adds inherit that. The layer setting is not kept in the
database, so the route stage sets it itself.

5 Slice pin access
==================

The first detailed route stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice0/err_unalloc[0] (rru_slice).
   5724 pins have none

The slice's M5 pins stand on multiples of 0.048 um from its origin, and the
block's M5 tracks start 0.012 um from the die edge. Each slice now starts
0.012 um past a multiple of 0.048 um, which sets the slice pitch to
169.200 um.

With the pins on track, 31,632 markers remained, all at the slice edges.
The slice's abstract covers M1 to M6 with one obstruction that reaches 23 nm
past the outline and over every pin, so each wire into a pin shorts the
obstruction. The block is laid out with a copy of the abstract in which the
obstructions above M2 end at the outline and the M5 obstruction is opened
over each pin, 0.072 um to either side (the M5 spacing to wide metal). With
only 0.024 um the router still left 4,847 markers. The opening is true of
the slice's layout, whose own M5 wires keep 0.024 um from its pins. The
block's sign-off configuration names this copy as the slice's LEF.

The last 53 markers lay under the south slices, where the block's M5
supply straps ended 0.096 um below the slice edge and hemmed in the pins
within 0.13 um of them. The grid stage now keeps the band straps 0.35 um
back from each slice edge, with a temporary M5 obstruction while the grid is
built.

6 Supply grid and bumps
=======================

The mesh is M8 and M9 over the whole block, and M7 straps at 10.8 um join
it to the slices' M6 pins. Its first form, 1.6 um straps every 21.6 um,
read 5.5% (VDD) and 6.7% (VSS) of drop at sign-off against the block's 2.0%;
that run is recorded with the first sign-off run. The mesh straps are now
2.0 um wide (the kit's most) every 10.8 um. The M5 to M8 stacks keep their
cuts 0.078 um apart and to six rows, which the V6 spacing rule and the M6
width rules ask. The M5 straps stand half a pitch or more away from the
slices' M7 straps: at the same offset both grids dropped V7 cuts onto one
M8 strap in the south band, and 1,080 V7 spacing markers followed. The first
M5 strap stands 1.8 um from the west edge, since the link port buffers there
drew 38 mV along 8 um of M2 rail.

The supply enters through a bump array with each rail's bumps on a square
lattice of 40 um, the two lattices offset by 20 um in x and y, so that
neighbouring bumps stand 28 um apart. The pitch is derived as follows. The eight slices
draw 29.9 mW each in their own run and the strip about 30 mW, 274 mW in all
on 0.203 mm2 (1.35 W/mm2). A bump on a 40 um lattice serves 1,600 um2 and
carries 3.1 mA at 0.7 V. The two mesh layers act as a sheet of about
2.2 ohm per square (0.4 ohm per square of M9, at 2.0 um in each 10.8 um).
The drop from a 16 um pad to the middle of its square is then about
3.1 mA x 2.2 / (2 pi) x ln(40 / 16) = 1.0 mV, or 0.14% of the supply. The
rest of the budget goes to the vias below M5 (17.2 ohm a cut from M1 to
M4), which sign-off showed to be the larger part: with the new mesh, a
50 um lattice read 2.01% and 2.44%, and a 40 um lattice 1.82% and 2.02%, the
worst in the flit datapath at the west end. Moving the array so that the
first VDD bump stands 10 um in from the south-west corner, with the VSS
bumps 20 um further on, brings a bump of each rail within 22 um of that
datapath, and the drop to 1.79% on both rails. Each bump is given to sign-off
as points on the M9 straps of its own net under its 16 um pad, 4 um apart
along each strap.

7 Other fixes
=============

* Repair removed the buffer on ``alloc_addr[46]``, so the port buffers are
  now kept from placement on.
* ``scan_en`` is held by case analysis, so repair passed over it and 39
  scan enable pins at the east end saw 0.332 ns against 0.32 ns. The case is
  lifted while repair mends electrical limits.
* Hold into the slices' ``ret_ready`` pins fails or passes by a few
  picoseconds between the slice's setup time (141 ps) and hold time (55 ps
  at FF). The route stage now repairs on extracted wires after detailed
  routing, and fills the rows only after that, with plain fillers.

8 Figures
=========

The table below gives the runs that decided something, in order. Slacks are
the flow's own, at SS for setup and FF for hold, from the last stage that
each run reached: global route estimates, or the flow's extraction where
detailed routing finished.

==============================  ===============  ========  =========  ==============
Run                             Stage reached    WNS (ps)  Hold (ps)  Router markers
==============================  ===============  ========  =========  ==============
fences on the banks             placement        failed    .          .
register arrays                 placement        +25.9     .          .
routed slice views              clock tree       -52.4     +19.4      .
first global route              global route     -245.7    +3.2       .
long nets on M4 to M7           global route     -57.2     -13.9      .
trunk repeaters                 detailed route   -37.6     +0.6       stopped
slices on the track grid        detailed route   -26.8     -30.6      31,632
trunk without the wide rule     global route     +0.1      +0.8       .
abstract opened by 0.024 um     detailed route   -17.5     +1.1       4,847
abstract opened by 0.072 um     detailed route   -16.0     -7.3       53
two rows clear of the slices    detailed route   -22.8     +4.0       66
band straps held back           detailed route   +0.6      +4.1       0
mesh every 6.4 um, M5 5.4 um    global route     -685.0    +10.1      .
mesh 2.0 um every 10.8 um       detailed route   +2.5      +7.7       34
M5 straps every 5.4 um          detailed route   +1.1      +10.9      326
==============================  ===============  ========  =========  ==============

The mesh every 6.4 um with M5 straps every 5.4 um took so many M6 tracks
with its stacks that the long strip nets fell to M4 and drew chains of small
buffers. The last run, with M5 straps every 5.4 um under the 10.8 um mesh,
left 270 V7 markers where the stacks met the ends of the slices' M7 straps
in the north band over slice 2, and was not kept. The layout signed off is
the run before it.

The run with two rows clear of the slices changed nothing at the pins,
because the grid cut its straps at the slice edge, not at the last row. Its
halo was kept, since it also keeps the strip's rails away from the slices.

9 Open
======

The block's routes depend on the opened copy of the slice abstract. The
slice's own views should open the pins in the same way, so that one LEF
serves both levels. The hold window at ``ret_ready`` is a few picoseconds
wide, so a change of either level's clock latency can close it again.

.. ============================================================================
.. longan_rru_route_r3.rst  block layout on the taller slice
.. ============================================================================

=============================================
Run record: block layout on the taller slice
=============================================

1 Result
========

The block was laid out three times on the 164.16 x 132.03 um slice (runs
r3 to r5 of the block route in the run table). The last one routed with no
violation, and its clock tree holds the strip's registers within 10 ps of the
slices' at SS and FF.

=====  ==========================================  ==========  ==========
Run    Change                                      Router DRC  Setup, SS
=====  ==========================================  ==========  ==========
r3     taller slice, slice clocks balanced to 5 ps 316         +10.5 ps
r4     strip straps kept off the ingress edges     stage stop  -
r5     balance bound 10 ps, slice routed repair    0           +4.3 ps
=====  ==========================================  ==========  ==========

Setup and router DRC are the router's own figures after detailed route.

2 Shorts at the slices' ingress edges (r3)
==========================================

All 316 markers lay within 0.1 um of the slices' ingress edges, on M5 and
M6, and most were shorts between a block net and a slice:

.. code-block:: text

   Short  | net:_06970_ inst:u_slice4 | (77.4930, 136.0000) - (77.5620, 136.0320) on Layer M6
   Short  | net:_06970_ inst:u_slice4 | (77.5200, 135.9890) - (77.5440, 135.9960) on Layer M5

The pin alloc_addr[42] (M5, x 77.508 to 77.532 um) lay under the strip's
M5 supply strap pair at x 77.34 to 77.65 um, which ran up to the slice
edge. With no M5 track out of the pin, the router dropped a via onto the pin
inside the slice, whose M6 is an obstruction. The same pins had missed the
straps in the shorter slice, where the pin placer put them elsewhere. The
grid stage already kept the straps of the port-buffer bands 0.35 um short of
the slices' return edges; it now does the same at the ingress edges, so that
a pin's wire can leave on M5 and turn before it meets the strap.

3 Clock balance (r3 to r5)
==========================

The stage after the tree measures the mean clock arrival of the strip's
registers against that of the slices' (clock pin arrival plus the slice's
own mean insertion from its timing view) at SS and FF, and tries one buffer
of each size in front of every slice clock pin (specification, section
13.4).

.. code-block:: text

   r3  slice clock balance: none, strip minus slices 17.8 4.6 ps
   r3  slice clock balance: kept BUFx12f_ASAP7_75t_L, strip minus slices 2.5 -4.5 ps
   r5  slice clock balance: none, strip minus slices 9.1 0.3 ps
   r5  slice clock balance: kept BUFx12f_ASAP7_75t_L, strip minus slices -5.8 -8.4 ps

The smallest buffer added about 10 ps at FF and 16 ps at SS, while the
strip's lead over the slices was 12 to 13 ps larger at SS than at FF, so
no size brought both corners within 5 ps. The bound was set to 10 ps, which
the flat reference turns into a shift of at most 8.9 ps, and the core ports
are repaired for hold with a 9 ps allowance on top of their budget. In r4
the first attempt at an 8 ps bound stopped the stage, as it must.

4 Static drop at the west end of the strip (r6 to r8)
====================================================

The whole block run on the r5 layout (longan_rru_signoff_r3, from a clean
checkout of commit 4adf682) passed every check but the record-dependent
levels check and the drop on VSS:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
     fail drop/VSS: 2.1817 % (at most 2), 15.3 mV at clkbuf_leaf_15_clock_tap0 (4.536, 138.24)

The VSS map put every node over 1.9% in the strip's southern rows within
30 um of the west edge, among the clock leaf buffers of the first column
tap, the flit registers and their hold buffers. The table below gives the
changes tried, each judged by the power and IR checks alone on its layout.

======  ================================================  =========  =========
Layout  Change                                            VDD drop   VSS drop
======  ================================================  =========  =========
r5      bump rows counted from the south-west corner      -          2.18%
r5      VSS bump row along the strip's middle             -          2.27%
r7      hold allowance only on the ports that lose slack  1.68%      2.30%
r7      VSS bump columns 10 um from the west edge         1.98%      2.04%
r8      M5 straps 0.216 um wide in place of 0.12 um       1.47%      1.42%
======  ================================================  =========  =========

Moving bumps closer changed the drop by tenths of a point at most, and with a
VSS bump 5 um from the worst cell it still read 2.04%: most of the drop lay
below M5. Each 18 nm rail meets a strap in a single row of cuts, and a
0.12 um strap holds few of them. The grid allows 0.216 um as the next M5
width, which doubles the cuts at every rail crossing, and the drop fell to
1.47% and 1.42%. Straps every 5.4 um were tried first (r6): their M5 to M8
stacks in the third column stood 0.9 um from the slice grid's M7 straps where
those reach into the strip, and left 630 V7 spacing and short markers, so
that change was withdrawn.

The bump array keeps a pitch of 40 um on each rail, the two lattices offset
by 20 um in x and y so that neighbouring bumps of opposite rails stand 28 um
apart. The pitch follows from the block's 2.0% share of the static drop
(14 mV): at 1.35 W/mm2 a bump on a 40 um lattice serves 1,600 um2 and
carries about 3.1 mA, and the M8 and M9 mesh spreads it for about 1 mV,
which leaves the rest of the share to the grid below M5. A 50 um lattice
read 2.44% of VSS drop on the block of run longan_rru_signoff_r2. The VSS
columns start 10 um from the west edge and their rows run along the strip's
two edges, and the VDD columns start at 30 um with a row along the strip's
middle, so that both rails have a bump within about 13 um of the flit
datapath and the first tap's clock leaf buffers. scripts/bumps.py derives
the list from the final DEF.

5 Not checked here
==================

These are the router's figures. The block's whole sign-off run and flat
timing on this layout have their own records.

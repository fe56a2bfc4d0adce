.. ============================================================================
.. metal_eco.rst  register port change through spare cells, first layout
.. ============================================================================

=====================================================================
Run record: metal-only ECO of the register port (metal_r1)
=====================================================================

1 Change
========

A transfer to an unmapped offset of the register port gets the two-cycle
ERROR response (Longan-RRU specification, section 16.2). The change is
wired in metal alone through the spare cells of the block's east end, on
the block's routed database with the bank map ECO's slices (its DEF equals
the frozen block's, ``make check-eco-top-def``). This record covers the
first layout of the change, on the spare cell base of run spares_r3.

2 Plan and spare cells
======================

The patched block was synthesized with every combinational cell barred but
the spare groups' gate masters. ``cone.py`` took the cones of the D pins of
``error_first`` and ``error_second`` and of the ports ``ahb_hresp`` and
``ahb_hreadyout`` back to registers and input ports: 28 gates (6
``INVx1``, 8 ``NAND2xp33``, 14 ``NOR2xp33``), two flops and 15 nets at the
edge of the change (``ahb_haddr[11:2]``, ``ahb_hsel``, ``ahb_htrans[1]``
and ``ahb_hready`` after their port buffers, ``u_ahb_regs.counter_wait`` and
``u_fab_reset_sync.stage2``). The stage put each gate on the free spare of
its master nearest the drivers of its inputs, in the four east-end groups,
and the two flops beside the spare buffer nearest the ``ahb_hresp`` pin,
which now drives that port. ``ahb_hresp`` was driven by ``_20354_``
(``BUFx2_ASAP7_75t_L`` from a tie cell), which is left with no load.
``ahb_hreadyout``'s port buffer takes the new logic. The listing below is
``record.py``'s output on this layout: each spare cell used, the cell of the
plan that it takes, its place, and each rewired net's layers before and
after.

.. code-block:: text

   spare cell                 master                 takes                              x um       y um
   spare_20_buf1              BUFx2_ASAP7_75t_R      port_buffer_ahb_hresp            671.274   143.640
   spare_20_inv0              INVx1_ASAP7_75t_R      _21373_                          670.356   143.640
   spare_20_inv1              INVx1_ASAP7_75t_R      _27108_                          670.518   143.640
   spare_20_inv2              INVx1_ASAP7_75t_R      _27119_                          670.680   143.640
   spare_20_inv3              INVx1_ASAP7_75t_R      _27118_                          670.842   143.640
   spare_20_nand0             NAND2xp33_ASAP7_75t_R  _21376_                          667.332   143.640
   spare_20_nand1             NAND2xp33_ASAP7_75t_R  _27113_                          667.548   143.640
   spare_20_nand2             NAND2xp33_ASAP7_75t_R  _27109_                          667.764   143.640
   spare_20_nand3             NAND2xp33_ASAP7_75t_R  _27107_                          667.980   143.640
   spare_20_nor0              NOR2xp33_ASAP7_75t_R   _27115_                          668.196   143.640
   spare_20_nor1              NOR2xp33_ASAP7_75t_R   _27114_                          668.412   143.640
   spare_20_nor2              NOR2xp33_ASAP7_75t_R   _27112_                          668.628   143.640
   spare_20_nor3              NOR2xp33_ASAP7_75t_R   _27111_                          668.844   143.640
   spare_20_sdfh0             SDFHx1_ASAP7_75t_R     u_ahb_regs.error_second$_DFF_P_   664.632   143.640
   spare_20_sdfh1             SDFHx1_ASAP7_75t_R     u_ahb_regs.error_first$_DFF_P_   665.982   143.640
   spare_21_nand2             NAND2xp33_ASAP7_75t_R  _36219_                          657.234   138.510
   spare_21_nand3             NAND2xp33_ASAP7_75t_R  _34611_                          657.450   138.510
   spare_21_nor0              NOR2xp33_ASAP7_75t_R   _34608_                          657.666   138.510
   spare_21_nor1              NOR2xp33_ASAP7_75t_R   _27124_                          657.882   138.510
   spare_21_nor2              NOR2xp33_ASAP7_75t_R   _34593_                          658.098   138.510
   spare_21_nor3              NOR2xp33_ASAP7_75t_R   _27123_                          658.314   138.510
   spare_22_inv3              INVx1_ASAP7_75t_R      _27120_                          660.312   148.500
   spare_22_nand2             NAND2xp33_ASAP7_75t_R  _27504_                          657.234   148.500
   spare_22_nand3             NAND2xp33_ASAP7_75t_R  _27117_                          657.450   148.500
   spare_22_nor0              NOR2xp33_ASAP7_75t_R   _27122_                          657.666   148.500
   spare_22_nor1              NOR2xp33_ASAP7_75t_R   _27121_                          657.882   148.500
   spare_22_nor2              NOR2xp33_ASAP7_75t_R   _27116_                          658.098   148.500
   spare_22_nor3              NOR2xp33_ASAP7_75t_R   _21375_                          658.314   148.500
   spare_23_inv0              INVx1_ASAP7_75t_R      _21374_                          659.826   158.760
   spare_23_nor0              NOR2xp33_ASAP7_75t_R   _36220_                          657.666   158.760
   spare_23_nor3              NOR2xp33_ASAP7_75t_R   _36221_                          658.314   158.760

   net                             layers before           layers after
   _01192_                         M1 M2 M3                M1 M2 M3 M4
   ahb_hresp                       M1 M2 M3 M4 M5 M6       M1 M2 M3 M4 M5 M6
   metal_eco_net16                 (new)                   M1 M2 M3 M4 M5 M6
   metal_eco_net17                 (new)                   M1 M2 M3 M4
   metal_eco_net18                 (new)                   M1 M2 M3 M4
   metal_eco_net20                 (new)                   M1 M2 M3 M4
   metal_eco_net21                 (new)                   M1 M2
   metal_eco_net22                 (new)                   M1 M2 M3 M4
   metal_eco_net23                 (new)                   M1 M2 M3 M4
   metal_eco_net24                 (new)                   M1 M2
   metal_eco_net25                 (new)                   M1 M2
   metal_eco_net26                 (new)                   M1 M2 M3
   metal_eco_net27                 (new)                   M1 M2 M3 M4 M5
   metal_eco_net28                 (new)                   M1 M2 M3 M4
   metal_eco_net29                 (new)                   M1 M2
   metal_eco_net30                 (new)                   M1 M2 M3
   metal_eco_net31                 (new)                   M1 M2 M3 M4
   metal_eco_net32                 (new)                   M1 M2 M3 M4 M5
   metal_eco_net33                 (new)                   M1 M2 M3
   metal_eco_net34                 (new)                   M1 M2
   metal_eco_net35                 (new)                   M1 M2 M3 M4
   metal_eco_net36                 (new)                   M1 M2
   metal_eco_net37                 (new)                   M1 M2 M3 M4 M5 M6 M7
   metal_eco_net38                 (new)                   M1 M2 M3 M4
   metal_eco_net39                 (new)                   M1 M2
   metal_eco_net40                 (new)                   M1 M2
   metal_eco_net41                 (new)                   M1 M2
   metal_eco_net42                 (new)                   M1 M2 M3 M4 M5 M6 M7
   metal_eco_net43                 (new)                   M1 M2 M3 M4 M5 M6 M7
   metal_eco_net44                 (new)                   M1 M2 M3 M4 M5 M6 M7
   net15553                        M1 M2 M3                M1 M2 M3 M4
   net15554                        M1 M2 M3                M1 M2 M3 M4
   net15555                        M1 M2 M3 M4 M5 M6       M1 M2 M3 M4
   net15556                        M1 M2 M3 M4 M5 M6       M1 M2 M3 M4 M5
   net15557                        M1 M2 M3                M1 M2 M3 M4 M5 M6
   net15558                        M1 M2 M3                M1 M2 M3 M4 M5
   net15559                        M1 M2 M3                M1 M2 M3 M4
   net15560                        M1 M2 M3                M1 M2 M3 M4
   net16205                        M1 M2 M3 M4             M1 M2 M3 M4
   net2298                         M1 M2 M3                M1 M2 M3
   port_net34421                   M1 M2 M3 M4             M1 M2 M3 M4 M5
   port_net34422                   M1 M2 M3 M4 M5          M1 M2 M3 M4 M5
   port_net34423                   M1 M2 M3 M4             M1 M2 M3 M4 M5
   port_net34424                   M1 M2 M3 M4             M1 M2 M3 M4
   port_net34425                   M1 M2 M3 M4             M1 M2 M3 M4 M5 M6
   spare_20_low                    M1 M2 M3 M4             M1 M2 M3
   spare_20_sdfh0_scan             M1 M2 M3                M1 M2 M3
   spare_20_sdfh1_scan             M1 M2 M3 M4 M5          M1 M2 M3 M4 M5 M6 M7
   spare_21_low                    M1 M2 M3 M4             M1 M2 M3 M4
   spare_22_low                    M1 M2 M3 M4             M1 M2 M3 M4
   spare_23_low                    M1 M2 M3 M4             M1 M2 M3 M4

   31 spare cells, 51 nets, layers of the new wiring: M1 M2 M3 M4 M5 M6 M7

Incremental global and detailed routing of the 51 nets ended with no
violation, and the router found no wiring fault. The nets of the change
and the rewired tie and chain nets reach M7. No cell was added, moved,
sized or removed.

3 Checks
========

The sign-off command's frozen check of ``longan_rru_metal_eco`` against the
block's routed DEF passed every kept item. It ran with ``--only`` and
structure, equivalence, rtl, crossings, placement, routing, LVS, corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions, all
of which passed (DRC, IR drop, power and the bench-based checks were left
to the whole run):

.. code-block:: text

   base_layers  pass  0 changes
   pins         pass  0 changes
   pin_order    pass  0 changes
   outline      pass  0 changes
   ports        pass  0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 80

The electrical check found ``ahb_hresp`` behind its buffer (port_buffers
pass) and the slowest slew of the block at ``spare_20_sdfh1/D``, 168.5 ps
at SS against the limit of 320 ps: the change's gates are the smallest of
the kit. The table below gives the timing before and after the change.

==============================  ================  ================
Figure                          start             metal_r1
==============================  ================  ================
stage, setup SS / hold FF       +13.5 / +8.7 ps   +13.5 / +8.7 ps
stage, paths through the        (none)            +62.3 ps FF,
change, least slack                               +146.1 ps SS
sign-off, setup func SS                           +16.4 ps
sign-off, hold func FF                            +5.6 ps
sign-off, setup shift SS                          +288.3 ps
==============================  ================  ================

The project's own checks on this layout, each run on the stage's netlists
(the release run repeats them on the sign-off command's):

- equivalence of the block netlist with the patched RTL, slices as black
  boxes (``make metal-equiv``): EQUIVALENT, exit 0; the bank map ECO's block
  netlist fails the same proof (``make metal-equiv-bad``, exit 1);
- four-state reset (``make check-reset-x-metal``): no control output
  unknown in the three starts, ``ahb_hresp`` and ``ahb_hreadyout`` watched;
  a copy whose error flop takes its own output fails with 290 unknown
  samples (``make check-reset-x-metal-bad``);
- scan shift (``make check-scan-metal``): 37 chains shifted 128 bits each,
  chain 36 with 54 fabric flops, the used spare flops among them;
- the bench patch's ``+test=ahb_errors`` on the patched RTL: 299 ERROR
  responses and 223 OKAY transfers checked, BENCH PASS, and all 16 bench
  items of the configuration pass.

Flat timing of both levels on the sign-off parasitics, the whole sign-off
run and the hand-off views are the release run's.

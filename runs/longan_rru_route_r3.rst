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

4 Not checked here
==================

These are the router's figures. The block's whole sign-off run and flat
timing on this layout have their own records.

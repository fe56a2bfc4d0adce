..
   ============================================================================
   budgets.rst  slice port budgets derived from the block
   ============================================================================

=============================
Longan-RRU timing budgets
=============================

1 Block ports
=============

The block's port budgets are fixed by the Longan-RRU specification (section 5,
Ports) and count from the mean clock arrival at the block's registers. Every
minimum delay is 0, every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output drives 10 fF. The table below lists the maximum delays in mode
``func``.

=================  =========  ==========  ===========
Ports              Direction  Clock       Delay (ps)
=================  =========  ==========  ===========
``flit_*``         input      core_clk    400
``alloc_*``        input      core_clk    450
``credit_return``  output     core_clk    400
``ret_ready``      input      core_clk    550
other ``ret_*``    output     core_clk    550
``ahb_*``          both       fab_clk     1000
``scan_*``         both       own clock   40% of the period
=================  =========  ==========  ===========

In mode ``shift`` both clocks run at 10 ns and every port has 4,000 ps (40%).
Chain 36 and the AHB-Lite port are on ``fab_clk``, every other port on
``core_clk``.

2 Stage delays at SS
====================

The slice budgets are built from the delays of the top's stages between a
slice pin and the register or port at the other end. The figures below were
timed with OpenSTA on the kit's SS RVT Liberty, with a lumped load for each
wire segment (0.17 fF/um plus the next input).

===========================================================  ==========
Stage                                                        Delay (ps)
===========================================================  ==========
Column register clock to output (``DFFHQNx2``, light load)   95
Buffered segment, 75 to 100 um on M5 or M6 (``BUFx8``)       60 to 70
Port buffer driving the 10 fF port load (``BUFx4``)          63
Register setup                                               30
===========================================================  ==========

A wire of up to 150 um between the column register bank and a slice pin takes
two buffered segments. The 5% late derate is applied to every sum below.

3 Slice ports
=============

One set of budgets holds for all eight instances, because every instance
faces the strip with the same pins, every column register bank lies under its
own column, and the south row is only mirrored. Each budget is the top's share
of the cycle, measured at the slice pin from the slice's mean clock arrival.
Because the top's clock tree is balanced to the slices' insertion delay, that
arrival equals the mean arrival of the top's own registers.

The table below gives each port group, its budget in ``func`` and in
``shift`` (both as maximum delays, with minimum delays of 0), and the top's
stages that the budget covers.

==============================================  =========  ======  =======  ==============================================
Ports                                           Direction  func    shift    Top's stages
==============================================  =========  ======  =======  ==============================================
``in_valid``, ``in_line``, ``in_half``,         input      350     4000     column register and 150 um of strip wire
``in_status``, ``in_data``, ``alloc_*``,                                    (95 + 2 x 65 = 225 ps, 236 ps derated)
``cfg_crit_first``, ``core_rst_n``
``in_credit``, ``err_*``                        output     350     4000     150 um of strip wire and the column register's
                                                                            setup (2 x 65 + 30 = 160 ps, 168 ps derated)
``ret_ready``                                   input      700     4000     block port (550 ps), port buffer, hold buffer
                                                                            and 20 um
``ret_*`` outputs                               output     620     4000     20 um, port buffer and block port (550 ps)
``scan_en``, ``scan_in``                        input      800     4400     block port (40%), port buffer and up to
                                                                            500 um of strip wire (63 + 5 x 70 = 413 ps)
``scan_out``                                    output     800     4400     the same path in reverse
==============================================  =========  ======  =======  ==============================================

The top's hold repair puts a buffer of about 40 ps into ``ret_ready`` as well
as its port buffer, because the slice's shortest paths from that pin need hold
time there. With the register clock gates of release 1.1 the top's setup into
``ret_ready`` missed by 4.3 ps against a budget of 620 ps (run cg_top_r1 in
the run record of register clock gating), so the slice takes 700 ps, which its
repair meets by shortening its own paths from the pin.

The strip groups carry about 110 ps of margin for detours and for the fanout
of a column register to both slices of its column. The slice keeps 620 ps of
the cycle on these ports after the 30 ps setup uncertainty, which its input
register and its registered outputs need only in part. The return bus leaves
the slice 350 ps on its outputs and 270 ps on ``ret_ready``, and scan leaves
it 170 ps, so the slice must start and end each chain at a register close to
its scan pins.

``cfg_crit_first`` and ``core_rst_n`` count as strip inputs, so the top must
register them in each column register bank, like the sector and allocation
buses. ``scan_en`` is held constant in both modes and carries no timing in
practice.

4 Exceptions
============

The slice is a single clock domain with a synchronous reset, so its
constraints hold no exception apart from the case analysis on ``scan_en``
(0 in ``func``, 1 in ``shift``). The block adds the exceptions below, each
bounded so that no path is left untimed.

=====================================  ==========================  ======================================
Paths                                  Constraint                  Reason
=====================================  ==========================  ======================================
``core_rst_n``, ``fab_rst_n``          1,000 ps maximum delay,     asserted asynchronously into the
                                       hold and removal cut        reset synchronizers, released by them
``fab_clk`` to ``core_clk``            1,000 ps maximum delay,     control bit and counter request into
                                       hold cut                    two-flop synchronizers
``core_clk`` to ``fab_clk``            1,000 ps maximum delay,     acknowledge and core reset state into
                                       hold cut                    synchronizers, counter value held
                                                                   stable while the request is high
=====================================  ==========================  ======================================

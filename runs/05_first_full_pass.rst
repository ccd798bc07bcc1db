.. ============================================================================
.. 05_first_full_pass.rst : first pass of both levels to GDS
.. ============================================================================

=============================================
Run 05: first pass of both levels to GDS
=============================================

1. Partition
============

The partition was rebuilt from a clean build folder by ``make views`` at
commit 180b603. Its floorplan, placement, clock tree and global route
repeat run 04 exactly (placed WNS +6.4 ps, clock skew 44.1 ps at SS, global
route overflow 0, 157 repair cells). The detailed route took 4,913 s on 8
threads, with other runs on the machine, and ended with 0 violations and 0
antenna nets.

1.1 Post-route repair
---------------------

Extracted parasitics read worse than the global route's estimate. From
``build/mau_partition/reports/eco.rpt``:

.. code-block:: text

   setup WNS at SS, before                 -42.4 ps
   setup TNS at SS, before                -562.5 ps
   hold WNS at FF, before                    2.1 ps
   max slew violators at SS, before           12
   cells added                               104
   cells resized                              25
   nets routed again                         249

The repair reached +12.1 ps of setup and +6.0 ps of hold on its own
estimate. Its detailed route then stopped twice with DRT-1231 (an SE pin of
a scan flop without an access point, on nets the repair had not touched),
and the third attempt stayed at 428 violations from the 9th to the 64th
iteration, most of them spacing and shorts between the gated clock roots
(``clknet_0_*``) and the rails on M1 and M2. A plain detailed route of the
unchanged routed database, after an incremental global route and without
any edit, stops with the same DRT-1231 in its first iteration, so the
failure comes from routing a routed database again, not from the repair.
Two causes were found in scratch runs on a copy of the routed database.
Each of the two SE pins that lost its access point is a 1 um M2 pin that
crosses a border of the router's worker tiles by 17 or 32 nm, under an old
wire that ends exactly on that border, and its tile holds none of the pin's
access points. And 196 of the 428 markers lie between gated clock roots and
the rails with gaps of 18 nm on M1 and 27 nm on M2. Those are legal at the
default spacing but not at the 36 nm of the clock tree's non-default rule.
The router narrows such a wire to the default rule where it joins a pin,
and the database does not keep that, so the wires read back are judged at
the wider spacing. A version of the stage that removes the wires of both
kinds of net before routing, and routes each attempt in a session of its
own, was still routing at the end of this run. The ECO stage as committed
therefore fails, and the partition was finished from its routed database
with ``make ECO=0``.

All 12 slew pins lie on one constant-zero net. Synthesis maps constants
with ``hilomap -singleton``, so one TIELOx1 drives the 57 output buffers
that hold the zero loss bitmap of ``res_data`` along the whole east edge,
from 0 to 70.7 um. Neither repair splits it. One tie cell for each constant
load is the fix, in synthesis, and it rebuilds the partition.

1.2 Sign-off
------------

``signoff run signoff/mau_partition.toml --record`` on the finished
partition passed 25 checks, DRC, LVS, IR drop, equivalence, gate-level
simulation and crossings among them. Two stay open and are listed in
``signoff/pending``.

.. table:: Open checks of the partition

   ===========  ========================================================
   Check        Figure
   ===========  ========================================================
   slack        Setup at SS -42.4 ps, 36 of 7,056 endpoints, -558 ps in
                all. Worst path ``p3_take_ahead[13]`` to the reduction's
                ``sequence_order[27]``, through a 1x scan flop that drives
                10 loads with 158 ps of slew
   electrical   12 pins over the 320 ps slew limit, worst 541 ps at
                ``_39037_/A``
   ===========  ========================================================

Hold is +2.8 ps at the worst corner, power 67.4 mW, and the bench measures 4.2418 G
flits/s at a latency of 13 cycles.

.. figure:: images/05_mau_partition_final.png
   :width: 480

   Routed partition of run 05, written by ``flow/finish.tcl``. The eight
   state macros are drawn as grey outlines.

2. Top
======

The top was built on the partition's views from its finished database. Three
attempts were stopped at global route, and each change that followed is
committed.

.. table:: Top attempts at global route

   =======  ================================  ==================================================
   Attempt  Result                            Change that followed
   =======  ================================  ==================================================
   1        Overflow 0 at first, then         Routability-driven placement at the top
            GRT-0232 in the repair's route:
            189 in one gcell of the north
            strip, over the AHB command FIFO
   2        Overflow 821 (M7 552, M3 255) in  Clock nets on M5 to M7 in place of M6 and M7
            gcell columns under the M7
            straps, over the partitions, on
            the clock trunk and tree nets
   3        Overflow 0 in 65 s, then          Congestion allowed inside repair_timing, and a
            GRT-0232 inside repair_timing's   congested result routed again from scratch
            incremental routes
   4        Overflow 0, 0 after the second    none, routed
            route after repair
   =======  ================================  ==================================================

Before these runs the flow SDC of the top left test_mode free, and the setup
repair chased paths from ``rst_n`` through the reset bypass to the lane
outputs that only the shift mode has. The flow now holds test_mode at 0. The
east pins stood partly behind route macros 1 and 2, which are flush with the
east edge and block M4 there. They now fill the gap between the two macros.

2.1 Clock tree
--------------

The partition trunk (``flow/cts_top.tcl``) hangs the four partition clock
pins on taps in the channels above them, fed by a trunk from the clock port,
and delays the top's register tree by five BUFx4 so that the partitions'
registers, at their pin's arrival plus the 205.9 ps insertion of the SS
view, land on the top's register mean. From
``build/croaker_mau/reports/cts.rpt``:

.. code-block:: text

   partition registers against the top's register mean, ps
   pin                                        SS   SS off       FF   FF off       TT   TT off
   u_part0/clk                             424.4     -0.5    257.4      2.0    317.9      0.9
   u_part3/clk                             425.4      0.5    259.1      3.7    319.6      2.6
   clock pin slew at TT
   worst                                    99.9 ps at u_cdc.u_response_fifo.g_sync[2].u_write_pointer_sync.stage1$_DFF_P_/CLK
   pins over 60.0 ps                          11 of 3241
   setup WNS at SS             -63.8        2.2
   hold WNS at FF             -154.1        9.2
   cells added                  2420

2.2 Routing and finishing
-------------------------

The detailed route took 2,046 s on 8 threads and ended with 0 violations
and 0 antenna nets. The top was finished with ``make ECO=0``, like the
partition.

.. table:: Top timing by stage

   =================================  ==========  ==========
   Stage                              Setup (ps)  Hold (ps)
   =================================  ==========  ==========
   Clock tree, after repair           +2.2        +9.2
   Global route                       -199.9      -67.8
   Global route, after repair         -162.0      -6.1
   Extracted, finished                -58.7       +4.3
   =================================  ==========  ==========

The worst setup path runs from the core reset synchronizer
``u_core_reset.stage2`` in the north strip to ``u_part3/rst_n``. Its
register is clocked at 547 ps, and the partition's clock pin at 394 ps. The
trunk was balanced on placement estimates with M7 wire, where the pin
arrived at about 219 ps. Routed, the partitions' registers now arrive about
112 ps after the top's register mean (488.5 ps at SS), and the top's
register skew grew from 55.2 to 82.5 ps. The trunk must therefore be
balanced on the routed trunk's parasitics, which is the next change of the
clock stage.

.. figure:: images/05_croaker_mau_final.png
   :width: 240

   Routed top of run 05. The partitions and route macros are drawn as grey
   outlines.

3. Sign-off of the top and own checks
=====================================

``signoff run signoff/croaker_mau.toml --record`` on the finished top
passed DRC, LVS, equivalence, gate-level simulation, crossings, bench,
coverage and mutants, among others. These stay open and are listed in
``signoff/pending``.

.. table:: Open checks of the top

   ===========  ==============================================================
   Check        Figure
   ===========  ==============================================================
   slack        func setup at SS -58.7 ps, reset synchronizer to
                ``u_part3/rst_n``; shift setup -3.02 ns on the reset paths
                to the outputs, which the limits bound to 943 ps in every
                mode against a 3 ns output budget in shift mode
   electrical   5 slew pins at SS, worst 354 ps, INVx1 cells of the west
                strip that drive ``u_part0``'s ``flit_data`` pins
   clocks       clock pin slew at TT up to 221 ps on 11 of 3,175 pins
   ir           static drop 7.1% on VDD and 11.3% on VSS, worst at the clock
                root's buffers in the channel between ``u_part2`` and
                ``u_part3``
   levels       the partition's own run is open
   ===========  ==============================================================

Hold passes at every corner (+4.3 ps at FF). Port registers stand within
37.5 ps of the register mean. The power estimate is 291.5 mW, 287.4 mW of it
from the macros.

A bound of one shift period on the resets in shift mode cleared the shift
misses in a trial run, but failed the sdc check against the limits' 943 ps
bound on max delays, so it was taken back.

``tests/flat_timing.py`` on both final netlists and SPEF fails, as the
trunk's lateness predicts. It reads func setup -160.0 ps at SS and hold
-126.3 ps at FF, worst inside ``u_part3`` on paths from the top.
``tests/scan_shift.py`` shifts every chain of both levels correctly, and
its broken-chain case fails as intended. ``tests/x_after_reset.py`` passes
all four start values.

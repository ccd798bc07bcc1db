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

Hold at FF is +2.8 ps, power 67.4 mW, and the bench measures 4.2418 G
flits/s at a latency of 13 cycles.

.. figure:: images/05_mau_partition_final.png
   :width: 480

   Routed partition of run 05, written by ``flow/finish.tcl``. The eight
   state macros are drawn as grey outlines.

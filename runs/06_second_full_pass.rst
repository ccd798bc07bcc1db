.. ============================================================================
.. 06_second_full_pass.rst : second pass of both levels to GDS
.. ============================================================================

=============================================
Run 06: second pass of both levels to GDS
=============================================

Run 06 rebuilt both levels from synthesis with the changes that run 05's
reports called for, and signed both off again with ``--record``. Both levels
were finished from their routed databases (``make ECO=0``).

1. Changes from run 05
======================

.. table:: Changes and the report that called for each

   ==============================================  ==============================================================
   Change                                          Called for by (run 05 unless stated)
   ==============================================  ==============================================================
   ``ingK_ready`` and ``egrK_valid`` held low      Shift mode: ``rst_n`` to ``ing0_ready`` -3.02 ns through the
   while ``scan_en`` is high (RTL)                 test-mode reset bypass, 943 ps bound against a 3 ns budget
   One tie cell per constant load (synthesis)      Partition slew: one TIELOx1 drove 57 buffers, 12 pins to 541 ps
   Partition setup margin of 55 ps at the          Partition setup +12.8 ps on global routes, -42.4 ps extracted
   route stage's repair
   Up to 40 rounds of global-route rip-up          Run 06's first partition route: overflow 6 after 10 rounds;
                                                   15 rounds cleared it in a trial on the same database
   Clock nets dont_touch during the route          Top IR drop: ``repair_design`` put a BUFx12f on the register
   stage's repairs                                 tree's root net, at the drop's peak
   Top nets buffered every 100 um                  Top slew 354 ps: an INVx1 drove a 145 um net to ``u_part0``
   Register tree delay grown after global route    Routed trunk about 112 ps late; flat hold -126.3 ps at FF
   (``flow/route_top.tcl``)
   Rows within 1.62 um of each partition's north   Top IR drop 11.3%: the M5 straps stop 1.45 um short of the
   and south edges blocked and cut                 partitions, so those rows' rails were fed only from the strips
   Wide clock leaves split, far leaf buffers       Top clock pin slew 221 ps: a leaf buffer stood 95 um from its
   moved to their registers                        seven registers
   ==============================================  ==============================================================

Two trials decided details of the new balancing stage. In the first, the
chain's last cell was extended, and each incremental route of the long net
that it drives moved the measured step by -4 to +64 ps; one round then added
22 cells and overshot by 428 ps, which the stage's own check stopped. Cells
are now added at the chain's head, and a measured step outside 15 to 40 ps is
ignored. In both trials ``repair_design`` then stopped with EST-0104
(inconsistent parasitics state) after the cells added by odb; an estimate
from placement ahead of the estimate from global routes clears it.

2. Partition
============

``make views ECO=0`` at commit bcb8dec rebuilt the partition. Synthesis gives
148 tie cells in place of one. From ``build/mau_partition/reports/route.rpt``:

.. code-block:: text

   global route overflow                       0
   setup WNS at SS, global route           -48.3 ps
   hold WNS at FF, global route            -18.8 ps
   overflow, route after repair                0
   setup WNS at SS, after repair             4.5 ps
   hold WNS at FF, after repair             -5.0 ps
   cells added by repair                     606
   detailed route time                      5366 s
   detailed route violations                   0

The repair did not reach its 55 ps setup margin. The detailed route took
5,366 s on 8 threads, with other runs on the machine.

``signoff run signoff/mau_partition.toml --record`` passed 25 checks,
DRC, LVS, IR drop, equivalence, gate-level simulation, crossings, bench,
coverage and mutants among them. Two stay open.

.. table:: Open checks of the partition

   ===========  ==============================================================
   Check        Figure
   ===========  ==============================================================
   slack        Setup at SS -19.4 ps (run 05: -42.4), 7 of 7,056 endpoints,
                -83.5 ps in all. Hold at FF -7.9 ps on 36 endpoints and at TT
                -1.5 ps on 6, all scan shift paths into SI pins
   electrical   7 slew pins at SS (run 05: 12), worst 405 ps at
                ``place3783/A`` on ``sequence_data_in[115]``, an AND2x2 that
                drives five buffers toward the state macros
   ===========  ==============================================================

Power is 67.5 mW. The run was judged against the pending list of run 05, so
its report quotes those reasons; ``signoff/pending`` now gives run 06's.

.. figure:: images/06_mau_partition_final.png
   :width: 480

   Routed partition of run 06, written by ``flow/finish.tcl``.

2.1 Post-route ECO
------------------

The ECO stage that removes the wires of tile-border and non-default-rule
nets and routes in a session of its own (``flow/eco.tcl``, commit 276ac7a)
was run as a trial on run 05's routed partition, at 4 threads beside the
other runs. From its ``eco.rpt``:

.. code-block:: text

   setup WNS at SS, before                 -42.4 ps
   nets routed again                         249
   nets routed again at tile borders         666
   nets routed again for their rule           56
   detailed route time                      5144 s
   detailed route violations                   0
   setup WNS at SS, after                  -29.3 ps
   hold WNS at FF, after                     3.6 ps
   max slew violators at SS, after           12

It routes clean now, but its repair estimated +12.1 ps and extraction read
-29.3 ps, and the 12 slew pins of the tie net stayed. It was not part of
run 06's flow.

3. Top
======

``make finish ECO=0 LEVEL=croaker_mau`` at commit 276ac7a rebuilt the top on
the partition's run 06 views (SS insertion 206.4 ps). From
``build/croaker_mau/reports/cts.rpt`` and ``route.rpt``:

.. code-block:: text

   clk      SS        389.8    423.0    463.7     73.9
   clock pin slew at TT
   worst                                    60.8 ps at u_cdc.u_response_fifo.g_entry[0].u_gate.u_icg/CLK
   pins over 60.0 ps                           2 of 3241
   setup WNS at SS             -47.4       20.7
   hold WNS at FF             -122.5        9.5

   partition registers against the top's register mean on global routes, ps at SS
     register mean, before             566.7
     u_part0/clk, before               108.5
     u_part3/clk, before               152.7
     register delay cells, before          3
     register delay cells, after           8
     u_part0/clk, after                -20.4
     u_part3/clk, after                 19.1
     u_part3/clk at FF, after           53.3
   setup WNS at SS, after repair           -33.9 ps
   hold WNS at FF, after repair              9.6 ps
   detailed route time                      2163 s
   detailed route violations                   0

On global routes the partitions stood 108 to 153 ps after the register mean,
as run 05's routed trunk showed, and five cells in the chain brought them to
within -20 and +19 ps. Setup after the repair on global routes was -33.9 ps
(run 05: -162.0).

``signoff run signoff/croaker_mau.toml --record`` passed 24 checks, DRC,
LVS, equivalence, gate-level simulation, crossings, bench, coverage, mutants
and the clock pin slew among them. The func mode passes at every corner:
setup +21.3 ps at SS, hold +0.7 ps at FF. Five checks stay open.

.. table:: Open checks of the top

   ===========  ==============================================================
   Check        Figure
   ===========  ==============================================================
   slack        Shift setup -517 ps at SS and -165 ps at TT, 316 endpoints at
                SS, from ``rst_n`` through the test-mode reset bypass to
                register D pins, bounded to 943 ps; the flow SDC holds
                test_mode at 0, so no stage repairs them
   electrical   2 pins at 604 ps, both on the ``test_mode`` net, left
                unbuffered as a constant in the flow
   clocks       port register skew 51.5 ps against 47.2 ps, one register
   ir           2.47% on VDD and 2.31% on VSS (run 05: 7.1% and 11.3%), worst
                at ``u_part3``'s instance
   levels       the partition's own run is open
   ===========  ==============================================================

Power is 292.2 mW. The run was judged against run 05's pending list, so its
report quotes those reasons; ``signoff/pending`` now gives run 06's. The
shift misses and the ``test_mode`` slew share one cause: with the lane ports
now gated by ``scan_en``, test_mode no longer needs to be held in the flow
SDC, and freeing it lets the repairs see those paths. That change rebuilds
the top.

The mutants check passes at 96.7% and 90%, and names three survivors:
``config_dispatch.v`` line 157 (a lane's reset held inactive, in the logic
of ``route_start``), ``row_pipeline.v`` line 359 (``reset_n`` of the event
counters held inactive, in the logic of ``p4_valid``) and
``group_decision.v`` line 309 (``config_op`` held at 1, in the logic of
``cfg_rsp_data``). The bench has no test that kills them yet.

.. figure:: images/06_croaker_mau_final.png
   :width: 240

   Routed top of run 06. The emptied rows along the partitions' north and
   south edges show as bands without cells in the channels.

4. Own checks
=============

.. table:: Own checks on run 06

   ==================================  ========  ===================================================
   Check                               Result    Figure
   ==================================  ========  ===================================================
   ``tests/scan_shift.py``             pass      all 24 chains of both levels; the broken-chain
                                                 case fails as intended
   ``tests/x_after_reset.py``          pass      four start values; the lost-reset case fails
   ``tests/check_floorplan.py``        pass      channels 9.93 um, SLVT 11.1% and 8.5%
   ``tests/flat_timing.py``            fail      func setup -132.2 ps at SS in the top; func hold
                                                 -85.5 ps at FF on 427 endpoints inside ``u_part3``;
                                                 shift setup -715 ps at SS
   ==================================  ========  ===================================================

Flat timing and the top's sign-off disagree on hold from the top into the
partitions. Flat, the partitions' registers are clocked at 512 ps at FF and
the top's launching registers at 330 ps, while the top's sign-off on the
partition's FF view passes hold. The balance on global routes put the
partitions 17 to 53 ps after the register mean at FF. The cause of the
difference is not yet read.

5. Post-route ECO on run 06's partition
=======================================

``flow/eco.tcl`` was run as a trial on a copy of run 06's routed partition,
at 6 threads beside the top's run. From its ``eco.rpt``:

.. code-block:: text

   setup WNS at SS, before                 -19.4 ps
   hold WNS at FF, before                   -8.1 ps
   max slew violators at SS, before            7
   cells added                               150
   nets routed again                         333
   nets routed again at tile borders         664
   nets routed again for their rule           56
   detailed route time                      2894 s
   detailed route violations                   0
   setup WNS at SS, after                  -13.0 ps
   hold WNS at FF, after                     3.9 ps
   max slew violators at SS, after             0

The ECO routes clean and clears hold and slew on its own extraction, and
setup stays 13 ps short. These are the stage's figures, not sign-off's: the
trial was not signed off, and run 06 was finished without it.

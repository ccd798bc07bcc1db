.. ============================================================================
.. 08_fourth_full_pass.rst : threshold exchange, top routed clean, make signoff
.. ============================================================================

==================================================================
Run 08: threshold exchange, the top routed clean, ``make signoff``
==================================================================

Run 08 took the partition from run 07's post-route ECO through a new
threshold exchange stage, rebuilt the top from its floorplan with the cut
between M6 and M7 blocked along the partitions' side edges, and then ran
``make signoff`` whole in a clean clone of the repository at commit
6f9e5d1, with ``build/`` pointing at the stage cache. The partition's stages
up to its ECO are run 07's, unchanged (their stamps match the commit).

1. Changes from run 07
======================

.. table:: Changes and the report that called for each

   ==============================================  ==============================================================
   Change                                          Called for by (run 07)
   ==============================================  ==============================================================
   Cut layer V6 blocked 0.3 um wide along each     The top's route stage stopped on one M6 short: an M7 wire
   partition's east and west edges                 dropped to M6 32 nm inside ``u_part1``'s east edge, on the
   (``flow/floorplan_top.tcl``)                    track of the side pins' vias, left after 64 iterations
   Threshold exchange stage ``7_vt.odb``           Partition setup -41.6 ps at SS after the ECO, whose routed
   (``flow/vt_swap.tcl``) between the ECO, or      nets came out about 65 ps slower than its estimates; the
   the route for a level without ECO, and the      path's cells were LVT (``_L``) with 17% SLVT headroom
   finish                                          under the 28% limit
   ==============================================  ==============================================================

The stage exchanges cells for twins of another threshold flavour, which
share footprint, pins and wires, so the ECO's extraction stays exact and no
net is routed again. For setup it takes the SLVT twin of a cell on a path
within 5 ps at SS, the slowest stage first; for hold the next slower twin
(SLVT to LVT: the flow loads no RVT library). An exchange is undone when it
does not improve its figure, or takes the other one, a slew or capacitance
limit, or the SLVT share out of bounds. In the partition, a cell is exchanged
only when none of its nets touches a cell between a port and a register, so
the timing views do not change.

Before the pin access of the top was changed, ``pin_access`` was run on run
07's placed top with the bands added: 894 planar access points on the
partitions' pins, none without access (``macroNoAp = 0``).

2. Partition
============

From ``build/mau_partition/reports/vt_swap.rpt``:

.. code-block:: text

   setup WNS at SS, before                 -41.6 ps
   setup WNS at SS, after                    9.8 ps
   setup TNS at SS, before                 -52.8 ps
   setup TNS at SS, after                    0.0 ps
   hold WNS at FF, before                    3.8 ps
   hold WNS at FF, after                     3.8 ps
   slew violators, after                       0
   cap violators, after                        0
   SLVT share, before                       10.7 %
   SLVT share, after                        10.8 %
   cells exchanged for setup                  10
   cells exchanged for hold                    0

Ten cells went from LVT to SLVT, among them the AO221x2 ``_36782_`` and the
buffer ``place3595`` of run 07's worst path. The views written from the new
final layout (abstract LEF, Liberty at SS, FF and TT, and the insertion
delays) are byte for byte run 07's, so the top's stages kept their stamps;
only the partition's GDS changed.

A first version of the stage read its 5 ps target as seconds and stopped at
+0.6 ps after eight exchanges; a whole ``signoff run --record`` of that
layout passed (SIGNOFF PASS, 27 checks). The corrected stage gave the layout
above, which ``make signoff`` judged (section 4).

.. figure:: images/08_mau_partition_final.png
   :width: 480

   Routed partition of run 08, written by ``flow/finish.tcl``.

3. Top
======

``make finish LEVEL=croaker_mau`` rebuilt the top from its floorplan. The
clock tree, the register balance on global routes and the repair gave the
same figures as run 07 (deterministic at the pinned thread counts). From
``build/croaker_mau/reports/route.rpt`` and ``vt_swap.rpt``:

.. code-block:: text

   global route overflow                       0
   register delay cells, after          13
   setup WNS at SS, after repair           -32.8 ps
   hold WNS at FF, after repair            -29.8 ps
   cells added by repair                 1,869
   detailed route time                    2138 s
   detailed route violations                 0

   setup WNS at SS, before                   3.7 ps
   hold WNS at FF, before                  -11.9 ps
   hold WNS at FF, after                   -11.9 ps
   cells exchanged for hold                    1

The detailed route ended clean in 2,138 s (run 07: 3,620 s and one short).
The threshold exchange, timed with the flow's constraints (``scan_en`` and
``test_mode`` free), found one SLVT inverter to slow; the flow's worst hold
paths, ``scan_en`` to scan-enable pins, and sign-off's ``ing2_valid`` path
run through LVT cells that have no slower twin loaded.

.. figure:: images/08_croaker_mau_final.png
   :width: 240

   Routed top of run 08.

4. ``make signoff``
===================

``make signoff`` ran in a fresh clone of commit 6f9e5d1 with ``build/``
linked to the stage cache. Every stage was up to date by the content of its
inputs; the sign-off runs and the own scripts then ran one after another, as
the Makefile lists them. The sign-off runs wrote ``runs/signoff.csv``
(``--record``).

.. table:: Sign-off of run 08 (``make signoff``)

   =============  ============  ====================================================================
   Level          Verdict       Figures
   =============  ============  ====================================================================
   mau_partition  SIGNOFF PASS  27 checks pass, DRC, LVS, IR drop (0.84%), electrical, equivalence,
                                gate-level simulation, crossings, bench, coverage and mutants among
                                them; setup +9.8 ps at SS, hold +4.1 ps at FF, 14,268 endpoints;
                                power 67.5 mW, cell area 3,453.6 um2
   croaker_mau    SIGNOFF OPEN  27 checks pass, routing, levels, DRC, LVS, IR drop (0.68%),
                                electrical, sdc, constrained, equivalence, gate-level simulation,
                                crossings, bench, coverage and mutants (survivors 93 and 101 of
                                specification 9.1) among them; setup +3.7 ps at SS in both modes;
                                power 292.2 mW, cell area 2,535.7 um2. Open: slack and clocks
   =============  ============  ====================================================================

.. table:: Open checks of the top

   ===========  ==============================================================
   Check        Figure
   ===========  ==============================================================
   slack        Hold at FF -1.5 ps on 1 of 7,032 endpoints, ``ing2_valid`` to
                ``g_lane[2].u_lane.write_pointer``, in func and shift; the
                path's cells are LVT, for which the flow loads no slower twin
   clocks       Port register skew 56.5 ps at SS against 47.2 ps, 2 of 538
                port registers, worst ``u_dispatch.reply_data[21]``; 52.5 ps
                at TT and 49.3 ps at FF
   ===========  ==============================================================

The top's levels check passes now that the partition's own run says PASS on
the same GDS. The DRC deck ran on a sample of windows, as the command draws
them (partition 36 of 96, top 119 of 595).

5. Own checks
=============

.. table:: Own checks of run 08, from ``make signoff``

   ==================================  ========  ===================================================
   Check                               Result    Figure
   ==================================  ========  ===================================================
   ``tests/x_after_reset.py``          pass      four start values; the lost-reset case fails
   ``tests/scan_shift.py``             pass      all 24 chains of both levels; the broken-chain
                                                 case fails
   ``tests/check_floorplan.py``        pass      channels 9.93 um, SLVT 11.1% and 8.7%
   ``tests/flat_timing.py``            fail      func: setup +3.7 ps at SS, hold -2.13 ps at FF
                                                 on 4 endpoints in ``u_part1``; shift: setup
                                                 -18.0 ps at SS on 2 endpoints in ``u_part0``,
                                                 hold as func
   ``tests/cases/flat_timing_bad.py``  pass      the bad SPEF case fails as intended (7 misses)
   ==================================  ========  ===================================================

``make signoff`` ended with 1 of 7 steps failed, the flat timing. Its setup
in func now passes in every region (partitions +9.8 ps). Flat hold inside
``u_part1`` is -2.1 ps where the partition alone reads +4.1 ps (run 07:
-3.1 ps). The shift miss is new: ``rst_n`` through the top's reset bypass
buffers into ``u_part0``'s synchronous reset logic to ``p4_flags[5]``, -18.0
ps at SS, where run 07 read +63.3 ps in shift. The top's own sign-off passes
shift setup on the partition's view. The path runs through the top's
re-routed buffer chain (``wire4620`` to ``wire4657``); its cause has not yet
been traced.

.. ============================================================================
.. 09_fifth_full_pass.rst : derated partition views, top rebuilt and signed off
.. ============================================================================

===============================================================
Run 09: derated partition views, the top rebuilt and signed off
===============================================================

Run 09 rewrote the partition's timing views with the derates in their check
arcs, rebuilt the top from its floorplan on them at commit 47e75cf, and ran
the top's sign-off (``--record``) and the own scripts of ``make signoff``.
The partition's layout and its sign-off are run 08's: none of their inputs
changed, and its record in ``runs/signoff.csv`` stands.

1. Causes of run 08's misses
============================

Flat hold -2.1 ps at FF into ``u_part1``, where the top's sign-off read the
same paths at +10.1 ps: the partition's views had no derates in their check
arcs. ``write_timing_model`` leaves the SDC's 5% derates out of its setup and
hold arcs. The hold arc of ``flit_data[38]`` at FF read 87.2 ps, the value of
the paths inside the partition without derates (clock 153.0 ps, data 70.0
ps, hold 4.3 ps), against 98.4 ps with them. The model's clock-to-output
arcs do take the top's derates (``res_valid``: 403.4 ps against 384.2 ps
without them).

Flat shift setup -18.0 ps at SS, ``rst_n`` through the reset bypass into
``u_part0``, where the top's shift sign-off passed: the partition's
``rst_n`` setup arc subtracts its clock insertion (243.0 ps at SS), and the
shift bound's ``-ignore_clock_latency`` then credits it at the top. Flat
timing counts the whole path against 943 ps: 582.0 ps to the partition's pin
and 358.6 ps inside it. The flow gave these paths ten core periods, so
nothing shortened the top's part.

Port register skew 56.5 ps at SS on two registers: the tree builder spreads
the top's registers over 74 to 93 ps at SS (run 09 after the tree: one
first-level branch 80.4 ps, its twin 42.5 ps), and no stage holds the port
registers inside the band. The tree stage's report counts only the
registers behind inputs: for outputs it takes each path's startpoint, the
register's QN pin, which is no clock pin (``flow/cts.tcl``). Run 08's
``u_dispatch.reply_data[21]``, which drives ``scan_out[17]``, stood about
50 ps early already after the tree.

2. Changes from run 08
======================

- ``flow/views.tcl``: after ``write_timing_model``, each setup and hold arc
  is raised by what the derates take from the worst slack behind its pin,
  for its check and data transition, with the pin's input delay set to
  zero. Without derates, the model's value and the worst slack must add up
  to one figure on every hold arc, and to one figure plus whole periods on
  every setup arc (``scan_en``'s multicycle), or the stage stops. A first
  version held setup arcs to one figure and stopped on ``scan_en`` (8,487
  ps apart). The views log: 360 arcs raised at each corner, by up to
  58.4 ps at SS, 41.4 ps at FF and 47.0 ps at TT, the largest on
  ``scan_en``.
- ``sdc/croaker_mau.sdc``, flow mode only: ``rst_n`` to the four partitions'
  ``rst_n`` pins bounded to 700 ps (943 ps less the partition's insertion)
  plus the register mean at SS, since its input delay counts from that mean.

3. Top
======

``make finish LEVEL=croaker_mau`` rebuilt the views and the top from its
floorplan (the power grid kept its stamp). From
``build/croaker_mau/reports/cts.rpt``, ``route.rpt`` and ``vt_swap.rpt``:

.. code-block:: text

   clk      SS        445.3    470.4    536.3     91.0   (register arrival after the tree)
   pins over 60.0 ps                           2 of 3241  (clock pin slew at TT, placement estimates)
   global route overflow                       0
   register delay cells, after          10
   setup WNS at SS, after repair          -428.3 ps
   hold WNS at FF, after repair             -4.5 ps
   cells added by repair                 1,595
   detailed route time                    2071 s
   detailed route violations                 0
   hold WNS at FF, before                  -28.4 ps   (threshold exchange, flow constraints)
   cells exchanged for hold                   59

The flow's new bound on ``rst_n`` misread its launch. The route stage reads
the SDC before any parasitics and before the register delay chain grows
(5 to 10 cells), so the register mean that the bound adds was taken far
too low, while the input delay's reference register follows the layout.
Repair on global routes saw ``u_part0/rst_n`` at -595.7 ps, resized 211
cells on the reset paths (150 of them to SLVT) and stopped at -428.3 ps.
The bound still did its work: the top's part of the path to ``u_part0``
fell from 582.0 ps to 403.5 ps at SS. It must be read again once the layout
sets the mean (next run).

Hold repair on global routes reached -4.5 ps (run 08: -29.8 ps), with 901
hold buffers; detailed routing and extraction then took the paths into the
partitions about 20 ps further.

.. figure:: images/09_croaker_mau_final.png
   :width: 240

   Routed top of run 09.

4. Sign-off
===========

``signoff run signoff/croaker_mau.toml --record`` on the finished top.

.. table:: Sign-off of run 09

   =============  ============  ====================================================================
   Level          Verdict       Figures
   =============  ============  ====================================================================
   mau_partition  SIGNOFF PASS  run 08's run and record, inputs unchanged
   croaker_mau    SIGNOFF OPEN  27 checks pass, routing, levels, DRC, LVS, IR drop (0.62%),
                                electrical, sdc, constrained, equivalence, gate-level simulation,
                                crossings, bench, coverage and mutants among them; setup +11.1 ps
                                at SS in both modes; power 292.2 mW, cell area 2,495.2 um2.
                                Open: slack and clocks
   =============  ============  ====================================================================

.. table:: Open checks of the top

   ===========  ==============================================================
   Check        Figure
   ===========  ==============================================================
   slack        Hold at FF -23.6 ps on 71 of 7,032 endpoints in func (70 of
                7,027 in shift), worst ``scan_in[12]`` to
                ``u_part3/scan_in[0]``, most of them the crossbar's registers
                into the partitions' ``flit_data`` pins
   clocks       Port register skew 57.1 ps at SS against 47.15 ps, 2 of 539
                port registers, worst ``u_dispatch.reply_data[24]``; 53.9 ps
                at TT and 50.2 ps at FF
   ===========  ==============================================================

The hold figure is worse than run 08's -1.5 ps because the views now carry
the derates: the top's sign-off reads what flat timing reads.

5. Own checks
=============

.. table:: Own checks of run 09

   ==================================  ========  ===================================================
   Check                               Result    Figure
   ==================================  ========  ===================================================
   ``tests/flat_timing.py``            fail      func: setup +9.8 ps at SS, hold -20.7 ps at FF on
                                                 255 endpoints; shift: setup +96.5 ps at SS (run
                                                 08: -18.0 ps), hold as func
   ``tests/x_after_reset.py``          pass      four start values; the lost-reset case fails
   ``tests/scan_shift.py``             pass      all 24 chains of both levels; the broken-chain
                                                 case fails
   ``tests/check_floorplan.py``        pass      channels 9.93 um, SLVT 11.1% and 8.6% placed
   ``tests/cases/flat_timing_bad.py``  pass      the SPEF with nets cut fails as intended (6 misses)
   ==================================  ========  ===================================================

Flat hold by region at FF: top -13.3 ps, ``u_part0`` +4.1 ps, ``u_part1``
-19.0 ps, ``u_part2`` -20.7 ps, ``u_part3`` -15.7 ps. The ten worst paths,
the ones that the check writes out, all start at the top's registers (the
crossbar's data registers and ``u_dispatch.cfg_valid[3]``) and end inside a
partition; the other 245 were not read one by one.

6. Post-route ECO of the top, trial
===================================

In a scratch copy, ``flow/eco.tcl`` ran on this run's routed top with two
changes: the nets whose wires the incremental global route removed although
the repair left them unchanged (91 here; at 47e75cf the stage stopped on
them) were routed by the detailed router with the rest, and the flow's
``rst_n`` bound was taken out of the scratch SDC. From its ``eco.rpt``, on
extracted parasitics and the flow's constraints:

.. code-block:: text

   hold WNS at FF, before                  -28.4 ps
   cells added                               249
   nets routed again                         541
   detailed route time                      2673 s
   detailed route violations                   0
   setup WNS at SS, after                   12.5 ps
   hold WNS at FF, after                     3.4 ps
   SLVT share of cells, after                8.0 %

``signoff run --only slack`` on that database: setup +12.5 ps at SS, hold
+5.9 ps at FF, in both modes; the check reports FAIL only because the
pending row for slack no longer matches a miss. This layout is not the
committed flow's result and is not recorded.

7. Next
=======

- Read the flow's ``rst_n`` bound again once the route stage has set the
  register mean, or bound the path another way.
- The post-route ECO for the top (section 6), for the hold misses at the
  partitions' inputs. Since 58d4689 ``flow/eco.tcl`` routes the nets that
  lose their wires instead of stopping; its rerun on the partition came out
  byte for byte as before (0 such nets), so every stage kept its stamp. The
  top is not yet in ``ECO_LEVELS``: the flow's ``rst_n`` bound would mislead
  its repair until it is read correctly.
- Hold the port registers inside the skew band after the tree, and count
  the registers in front of outputs in the tree stage's report.

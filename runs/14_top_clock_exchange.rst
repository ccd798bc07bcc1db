.. ============================================================================
.. 14_top_clock_exchange.rst : base top on the run 13 views, clock exchange
.. ============================================================================

====================================================================
Run 14: base top on the run 13 views, and a clock threshold exchange
====================================================================

Run 14 built the base top on the base partition's run 13 views, rebuilt the
final partition from routing with the clock tree stage of c0cbc5d, and
signed off the base partition again, the base top and the final partition.
The final top was started on the new final views and had reached its
routing stage when this record was written; it is not part of it.

1. Flow changes
===============

* Makefile (85133b5): the top's placement, clock tree, ECO, threshold
  exchange and finish stages list the partition's views as inputs, since
  each reads them. Before, a new timing model or insertion delay reran only
  the floorplan and routing stages, and the clock tree stage, which
  balances the trunk to the insertion delay, stayed as it was whenever the
  floorplan database came out unchanged.
* Clock tree report at the top (8b0971b). The base top's first clock tree
  report of this run read every partition 64 ps after the register mean at
  SS and out of the port band, where the trunk's own report had them at
  +0.3 to +0.5 ps. The report added the timing model's
  ``max_clock_tree_path`` (the partition's latest register, 301.5 ps at SS)
  to the pin's arrival, where the trunk balances the mean (237.9 ps). It now
  adds the mean. The base partition's clock tree stage, run again with the
  change, wrote a database bit for bit the same (sha256 b7710bf8), and so did
  the final partition's (196a2cfa). The final top's first report with it:
  partitions +0.4 to +0.6 ps at SS, port registers 26.6 of 47.2 ps.
* Threshold exchange at the top (0cc6ab4), section 2.
* 8-lane bench (f2ddd66): ``tests/cases/hold_partial.py`` plants review
  finding R2's exact hold (P0 to P4 hold, P5 drains into a bubble and the
  decision goes on). ``tests/min_lanes8.py`` fails 8 of 11 runs on it with
  hold cycles still counted; ``latency``, ``backpressure`` and
  ``ahb_errors`` do not reach it. A Yosys equivalence check of the copy
  against the original at 16 lanes proved all 40,912 compare points; at 8
  lanes it stopped on the clock gate's black box with 1,428 points
  unproven, so there the bench is the evidence.

2. Base top
===========

``make finish LEVEL=croaker_mau`` on the views of run 13 (base partition,
stage inputs unchanged since run 13: its clock tree database is the same).
From ``build/croaker_mau/reports/route.rpt`` and ``eco.rpt``:

.. code-block:: text

   setup WNS at SS, global route          -283.2 ps
   hold WNS at FF, global route           -133.7 ps
   register delay cells, before / after        4 / 12
   u_part0..u_part3/clk, after            -30.0, -13.5, -20.8, -40.3 ps at SS (target -20.0)
   port registers, SS after               worst -25.8 of 47.2, 0 out
   scan input branch buffers                 126
   setup WNS at SS, after repair           -63.1 ps
   hold WNS at FF, after repair             -0.2 ps
   detailed route                          2752 s, 0 violations
   post-route repair: setup -37.5 -> -18.0 ps, hold -8.8 -> +5.0 ps, 499 cells, 2602 s of detailed route, 0 violations
   max slew violators at SS, after            1   u_part0/scan_in[2] 320.33 ps, limit 320

Two kinds of path missed setup after the ECO, 12 endpoints in all:

* ``scan_in[1]`` to ``u_part0/scan_in[1]``, -18.0 ps, and the other scan
  inputs of ``u_part0``. The ports stand on the north edge and ``u_part0``
  at the south: the path crosses ``u_part3``, ``u_part2`` and ``u_part1``,
  over which no buffer can stand, and repair placed its buffers in the
  east strip and the channels (``wire5354`` at x 135.4 um, ``wire2647`` at
  x 75.0 um, and so on). Its last segment runs about 90 um over ``u_part1``
  from a BUFx16f in the channel: 105 ps of wire and 317 ps of slew at the
  pin (320.3 ps on ``scan_in[2]``). The launch counts from the register
  nearest the mean plus the 30% budget (282.9 ps), and the partition's
  setup arc gives back 97.6 ps.
* ``u_route0``'s SRAM to ``u_route0.miss_count[31]``, -10.7 ps: the SRAM
  clock arrives 94 ps after the register mean at SS (its leaf BUFx4 drives
  25.5 fF through 119 ps; ``u_route1``'s 87 ps after).

A session on the finished database with the final SPEF first checked that
the partitions were where the route stage had balanced them (``u_part0``
at -20.5 ps from the register mean at SS), so the miss is not a trunk
balance. Exchanging clock cells for their SLVT twins in that session:
each of the register delay chain's BUFx4 moved every top register about
4 ps earlier at SS, and with them the reference of the port budgets,
while the partitions stayed; the SRAM leaf's twin moved ``u_route0``'s
clock earlier. Hold at FF stayed at +5.6 ps, the paths into the partitions
kept 33.5 ps of hold at FF and those out of them 61.8 ps of setup.

``flow/vt_swap.tcl`` now exchanges, at the top and after the data cells,
the register delay chain and the macro leaves for SLVT twins one at a
time, each under the data exchanges' rules, until setup reaches its 5 ps
target. On the ECO database (``build/croaker_mau/reports/vt_swap.rpt``):

.. code-block:: text

   setup WNS at SS, before / after            -18.0 / 6.1 ps
   setup TNS at SS, before / after            -71.3 / 0.0 ps
   hold WNS at FF, before / after               5.0 / 5.0 ps
   slew violators, before / after                 1 / 1
   SLVT share                                   7.9 %
   clock cells exchanged for setup                6   (clock_leaf_u_route0_u_sram_u_macro_clk,
                                                       clock_register_delay0..4)
   exchanges tried and undone                     3

The threshold exchange and finish stages were run by their commands on
the route and ECO databases above, because the clock tree stage, run again
under make for the report change, wrote a database whose figures are the
same (register arrivals 430.6, 456.1, 511.8 ps at SS, 507 tree cells) but
whose bytes differ, and make then started the routing stage again; that
run was stopped. Under make the base top rebuilds from its routing stage.
The base partition's databases are the ones make built.

.. image:: images/14_croaker_mau_final.png
   :width: 220

``signoff run signoff/croaker_mau.toml --record``:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_part0/scan_in[2] 0.3203 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst u_part0/scan_in[2] 0.3203 ns (at most 0.32)

and every other check passes:

.. code-block:: text

   SIGNOFF OPEN croaker_mau (not signed off): 28 passed; open: electrical
   setup_slack_ns=0.004869 hold_slack_ns=0.005584 port_skew_ns=0.0276 power_mw=292.53
   cell_area_um2=2595.9 wire_length_um=2.0308e+05 timed_endpoints=14537

Own checks on the run 14 layouts: ``make check-scan`` passes (2 of 2 levels,
24 chains at the top; the broken chain case is rejected);
``tests/check_floorplan.py --level all --final`` passes with SLVT at 10.9% of
26,131 cells (partition) and 7.9% of 22,196 (top), against 28%;
``make check-x`` passes (4 of 4 start values clean, the lost reset case
rejected).

Flat timing (``python3 tests/flat_timing.py``, both final netlists and
SPEF, sta):

.. code-block:: text

   mode   corner  setup WNS   setup TNS  hold WNS  hold TNS  endpoints
   func   SS         -27.73      -52.18     -0.86     -0.86      35363
   func   FF         132.62        0.00      4.52      0.00      35363
   shift  SS          99.06        0.00     -0.86     -0.86      35360
   shift  FF         347.28        0.00      4.52      0.00      35360
   FLAT TIMING FAIL: 3 misses

* Setup, -27.7 ps: ``scan_in[2]`` to ``u_part0``'s first scan flop. Inside
  the partition the pin feeds a hold cell (``u_part0/hold4807``, HB4xp67)
  that takes 255.6 ps with the 320 ps slew that the top delivers; the
  partition's timing model has scalar arcs, written with a BUFx4 driving
  the pin, so the top's own sign-off cannot see that. The partition was
  closed for a sharp edge at its inputs, and the top gives one 320 ps.
* Hold, -0.86 ps at SS: ``scan_in[18]`` to
  ``u_dispatch.reply_data[31]``'s scan input, functional mode, in the top's
  own region. The top's sign-off, which counts from its own register mean,
  holds it.

3. Final partition
==================

``make final-views LEVEL=mau_partition``, from routing, with the clock
tree of c0cbc5d (gate ``g_entry[2]`` with one buffer instead of three). Its
threshold exchange stage first failed on a torn read of
``flow/vt_swap.tcl`` while that file was being written ("invalid command
name now") and ran again on the committed script.

.. code-block:: text

   setup WNS at SS, global route          -164.5 ps
   scan input branch buffers                 141
   setup WNS at SS, after repair           -74.3 ps
   hold WNS at FF, after repair              8.9 ps
   detailed route                          8518 s, 0 violations
   post-route repair: setup -71.2 -> -41.5 ps, hold +1.6 -> +3.3 ps, 104 cells, 4179 s of detailed route
   max slew violators at SS, before / after ECO   63 / 14
   threshold exchange: setup -41.5 -> +5.8 ps, 30 cells, SLVT 11.0 %
   insertion delay (views), SS / TT / FF  310.35 / 234.74 / 191.30 ps  (base: 237.93 / 180.26 / 147.59)

Against run 13 (-23.9 ps before the exchange), the one gate buffer left
``g_entry[2]``'s enable later, as the trial of run 13 had read at placement.

.. image:: images/14_mau_partition_final_revision.png
   :width: 220

``signoff run signoff/mau_partition_final.toml --record``: SIGNOFF FAIL, 27
passed, failed: clocks and electrical. Setup +5.779 ps at SS, hold +5.127 ps
at FF, 68.05 mW, cell area 3,724.2 um2, ``[frozen]`` 4 of 4. Clocks fails
only because its pending row of run 13 matches nothing now (the port
register band holds); the row is removed. Electrical fails on one net at
every corner:

.. code-block:: text

   fail slew/func/SS: 12 pins over; worst _35472_/A 0.3321 ns (at most 0.32)
   fail slew/func/FF: 13 pins over; worst _35472_/A 0.3503 ns (at most 0.32)

All of them are loads of ``net7636``: the repair buffer ``load_slew7640``
(BUFx24) drives 16 XNOR2 inputs spread over about 40 by 30 um, 58 fF, 43 fF
of it wire. The ECO's slew repair reads its rerouted nets on estimates, a
quarter low against extraction, and left 14 pins over once extracted.

4. Final top
============

``make final-finish LEVEL=croaker_mau`` on the new final views: placement
and clock tree done (partitions +0.4 to +0.6 ps from the register mean at
SS, largest macro offset 9.0 ps, port registers 26.6 of 47.2 ps at SS);
routing was running when this record was written.

5. Sign-off figures
===================

.. table:: Sign-off runs of run 14

   ===================  ============  ==========================================================
   Configuration        Verdict       Figures
   ===================  ============  ==========================================================
   mau_partition        SIGNOFF PASS  28 passed; setup +6.415 ps, hold +6.477 ps, 67.53 mW
                                      (stage inputs of run 13, unchanged)
   croaker_mau          SIGNOFF OPEN  28 passed; setup +4.869 ps, hold +5.584 ps, port register
                                      skew 27.6 ps, 292.53 mW; open: electrical (one pin 0.3 ps
                                      over the slew limit)
   mau_partition_final  SIGNOFF FAIL  27 passed; setup +5.779 ps, hold +5.127 ps; electrical
                                      (net7636) and the stale clocks row
   ===================  ============  ==========================================================

6. Not done
===========

* A top route stage that gives ``u_part0``'s scan inputs a path the flow can
  buffer, or a sharper edge at the pin: candidates are a wider rule on nets
  that cross a partition, a buffer beside each partition input pin fed
  along the channels and strips, or scan ports nearer ``u_part0`` (a change
  of the base floorplan, which the final revision keeps).
* A slew repair on extracted parasitics in the ECO stage (final partition's
  ``net7636``).
* The final top, its sign-off and flat timing; the hand-off views of both
  revisions; one ``make signoff`` from an empty build folder.

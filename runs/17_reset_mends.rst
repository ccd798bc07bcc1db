.. ============================================================================
.. 17_reset_mends.rst : both tops laid out again after the AHB reset mends
.. ============================================================================

==========================================================================
Run 17: both tops laid out again after the AHB reset and flush mends
==========================================================================

Run 17 rebuilt both revisions from an empty build folder on a new machine,
with three changes to the top level and one to the ECO. The partition RTL
and its flow inputs did not change, so both partitions repeat run 16. The
run went as two lines of make side by side, not as one ``make signoff``:

.. code-block:: text

   base:   make views LEVEL=mau_partition; make finish LEVEL=croaker_mau
   final:  make final-views LEVEL=mau_partition;
           make -C build/final -f Makefile REVISION=final ... finish LEVEL=croaker_mau

1. Changes
==========

* AHB reset (55c49d6). At an edge at which the AHB reset is asserted the
  hclk side moves neither FIFO pointer, so a write cut in its data phase
  has no effect. Before the mend, the bench's new case read the cut port
  word, both route words and, in the final revision, NACK_WINDOW back as
  the bus value in reset (base 7 errors, final 9):

  .. code-block:: text

     ERROR 3658 read of d544: expected 01000fcb, got 00000000
     ERROR 3769 read of 2ab0: expected 80589156, got 00000000
     ERROR 3881 read of 2ab4: expected 003c0042, got 00000000
     ERROR 4013 read of 0004: expected 00000003, got 00000000   (final)

* Flush release (55c49d6). The clk side leaves HOLD only on a low of
  ``h_flush`` seen after a high seen since its answer (``c_high_seen``).
  The flush model with ``h_flush`` up to one clk edge late finds the replay
  without it (1,761,396 states) and passes with it (12,373,270 states).
* Scan inputs (46d611b). Setup from ``scan_in`` is false in the flow and in
  func, where ``scan_en`` holds every scan flop on D. Shift still times
  the paths, and hold stays. ``tests/scan_false_path.py`` proves on each
  laid-out netlist that ``scan_in`` reaches only SI pins and partition
  scan pins, and that every SE pin takes ``scan_en`` without inversion.
* ECO (91a1da5). A setup repair that stops with GRT-0703 starts the first
  round again in a session of its own without the setup repair.

2. Partitions
=============

Both partitions repeated run 16 exactly. The base partition's route stage
read the same figures (global route setup -44.5 ps, hold -3.2 ps; after
repair +28.5 ps and -0.0 ps) and its ECO the same (setup -22.2 to -55.7 ps,
hold -1.2 to +3.3 ps, 41 slew violators to 0, 80 cells added, 2010 s of
detailed route).

The final partition repeated run 16's second form as well: ECO round 1
setup -71.2 to -41.5 ps, round 2 splitting two nets, setup -41.5 to
-29.4 ps and hold +4.5 ps, then +5.5 ps after the threshold exchange.

Sign-off, with ``--record``:

.. code-block:: text

   mau_partition        SIGNOFF PASS, 28 passed; the 18 figures equal run 16's
                        (runs/signoff.csv unchanged)
   mau_partition_final  SIGNOFF PASS, 29 passed, [frozen] among them

3. Base top
===========

``make finish LEVEL=croaker_mau`` on 91a1da5 to 46d611b (the stages read
the SDC with the scan-input false path):

.. code-block:: text

   placement                               144 s
   clock tree                              465 cells; register mean at SS 454.7 ps;
                                           after repair setup +16.3 ps, hold +9.4 ps;
                                           rst_n to the synchronizer and bypass gate
                                           97.7 ps against 140 ps
   route SRAM clock pins against the mean  -4.7 to +52.3 ps at SS (u_route0 latest)
   global route                            overflow 0, setup -352.7 ps, hold -160.6 ps
   register mean at SS, global route       587.0 -> 786.1 ps (15 register delay cells)
   port band after the round, SS           worst 30.7 of 47.2 ps, 0 out (11 out before)
   after repair                            setup -35.1 ps, hold +5.6 ps, 2379 cells
   detailed route                          1198 s, 0 violations
   post-route ECO                          setup -57.3 -> -57.4 ps, hold -30.8 -> +8.5 ps,
                                           519 cells, 1279 s of detailed route, no GRT-0703
   threshold exchange                      setup -57.4 -> -39.7 ps, hold +8.5 ps,
                                           1 clock cell, SLVT 7.6 %

The ECO's setup repair ran to its end this time. Every setup miss left is
one path family, from ``u_route0``'s SRAM to 14 bits of its route-miss
counter. The SRAM's clock leaf, at (146.2, 47.0) um beside the macro,
hangs on ``wire2761`` at (131.9, 200.9) um, which the tree built for the
registers of ``u_route1``'s region. The 154 um wire to the leaf and the
leaf itself take 133 ps, so the SRAM is clocked at 834.4 ps at SS, 102 ps
after the register mean. The counter's registers sit on early leaves (613.7 ps
with the early derate). The path itself, the SRAM's 240 ps read and the
counter's increment behind an OR5 chain, fits the period with no skew:

.. code-block:: text

   834.4 ^ u_route0.u_sram.u_macro/clk      (clock_leaf_..._clk: 133.2 ps)
  1074.2 v u_route0.u_sram.u_macro/rd_out[31]
  1608.3 v u_route0.miss_count[30]$_SDFFE_PN0P_/D
  1568.6   data required time (capture clock 613.7 ps, CRPR 61.7 ps)
   -39.7   slack (VIOLATED)

The counter's registers have room for useful skew: setup from them is
+271.3 ps, and hold into them is +30.0 ps at FF at the worst, on each
register's own loop from QN through one gate to D, which a delay common
to all 32 registers leaves unchanged. Paths into
the SRAM have +50.2 ps of setup, so an earlier SRAM clock alone has only
about 10 ps to give. Neither change was made in this run.

4. Final top
============

The final revision's own make (``REVISION=final``) ran ``finish
LEVEL=croaker_mau`` on the base floorplan of section 3 and the final
partition's views:

.. code-block:: text

   clock tree                              485 cells; register mean at SS 534.0 ps;
                                           after repair setup -0.8 ps, hold +8.6 ps
   route SRAM clock pins against the mean  -23.3 to +32.7 ps at SS
   global route                            overflow 0, setup -346.6 ps, hold -168.4 ps
   register mean at SS, global route       657.7 -> 807.3 ps (16 register delay cells)
   port band after the round, SS           worst 69.8 of 47.2 ps, 10 out (1 out before;
                                           7 leaves advanced, 2 delay buffers)
   after repair                            setup -66.4 ps, hold +9.9 ps, 1389 cells
   detailed route                          1577 s, 0 violations
   post-route ECO                          setup -26.5 -> -28.7 ps, hold -62.8 -> -2.4 ps,
                                           1391 cells, 1280 s of detailed route
   threshold exchange                      no exchange kept; setup -28.7 ps, TNS -501.5 ps,
                                           hold -2.4 ps

The setup misses are of the same family as the base top's: the final
revision's result path (``u_merge.pointer[0]``, clocked at 849.4 ps at
SS) into the route-miss counters of ``u_route0`` and ``u_route1`` (684.9
ps), -28.7 ps at the worst. ``u_part0``'s ``scan_out[3]`` misses its
func output budget by 21.4 ps across the partition column, and the flow's
hold repair leaves ``scan_in[20]`` into a top scan flop at -2.4 ps at FF.

.. image:: images/17_croaker_mau_final.png
   :width: 220

.. image:: images/17_croaker_mau_final_revision.png
   :width: 220

The pictures show the base top (left) and the final top (right) as
finished.

5. Sign-off
===========

``signoff run signoff/croaker_mau.toml --record -j 4`` on the base top.
The first run failed crossings as well: the setup false path makes the
scan inputs asynchronous inputs, and the base netlist now keeps the
response FIFO's write pointer top bit under its binary name. Both became
[[crossing]] entries (d9e7325), and the second run gave:

.. code-block:: text

   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.039723 ns (at least 0), u_route0.u_sram.u_macro/rd_out[31] to
         u_route0.miss_count[30]$_SDFFE_PN0P_/D; 14 of 7026 endpoints miss, by 0.3508 ns in all
   PASS  clocks       16 of 16 items passed  (port skew 44.9 ps at SS against 47.15 ps)
   PASS  mutants      2 of 2 items passed    (survivors 93 and 101, as in specification 9.1)
   figures: power_mw=292.45 setup_slack_ns=-0.039723 hold_slack_ns=0.009908 cell_area_um2=2602.8
   SIGNOFF FAIL croaker_mau (not signed off): 28 passed; failed: slack

``signoff run signoff/croaker_mau_final.toml --record -j 4`` on the final
top, on d9e7325:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
         fail setup/func/SS: -0.028707 ns (at least 0), u_merge.pointer[0]$_SDFFE_PN0P_/QN to
         u_route1.miss_count[26]$_SDFFE_PN0P_/D; 40 of 8250 endpoints miss, by 0.4938 ns in all
         fail recovery/func/SS: -0.006413 ns (at least 0), rst_n to
         u_core_reset.stage2$_DFF_PN0_/RESETN; 1 of 4 endpoints miss
   FAIL  clocks       14 of 16 items passed
         fail port_skew/func/SS/clk: 0.063551 ns (at most 0.04715), g_lane[3].u_lane.ready$_SDFF_PN0_/CLK
         at 0.8337, mean 0.7701; 10 of 565 port registers over
         fail port_skew/func/TT/clk: 0.053808 ns (at most 0.04715); 10 of 565 port registers over
   PASS  frozen       4 of 4 items passed
   figures: power_mw=294.76 setup_slack_ns=-0.028707 hold_slack_ns=0.007194 cell_area_um2=2943.4
   SIGNOFF FAIL croaker_mau_final (not signed off): 28 passed; failed: slack, clocks

Both runs were made before ``signoff/pending`` held their misses. Run
again on 60af3d9, with a row for each miss, the two gave the same figures
(``runs/signoff.csv`` unchanged) and the verdicts
``SIGNOFF OPEN croaker_mau (not signed off): 28 passed; open: slack`` and
``SIGNOFF OPEN croaker_mau_final (not signed off): 28 passed; open: slack,
clocks``: every check that fails is on the pending list.

6. Flat timing and own checks
=============================

``python3 tests/flat_timing.py --jobs 2`` on each revision:

.. code-block:: text

   base   func SS   setup -39.72 ps (14 endpoints, top region), hold +19.79 ps
          func FF   setup +170.93 ps, hold +6.00 ps; shift passes at SS and FF
   final  func SS   setup -28.71 ps (44 endpoints, top region), hold +10.32 ps
          func FF   setup +177.96 ps, hold +5.71 ps; shift passes at SS and FF

Flat timing now passes hold at every corner on both revisions (run 16's
base: -16.59 ps at SS, -6.54 ps at FF, without its ECO).

The other steps of ``make signoff`` ran one by one on the same layouts:
``tests/scan_false_path.py`` on both revisions (base: 24 scan pins
reached and 3,176 scan enables at the top, 4 and 3,004 in the partition;
final: 24 and 3,788, 4 and 3,250; no problem), ``make check-scan`` on the
base layouts and ``tests/scan_shift.py`` on the final ones (every chain of
both levels shifts correctly, and the broken-chain case is caught),
``tests/check_floorplan.py`` for every level and revision (PASSED),
``tests/x_after_reset.py`` on both revisions' RTL (4 of 4 start values
clean), ``tests/cases/flat_timing_bad.py`` and
``tests/cases/port_band_shifted.tcl``. ``make handoff`` built and checked
the four hand-off folders (``PASSED`` each), and
``doc/integration_figures.py`` wrote the integration tables from them and
from the four sign-off runs.

7. Not done
===========

* The setup misses of both tops into the route-miss counters. In the
  base top the cause is the late clock of ``u_route0``'s SRAM (section 3);
  useful skew on the counter's registers, or a clock leaf fed near the
  SRAM, is the next step. The final top's misses start at
  ``u_merge.pointer[0]`` and share the counters' early capture clock.
* The final top's ``rst_n`` recovery miss (-6.4 ps) and its port register
  skew (10 ingress lane registers out of band after the route stage's
  round).
* One ``make signoff`` from an empty build folder: the stages ran as two
  lines of make, and the sign-off steps one by one.
* No script or patch of a metal change exists in the tree; every layout of
  this run comes from the stages themselves.

.. ============================================================================
.. 12_final_top.rst : final revision's top on the base floorplan
.. ============================================================================

==========================================================
Run 12: the final revision's top on the base floorplan
==========================================================

Run 12 built the final revision's top with ``make final-finish
LEVEL=croaker_mau`` (flow of 9d5e10d, 4 threads, 8 for routing) in
``build/final/build/croaker_mau/``, on the base top's floorplan DEF and
the final partition's views of run 11. It then signed the top off, ran the
final revision's own checks on it, and tried two changes to the partition's
routing stage on global routes, which were not adopted (section 4).

1. Layout
=========

From ``reports/cts.rpt``, ``reports/route.rpt`` and ``reports/eco.rpt`` of
the final top:

.. code-block:: text

   clock tree cells                          493
   clock gate delay buffers                   10
   clk      SS        487.5    519.4    550.2     62.8
   u_part0/clk ... u_part3/clk against the register mean at SS: 35.8 to 36.6 ps
   port registers  clk SS  36.6 of 47.2, 0 of 1058 out of band
   global route overflow                       0
   setup WNS at SS, global route          -628.0 ps
   setup WNS at SS, after repair          -788.1 ps
   hold WNS at FF, after repair             -6.2 ps
   detailed route time                      2573 s
   detailed route violations                   0
   post-route repair: hold -0.9 -> +7.6 ps, 432 cells added, 1840 s of detailed route, 0 violations
   setup WNS at SS, after                 -744.6 ps

The setup miss of -744.6 ps is one path, ``u_cdc.u_response_fifo.write_binary[2]``
to ``u_cdc.u_response_fifo.g_sync[2].u_write_pointer_sync.stage1``: the
write pointer's crossing into ``hclk``. A Gray pointer's top bit equals the
binary count's, and this revision's synthesis kept that one register under
the binary name, which the SDC's crossing exceptions did not name. The flow
timed it as a path between the two clocks, and its repairs worked on it in
vain. ``sdc/croaker_mau.sdc`` now starts each pointer's crossing at both
registers, and ``signoff/croaker_mau_final.toml`` lists the binary register
in its Gray pointer ``[[crossing]]``. The layout was built before that
change, so the top's stages rebuild from placement under make; the
sign-off below reads the layout with the corrected SDC. The base netlist
keeps the Gray names, so the added names time nothing there; make still
rebuilds the base top's stages, since the file changed.

.. image:: images/12_croaker_mau_final_revision.png
   :width: 220

2. Sign-off
===========

``signoff run signoff/croaker_mau_final.toml --record``, first with the SDC
change alone: SIGNOFF FAIL, 28 passed, failed: crossings (the binary
register had no ``[[crossing]]`` entry), open: levels. Second, with the
entry:

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  frozen       4 of 4 items passed  (outline, pins, pin_order, placement)
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   OPEN  levels       0 of 1 items passed
         fail mau_partition: build/signoff/mau_partition_final/report.json says OPEN
   setup_slack_func_SS_ns=0.000469 hold_slack_func_FF_ns=0.00898 port_skew_ns=0.0347
   ir_drop_pct=0.62 power_mw=294.54 cell_area_um2=2867.1 synth_cells=11703
   bench_gflits_per_s_window=4.2418 bench_nack_latency_cycles=13
   SIGNOFF OPEN croaker_mau_final (not signed off): 29 passed; open: levels

``levels`` stays open because the final partition's sign-off (run 11) is
OPEN: its rows ``mau_partition_final:slack`` and
``mau_partition_final:electrical`` stand in ``signoff/pending``.

3. Own checks of the final revision
===================================

.. table:: Own checks of run 12 (final revision)

   ================================================  ========  ==================================================
   Check                                             Result    Figure
   ================================================  ========  ==================================================
   ``tests/check_floorplan.py --level croaker_mau``  PASS      SLVT 7.1% of 22,864 cells, against 28%
   ``--final`` on the final top
   ``tests/flat_timing.py --build build/final/build  FAIL      func SS setup -51.42 ps (28 endpoints), func SS
   --out build/check/flat_timing_final``                       hold -1.57 ps (3), func FF hold -3.75 ps (1),
                                                               shift SS hold -1.57 ps (3)
   ``tests/scan_shift.py --layouts build/final/      PASS      2 of 2 levels shift correctly (4 partition
   build``                                                     chains, 24 top chains)
   ``tests/x_after_reset.py --rtl build/final``      PASS      4 of 4 start values clean
   ================================================  ========  ==================================================

Flat timing's misses, from ``build/check/flat_timing_final/``:

- Setup -51.42 ps at SS from ``scan_in[0]`` to ``u_part0/cfg_ready`` in
  the functional mode, and -11.8 ps from ``scan_in[4]`` to
  ``u_part1/cfg_ready``. The path ends at the scan input (SI) of the
  partition's first chain flop, through the partition's two hold cells on
  its ``scan_in`` pin (HB4xp67, 316.9 and 122.5 ps at SS). Whether the
  functional mode of ``tests/flat_timing.tcl`` should time ``scan_in`` at
  all with ``scan_en`` low was not read further; the base revision's flat
  timing (run 11) had no such miss.
- Setup -20.9 to -24.3 ps at SS inside each partition, at the result
  FIFO's clock gate enables: the partition's own miss of run 11
  (-23.75 ps alone).
- Hold -1.57 ps at SS and -3.75 ps at FF at the top, from the partitions'
  ``u_result.payload`` registers into the route units' entries and from
  ``u_merge.egr_valid[1]`` to ``egr1_valid``, where the top's sign-off on
  the partition views reads +8.98 ps. Flat timing loses up to 12.7 ps of
  hold against the views here, more than the 4 to 6 ps that the top's
  margin allows for.

4. Partition routing stage, tried on global routes
==================================================

Two changes to ``flow/route.tcl`` were tried on the final partition's
``5_cts.odb`` in a scratch folder, stopping before detailed routing. Two
trials wrote to the same folder at once, so only the figures below, each
taken inside one session, are given.

- Clock gates with late enables: a gate whose enable missed the margin on
  global routes got a BUFx4 ahead of its clock pin, up to three, while its
  registers' setup onwards kept 100 ps. The result FIFO's eight gates took
  three each (their registers had 577 to 605 ps of setup onwards, and 11
  to 16 ps of hold at FF before repair), and the issue FIFO's eight gates
  two or three; the result FIFO enables went from -62.8 to -82.1 ps to
  -14.8 to -31.5 ps before any repair. The stage then stopped in
  ``repair_design`` with EST-0104 (inconsistent parasitics state), four
  times: as written, then with all timing read before any buffer went in,
  then with that timing also read outside the incremental global route.
  The cause is not found; the same insertion at the tree stage
  (``flow/cts.tcl``, on placement estimates) has not been tried.
- Hold repair on the shared scan net: on the global-routed database, hold
  repair had put three BUFx2 cells behind ``u_pipeline.p5_candidate[0]``'s
  QN, the start of the result FIFO enables' worst path (75 ps at SS), to
  hold ``u_decision.u_counters.g_counter[3].value[15]/SI``, whose clock
  arrives 55 ps later at FF. The flop's output feeds both the merge logic
  and the next flop's scan input on one net. A buffer of its own for each
  scan input that misses hold and shares its net was written, and tried
  alone in a folder of its own: 148 scan input branch buffers, then setup
  repair to -36.7 ps as before, and hold repair with 166 buffers (553
  endpoints missed hold at its start). After repair on global routes:

  .. code-block:: text

     scan input branch buffers                 148
     setup WNS at SS, after repair           -43.9 ps    (run 11: -85.2)
     setup TNS at SS, after repair          -407.1 ps    (run 11: -586.5)
     hold WNS at FF, after repair              8.8 ps    (run 11: -11.9)
     cells added by repair                    1279       (run 11: 1475)

Neither change is in the flow: the branch buffers are judged at global
route only, and a change to ``flow/route.tcl`` rebuilds both revisions'
partitions and tops.

5. Next
=======

- The final partition: the scan input branch buffers into the flow, the
  stop in ``repair_design`` after the gate buffers (or the gate buffers at
  the tree stage), then a full partition run and new views; then the final
  top again.
- Flat timing of the final revision: the ``scan_in`` to ``cfg_ready``
  paths, and the top's hold against flat timing.

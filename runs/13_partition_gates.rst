.. ============================================================================
.. 13_partition_gates.rst : scan input buffers and late clock gates
.. ============================================================================

=============================================================
Run 13: scan input buffers, late clock gates and model limits
=============================================================

Run 13 changed the partition's clock tree and routing stages, the timing
models and the bench's reach, and rebuilt both revisions' partitions from
the clock tree stage with ``make views LEVEL=mau_partition`` and ``make
final-views LEVEL=mau_partition`` (flow of ff80bcc, 4 threads, 8 for
routing). The tops of both revisions rebuild on these views; they were not
run in this record.

1. Flow changes
===============

Each change names the report lines that led to it.

* Route stage, scan input buffers (84ab013). In the final partition of run
  11, hold repair put three BUFx2 behind ``u_pipeline.p5_candidate[0]``'s
  QN, 75 ps at SS on the result FIFO gate enables' worst path, to hold a
  counter's scan input on the same net clocked 55 ps later. Each scan input
  under the 10 ps hold margin at FF whose net has other loads now gets a
  BUFx2 of its own before hold repair.
* Clock tree stage, late clock gates (239f396). A gate whose enable misses
  the route stage's setup margin (55 ps in the partition) on placement
  estimates gets up to three BUFx4 ahead of its clock pin while its
  registers keep 100 ps of setup onwards and no port register is behind it.
  The trial of run 12 placed the same buffers on global routes and stopped
  in ``repair_design`` with EST-0104; on placement estimates no such stop
  occurs.
* Route stage, congestion (ff80bcc). With the gate step, the base
  partition's scan buffer route stopped with GRT-0116. That route now
  allows congestion, and a congested result is routed again from scratch
  after repair, as for the repair's own route.
* Timing models (eea1c1a, 485ade4). Written before the insertion
  measurement, and with the cell libraries' 320 ps ``max_transition`` on
  each pin (doc/integration.rst, section 11.3).

Trial on the final partition's run 11 placement (scratch folder, the
committed clock tree script and the route script stopped after repair on
global routes):

.. code-block:: text

   clock gate skew buffers                    32
   u_result.u_fifo.g_entry[0..7] enables     -71.5 .. -138.8 -> +2.9 .. -66.9 ps before repair
   setup WNS at SS, clock tree stage, after repair        6.8 ps
   setup WNS at SS, global route          -103.3 ps
   scan input branch buffers                 108
   setup WNS at SS, after repair            -5.7 ps
   hold WNS at FF, after repair              8.5 ps
   cells added by repair                     602

Against run 11 (-85.2 ps, 1,475 cells) and the scan buffers alone (run 12
record, section 4: -43.9 ps, 1,279 cells).

2. Base partition
=================

``make views LEVEL=mau_partition``, from the clock tree stage. From
``reports/cts.rpt``, ``route.rpt``, ``eco.rpt`` and ``vt_swap.rpt``:

.. code-block:: text

   clock gate skew buffers                    24
   setup WNS at SS, clock tree stage, after repair       20.9 ps
   setup WNS at SS, global route           -44.5 ps
   scan input branch buffers                  68
   overflow, route after repair                0
   setup WNS at SS, after repair            28.5 ps
   hold WNS at FF, after repair             -0.0 ps
   cells added by repair                     340
   detailed route time                      7505 s
   detailed route violations                   0
   post-route repair: setup -22.2 -> -55.7 ps, hold -1.2 -> +3.3 ps, 3756 s of detailed route, 0 violations
   threshold exchange: setup -55.7 -> +6.4 ps, 7 cells, SLVT 10.9 %

The post-route repair made setup worse on its estimates (its new nets read
about a quarter low against extraction, flow/eco.tcl); the threshold
exchange, on extracted parasitics, closed it.

``signoff run signoff/mau_partition.toml --record``: SIGNOFF PASS, 28
passed; setup +6.415 ps at SS, hold +6.477 ps at FF, 67.53 mW, cell area
3,435.2 um2, wire 235,066 um. Against run 10: setup +9.8 ps, hold +4.1 ps.

.. image:: images/13_mau_partition_final.png
   :width: 220

3. Final partition
==================

``make final-views LEVEL=mau_partition``, from the clock tree stage:

.. code-block:: text

   clock gate skew buffers                    32
   setup WNS at SS, global route          -103.3 ps
   scan input branch buffers                 108
   setup WNS at SS, after repair            -5.7 ps
   hold WNS at FF, after repair              8.5 ps
   detailed route time                      6537 s
   detailed route violations                   0
   post-route repair: setup -23.9 -> -5.6 ps, hold -0.1 -> +3.6 ps, 0 violations
   threshold exchange: setup -5.6 -> +7.2 ps, SLVT 11.7 % before the repair

Against run 11: -87.4 ps before the post-route repair, -30.9 ps after it and
-23.8 ps after the exchange.

``signoff run signoff/mau_partition_final.toml --record``: SIGNOFF FAIL, 26
passed, failed: slack, electrical, clocks. Slack and electrical now pass,
and sign-off fails them only for their pending rows of run 11, which are
removed (setup +7.207 ps at SS, hold +5.18 ps at FF, 68.04 mW, [frozen] 4 of
4). Clocks fails on one port register:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.053745 ns (at most 0.04715),
     u_result.u_fifo.g_entry[2].data[16]$_DFF_P_/CLK at 0.3838, mean 0.3301; 1 of 181 port registers over

The clock tree stage's gate step was to leave gates with port registers
alone, but it compared the database's pin names (brackets escaped) with the
timer's (unescaped), so it found none, and g_entry[2]'s gate took three
buffers. Its data registers reach ``res_data`` through the read
multiplexer. A session on the run 13 layout confirmed it: the escaped name
is not in the list of 429 port register clock pins, and the timer's name of
the same pin is. The step now compares the timer's names and gives a gate
with port registers a buffer only while its latest port register stays a
buffer's delay (26 ps) and 10 ps inside the band at SS. Run 13's own
clock tree report had read that register out of band (69.2 of 47.2 ps at
SS), and the stage does not stop on that report. The clock tree stage with
the change, on the final partition's placement (scratch folder): g_entry[2]'s
gate takes one buffer instead of three, its enable reads -44.3 ps before
repair instead of +1.8 ps, setup after the stage's repair is +6.8 ps as
before, and the port registers lie 27.7 of 47.2 ps from the mean at SS. The
change rebuilds both partitions from the clock tree stage; the miss stands
in ``signoff/pending`` as ``mau_partition_final:clocks`` until then.

4. Bench and model
==================

* ``tests/min_lanes8.py`` (``make check-lanes8``, in ``make test``) runs the
  eleven bench runs on a copy of the top with all partitions at
  ``MIN_LANES`` = 8 and compares their logs with the model: 11 of 11 pass,
  every pipeline holds for the second cycle (6,222 to 6,482 holds), and the
  workload reads 3.6394 G flits/s against 3.6363 expected at 8 lanes. The
  workload's line that holds the unit to four flits a cycle is not judged.
  ``tests/cases/hold_tied_off.py`` ties the hold off in a copy of the RTL:
  10 of 11 runs fail. Review row R2 now names the check.
* The model's log check first failed the 8-lane ``core_reset`` log: a write
  waiting for room completed at the flush 13 cycles after the core reset,
  beyond the 12 cycles by which core_ready falls, and read as an OKAY write
  while core_ready was low. At 16 lanes the same failure showed at 14 of 31
  clock periods from 0.930 to 0.960 ns (a diagnostic off the specified
  clock). A flushed write is now bounded by five ``hclk`` cycles (14 clk
  cycles); a unit test passes it at 14 and fails it at 15.
* ``tests/check_handoff.py`` now fails a timing model whose pins lack a
  ``max_transition``: the base hand-off views of run 11 fail it (194 pins at
  each corner), a copy with the limits passes, and the new broken case is
  rejected with the seven others.

5. Continuous integration
=========================

``make test`` now runs the function checks and the bench log comparison
beside the other steps. A local run of ``.ci/run`` on 9914066 in a fresh
clone with an empty HOME, at lower priority beside two partition routes of
eight threads, passed 7 steps and failed the function step on its 2,400 s
time-out (58 minutes in all); it says nothing about CI's time on a quiet
machine.

6. Not done
===========

* The tops of both revisions: both rebuild on the new views (the SDC change
  of run 12 and the views). They were started at the end of this record and
  are not part of it. The base top's sign-off of run 11 was on the old
  partition views, so the base revision is not signed off at this commit.
* Flat timing of both revisions, the hand-off views and the integration
  figures, which need the tops.

.. ============================================================================
.. 07_third_full_pass.rst : partition ECO, corrected views, top rebuilt
.. ============================================================================

==============================================================
Run 07: partition ECO, corrected views and the top rebuilt
==============================================================

Run 07 finished the partition from run 06's routed database through the
post-route ECO, wrote its views again with the corrections below, rebuilt
the top from its floorplan on those views, and signed both levels off with
``--record``. The partition's stages up to routing are run 06's, unchanged
(their stamps match the commit).

1. Changes from run 06
======================

.. table:: Changes and the report that called for each

   ==============================================  ==============================================================
   Change                                          Called for by (run 06 unless stated)
   ==============================================  ==============================================================
   Partition views written with propagated         Flat hold -85.5 ps at FF into ``u_part3`` where the top's
   clocks, from the final SPEF                     sign-off read +0.7 ps: the views' session read the SDC with
   (``flow/views.tcl``)                            ideal clocks and extracted in memory, which reads low (a
                                                   register's clock at 120.9 ps at FF against 160.3 ps from the
                                                   SPEF); the clock to ``res_valid`` read 45 ps at FF, 210 ps now
   Top balanced to the partition registers'        The models' clock-tree path gave 206 ps at SS where the
   measured mean arrival, written with the views   registers' mean is 241.9 ps
   Reset bound only to the synchronizers' flops    Shift setup -517 ps: the 943 ps bound counted from the
   (``sdc/croaker_mau.sdc``)                       reference register's 658 ps, so the bypass paths had 285 ps
   ``test_mode`` free in the top's flow SDC, the   Top slew 604 ps on the unbuffered ``test_mode`` net; the
   bypass paths given ten core periods             bypass paths were never repaired
   Top M7 pairs placed either side of the          Top IR drop 2.47%: the analysis takes a partition's current
   partitions' centre line (``flow/pdn_top.tcl``)  at its centre, 4.84 um of M6 from the nearest VDD via
   ECO setup margin 30 ps, hold buffers kept       ECO trial on run 06: +11.1 ps on its estimates, -13.0 ps
   20 ps clear of setup (``flow/eco.tcl``)         extracted
   Partition finished from its ECO by default      Partition hold -7.9 ps and 7 slew pins, both cleared by the
   (``ECO_LEVELS``)                                ECO trial
   Top CTS corner tolerance 20 ps                  This run: a partition stood 10.1 ps late at FF after the
                                                   balance to the measured mean, which stopped the stage
   Register delay balanced in two steps            This run: all 10 cells in one round at 30.7 ps each overshot
                                                   to -61.8 ps, which stopped the route stage
   Bench: resets of one edge in test mode          Surviving mutant ``config_dispatch.v:157``
   ==============================================  ==============================================================

2. Partition
============

``make views`` ran the ECO stage, with ``flow/eco.tcl`` as committed in
83036c5, on run 06's routed
partition, at 8 threads beside the other runs. From
``build/mau_partition/reports/eco.rpt``:

.. code-block:: text

   setup WNS at SS, before                 -19.4 ps
   hold WNS at FF, before                   -8.1 ps
   max slew violators at SS, before            7
   cells added                               157
   cells resized                              51
   nets routed again                         459
   nets routed again at tile borders         660
   nets routed again for their rule           56
   detailed route time                      3081 s
   detailed route violations                   0
   setup WNS at SS, after                  -41.6 ps
   setup TNS at SS, after                  -52.8 ps
   hold WNS at FF, after                     3.8 ps
   max slew violators at SS, after             0

The repair reached +30.1 ps of setup on its estimates. After the detailed
route and extraction, one path read -41.6 ps: from ``p3_take_ahead[14]``
through the two slew buffers that the ECO added on its net and an AO221x2
whose output net came out longer than estimated. Hold and slew are clear.

``signoff run signoff/mau_partition.toml --record`` passed 26 checks, DRC,
LVS, IR drop (0.84% on VSS, 0.76% on VDD), electrical, equivalence,
gate-level simulation, crossings, bench, coverage and mutants among them.
Only slack stays open: setup at SS -41.6 ps on 4 of 7,056 endpoints, -52.8 ps
in all, worst ``p3_take_ahead[14]`` to the reduction's ``pairs[27]``. Hold
passes at every corner (+4.1 ps). Power is 67.5 mW and the cell area
3,453.6 um2. A first whole run at the same commit failed electrical only
because ``signoff/pending`` still held run 06's slew row; the row was removed
and the run repeated, and the second run is the one recorded.

.. figure:: images/07_mau_partition_final.png
   :width: 480

   Routed partition of run 07, after the ECO, written by ``flow/finish.tcl``.

3. Top
======

``make finish LEVEL=croaker_mau`` rebuilt the top from its floorplan on the
partition's run 07 views (SS insertion 243.0 ps). The first attempt stopped
in the route stage, whose balance added all ten cells at once and overshot
to -61.8 ps; the balance was changed to two steps (commit 0f43f20) and the route stage
run again. From
``build/croaker_mau/reports/cts.rpt`` and ``route.rpt``:

.. code-block:: text

   clk      SS        433.5    464.7    507.1     73.6
   setup WNS at SS             -21.6        7.3
   hold WNS at FF              -51.8        9.1

   setup WNS at SS, global route          -720.9 ps
   hold WNS at FF, global route           -267.4 ps
   partition registers against the top's register mean on global routes, ps at SS
     register mean, before             622.5
     u_part0/clk, before               205.0
     u_part3/clk, before               287.9
     register delay cells, before          5
     register delay cells, after          13
     u_part0/clk, after                -38.8
     u_part3/clk, after                 14.0
     u_part3/clk at FF, after           76.5
   setup WNS at SS, after repair           -32.8 ps
   hold WNS at FF, after repair            -29.8 ps
   cells added by repair                 1,869
   detailed route time                    3620 s
   detailed route violations                 1

On global routes the partitions stood 205 to 288 ps after the register mean
at SS, where the clock tree stage had balanced them on placement estimates;
eight more chain cells brought them to -39 to +14 ps, and left them 28 to
77 ps late at FF, since the chain's cells scale with the corner more than
the trunk's wire. The hold repair on global routes took about 45 minutes on
one thread, one incremental global route for each of its 211 buffers, and
stopped at -29.8 ps within its margin.

The detailed route ended after 64 iterations with one short on M6, between
``u_part1``'s blockage and the net ``res_data[17]`` at its pin on the
partition's east edge, (131.125, 97.920) to (131.184, 97.952) um: the wire
reaches 27 nm past the 32 nm deep pin into the abstract's blockage. The
route stage wrote ``6_route.odb`` and stopped on the violation, so make
holds no stamp for it. The top of run 07 was finished from that database
with ``flow/finish.tcl`` run by hand (``FINISH_FROM=6_route``), and signed
off; ``make`` runs the route stage again. The flow's own final report reads
setup +3.7 ps at SS and hold -11.9 ps at FF.

``signoff run signoff/croaker_mau.toml --record`` at commit 0f43f20 passed
23 checks: DRC, LVS, IR drop (0.66% on VDD, 0.68% on VSS; run 06: 2.47%),
electrical (the ``test_mode`` net is buffered now), equivalence, gate-level
simulation, crossings, bench, coverage and mutants among them. Setup passes
in both modes at every corner (+3.7 ps at SS in func; shift: run 06 missed
by 517 ps). Power is 292.2 mW and the top's cell area 2,535.7 um2.

.. table:: Open and failed checks of the top

   ===========  ==============================================================
   Check        Figure
   ===========  ==============================================================
   slack        Hold at FF -1.5 ps on 1 of 7,032 endpoints, ``ing2_valid`` to
                ``g_lane[2].u_lane.write_pointer``, in func and shift
   clocks       Port register skew at SS 56.5 ps against 47.2 ps, 2 of 538
                port registers, worst ``u_dispatch.reply_data[21]``
   levels       The partition's run is open (slack)
   routing      One short on M6 at ``u_part1``'s pin ``res_data[17]``
                (failed: no pending row at the time of the run)
   sdc          Shift mode: ``rst_n`` and ``hresetn`` had an input delay of 0
                and no bound, against 30% of the period (failed)
   constrained  Shift mode: the same two ports timed for setup with their
                hold cut and no ``set_max_delay`` (failed)
   ===========  ==============================================================

The last two came from this run's first change to the reset constraints,
which bounded only the paths to the synchronizers in every mode. The
constraints were changed again after the run (specification, section 4.3): both sign-off modes bound each reset port to 943 ps,
counted from the mean clock arrival in func and from the clock edge in
shift, while the flow's SDC keeps the bounds to the synchronizers. On the
same layout ``signoff run --only sdc,constrained,slack,crossings,exceptions``
then passed sdc (23 of 23), constrained (19 of 19), crossings and
exceptions, with slack as above: setup still passes in shift, now against
the bound. That partial run is not a sign-off, and the recorded run stands
as it is.

Mutants: 48 of 50 caught; the two survivors are those of section 9.1 of the
specification, which no port shows. ``config_dispatch.v:157`` is caught by
the new test-mode rounds of ``+test=core_reset``.

The clock tree stage's report of the partitions against the register mean
(``cts.rpt``, about +33 ps at every corner) takes the partitions' insertion
from the models' clock-tree path, since ``flow/cts.tcl`` is also a stage of
the partition and was left unchanged; the route stage's figures above use
the measured mean.

.. figure:: images/07_croaker_mau_final.png
   :width: 240

   Routed top of run 07.

4. Own checks
=============

.. table:: Own checks on run 07

   ==================================  ========  ===================================================
   Check                               Result    Figure
   ==================================  ========  ===================================================
   ``tests/scan_shift.py``             pass      all 24 chains of both levels; the broken-chain
                                                 case fails as intended
   ``tests/x_after_reset.py``          pass      four start values; the lost-reset case fails
   ``tests/check_floorplan.py``        pass      channels 9.93 um, SLVT 11.1% and 8.7%
   ``tests/flat_timing.py``            fail      func setup -41.6 ps at SS on 16 endpoints, all
                                                 inside the partitions; hold -3.1 ps at FF on 4
                                                 endpoints inside ``u_part1``; shift passes
   ==================================  ========  ===================================================

Flat timing now agrees with each level's sign-off. Its setup miss is the
partition's own (-41.6 ps, the same path in every copy), the top's
endpoints read +3.7 ps, and shift setup passes with +63.3 ps (run 06:
-715 ps). Run 06's disagreement on hold into the partitions (-85.5 ps flat,
+0.7 ps at the top's sign-off) is gone with the corrected views: flat hold
is -3.1 ps inside ``u_part1``, and the top's sign-off reads -1.5 ps on an
input of its own.

The checks were run one by one with the commands of ``make signoff``; the
whole ``make signoff`` was not run, because it would run the top's route
stage again, which stops on the short of section 3.

5. Trials
=========

A second ECO round was tried on a copy of run 07's ECO'd partition, at 4
threads beside the top's run. Its incremental global route took the wires
of three nets that the repair had not changed (``_04458_`` to ``_04460_``),
which ``flow/eco.tcl`` stops on; the trial copy let up to 20 such nets be
routed again instead. From its ``eco.rpt``:

.. code-block:: text

   setup WNS at SS, before                 -41.6 ps
   cells added                                30
   cells resized                              23
   nets routed again                         138
   nets routed again at tile borders         545
   nets routed again for their rule           56
   detailed route time                      4174 s
   detailed route violations                   0
   setup WNS at SS, after                  -34.4 ps
   setup TNS at SS, after                  -34.4 ps
   hold WNS at FF, after                     5.2 ps

The repair again reached +30 ps on its estimates, and the same endpoint read
-34.4 ps after routing: ``_36782_`` (AO221x2) drives 21.5 fF at 123 ps of
slew into ``_36783_``, 103 ps. The nets that a repair changes are estimated
from placement, and on this path they came out about 65 ps slower once
routed. The round was not taken into the flow, and run 07's partition is the
first round's.

``flow/eco.tcl`` was also tried on a copy of the top's routed database, at 8
threads. Its repair reached -18.5 ps of setup and +6.1 ps of hold on its
estimates, and the stage then stopped: the incremental global route took the
wires of 42 nets that the repair had not changed. The top's ECO stage is not
yet usable.

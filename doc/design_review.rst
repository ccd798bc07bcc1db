.. ============================================================================
.. design_review.rst : design review findings of CROAKER-MAU
.. ============================================================================

=============================
CROAKER-MAU design review
=============================

1. Findings
===========

The plan was reviewed before design work by readers who had no part in it
and who had only the requirements and the plan. Each finding was shown with
a concrete failing case and changed the plan. Rows R12 to R14 come from a
second reading of the plan against the interface specification, rows
R15 and R16 from the Murphi models after the plan was fixed, and row R17
from the first global route of the partition. The field widths, the outline
and die arithmetic, the latency, the P3 loop and reduction budgets, the
crossbar credit loop, the scan chain capacity and the IR split were
recomputed and found sound.

Each finding, its fix and the run that covers it are listed below. The
sections named in the fix are those of the CROAKER-MAU design specification
(design) and the CROAKER-MAU interface specification (interface). Bench runs
are named by their plusargs, and the Murphi pipeline model is the one in
``model/murphi/``. A named run covers the case, and its result is recorded by
the sign-off bench check. A row marked "not yet covered" has no run of its
own yet.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - NACK (g, 500, code 2), one operation of another group, then the same
       NACK from another port. The second reads ``st1`` before the first has
       written it, and NACK 500 is sent twice. A minimum can be sent twice in
       the same way.
     - Serious
     - P5 keeps the decided state of the last three operations with row
       tags and takes the newest match. The write in flight serves distance
       four (design 3.3).
     - ``+test=ordering``, Murphi pipeline model
   * - R2
     - At ``MIN_LANES`` = 8, a hold of P0 to P4 alone for the second
       reduction cycle lets P5 and P6 drain. An operation loses its forward
       from P5, and a minimum is never sent.
     - Serious at 8 lanes
     - The hold freezes P1 to P6, the write in flight and the history, with
       the macro enables low in the repeated cycle (design 3.4).
     - Murphi pipeline model, with the hold. Simulation at 8 lanes not yet covered
   * - R3
     - All 16 ports at 1000. One sign bit per pair marks only one of two
       tied ports, so the mask at the minimum is {0}, and at 8 lanes every
       ACK looks like a retire.
     - Serious
     - Each pair comparator gives the sign bit and a zero detect, and all
       tied ports are at the minimum (design 3.4).
     - ``+test=ties_window``
   * - R4
     - Port 0 at 0, port 1 steps legally to 8,388,700. Port 1 qualifies as
       minimum because 0 looks later than it, no window error is raised, and
       a wrong minimum is later sent.
     - Serious
     - An ACK whose candidate is earlier than the stored minimum is a window
       error, and nothing is sent. A group without members has no minimum
       and no error (interface 6.2).
     - ``+test=ties_window``
   * - R5
     - Six AHB commands queued, then a core reset that zeroes only the read
       pointer replays them into cleared rows. An AHB reset moves the Gray
       write pointer from 101 to 000 in one step.
     - Serious
     - A reset of either domain flushes both FIFOs by a handshake, no
       pointer is zeroed on one side alone, and the FIFOs restart only when
       both sides are out of reset (design 4.4).
     - ``+test=core_reset``, ``+test=ahb_reset``, ``+test=both_resets``,
       Murphi flush model
   * - R6
     - A group read is inside a partition when ``hresetn`` pulses. Its late
       response answers the first read after the reset with old data.
     - Serious
     - Commands carry the AHB reset epoch and old responses are dropped.
       Core state accesses get ERROR until ``core_ready`` is set
       (interface 8.2).
     - ``+test=ahb_reset``
   * - R7
     - The outer macro columns cover 67.2 of the 70 um side edges and block
       M1 to M4, which leaves room for about 29 M4 pins against 125.
     - Serious
     - Side pins stand on M6 over the outer columns, between the power
       straps (design 7.4).
     - ``tests/check_floorplan.py`` (pin sides and layers, in CI) and run 04
       (partition global route without overflow, detailed route without
       violations)
   * - R8
     - Macro clock pins (25 fF) hung on register leaves after the tree push
       a leaf's slew from about 29 to 75 ps, past the 60 ps limit, and add
       about 20 ps of unbalanced skew.
     - Serious
     - Each macro clock pin gets its own leaf buffer before clock tree
       synthesis, balanced with the register tree (design 4.2).
     - Clock tree run of the partition (run 03): macro pins within 7.8 ps
       of the register mean, worst clock-pin slew 44 ps at TT
   * - R9
     - With centred columns the east region gets most of the 224 um2 of
       the extension and reaches about 58% in the final revision, with the
       macros frozen.
     - Moderate
     - The east region is sized for its base cells and the extension at 54%,
       so the region edge at the east face of ``st0`` stands 4.1 um west of
       the middle (design 7.3).
     - ``tests/check_floorplan.py`` (in CI) and run 04: east region 53.5%
       planned and 51.6% placed with the extension
   * - R10
     - The result port had no bitmap, so the final revision would add 16
       pins and its pin DEF would differ from the base.
     - Moderate
     - ``res_data`` carries the 16-bit loss bitmap in the base, driven to
       zero (interface 5.4).
     - Structure allow-list of ``signoff/mau_partition.toml``. The pin DEF
       comparison of the two revisions is not yet covered
   * - R11
     - Four partitions can make four results a cycle, but two egress lanes
       carry two, and a full result FIFO had no way to stop the pipeline.
     - Moderate
     - P0 issues only while the result FIFO can take every operation in
       flight. Full rate needs at most one result for every two flits
       (design 3.5).
     - ``+test=backpressure``, Murphi pipeline model
   * - R12
     - A core reset restores eight egress credits while the receiver may
       still hold flits sent before the reset, so it can overflow.
     - Serious
     - The receiver must be reset by the same ``rst_n``, and the unit
       ignores egress credits until its sweep has ended (interface 8.1).
     - ``+test=core_reset``
   * - R13
     - A configuration write adds a member below the stored minimum. The
       earlier candidate raises a false window error, and the final ACK of
       the group is never sent.
     - Serious
     - A configuration write stores a qualifying earlier minimum when it is
       the written port's own number, and sends only a later one. The first
       member sets the minimum without comparison (interface 6.5).
     - ``+test=config``, ``+test=ties_window``
   * - R14
     - The plan did not say whether a NACK advances its port. If it did, the
       minimum could move past a lost packet.
     - Serious
     - Only ACKs and configuration writes change sequence numbers or the
       minimum. A NACK changes only the last NACK state and gives at most one
       result (interface 6.3).
     - ``+test=config``, ``+test=ordering``
   * - R15
     - Found by the protocol model after R13. With the group in window
       error, a port write lets another member's earlier number become the
       minimum, below one that was already sent.
     - Serious
     - A write may lower the minimum only to the number that it writes
       itself. Otherwise the earlier minimum is a window error
       (interface 6.5).
     - ``+test=ties_window``, Murphi protocol model
   * - R16
     - Found by the flush model. A second AHB reset around the release of
       the core reset lets the hclk side take an earlier flush's answer as
       the current one and zero its pointer while the clk side runs.
     - Serious
     - Each flush request carries a sequence bit that the answer returns,
       and only a matching answer is taken (design 4.4).
     - Murphi flush model, ``+test=both_resets``
   * - R17
     - Over two abutting centre columns M1 to M4 are blocked by the macros
       and M5 runs north-south, so the wiring between the regions crosses
       on M6 alone. Its 1,135 tracks over the 72.63 um height leave about
       965 clear of the straps and 724 after the router's 25% reduction,
       with about 113 M4 and 140 M2 tracks more in the 5.4 um gap between
       the macros. About 1,232 nets of the placed partition cross the
       columns, and a balanced min-cut split of the netlist (TritonPart, no
       fixed cells) still cuts 939. The global route overflowed by 13,804
       to 14,832, all over the centre columns (run 03).
     - Serious
     - The four centre macros stand along the south edge in two pairs
       (``seq2`` R0 abutting ``st0`` MY, an 18.576 um logic strip, ``st1``
       R0 abutting ``seq3`` MY), which leaves the north 39 um of the outline
       open on M2 to M6. ``st0`` and ``st1`` face the strip. The regions
       meet at the east face of ``st0``, and the east region stays sized
       for the extension at 54%. The outline, the outer columns and the
       pins are unchanged, and the final revision keeps this floorplan, so
       the floorplan comparison of the two revisions still holds
       (design 7.2, 7.3).
     - Run 04 (partition global route without overflow),
       ``tests/check_floorplan.py`` (centre pairs and regions, in CI)

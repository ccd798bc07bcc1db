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
a concrete failing case and changed the plan, except R18, which concerns a
model only. Rows R12 to R14 come from a second reading of the plan against
the interface specification, rows R15 and R16 from the Murphi models after
the plan was fixed, row R17 from the first global route of the partition,
and row R18 from a check of the base pipeline model's rules against the
interface specification. The field widths, the outline and die arithmetic,
the latency, the P3 loop and reduction budgets, the crossbar credit loop,
the scan chain capacity and the IR split were recomputed and found sound.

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
     - Murphi pipeline model, with the hold; ``tests/min_lanes8.py`` (bench at 8 lanes), failing on R2's partial hold (``tests/cases/hold_partial.py``)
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
     - Structure allow-list of ``signoff/mau_partition.toml``, and the
       ``[frozen]`` table of ``signoff/mau_partition_final.toml``, which
       compares the final revision's pins and pin order with the base
       floorplan's DEF: 0 changes in run 11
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
     - Murphi flush model; not reachable in simulation (design 9.1)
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
   * - R18
     - Port 0 at 1000, port 1 at 1001 and a valid last NACK of 1001. A write
       that removes port 0 moves the minimum to 1001. The base pipeline
       model's write decision keeps the last NACK valid at the minimum,
       where interface 6.1 and the partition RTL clear it. The pipeline and
       its reference share that decision, so no check fails, and the clear
       by a write is never checked through the base pipeline.
     - Minor, model only
     - The model's write decision clears the last NACK state when it stores
       a minimum at or past its number, as its ACK decision, interface 6.1
       and the RTL do. The reference always clears it. The final revision's
       pipeline model clears it on every stored minimum (design 10.8).
     - Murphi pipeline model (copy ``CLEAR_BY_WRITE``, whose P5 keeps the
       NACK, must fail, and fails on this case in 13 cycles), Murphi
       protocol model (copy without the clear on a write must fail),
       ``+test=config``

2. Final revision
=================

The rows below come from a review of the selective-NACK extension's plan
(design 10, interface 11) against the requirements, by readers who had no
part in it and had only the requirements and the plan. Each finding was
shown with a concrete failing case, and the plan was fixed for every row
but R23, whose proposed figures were not taken. The forwarding of the
pending NACK at distances 1 to 5 and under the hold at ``MIN_LANES`` = 8,
the rows and cases of the NACK decision, the window timing, the resets,
throughput and latency, the ``st1`` layout and write mask, the formats, the
address map and the P5 loop budget were recomputed and found sound. The
setup of the ``st1`` write-data pins at SS, on which the P5 loop's margin
rests, and the top's share of the extension were not checked.

The final revision's RTL and testbench are patches in ``eco/`` that
``make final-rtl`` applies to copies of the base. Unit tests are those of
``tests/test_model.py``, the Murphi model is the final revision's pipeline
model, and bench cases are tasks of the final revision's
``+test=selective_nack``, whose logs are also compared with the reference
model's final revision.

.. list-table:: Review findings of the final revision
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - Group 0 with port 0 at 1000 and port 4 at 990. A NACK_WINDOW write
       of 8 reaches every partition as a write of select 20 to row 0. A
       partition that decodes a port write from the write bit alone writes
       8 into port 4 with the member bit clear, removes the port and sends
       a minimum of 1000, in groups 0 to 3.
     - Moderate
     - A port write is a command with write 1 and select 0 to 15, as the
       base RTL decodes it. The window command writes no macro and passes
       the state of row 0 through like a read (design 10.2, 10.4,
       interface 11.5).
     - Murphi model with the window command on row 0 (copy
       ``WINDOW_READ_ONLY`` must fail), unit test
       ``test_window_write_changes_no_group`` (outcome only, the reference
       model has no command decode), and for the partition's decode the
       case ``window_beside_row_zero`` of ``+test=selective_nack``: groups
       0 to 3 with port 0 at 2010 and port 4 at 2000, a NACK_WINDOW write
       of 8 among NACKs of group 0, then port word 4 and the MINIMUM word of
       each group read back unchanged and no result of kind 0
   * - R20
     - Port 0 at 1000, a NACK of 8,389,607 (1000 + 2^23 - 1) sent, then
       port 1 written at 900. Modulo 2^24 the earlier minimum 900 is later
       than the NACK. The table of interface 11.4 cleared the pending NACK
       and its text kept it. Kept, it folds a repeat of the NACK that the
       base sends.
     - Moderate
     - One rule. Every stored minimum that is later than or equal to the
       earliest number clears the valid bit, a write's earlier minimum
       included (design 10.2, interface 11.4).
     - Unit test
       ``test_earlier_minimum_at_or_after_the_earliest_clears_the_pending_nack``
       (both revisions), Murphi model with restarts (copy
       ``CLEAR_BY_WRITE`` must fail)
   * - R21
     - Window 8 and minimum 1000. NACKs of 1100 and 1103 (result 1100 with
       0x0009), then 1100 code 3, then 1100 code 2. The last result is 1100
       with 0x0001 and leaves out 1103, against the plan's claim that no
       loss sent with an earliest number is dropped from a later result
       with the same number.
     - Moderate
     - The claim holds only while the pending NACK is not replaced. A
       result only adds losses, and the upstream transport adds each
       result to the losses that it holds (design 10.2, interface 11.3,
       11.5).
     - Unit test ``test_replaced_pending_nack_keeps_no_earlier_loss``
   * - R22
     - Window 8 and minimum 1000. NACKs of 1100 and 1103 are sent, a write
       removes the last port, and the pending NACK stays valid. Port 0 is
       written at 1050 for a new flow, whose NACKs of 1100 and 1103 are then
       folded and never sent. The base does the same with its last NACK.
     - Serious
     - A rule on software for both revisions, without an RTL change. While
       the NACK word reads valid, a group is restarted only at a number
       later than or equal to its NACK number, and the write that stores
       it clears the NACK (interface 6.5, 11.4).
     - Unit test ``test_restart_at_or_after_the_nack_number_clears_it``
       (both revisions), Murphi model with restarts, ``+test=config`` (a
       base restart at the NACK number clears it)
   * - R23
     - The size table of the extension leaves out the bitmap of the write
       in flight, 16 flops, which would give 261 flops and about 146 um2
       instead of 245 flops and 140 um2.
     - Minor
     - None for the write in flight, which is history entry 0 in the base
       RTL, so its bitmap is already one of the three history entries. The
       table gains the one flop of the bitmap's own distance-4 select, for
       246 flops and 140 um2 (design 10.6).
     - Synthesis of the final revision (``make synth-final``): the
       partition has 246 flops more than the base (3,250 against 3,004),
       and its cell area grows by 175.5 um2 against the 140 um2 estimated
       (design 10.6)
   * - R24
     - Window 8, NACKs of 1100 and 1103 give 0x0009. Under window 1 a NACK
       of 1103 is folded, where the plan said that at window 1 only the
       same number folds.
     - Minor
     - At window 1 no bit is added, and bits already set still fold
       (interface 11.6).
     - Unit test ``test_window_one_adds_no_bit_and_set_bits_fold``
   * - R25
     - The plan said that the window register is read in P5 and nowhere
       else, but the read-back of NACK_WINDOW (select 20) reads it too.
     - Minor
     - The register is read only in P5, by the NACK decision and by the
       read-back of select 20 (design 10.4).
     - Murphi model for the decision (copy ``WINDOW_AT_P5`` must fail).
       The read-back: ``+test=selective_nack`` reads NACK_WINDOW back after
       its writes (among them 0, 1, 20 and 31), as 0 after a core reset, and
       as 8 or 12 after an AHB reset that may have discarded a write of 12.
       ``+test=ahb_errors`` reads a write of 0xFFFF_FFE1 back as 1

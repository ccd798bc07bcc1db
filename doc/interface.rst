.. ============================================================================
.. interface.rst : ports, formats, registers and resets of CROAKER-MAU
.. ============================================================================

=======================================
CROAKER-MAU interface specification
=======================================

1. Design
=========

CROAKER-MAU aggregates the multicast acknowledgments of one switch pipeline.
ACK and NACK flits arrive on four ingress lanes, and the unit keeps the
acknowledged sequence number of every member port of 512 groups. It sends
upstream only a new group minimum, or a NACK that is not a duplicate, on two
egress lanes. Membership, initial sequence numbers and route entries are
written over an AHB-Lite port.

The top level ``croaker_mau`` holds four identical partitions of the level
``mau_partition`` (``u_part0`` to ``u_part3``). Group ``g`` is owned by
partition ``g mod 4`` and held in row ``g div 4`` of that partition.

Everything in this document is visible at the ports of ``croaker_mau`` or of
``mau_partition``, and is sufficient to verify either level.

Two revisions are delivered with the same ports and pin order. The base
revision drives the loss bitmap to zero. The final revision adds the
selective NACK of section 11, which changes the NACK rule, adds a register
and two configuration selects, and carries the loss bitmap. Sections 1 to 10
hold for both revisions except where section 11 replaces them.

2. Clocks and resets
====================

The unit has two clock domains, which are asynchronous to each other.

.. table:: Clocks and resets

   ========  ==========  =========  ===============================================
   Port      Direction   Domain     Description
   ========  ==========  =========  ===============================================
   clk       in          core       Core clock, 943 ps (1.06 GHz)
   rst_n     in          core       Core reset, active low, asynchronous assertion
   hclk      in          AHB        AHB-Lite clock, 2.5 ns (400 MHz)
   hresetn   in          AHB        AHB reset, active low, asynchronous assertion
   ========  ==========  =========  ===============================================

Each clock may run at its rated period or slower, in any ratio, and ``hclk``
may stop between AHB transfers. The four ``hclk`` cycles of section 8.1 hold
with ``clk`` at its rated period. With a slower ``clk`` they count from the
first ``clk`` edge of the reset, and with ``hclk`` stopped, from its restart.

Each reset passes through a two-stage synchronizer of its own clock. The
synchronized reset asserts at once and is released on the second rising edge
of the clock after the reset port rises. With ``test_mode`` high the
synchronizers are bypassed and the reset ports act directly.

3. Top-level ports
==================

All ports of the top are listed below. Port directions are seen from the
unit. Ports ``ingK_*`` and ``egrK_*`` belong to ``clk``, ports ``ahb_*``
belong to ``hclk``.

.. table:: Top-level ports

   ======================  ====  =====  ================================================
   Port                    Dir   Width  Description
   ======================  ====  =====  ================================================
   ingK_valid  (K = 0..3)  in    1      Ingress flit valid
   ingK_data               in    64     Ingress flit (section 5.1)
   ingK_ready              out   1      Ingress ready, registered
   egrK_valid  (K = 0..1)  out   1      Egress flit valid, one cycle per flit
   egrK_data               out   96     Egress flit (section 5.2)
   egrK_credit             in    1      One returned egress credit per cycle high
   ahb_hsel                in    1      Slave select
   ahb_haddr               in    16     Byte address
   ahb_htrans              in    2      Transfer type
   ahb_hwrite              in    1      Write
   ahb_hsize               in    3      Transfer size, only 3'b010 is supported
   ahb_hwdata              in    32     Write data
   ahb_hready              in    1      Bus ready (previous transfer complete)
   ahb_hreadyout           out   1      Slave ready
   ahb_hresp               out   1      Response, 0 OKAY and 1 ERROR
   ahb_hrdata              out   32     Read data
   scan_en                 in    1      Scan shift enable; holds ``ingK_ready`` and ``egrK_valid`` low
   test_mode               in    1      Test mode, reset synchronizer bypass
   scan_in                 in    24     Scan chain inputs
   scan_out                out   24     Scan chain outputs
   ======================  ====  =====  ================================================

A flit is taken at each rising edge of ``clk`` at which ``ingK_valid`` and
``ingK_ready`` are both high. ``ingK_valid`` may fall before that.

Scan chains 0 to 15 belong to the partitions (chain ``4p + j`` is chain ``j`` of
partition ``p``). Chains 16 to 22 hold the top's ``clk`` registers and chain
23 holds its ``hclk`` registers. In the RTL every ``scan_out`` bit is driven
low, and the chains are stitched after placement.

4. Partition ports
==================

Every partition input and output is registered inside the partition, so no
combinational path crosses its boundary. All ports belong to ``clk``.

.. table:: Partition ports

   ==============  ====  =====  ====================================================
   Port            Dir   Width  Description
   ==============  ====  =====  ====================================================
   clk             in    1      Core clock
   rst_n           in    1      Synchronous reset, active low, from the top's synchronizer
   flit_valid      in    1      Flit valid; the sender holds one credit for it
   flit_data       in    41     Partition flit (section 5.3)
   flit_credit     out   1      One input FIFO entry freed
   cfg_valid       in    1      Configuration command valid, one cycle per command
   cfg_data        in    46     Configuration command (section 5.5)
   cfg_rsp_valid   out   1      Configuration response valid, one cycle
   cfg_rsp_data    out   33     Configuration response (section 5.5)
   cfg_ready       out   1      High once the row sweep after reset has ended
   res_valid       out   1      Result valid; sent only with a credit in hand
   res_data        out   53     Result (section 5.4)
   res_credit      in    1      One result buffer entry freed at the top
   scan_en         in    1      Scan shift enable, also the clock gates' test enable
   test_mode       in    1      Test mode, bypasses the internal reset register
   scan_in         in    4      Scan chain inputs
   scan_out        out   4      Scan chain outputs
   ==============  ====  =====  ====================================================

The sender of ``flit_*`` starts with 8 credits after reset, one for each
entry of the partition's input FIFO. The senders send their first flit and
command no earlier than the second cycle in which ``rst_n`` is high. The
partition starts with 8 result credits, one for each entry of the top's
result buffer of that partition.
The sender of ``cfg_*`` keeps at most one command outstanding, and waits for
its response before it sends the next. Every command, read or write, gets
exactly one response.

5. Formats
==========

5.1 Ingress flit
----------------

The ingress flit fields are listed below. Reserved bits are ignored.

.. table:: Ingress flit ``ingK_data``

   ================  =======  =====================================
   Field             Bits     Description
   ================  =======  =====================================
   group             8:0      Group, bits 1:0 select the partition
   port              12:9     Member port 0 to 15
   sequence          36:13    Sequence number, modulo 2^24
   kind              37       0 ACK, 1 NACK
   code              42:38    NACK code (ignored for an ACK)
   reserved          63:43    Ignored
   ================  =======  =====================================

5.2 Egress flit
---------------

The egress flit fields are listed below.

.. table:: Egress flit ``egrK_data``

   ================  =======  =================================================
   Field             Bits     Description
   ================  =======  =================================================
   sequence          23:0     New group minimum, or the NACK number
   queue_pair        47:24    Sender queue pair, from the route entry
   return_tag        63:48    Return tag, from the route entry
   upstream_port     71:64    Upstream port, from the route entry
   kind              72       0 minimum advance, 1 NACK
   code              77:73    NACK code, zero for a minimum advance
   loss_bitmap       93:78    Zero in the base revision, section 11.5 in the final
   reserved          95:94    Zero
   ================  =======  =================================================

5.3 Partition flit
------------------

The crossbar drops the partition bits of the group and the reserved bits.

.. table:: Partition flit ``flit_data``

   ================  =======
   Field             Bits
   ================  =======
   row               6:0
   port              10:7
   sequence          34:11
   kind              35
   code              40:36
   ================  =======

5.4 Partition result
--------------------

The partition result carries the row, so that the top can look up the route
entry of the group.

.. table:: Partition result ``res_data``

   ================  =======  ===========================================
   Field             Bits     Description
   ================  =======  ===========================================
   row               6:0      Row of the group in the partition
   kind              7        0 minimum advance, 1 NACK
   code              12:8     NACK code, zero for a minimum advance
   sequence          36:13    New minimum or NACK number
   loss_bitmap       52:37    Zero in the base revision, section 11.5 in the final
   ================  =======  ===========================================

5.5 Configuration command and response
---------------------------------------

A configuration command addresses one word of a row, or a partition
counter. The word selects are those of the group state map in section 7.4.

.. table:: Configuration command ``cfg_data``

   ================  =======  ===========================================================
   Field             Bits     Description
   ================  =======  ===========================================================
   wdata             31:0     Write data
   select            36:32    0 to 15 port word, 16 minimum, 17 masks, 18 NACK, 24 to 28 counters,
                              19 and 20 in the final revision (section 11.5)
   row               43:37    Row (ignored for counters)
   write             44       1 write, 0 read
   epoch             45       AHB reset epoch, returned in the response
   ================  =======  ===========================================================

.. table:: Configuration response ``cfg_rsp_data``

   ================  =======  ===========================================
   Field             Bits     Description
   ================  =======  ===========================================
   rdata             31:0     Read data, zero for a write
   epoch             32       Epoch of the command
   ================  =======  ===========================================

Only port words (selects 0 to 15) can be written, and in the final revision
the window (select 20). The dispatch never sends a write to another select,
because the AHB slave has already answered such an access with ERROR.

6. Operation
============

6.1 Sequence numbers and the group minimum
------------------------------------------

Sequence numbers are compared modulo 2^24. A number ``b`` is later than ``a``
when ``(b - a) mod 2^24`` lies in 1 to 2^23 - 1, and ``b`` is later or equal
when it lies in 0 to 2^23 - 1.

The group minimum is the member number from which every other member number
is later or equal. Tied ports are all at the minimum, and the mask at the
minimum has a bit for each. The minimum exists only when some member number
qualifies in this way, which is decided over all pairs of members. A group
with no members has no minimum and raises no error.

Whenever an operation stores a minimum that is later than or equal to the
number of a valid last NACK, the last NACK state is cleared. Clearing resets
only its valid bit.

6.2 ACK
-------

An ACK from a member port advances that port when its number is later than
the port's stored number. An ACK that is not later changes nothing, not even
the window error flag, and is counted as stale. After an advance the minimum
is recomputed.

* When the new minimum is later than the stored minimum, it is stored, the
  mask at the minimum is stored, and one result of kind 0 carries it
  upstream.
* When the new minimum equals the stored minimum, the mask at the minimum is
  stored and nothing is sent.
* When no member qualifies as minimum, or the candidate is neither later
  than nor equal to the stored minimum, the stored minimum and mask are
  kept, nothing is sent, the
  window error flag of the group is set and the window error counter is
  incremented.

The window error flag is cleared by the next operation on the group that
finds a legal minimum. The port's new number is stored in all three cases.

6.3 NACK
--------

A NACK from a member port never changes a sequence number, the minimum or
the masks. It changes only the group's last NACK state and produces at most
one result.

* A NACK whose number is not later than the stored minimum is stale. It is
  dropped and counted as stale.
* A NACK whose number and code equal the valid last NACK state is folded. It
  is dropped and counted as folded.
* Any other NACK is forwarded as one result of kind 1 with its number and
  code, and becomes the valid last NACK state.

This is the rule of the base revision. The final revision decides a NACK by
section 11.3, which gives the same outcomes while its window has been 0
since the core reset.

6.4 Non-member flits
--------------------

An ACK or NACK from a port whose membership bit is clear changes nothing. It
is dropped and counted as a non-member drop.

6.5 Configuration operations
----------------------------

A write to a port word sets the port's membership bit and sequence number
unconditionally. A write with the member bit clear removes the port. The
minimum and the mask at the minimum are then recomputed.

* When the group had no member before the write, the new minimum is stored
  without comparison, and nothing is sent.
* When a minimum qualifies and is later than or equal to the stored minimum,
  it is stored, and a result of kind 0 is sent only if it is later.
* When a minimum qualifies, is earlier than the stored minimum and equals the
  number that the write gives a port that it makes a member, it is stored
  and nothing is sent.
* When no member qualifies, or the minimum is earlier and belongs only to
  other ports, the window error flag is set and counted, and the stored
  minimum and mask at the minimum are kept.
* When the write leaves the group without members, the stored minimum and
  mask at the minimum are kept for read-back, the window error flag is
  cleared, the member bit of the minimum word reads 0, and nothing is sent.

Configuration reads return the group state as it is after every earlier
flit and configuration operation of the same partition.

The earlier minimum of a write serves the restore of a group after a core
reset, when no minimum of the group has been sent yet, and its ports may
then be written in any order. On a group whose minimum has been sent, a port
must be added at a number later than or equal to the stored minimum, and
the first port of an emptied group exactly at it, unless the sender has been
told to restart the group. A port must not be re-added while ACKs from its
earlier membership may still arrive. The unit cannot detect a breach of
these rules, which would let the reported minimum move backwards.

A write that leaves a group without members keeps its last NACK state, and
NACKs from ports that are not members change nothing, so the NACK word of an
emptied group stays as it is until the next port write or core reset. While
the NACK word reads valid, a restart of the group must use numbers later
than or equal to its NACK number. The write that stores the new minimum then
clears the last NACK state (section 6.1). A restart at an earlier number
leaves it valid, and a NACK of the new flow with that number and code is
folded and never sent. The unit cannot detect this breach either.

7. AHB-Lite port
================

7.1 Transfers
-------------

The slave takes single 32-bit transfers. A transfer starts with an address
phase in a cycle in which ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high. IDLE and BUSY transfers get a zero-wait OKAY response.

* Writes are posted. The write completes with zero wait states while the
  command FIFO toward the core has room, and with wait states while it is
  full. Posted writes and reads are applied in the order of their transfers.
* A write that waits for room when the FIFOs are flushed completes with OKAY
  and is discarded, like the writes already queued.
* A read of the STATUS register completes with zero wait states. A read of
  core state waits until the core returns the data. Core reads take about
  20 ``hclk`` cycles.
* An ERROR response takes two cycles, ``ahb_hresp`` high with
  ``ahb_hreadyout`` low and then high. An access that gets ERROR has no
  effect.

7.2 Error responses
-------------------

An access gets ERROR in each of these cases.

.. table:: ERROR responses

   ==========================================  ===========================================
   Case                                        Note
   ==========================================  ===========================================
   ``ahb_hsize`` other than 3'b010             Any address
   ``ahb_haddr[1:0]`` not zero                 Any address
   Address not in the map                      Including reserved group state words
   Write to a read-only register               STATUS, counters, group state words
   Core state while ``core_ready`` is 0        Everything but STATUS
   Read outstanding when the core is reset     The read ends with ERROR (section 8.1)
   ==========================================  ===========================================

7.3 Address map
---------------

The byte address map is listed below. Group ``g`` is 0 to 511, partition
``p`` is 0 to 3 and port ``q`` is 0 to 15.

.. table:: Address map

   ==========================  =======  ====  ====================================
   Address                     Access   Core  Register
   ==========================  =======  ====  ====================================
   0x0000                      RO       no    STATUS
   0x0004                      RW       yes   NACK_WINDOW, final revision only
   0x0100 + 0x20 p + 4 k       RO       yes   Partition counter k (k = 0 to 4)
   0x0180 + 4 p                RO       yes   Route miss counter of partition p
   0x2000 + 8 g                RW       yes   Route entry word 0
   0x2004 + 8 g                RW       yes   Route entry word 1
   0x4000 + 16 g               RO       yes   Group MINIMUM
   0x4004 + 16 g               RO       yes   Group MASKS
   0x4008 + 16 g               RO       yes   Group NACK
   0x400C + 16 g               RO       yes   Group NACK_BITMAP, final revision only
   0x8000 + 64 g + 4 q         RW       yes   Port word
   ==========================  =======  ====  ====================================

7.4 Registers
-------------

STATUS holds bit 0 ``core_ready``, which is high while core state can be
accessed. In every register, bits that are not listed read 0 and are
ignored on a write.

The partition counters are 32 bits wide, wrap at 2^32 and are cleared only by
the core reset.

.. table:: Partition counters

   ===  =================  ===============================================
   k    Counter            Counts
   ===  =================  ===============================================
   0    results            Results decided and queued toward the top
   1    nack_folded        NACKs folded into the last or pending NACK state
   2    nonmember_drops    ACKs and NACKs from non-member ports
   3    window_errors      Operations that find no legal minimum
   4    stale_drops        ACKs not later than the port, stale NACKs
   ===  =================  ===============================================

The route miss counter counts results dropped because the route entry of the
group was not valid.

The group state words and the port word are listed below.

.. table:: Group state words

   ========  =======  ===============================================
   Word      Bits     Field
   ========  =======  ===============================================
   MINIMUM   23:0     Stored minimum
   MINIMUM   30       The group has a member
   MINIMUM   31       Window error flag
   MASKS     15:0     Membership mask
   MASKS     31:16    Mask at the minimum
   NACK      23:0     Last NACK number
   NACK      28:24    Last NACK code
   NACK      31       Last NACK valid
   PORT      23:0     Sequence number of the port
   PORT      24       Member
   ========  =======  ===============================================

A route entry has two words. A write to either word changes only that word
of the entry, by a read-modify-write inside the route table.

.. table:: Route entry

   ========  =======  ===============================================
   Word      Bits     Field
   ========  =======  ===============================================
   0         15:0     Return tag
   0         23:16    Upstream port
   0         31       Valid
   1         23:0     Sender queue pair
   ========  =======  ===============================================

8. Resets
=========

8.1 Core reset alone
--------------------

A core reset clears all core logic. The CDC FIFOs are flushed on both sides.

* Each partition then writes zero to all 128 rows of its eight macros, one
  row a cycle, and each route table writes zero to its 128 entries. All
  groups are then empty and all routes invalid.
* ``ingK_ready`` is low from the reset until the sweep has ended in every
  partition and route table. It rises in the same cycle on all four lanes, at
  most 134 ``clk`` cycles after ``rst_n`` rises. A flit offered in that cycle
  is accepted.
* ``egrK_valid`` is low during the reset and the sweep. The egress credit
  counts restart at 8, and ``egrK_credit`` pulses are ignored until the
  sweep has ended. The egress receiver must be reset by the same ``rst_n``,
  so that its buffer is empty and it returns no credit for flits sent before
  the reset.
* On the AHB side, ``core_ready`` falls within four ``hclk`` cycles of the
  assertion of ``rst_n``. Queued writes are discarded, and a read waiting for
  core data ends with ERROR. STATUS stays readable.
* ``core_ready`` rises again once the sweep has ended and the CDC FIFOs have
  restarted. Until then every core state access gets ERROR.

8.2 AHB reset alone
-------------------

An AHB reset clears the AHB slave and the AHB side of the CDC FIFOs. Flit
traffic, group state, routes and counters are unaffected.

* ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY from the assertion of
  ``hresetn``, as AHB-Lite requires of a slave in reset.
* A transfer whose data phase has not completed when ``hresetn`` asserts has
  no effect: a write in its data phase, with or without wait states, is
  discarded. An assertion inside the setup window of the ``hclk`` edge that
  ends a data phase may count as coming after that edge.
* The slave leaves reset on the second rising edge of ``hclk`` after
  ``hresetn`` rises. The first address phase that it takes is the one
  sampled on the third rising edge. The bus must address no transfer to the
  slave before then, so the AHB masters' reset must be released no earlier
  than the slave's.
* Both CDC FIFOs are flushed. Commands still queued when the core side
  enters the flush are discarded. A command that the dispatch has already
  taken completes in the core. A core response to a command from before the reset is
  discarded, because the command carries the old AHB reset epoch.
* ``core_ready`` reads 0 after the AHB reset until the flush has ended on
  both sides and no command from before the reset is still in the core. A
  core state access in that time gets ERROR.

8.3 Both resets
---------------

With both resets asserted together, each side behaves as in 8.1 and 8.2.
The FIFOs restart only after both sides are out of reset and have
exchanged their reset state, so that a Gray pointer never jumps and no
stale command is replayed.

9. Ordering and contention
==========================

Each case in which requests meet on one resource has the outcome listed
below.

.. table:: Ordering rules

   ==========================================================  ====================================================
   Case                                                        Outcome
   ==========================================================  ====================================================
   Flits of one lane                                           Applied in the order accepted
   Flits of one partition from several lanes in one cycle      Round-robin among the lanes; the order is free
   Flits of one group on several lanes                         Applied in the crossbar's grant order, which is free
   Flit and configuration command at P0 in one cycle           The configuration command is applied first
   AHB write, then AHB access to the same address              The access sees the write
   AHB port write and flits on the same port                   The write goes ahead of flits waiting in the input FIFO
   Route entry write and lookup of the same entry in a cycle   The write goes first, and the lookup sees it
   Results of one group                                        Leave in the order of decision, never in one cycle
   Results of different groups                                 Round-robin over partitions; the order is free
   ==========================================================  ====================================================

10. Throughput and latency
==========================

Each partition accepts one flit per cycle, so the unit takes 4 flits a
cycle, 4.24 G flits/s at 943 ps, when the four lanes address four different
partitions. The two egress lanes carry up to two results a cycle, so full
rate needs at most one result for every two flits on average. A partition
stops taking flits, by holding back credits, while its result path is full.
No result is lost.

Without contention a flit reaches ``egrK_valid`` at most 17 cycles after the
cycle in which it is accepted on ``ingK``. With contention the latency is
free, and so is the time until a posted write takes effect. Every arbiter is
round-robin, so every flit and command is applied while the egress lanes
return credits.

11. Final revision: selective NACK
==================================

The final revision adds a selective NACK. Each group keeps a pending NACK
with a 16-bit loss bitmap, and a NACK within a programmed window of it merges
into it. The ports, their widths and the pin order are those of the base.
With the window at 0 since the core reset, every port shows what the base
shows, and only the NACK_WINDOW register and the NACK_BITMAP words are added.
Sections 1 to 10 hold for the base revision, and for the final revision
except where this section replaces them.

11.1 Window register
--------------------

The window is programmed in NACK_WINDOW. Its entry in the address map of
section 7.3 is listed below.

.. table:: NACK_WINDOW

   ========  =======  ====  ====  =====  ============================================
   Address   Access   Core  Bits  Reset  Field
   ========  =======  ====  ====  =====  ============================================
   0x0004    RW       yes   4:0   0      Window W in sequence numbers, 0 to 31
   ========  =======  ====  ====  =====  ============================================

Bits 31:5 read 0 and are ignored on a write. The span in effect is
S = min(W, 16), so values 17 to 31 act as 16 and read back as written. W = 0
turns merging off. The register is cleared by the core reset only.

Each partition holds a copy. A write is sent to all four partitions and takes
effect in each of them between two of its operations. The next AHB access is
applied only after all four have taken it, so a read of NACK_WINDOW returns
the value in effect in every partition. A NACK accepted on ingress after that
read has completed is decided with that value.

11.2 Pending NACK
-----------------

Each group holds one pending NACK, which replaces the last NACK state of the
base. Its fields are listed below.

.. table:: Pending NACK

   ==============  =====  =========================================================
   Field           Width  Meaning
   ==============  =====  =========================================================
   valid           1      The pending NACK is in use
   earliest E      24     Earliest lost number
   code C          5      NACK code
   loss bitmap B   16     Bit k stands for number (E + k) mod 2^24, bit 0 is
                          set while valid
   ==============  =====  =========================================================

The NACK word reads valid, E and C in the bits of section 7.4. The
NACK_BITMAP word reads B, as listed below.

.. table:: NACK_BITMAP

   =================  =======  ====  =====  =============================================
   Address            Access   Core  Bits   Field
   =================  =======  ====  =====  =============================================
   0x400C + 16 g      RO       yes   15:0   Loss bitmap of group g's pending NACK
   =================  =======  ====  =====  =============================================

Bits 31:16 read 0. A write gets ERROR. In the base revision this address is
a reserved group state word and gets ERROR.

11.3 NACK rules
---------------

A NACK with number N and code K from a member port is decided against the
group's pending NACK and the span S in effect in its partition. Let
L = (N - E) mod 2^24 and R = (E - N) mod 2^24, and let h be the highest set
bit of B. The first row that applies gives the outcome.

.. table:: NACK decision in the final revision

   ===  ==================================================  ================================================  ===============
   Row  Condition                                           Outcome                                           Counter
   ===  ==================================================  ================================================  ===============
   1    N not later than the stored minimum                 Stale, dropped, pending NACK unchanged            stale_drops
   2    valid, K = C, L <= 15 and bit L of B set            Folded, dropped, pending NACK unchanged           nack_folded
   3    valid, K = C, 1 <= L <= S - 1                       Bit L of B set, result sent                       results
   4    valid, K = C, 1 <= R <= S - 1 and h + R <= S - 1    E = N, B shifted up by R with bit 0 set, result   results
                                                            sent
   5    Any other                                           New pending NACK E = N, C = K, B = 1, result      results
                                                            sent
   ===  ==================================================  ================================================  ===============

The result of rows 3 to 5 is one NACK carrying E, C and B after the decision.
Its loss bitmap is B while W is not 0, and zero while W is 0. A NACK from a
port that is not a member is dropped and counted as in section 6.4. A NACK
never changes a sequence number, the minimum, the masks or the window error
flag.

Rows 1 and 2 apply whatever the window. Row 4 with h + R above S - 1 falls
to row 5, so a shift never pushes a loss out of the bitmap, and while the
pending NACK is not replaced each result carries every loss sent before it.
Row 5 replaces the pending NACK. A loss of the old bitmap that is not in the
new one is sent again only if another NACK asks for it, and a later pending
NACK can have the same E and C as the old one without some of its losses
(section 11.6).

11.4 Clearing
-------------

The pending NACK is cleared in the cases listed below, and only in them.

.. table:: What clears the pending NACK

   ==========================================================  ================================================
   Event                                                       Effect
   ==========================================================  ================================================
   An ACK or port write stores a minimum later than or equal   Valid bit cleared, E, C and B still read back
   to E, whether it is later or earlier than the minimum
   before it (section 6.1)
   A NACK decided by row 5                                     Replaced by the new pending NACK
   Core reset                                                  Row sweep, all fields read 0
   ==========================================================  ================================================

The send of the pending NACK, a write of NACK_WINDOW, an AHB reset, a flush
of the CDC FIFOs and a port write that leaves the group without members do
not clear it. A port write that stores an earlier minimum of its own
(section 6.5) clears it when that minimum is later than or equal to E, by
the first row, and keeps it otherwise. The pending NACK outlasts the
emptying of its group, so the restart rule of section 6.5 applies with E as
the NACK number.

After the clear, a NACK of a number that was in B is decided by row 5 and
sent, where the base can fold the same NACK into its last NACK state. This
is the only case in which the final revision sends a NACK that the base
folds.

11.5 Results and formats
------------------------

The loss bitmap travels in the fields listed below. The field is zero in
every result of kind 0 and, in the base revision, in every result.

.. table:: Loss bitmap fields

   ========================  =======  ==============================================
   Port                      Bits     Bit order
   ========================  =======  ==============================================
   ``egrK_data``             93:78    Bit 78 + k stands for number (sequence + k)
                                      mod 2^24
   ``res_data``              52:37    Bit 37 + k stands for number (sequence + k)
                                      mod 2^24
   ========================  =======  ==============================================

Bits 95:94 of ``egrK_data`` stay zero. The configuration command gains two
selects in the final revision, 19 for the NACK_BITMAP word (read) and 20 for
the window (read and write, row ignored). The dispatch sends a write of
select 20 to all four partitions and a read to partition 0, both with row 0.
A partition takes a command as a port write only when write is 1 and select
is 0 to 15. A command of select 20 changes no group, whatever its row. It
writes no macro, passes the state of its row on to the operations behind it
as a read does, and gives no result.

Every operation still gives at most one result. ACKs and port writes give at
most one minimum advance as in the base, a NACK gives at most one NACK, and a
window write gives none. The results of one group leave in the order of
decision. While the pending NACK is not replaced by row 5, each NACK result
of the group carries every loss of the result before it. A result only adds
losses, and a clear bit never withdraws a loss that an earlier result
reported, even in a later result with the same number and code. The
upstream transport must therefore add each result to the losses that it
holds for the group rather than take it as the whole set.

11.6 Cases
----------

The cases below are specified for verification. Numbers are examples with
the stored minimum at 1000 unless stated, one code, and W = 8.

.. list-table:: Cases of the selective NACK
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - First NACK, 1100 code 2
     - Row 5, result 1100 with bitmap 0x0001. NACK word 0x8200_044C,
       NACK_BITMAP 0x0001.
   * - Later loss, 1100 then 1103, then 1107
     - Row 3, results 1100 with 0x0009, then 1100 with 0x0089.
   * - Duplicates, 1103 or 1100 again from any member port, under any window
     - Row 2, folded and counted.
   * - Earlier loss, 1105 then 1102
     - Row 4, result 1102 with 0x0009.
   * - Earlier loss that would push a loss out, W = 16, 1100 and 1115 then
       1099
     - Row 5, result 1099 with 0x0001. With W = 4, 1100 and 1103 then 1099
       gives the same.
   * - Loss 16 or more after the earliest, W = 16 or above, 1100, 1115, 1116
     - 1115 by row 3 (0x8001), 1116 by row 5 (1116 with 0x0001). A
       following 1115 is then row 4 (1115 with 0x0003).
   * - Loss past the window within the bitmap, W = 4, 1100 then 1104
     - Row 5, result 1104 with 0x0001.
   * - Wrap, minimum 2^24 - 10, 2^24 - 2 then 3
     - Row 3 with L = 5, result 2^24 - 2 with 0x0021.
   * - Earlier loss across the wrap, minimum 2^24 - 10, 2 then 2^24 - 1
     - Row 4 with R = 3, result 2^24 - 1 with 0x0009.
   * - Far number, minimum 10, pending 16, W = 16, then 10 + 2^23 - 1 and
       10 + 2^23
     - The first by row 5. The second is not later than the minimum and is
       stale.
   * - Another code, 1100 code 2 then 1101 code 3, then 1100 code 2
     - Row 5 each time, three results with 0x0001.
   * - Replaced pending NACK, 1100 and 1103 code 2, then 1100 code 3, then
       1100 code 2
     - Rows 5 and 3 (1100 with 0x0009), then row 5 twice. The last result
       is 1100 code 2 with 0x0001 and does not carry 1103, which the second
       result reported. 1120 code 2 in place of the code 3 NACK gives the
       same.
   * - Stale, pending 1003, NACK 1000 or 999
     - Row 1, dropped and counted, pending NACK unchanged.
   * - W = 1
     - No bit is added, and every result carries 0x0001. Bits set under a
       wider window still fold, so a pending 1100 with 0x0009 from W = 8
       folds 1103 under W = 1.
   * - W = 17 to 31
     - As W = 16. NACK_WINDOW reads back the value written.
   * - Minimum reaches the earliest, pending 1100 with 0x0009, all members
       ACK 1100
     - Result of kind 0 at 1100. Valid bit clear, NACK_BITMAP still 0x0009.
       A following NACK of 1103 is row 5, result 1103 with 0x0001.
   * - Minimum before the earliest, pending 1100 with 0x0009, minimum moves
       to 1099
     - Pending NACK kept. A NACK of 1103 is folded.
   * - A port write moves the minimum to 1200 past a pending 1100
     - Result of kind 0 at 1200, valid bit clear.
   * - No minimum sent yet, one member at 1000, pending 1100, a port added
       at 900
     - The earlier minimum 900 is stored without a result. It is earlier
       than 1100, so the pending NACK is kept. A NACK of 1096 is then row 4,
       result 1096 with 0x0011.
   * - No minimum sent yet, one member at 1000, pending 8,389,607
       (1000 + 2^23 - 1), a port added at 900
     - The earlier minimum 900 is stored without a result. Modulo 2^24 it
       is later than 8,389,607, so the valid bit is cleared. After the new
       port ACKs 1000 (result of kind 0), a NACK of 8,389,607 is row 5 and
       sent again, as in the base.
   * - Restart, pending 1100 with 0x0009, the last member removed, then the
       port written at 1100
     - The removal keeps the pending NACK, and NACKs from the removed port
       are dropped as non-member. The write stores 1100 and clears the valid
       bit. A NACK of 1104 is then row 5, result 1104 with 0x0001. Written at
       1050 against section 6.5, the pending NACK stays valid and the new
       flow's NACKs of 1100 and 1103 are folded.
   * - Window written while traffic runs
     - Each NACK is decided with the value in effect in its partition when
       it is decided. The order between the write and the flits accepted
       before the read-back of section 11.1 is free, separately in each
       partition. Pending NACKs stay as they are, and a pending loss still
       folds under a smaller window or W = 0.
   * - W = 0 after merges, pending 1100 with 0x0009, then 1103 and 1101
     - 1103 folded. 1101 by row 5, result 1101 with bitmap 0, pending
       bitmap 0x0001. Then W = 2 and 1102 gives row 3, result 1101 with
       0x0003.
   * - Core reset alone in mid-merge
     - As in section 8.1. Every pending NACK and the window are cleared, and
       results not yet sent are lost. A NACK accepted in the first cycle in
       which ``ingK_ready`` is high is decided with W = 0 and sent as in the
       base with a zero bitmap. Core accesses get ERROR until ``core_ready``
       rises. The first NACK_WINDOW read then returns 0, and the first write
       applies to every NACK accepted after its read-back.
   * - AHB reset alone in mid-merge
     - As in section 8.2. Flits, pending NACKs, merges and the window go on
       unchanged. A NACK_WINDOW write still in the command FIFO is
       discarded. One that the dispatch has taken takes effect in all four
       partitions. An access to NACK_WINDOW or NACK_BITMAP in the first
       cycle after the reset gets ERROR, because ``core_ready`` reads 0
       until the flush has ended.
   * - Both resets
     - As in section 8.3, with the core reset's effect above.
   * - One result per operation
     - Holds for every row above. A NACK that merges, folds or replaces
       gives at most one result, and an ACK or write that clears the pending
       NACK gives only its minimum advance.

11.7 Ordering
-------------

The final revision adds the cases below to the ordering rules of section 9.

.. table:: Ordering rules of the final revision

   ==========================================================  ====================================================
   Case                                                        Outcome
   ==========================================================  ====================================================
   NACKs of one group on several lanes                         Decided in the crossbar's grant order, which is
                                                               free, with the results of section 11.3 in that
                                                               order
   NACKs of one group on one lane                              Decided in the order accepted
   NACK_WINDOW write and flits in flight                       Order free in each partition until the write is
                                                               read back (section 11.1)
   Two NACK_WINDOW writes                                      Applied in AHB order
   NACK_WINDOW write, then a read of it                        The read sees the write
   NACK and NACK_BITMAP reads and NACKs of the group           Each read sees every operation of the partition
                                                               decided before it. The two words take two
                                                               transfers and can differ by a NACK decided between
                                                               them
   ==========================================================  ====================================================

11.8 Throughput and latency
---------------------------

Throughput and latency are those of section 10. A partition still accepts
one flit per cycle, and a flit reaches ``egrK_valid`` at most 17 cycles
after it is accepted. A NACK_WINDOW write takes one configuration slot in
each partition.

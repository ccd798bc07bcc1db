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
   cfg_valid       in    1      Configuration command valid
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
entry of the partition's input FIFO. The partition starts with 8 result
credits, one for each entry of the top's result buffer of that partition.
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
   loss_bitmap       93:78    Zero in this revision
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
   loss_bitmap       52:37    Zero in this revision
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
   select            36:32    0 to 15 port word, 16 minimum, 17 masks, 18 NACK, 24 to 28 counters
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

Only port words (selects 0 to 15) can be written. The dispatch never sends a
write to another select, because the AHB slave has already answered such an
access with ERROR.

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
   0x0100 + 0x20 p + 4 k       RO       yes   Partition counter k (k = 0 to 4)
   0x0180 + 4 p                RO       yes   Route miss counter of partition p
   0x2000 + 8 g                RW       yes   Route entry word 0
   0x2004 + 8 g                RW       yes   Route entry word 1
   0x4000 + 16 g               RO       yes   Group MINIMUM
   0x4004 + 16 g               RO       yes   Group MASKS
   0x4008 + 16 g               RO       yes   Group NACK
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
   1    nack_folded        NACKs folded into the last NACK state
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
cycle in which it is accepted on ``ingK``.

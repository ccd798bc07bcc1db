.. ============================================================================
.. integration.rst : chip integration notes for CROAKER-MAU
.. ============================================================================

=================================
CROAKER-MAU integration notes
=================================

1. Design
=========

CROAKER-MAU is delivered as one hard block, ``croaker_mau``, that holds four
instances of the hardened partition ``mau_partition``. The switch places one
block per pipeline. Its ports, formats, registers and reset behaviour are
specified in the CROAKER-MAU interface specification (the interface
specification below), and its implementation in the CROAKER-MAU design
specification. Both the base revision and the final revision with the
selective-NACK extension are delivered, with the same outline, macro
placement and pins.

2. Views
========

The views below are built by the project's Makefile from a clean checkout,
for each level and each revision. The partition's abstract LEF, timing
models and GDS are built by ``make views`` from its final layout, and the
top is built on them; the top's own abstract LEF and timing models are not
written yet. Until the design is signed off, every figure in them is a
measurement of a layout that still misses its targets.

.. table:: Delivered views

   ======================  ============================  =====================================
   View                    Levels                        Corners and modes
   ======================  ============================  =====================================
   GDS                     ``croaker_mau`` with its      None
                           partitions, and
                           ``mau_partition``
   Abstract LEF            ``croaker_mau``,              None
                           ``mau_partition``
   Liberty timing model    ``croaker_mau``,              Slow (SS, 0.63 V, 100 C) and fast
                           ``mau_partition``             (FF, 0.77 V, 25 C)
   Netlist (Verilog)       Both, with scan               None
   SPEF                    Both                          Slow and fast
   SDC                     Both                          ``func`` and ``shift``
   ======================  ============================  =====================================

Each timing model is written in a session that loads one corner only, from
constraints that set no driving cell on the clock port, so that the
integrator's own clock driver is not counted twice. The model's writer
leaves the SDC's 5% derates out of its setup and hold arcs, so each of those
arcs is raised afterwards by what the derates take from the worst path
behind its pin (``flow/views.tcl``); the clock-to-output arcs take the
integrator's own derates as any cell's delay does. The state and route
SRAMs have only a typical timing view in the kit, so every figure that rests
on them is an estimate.

3. Clocks and resets
====================

The clocks and resets are listed below. All four pins are on the north edge.

.. table:: Clocks and resets at integration

   ========  ==================  ===================================================
   Port      Requirement         Note
   ========  ==================  ===================================================
   clk       943 ps, 10 ns       Core clock, asynchronous to ``hclk``
             in shift
   hclk      2.5 ns, 10 ns       Clock of the AHB-Lite layer
             in shift
   rst_n     Active low          Synchronized inside, any source. The egress
                                 receiver must be reset by the same ``rst_n``.
   hresetn   Active low          Synchronized inside. Drive it with the reset of
                                 the AHB-Lite layer.
   ========  ==================  ===================================================

Both resets may assert asynchronously, and each is released inside on the
second rising edge of its own clock. The logic behind them resets
synchronously, so each clock must run while its reset is asserted. The two
resets need no order, and each may be asserted alone (interface
specification, section 8).

The egress receiver shares ``rst_n`` because the unit restores eight egress
credits after a core reset. A receiver that kept flits sent before the reset
would then be overrun. An ingress sender needs no reset of its own, since
``ingK_ready`` stays low until the unit's sweep has ended. Flits inside the
unit at a core reset are lost, together with all group state.

``test_mode`` must be low in function. With ``test_mode`` high the reset
synchronizers are bypassed and the reset ports act directly.

4. Scan
=======

The block has 24 scan chains, each from ``scan_in[j]`` to ``scan_out[j]``,
with ``scan_en`` as the shift enable. Chains 0 to 15 lie in the partitions
and chains 16 to 22 in the top on ``clk``, and chain 23 holds the top's
``hclk`` registers. Each chain holds at most 1,000 flops, so a load takes at
most 1,000 shift cycles.

For shift, ``test_mode`` and ``scan_en`` are high and both clocks run at
10 ns, each clocking its own chains. While ``scan_en`` is high, every
``ingK_ready`` and ``egrK_valid`` is held low, so that the neighbouring
logic sees no transfer during a shift, and no path runs from ``rst_n``
through the test-mode reset bypass to those ports. The scan ports get 30% of the period
outside in every mode. The length and output polarity of each chain come
from the stitching run and are delivered with the netlist (not yet run).

5. AHB-Lite attachment
======================

The block is a slave on an AHB-Lite layer clocked by ``hclk``, and decodes
the 16 low address bits (a 64 KiB region). The signals map as listed below.

.. table:: AHB-Lite connections

   ========================  ===================  =========================================
   Bus signal                Port                 Note
   ========================  ===================  =========================================
   HSELx                     ``ahb_hsel``         Select of the block's region
   HADDR[15:0]               ``ahb_haddr``        Byte address
   HTRANS, HWRITE            ``ahb_htrans``,
                             ``ahb_hwrite``
   HSIZE                     ``ahb_hsize``        Only 32-bit words, other sizes get ERROR
   HWDATA, HRDATA            ``ahb_hwdata``,
                             ``ahb_hrdata``
   HREADY                    ``ahb_hready``       Output of the layer's HREADY multiplexer
   HREADYOUT                 ``ahb_hreadyout``    Input of the layer's HREADY multiplexer
   HRESP                     ``ahb_hresp``        OKAY or ERROR
   HBURST, HPROT, HMASTLOCK  None                 Not used, and a burst is taken as single
                                                  transfers
   ========================  ===================  =========================================

Every ``ahb_*`` port gets 1.1 ns outside, of the 2.5 ns period. Writes are
posted, and a core state read waits about 20 ``hclk`` cycles for the core.
The cases that end with ERROR are listed in the interface specification,
section 7.2.

``ahb_hreadyout`` is low during an AHB reset and until the third rising edge
of ``hclk`` after ``hresetn`` rises, and the block takes an address phase only
while it is high (interface specification, section 8.2). The layer's HREADY
must therefore follow ``ahb_hreadyout`` after a reset, or no master may
address the block in the first three ``hclk`` cycles after ``hresetn``
rises. Otherwise an address phase in those cycles is lost while the master
sees it complete.

6. Power
========

The block has one supply, VDD and VSS, and no power domains. Its grid reaches
M7, and its supply pins are on M7. The static IR drop limit of 2.5% per rail
is shared between the levels, as listed below.

.. table:: IR drop shares

   ===========================================  =========
   Part                                          Share
   ===========================================  =========
   ``mau_partition``, pins on M6 to its cells    1.5%
   ``croaker_mau``, M7 pins to the partitions    1.0%
   ===========================================  =========

Drop in the chip's grid above the block's M7 pins is not part of these
shares. The macros draw 70 mW in all, 2.0 mW for each of the 32 state SRAMs
and 1.5 mW for each of the 4 route SRAMs. The logic power comes from the
activity of the sustained workload (not yet run).

7. After a reset
================

Core state can be accessed only while STATUS bit 0, ``core_ready``, is high,
and STATUS (address 0x0000) is readable with zero wait states at any time.
After each reset the software polls STATUS until ``core_ready`` reads 1, and
then acts as listed below.

.. table:: Actions after a reset

   ======================  ==================================  =====================================
   Reset                   State after it                      Action
   ======================  ==================================  =====================================
   Both, at power-up       Groups empty, routes invalid,       Write every route entry, then the
                           counters zero                       port words of every member
   ``rst_n`` alone         Groups empty, routes invalid,       Write every route entry and port
                           counters zero                       word again
   ``hresetn`` alone       Groups, routes and counters kept    Read back, or write again, what was
                                                               written just before the reset
   ======================  ==================================  =====================================

A route entry is written before the first traffic of its group, because a
result whose route entry is not valid is dropped and counted as a route miss.
After an AHB reset, posted writes that were still queued toward the core are
discarded, so the software cannot know whether its last writes took effect.

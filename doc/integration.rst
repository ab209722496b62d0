#######################
Integration notes
#######################

Stevia-JTE is delivered as one hard block, ``jte_top``, with its four lane
partitions already placed inside. You place it on the chip with the lanes
facing the SerDes, the mapper above it and the register ring to the west. The
block uses routing layers up to TopMetal1 and leaves TopMetal2 to the chip.


Outline and pins
================

The outline is a rectangle, sized from the netlist by the rule given in the
specification. The width is fixed at 3,656.64 um by the row of partitions.
The height follows the cell area, and the first synthesis gives
1,614.06 um. Pins lie on three edges.

=========================== ======================================================================
Edge                        Pins
=========================== ======================================================================
south, below lane N         ``lane_clkN``, ``lane_rst_nN``, ``serdesN_data[31:0]``,
                            ``serdesN_phase[6:0]``, for N = 0 to 3 from west to east
north, above lane N         ``mapN_cn[15:0]``, ``mapN_valid``, ``mapN_ready``, ``mapN_fp``
north, centre               ``core_clk``, ``core_rst_n``
north, above lane 0         ``scan_en``, ``test_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
west                        ``ring_clk``, ``ring_rst_n``, ``ring_in_data[15:0]``,
                            ``ring_in_valid``, ``ring_out_data[15:0]``, ``ring_out_valid``
=========================== ======================================================================

Place lane N's SerDes and CDR below the partition that receives it. The
receive pins of lane N lie within that partition's 877.2 um, and the
partitions repeat at a pitch of 907.2 um from 28.8 um off the west edge. The
mapper pins of client N lie above lane N, and the test pins share the north
edge above lane 0.


Clocks
======

========== ============================= ======================================================
Clock      Source on the chip            Requirement at the block pin
========== ============================= ======================================================
core_clk   chip clock pad                137.5 MHz. The block's own insertion is at most 5.1 ns,
                                         so balance the chip's registers on core_clk against
                                         that insertion.
lane_clkN  CDR of lane N                 77.76 to 83.68 MHz, from the same CDR that launches
                                         ``serdesN_*``.
ring_clk   register ring                 50 MHz, the clock of the neighbouring ring nodes.
test_clk   tester                        25 MHz on all six clock pins in shift mode.
========== ============================= ======================================================

All functional clocks are asynchronous to each other, and no phase relation
is assumed between them. The block divides, muxes and generates no clock, so
you need no generated-clock constraint for it.

The SerDes inputs are timed against ``lane_clkN`` at the block pin. The SerDes
must launch ``serdesN_data`` and ``serdesN_phase`` so that they arrive between
1.0 ns and 4.8 ns after the clock edge at the pin. ``serdesN_phase`` must be
Gray coded and move by at most one step per cycle.

The mapper ports are timed against ``core_clk`` with 3.3 ns outside the block
for inputs and outputs, and the ring ports against ``ring_clk`` with 11 ns.
Other ports get half the period outside the block in func mode and 40% in
shift mode. These budgets count from the mean clock arrival at the block's
port registers, and only the SerDes inputs count from the clock pin.


Resets
======

``core_rst_n``, ``lane_rst_n0`` to ``lane_rst_n3`` and ``ring_rst_n`` are active
low. Assertion is asynchronous and release is synchronized inside the block,
so you may drive them from any clock domain or from a pad. The resets may be
asserted and released in any order and alone, and the specification gives
what each does. The clocks of both sides of a crossing must run for a reset
to complete its handshake, so keep ``core_clk`` running while a lane is
released from reset, and the lane clock running while the core is released.
A lane whose clock is stopped is detected and restarts when its clock
returns.


Test mode and scan
==================

For scan shift you hold ``scan_en`` and ``test_mode`` at 1 and drive the one
test clock on ``core_clk``, ``lane_clk0`` to ``lane_clk3`` and ``ring_clk``.
``test_mode`` bypasses the reset synchronizers, so the raw resets reach the
registers directly and must be held inactive while you shift. In func mode
both pins must be 0.

The block has 15 chains on ``scan_in[14:0]`` and ``scan_out[14:0]``.

========= ============ =================
Bit       Level        Domain
========= ============ =================
3N        lane N       core_clk
3N + 1    lane N       core_clk
3N + 2    lane N       lane_clkN
12, 13    top          core_clk
14        top          ring_clk
========= ============ =================

No chain crosses a clock domain or a level, so the chains need no lockup
latches and can be driven by one tester clock.


Supply and grid
===============

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its
vertical TopMetal1 straps, 3.6 um wide, which alternate between ``VSS`` and
``VDD`` every 37.8 um, the first (``VSS``) centred at x = 51.6 um, so that
each net has a pitch of 75.6 um. Connect the chip's horizontal TopMetal2
straps to them by vias where they cross, across the whole block.

Static IR drop inside the block is limited to 1.5% in the partitions plus 1.5%
in the top, measured from feed points on TopMetal1 that model the chip's
TopMetal2 grid. The chip's own grid must hold its share of the total drop
outside the block.


Timing views
============

The block is handed over with the views below, each written for one corner in
a session of its own.

=============== ============ ===========
Corner          Supply       Temperature
=============== ============ ===========
slow_1p08V_125C 1.08 V       125 C
typ_1p20V_25C   1.20 V       25 C
fast_1p32V_m40C 1.32 V       -40 C
=============== ============ ===========

The block is handed over as GDS, LEF, a gate-level netlist, and for each
corner a Liberty view and the extracted parasitics (SPEF). The SDC comes in
two modes, ``constraints/jte_top_func.sdc`` and ``constraints/jte_top_shift.sdc``. The Liberty views are written from an SDC
without driving cells, so your own drivers apply. Setup is judged at the slow
corner and hold at the slow and fast corners, with 5% OCV.


What the chip provides
======================

* ``core_clk`` at 137.5 MHz from the clock pad, entering at the north centre.
* Four SerDes and CDRs below the block that deliver data and phase within the
  input window above, each with its own recovered clock.
* A register ring at 50 MHz on the west edge, in which this block is node
  6'h21, and a ring master that sends one request at a time to this node and
  handles the busy and in-reset replies. A request that reaches the block
  while its ring reset is still being released is discarded without a reply,
  so the master must send a request again when it has had no reply within
  its own timeout.
* A mapper above the block that accepts Cn on valid and ready and sends one
  frame pulse per frame and client, at least 26 core cycles apart.
* The six resets, and ``scan_en``, ``test_mode`` and the scan pins from the
  test controller.
* TopMetal2 supply straps over the block, fed so that the chip's share of IR
  drop is met.

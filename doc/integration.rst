#################
Integration notes
#################

Stevia-JTE is delivered as one hard block, ``jte_top``, with its four lane
partitions ``u_lane0`` to ``u_lane3`` placed in a row along its south edge.
You place it on the chip in orientation N, with the lanes facing the SerDes
below, the mappers above and the register ring to the west. The block routes
on Metal1 to TopMetal1 and leaves TopMetal2 to the chip.

The figures below come from release 1.3, lane run 30 and top run 20, built
with the flow of commit 2198ce5. Each table names the run behind its
figures.


Outline and placement
=====================

=================================== ================================= ===========
Figure                              Value                             Run
=================================== ================================= ===========
die (x by y)                        3,652.80 x 1,572.48 um            top run 20
core inset, west and east edges     26.88 um                          top run 20
core inset, north and south edges   7.56 um (two rows)                top run 20
lane partition (x by y)             877.20 x 1,232.28 um              lane run 30
lower left corner of lane N         x = 26.88 + 907.2 N, y = 18.90 um top run 20
=================================== ================================= ===========

The width is set by the row of partitions. The height is the three rows
below the lanes, the lanes, and the 83 rows (313.74 um) of the top's strip
above them. The strip takes the rows that 56% utilization gives for the
top's own cells and tables (75 in top run 20) and eight more for routing (run
record "Power recovery", section "The strip"). At the specification's 56%
utilization of the routed cells the die would be 1,556.57 um high with the
lanes as they are, or 1,582.77 um with each lane at its own 56% outline
(``make check-utilization``, top run 20), so the die is 10.29 um shorter than
that outline.

Place the block in orientation N (R0). A mirror moves the pin sides away from
the chip's floorplan, and a quarter turn also puts the TopMetal1 supply straps
parallel to the chip's TopMetal2 straps, so that they cannot be joined.


Pins
====

Every signal pin lies on the die edge, on Metal4 on the north and south edges
and on Metal3 on the west and east edges. The table gives the span of the pin
centres along the edge, from the west end of the north and south edges and
from the south end of the west and east edges.

============ ========================================================= ======== ====================== ==========
Edge         Pins                                                      Layer    Span (um)              Run
============ ========================================================= ======== ====================== ==========
south        ``serdes0_data[31:0]``, ``serdes0_phase[6:0]``,           Metal4   745.92 to 841.92       top run 20
             ``lane_rst_n0``, ``lane_clk0``
south        the same for lane 1                                       Metal4   1,653.12 to 1,749.12   top run 20
south        the same for lane 2                                       Metal4   2,560.32 to 2,656.32   top run 20
south        the same for lane 3                                       Metal4   3,467.52 to 3,563.52   top run 20
north        ``map0_cn[15:0]``, ``map0_fp``, ``map0_ready``,           Metal4   4.80 to 22.08          top run 20
             ``map0_valid`` (above the west margin, 0.96 um apart)
north        ``map1_cn[15:0]``, ``map1_valid``, ``map1_ready``,        Metal4   841.92 to 899.52       top run 20
             ``map1_fp``
north        ``scan_in[2:0]``, ``scan_out[2:0]`` (lane 0's chains)     Metal4   868.32 to 892.32       top run 20
north        ``scan_in[5:3]``, ``scan_out[5:3]`` (lane 1's chains)     Metal4   1,775.52 to 1,799.52   top run 20
north        ``core_rst_n``, ``core_clk``                              Metal4   1,833.12 to 1,835.52   top run 20
north        the same mapper pins for client 2                         Metal4   1,849.92 to 1,893.12   top run 20
north        ``scan_in[13:12]``, ``scan_out[13:12]`` (the top's core   Metal4   2,404.32 to 2,500.32   top run 20
             chains), ``test_mode``, ``scan_en``
north        ``scan_in[8:6]``, ``scan_out[8:6]`` (lane 2's chains)     Metal4   2,682.72 to 2,706.72   top run 20
north        the same mapper pins for client 3                         Metal4   2,757.12 to 2,800.32   top run 20
west         ``ring_in_data[15:0]``, ``ring_in_valid``,                Metal3   1,322.58 to 1,425.48   top run 20
             ``ring_out_data[15:0]``, ``ring_out_valid``,
             ``ring_rst_n``, ``scan_out[14]``, ``ring_clk``,
             ``scan_in[14]`` (the ring's chain)
east         ``scan_in[11:9]``, ``scan_out[11:9]`` (lane 3's chains)   Metal3   1,257.48 to 1,267.98   top run 20
============ ========================================================= ======== ====================== ==========

Within each south group the SerDes pins come first, then ``lane_rst_nN`` and
``lane_clkN`` at the east end. On the west edge the order from the south is
``ring_in_data``, ``ring_in_valid``,
``ring_out_data``, ``ring_out_valid``, ``ring_rst_n``, ``scan_out[14]``,
``ring_clk`` and ``scan_in[14]``. Place lane N's SerDes and CDR below the
partition that receives it. Each client's mapper pins sit on the north edge near the lane's
own mapper pins at its west end (client 0's above the west margin, since
capture buffer 0 covers lane 0's from the north), and each chain's test pins beside the
chain's ends: a lane's scan pins above its north-east corner (on the east
edge for lane 3, whose corner lies under the mask table), the top's core
chains and the test controls in the middle of the free north stretch
between capture buffer 1 and the mask table, and the ring's chain with the
ring.

The table was read from the final database of top run 20 with
``make pin-sides``, which runs ``scripts/pin_sides.tcl`` on the final database
of each level. The script groups the block pins by bus, edge and layer and
prints the span of their centres along the edge. It puts every north
``scan_in`` and ``scan_out`` bit in one group, so the span of each chain's
pins on the north edge was read from the DEF that the flow writes beside the
final database. Exact pin shapes are in the hand-off GDS and in that DEF.


Supply
======

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are vertical
TopMetal1 straps, 3.6 um wide, which alternate between ``VSS`` and ``VDD``
every 37.8 um. The first ``VSS`` strap is centred at x = 49.68 um and the first
``VDD`` strap at x = 87.48 um, so each net repeats every 75.6 um. There are 48
``VSS`` and 47 ``VDD`` straps (top run 20).

The straps over the strip (from y = 1,254.5 um for ``VDD`` and 1,254.3 um for
``VSS`` to the north edge), below the lanes (from y = 0 to 15.6 um for ``VDD``
and 15.8 um for ``VSS``) and in the three channels between lanes are the top's
own pins. Over each partition the straps at the same x positions are the lane's
own TopMetal1 pins, which the top joins to its straps at both ends. Connect
the chip's horizontal TopMetal2 straps to every TopMetal1 strap where they
cross, over the partitions as well as over the strip. Both levels' IR-drop
figures assume a supply held along every TopMetal1 pin shape.

The specification limits static IR drop to 3% per rail for the block. That
limit is split as 1.5% in the partitions and 1.5% in the top, because the
drops of the two levels add. Each level is measured from its own TopMetal1
pins with ideal supplies there.

====== ======= ================== ================== =========== ==================================
Level  Limit   ``VDD``            ``VSS``            Run         Source
====== ======= ================== ================== =========== ==================================
lane   1.5%    0.079% (0.94 mV)   0.106% (1.27 mV)   lane run 30 sign-off, ir
top    1.5%    0.066% (0.80 mV)   0.090% (1.08 mV)   top run 20  sign-off, ir
block  3%      0.145% (1.74 mV)   0.196% (2.35 mV)   both        sum of the two levels
====== ======= ================== ================== =========== ==================================

The block therefore uses less than 0.2% of its 3%. The drop along TopMetal2,
in the TopVia2 connections, along TopMetal1 between two of your TopMetal2
straps, and in the package is in neither figure and belongs to the chip.
How much of the chip's total this leaves depends on the chip's own limit,
which is not part of this block's specification. The block draws 106.55 mW
at the typical corner in the bench's sustained workload (top run 20, with
each of the four lanes at the 20.30 mW of lane run 30), about 89 mA at 1.2 V.


Clocks
======

============ ========================= ============================================================
Clock        Source on the chip        Requirement at the block pin
============ ========================= ============================================================
core_clk     chip clock pad            137.5 MHz (timed at 7.272 ns).
lane_clkN    CDR of lane N             77.76 to 83.68 MHz (timed at 11.95 ns), from the CDR that
                                       launches ``serdesN_*``.
ring_clk     register ring             50 MHz (timed at 20.0 ns).
test_clk     tester                    25 MHz (timed at 40.0 ns) on all six clock pins in shift
                                       mode.
============ ========================= ============================================================

The functional clocks are asynchronous to each other, and no phase relation
between them is assumed. The block divides, muxes and generates no clock.
Its clock gates (``sg13g2_slgcp_1``) each drive registers of one clock only,
so you need no generated clock for it. Its own crossings are listed in the
clock-domain crossing plan.

Insertion
---------

The mapper and ring port budgets count from the mean clock arrival at the
top's own registers. Balance your registers on ``core_clk`` that exchange
data with ``mapN_*`` against the arrival below, measured from the block pin,
and do the same for the ring on ``ring_clk``. The SerDes inputs count from the
``lane_clkN`` pin itself, so the lane clocks need no balancing.

================================================= ========= ========= ========= =============================
Figure (ns)                                       slow      typical   fast      Run and source
================================================= ========= ========= ========= =============================
``core_clk``, mean at the top's registers         3.241     2.003     1.320     top run 20, make port-clock-means
``ring_clk``, mean at the top's registers         3.436     2.144     1.440     top run 20, make port-clock-means
``test_clk``, mean at the top's registers (shift) 3.260     2.017     1.331     top run 20, make port-clock-means
``core_clk``, mean over all 15,945 clock pins     3.108                         top run 20, make check-clocks
``core_clk``, longest insertion (limit 5.1)       3.627                         top run 20, make check-clocks
``core_clk``, skew across the block (limit 0.8)   0.565                         top run 20, make check-clocks
``lane_clkN``, longest insertion (limit 2.7)      2.512                         top run 20, make check-clocks
``lane_clkN``, skew (limit 0.5)                   0.057                         top run 20, make check-clocks
================================================= ========= ========= ========= =============================

These arrivals include a ``sg13g2_buf_4`` that the SDC puts in front of every
input, clock pins too. Your clock driver takes its place. The means at the
top's registers are the reference that the SDC's mean-arrival helper gives
the port budgets: the mean over the top's own registers of each clock (2,833
on ``core_clk``, 302 on ``ring_clk``, 3,135 on ``test_clk``; SRAMs and lanes
left out). ``make port-clock-means`` reads them with OpenROAD from the final
database and extraction of top run 20, one corner and mode at a time
(scripts/port_clock_means.tcl). The sign-off of top run 20 measured the
same means to within 2 ps and found the worst port register 0.169 ns from its
mean (``test_clk``, slow corner).
The flat figures come from ``make check-clocks`` at the slow corner only.


Port budgets
============

The block is timed with the budgets below outside it. Your side of each port
must fit in them at every corner. Inputs are driven by ``sg13g2_buf_4``, and
the outputs are loaded with the capacitance given. A weaker driver or a
heavier load moves the port timing, so the block must then be timed again.

============================================= ========= ===================== ===================== =============== =======
Ports (func mode)                             Clock     Input delay, min/max  Output delay, min/max Referred to     Load
============================================= ========= ===================== ===================== =============== =======
``serdesN_data``, ``serdesN_phase``           lane_clkN 1.0 / 4.8 ns                                clock pin
``mapN_ready``, ``mapN_fp``                   core_clk  0 / 3.3 ns                                  mean arrival
``mapN_cn``, ``mapN_valid``                   core_clk                        0 / 3.3 ns            mean arrival    20 fF
``ring_in_data``, ``ring_in_valid``           ring_clk  0 / 11.0 ns                                 mean arrival
``ring_out_data``, ``ring_out_valid``         ring_clk                        0 / 11.0 ns           mean arrival    20 fF
``scan_in``, ``scan_out`` of core chains      core_clk  0 / 3.636 ns          0 / 3.636 ns          mean arrival    10 fF
``scan_in``, ``scan_out`` of lane chains      lane_clkN 0 / 5.975 ns          0 / 5.975 ns          mean arrival    10 fF
``scan_in[14]``, ``scan_out[14]``             ring_clk  0 / 10.0 ns           0 / 10.0 ns           mean arrival    10 fF
============================================= ========= ===================== ===================== =============== =======

In shift mode every data port has 0 ns minimum and 16.0 ns maximum (40% of
the test period) outside the block, referred to the mean ``test_clk`` arrival.
The raw resets are asynchronous inputs without a budget. Each path from a
reset pin to its first register is bounded at 6.0 ns, and its hold check is
removed. ``scan_en`` and ``test_mode`` are constant in each mode and are not
timed.

With these budgets the timing checks in the sign-off of top run 20 passed
with +0.405 ns worst setup slack (func, slow corner) and +0.059 ns worst hold
slack (fast corner, both modes), and every port register was within the skew limit
of the mean.


Resets and test mode
====================

``core_rst_n``, ``lane_rst_n0`` to ``lane_rst_n3`` and ``ring_rst_n`` are active
low. Assertion is asynchronous and release is synchronized inside the block,
so you may drive them from any clock domain or from a pad. They may be
asserted and released in any order and alone. The specification gives what
each does, and which ports accept no transfer while it is asserted. Note the
following for the chip.

* Keep ``core_clk`` running while a lane reset is asserted and while it is
  released, and the lane clock running while the core is released, because
  the restart of the elastic buffer is a handshake between both clocks. A
  lane reset reaches the lane's receive path through two ``core_clk`` flops,
  so with ``core_clk`` stopped it takes effect only if ``core_rst_n`` is also
  low.
* A lane whose clock stops is detected and restarts when its clock returns.
* A ring packet whose first word arrives before the node has left reset, or
  during the first two ``ring_clk`` edges after release, is discarded whole
  and gets no reply. Your ring master must retry after its own timeout.

In func mode ``scan_en`` and ``test_mode`` must be held at 0. For scan shift
you hold both at 1, hold every raw reset inactive (high) and drive the one
test clock on ``core_clk``, ``lane_clk0`` to ``lane_clk3`` and ``ring_clk``.
``scan_en`` is the test enable of every clock gate, so every register
shifts. ``test_mode`` bypasses the reset synchronizers, so a raw reset that
is asserted while shifting reaches every register directly.


Scan chains
===========

The block has 15 chains on ``scan_in[14:0]`` and ``scan_out[14:0]``. No chain
crosses a clock domain or a level, so one tester clock drives them all
without lockup latches.

========================= ======== ============ ============ =================
Chains                    Level    Domain       Flops each   Run
========================= ======== ============ ============ =================
0, 1, 3, 4, 6, 7, 9, 10   lane N   core_clk     1,639        lane run 30
2, 5, 8, 11               lane N   lane_clkN    129          lane run 30
12                        top      core_clk     1,416        top run 20
13                        top      core_clk     1,417        top run 20
14                        top      ring_clk     302          top run 20
========================= ======== ============ ============ =================

Lane N holds chains 3N to 3N + 2. The longest chain takes 1,639 shift cycles,
65.6 us at 25 MHz. The lengths come from the scan shift simulation
(``make check-scan``) on the final netlists, which passed a pattern through
every chain in exactly its length. Every chain ends on a flop with a reset,
so each ``scan_out`` is known after reset in func mode (``make check-xcheck``).


Keep-outs
=========

* Routing layers Metal1 to TopMetal1 are the block's over its whole outline.
  Route the chip's signals over the block only on TopMetal2, beside your
  supply straps. Top run 20 uses 120.1 um of TopMetal1 for its own signals.
* The block's TopMetal1 straps run to the north and south edges of the die.
* The block has no cells within 26.88 um of its west and east edges and
  within 7.56 um of its north and south edges. Its pins lie on the die edge.
* The channels between the partitions are part of the block. Nothing of the
  chip goes there.

The block asks for no halo from the chip. Spacing between the block's edge
shapes and the chip's has not been checked, so the chip's DRC run on the
assembled layout must show it.


Hand-off views
==============

``make handoff`` collects the views of both levels from the build folder into
``build/handoff/jte_lane`` and ``build/handoff/jte_top``, and writes
``build/handoff/manifest.tsv`` with the size and SHA-256 of each file. It
starts no layout stage. It fails, and writes no manifest, when a view is
missing or empty, and it writes the netlist from the final database when the
build holds none. ``HANDOFF_FROM`` names another build folder.

================================ ========= ========= =========================================================
View                             jte_lane  jte_top   Written by
================================ ========= ========= =========================================================
GDS                              yes       yes       KLayout from the final DEF. The top's holds the four lanes.
LEF                              yes       no        ``write_abstract_lef`` on the final lane
Liberty, three corners           yes       no        ``write_timing_model``, one corner per session, clocks
                                                     propagated, extracted parasitics, no input driver
netlist                          yes       yes       ``write_verilog`` on the final database
SPEF, three corners              yes       yes       OpenRCX with the kit's rules, capacitance scaled 1.12
                                                     (slow) and 0.88 (fast), typical unscaled
SDC, func and shift              yes       yes       the committed files that sign-off reads, with the
                                                     crossing bounds that they source
================================ ========= ========= =========================================================

================ ======== ===========
Corner           Supply   Temperature
================ ======== ===========
slow_1p08V_125C  1.08 V   125 C
typ_1p20V_25C    1.20 V   25 C
fast_1p32V_m40C  1.32 V   -40 C
================ ======== ===========

Sign-off timed both modes at all three corners. The specification's targets
are setup at the slow corner and hold at the slow and fast corners, with 5%
OCV.

The manifest also says, for each file, whether sign-off read exactly that
file (GDS, LEF, Liberty and SDC) or the final database that it was written
from (netlist and SPEF), and with which verdict. On the build of lane run 30
and top run 20 it collected 20 files and passed, and every sign-off entry of
its manifest reads ``PASS``.

Note the following before you use the views.

* ``jte_top`` has no LEF or Liberty of its own in this hand-off. The flow
  writes abstracts for the lane only, which the top reads. To place the block
  you need its outline, pins and obstructions from the GDS or the DEF.
* The SDC files source ``constraints/jte_*_crossings.sdc`` by that relative
  path, so read them from the level's hand-off folder. They also source the
  sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``, which places each port
  budget at the mean register arrival. Without that file, use the constraints
  that sign-off resolved, which it writes for each mode and corner to
  ``build/signoff/LEVEL/timing/MODE/CORNER/effective.sdc``. Those are not in the
  hand-off.
* The SPEF files are the flow's extraction. Sign-off extracts again with the
  same rules and scaling, and its files are not in the hand-off.


What was checked and what was not
=================================

Checked on lane run 30 and top run 20:

* sign-off of both levels, which includes timing in both modes at three
  corners, DRC, LVS, the power grid and static IR drop. The lane gave
  ``SIGNOFF PASS`` with 29 checks passed and the top ``SIGNOFF PASS`` with
  30. Both levels meet their die-area and power goals,
* the project's own checks (``make -k checks``): flat timing of both modes at
  the slow and fast corners, flat clock insertion and skew, Gray-bus spread,
  the scan shift simulation of all 15 chains, the four-state simulation and
  the utilization check all pass. The lane is at 57.2% (die 1,080,956 um2
  against the 1,103,937 um2 outline that 56% gives) and the top at 53.3% (die
  5,743,955 um2 against 5,781,537 um2).

That ``make handoff`` fails on a build folder with one view missing and one
empty was shown on the build of lane run 19 and top run 9 and was not
repeated.

Not checked:

* anything in the chip's context: DRC and LVS of the assembled layout, the
  chip's TopMetal2 grid and its IR drop, timing with the chip's real drivers,
  loads and clock insertion,
* the pin table against the DEF of a later build (refresh it with
  ``make pin-sides``),
* the typical corner in the flat clock figures, which are at the slow corner
  only,
* a LEF or Liberty view of ``jte_top``, which is not written.

What the chip provides
======================

* ``core_clk`` at 137.5 MHz from the clock pad, entering at the north centre.
* Four SerDes and CDRs below the block, each with its own recovered clock,
  delivering data and phase within the input window above. ``serdesN_phase``
  must be Gray coded and move by at most one step per cycle.
* A register ring at 50 MHz on the west edge, in which this block is node
  6'h21, and a ring master that sends one request at a time to this node and
  handles the busy and in-reset replies.
* A mapper above the block that accepts Cn on valid and ready and sends one
  frame pulse per frame and client, at least 26 core cycles apart.
* The six resets, and ``scan_en``, ``test_mode`` and the scan pins from the
  test controller.
* TopMetal2 supply straps over the whole block, fed so that the chip's share
  of IR drop is met.

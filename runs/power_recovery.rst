##############
Power recovery
##############

Release 1.1 drew 33.18 mW in each lane and 165.42 mW in the whole block on
the testbench's workload (414,781.3 ns at the typical corner, sign-off's
power check). The clock network and the registers took 87% of a lane's power
and 97% of the top's own. Every register was clocked on every cycle, and the
2,233 enable registers of a lane held their value through a multiplexer. The
release-1.2 goals are 24.9 mW for ``jte_lane`` and 124.0 mW for ``jte_top``,
each at least a quarter under release 1.1, measured the same way.

This record covers the flow from commit ef7fbe8 to commit 0d663e7, the
scratch runs made on the way (each named with its run), and two ``make
signoff`` runs from an empty build folder. The one at 4dc0234 (lane run 28,
top run 17) met both power goals in sign-off and failed one own check, the
block's core_clk skew. The one at 0d663e7 (lane run 29, top run 18), with an
ECO step that delays the lanes' clock pins, passes sign-off and every own
check and is release 1.2.

Where the power went
====================

The clock tree report (``make clock-tree-report``, which walks each tree
from its port and adds up the cell and wire delay on the way to every
register) gave this for lane run 24 at the slow corner:

.. list-table::
   :header-rows: 1

   * - core_clk, lane run 24
     - Figure
   * - Register sinks
     - 3,500, 7 to 12 buffers deep
   * - Insertion (min, mean, max)
     - 1.744, 2.002, 2.343 ns
   * - Mean insertion by part
     - tree buffers 1.303, wire 0.428, balancing delay 0.204, gates 0.066 ns
   * - Tree cells
     - 642 ``sg13g2_buf_8``, 24 ``sg13g2_buf_16``, 2 delay ``sg13g2_buf_16``,
       224 dummy loads (0.57 mW, no register behind them)
   * - Leaf level
     - 351 buffers, 341 of them ``sg13g2_buf_8``, 7.3 registers each

Sign-off's instance list put 6.63 mW on the 458 leaf buffers (14.5 uW each)
and 3.45 mW on the 184 buffers above them. The lane clock tree, built to
2.3 ns for shift-mode port skew, held a chain of 15 ``sg13g2_buf_8`` (1.49 ns,
0.13 mW) and 56 tree buffers for 130 registers. Each ``sg13g2_sdfrbpq_1``
took 4.9 uW whether its data moved or not.

What changed
============

Synthesis now gates the clock of every group of two or more registers that
share an enable (Yosys ``clockgate`` onto ``sg13g2_slgcp_1``, test enable on
``scan_en``). The registers that drive an output port and the crossing
registers (Gray pointers, the overflow toggle, synchronizer stages) keep
their multiplexers and the free clock. A lane gets 74 new gates and loses
3,707 cells (23,240 to 19,533), 5.5% of its synthesized area; the top gets
99 and loses 4,246 cells (15,588 to 11,342).

The layout then does four things with the gates:

1. The floorplan folds each gate that synthesis put behind one of the RTL's
   own gates (band engine, MAC and stimulus) into one gate on the free clock,
   with the AND of both enables (17 in a lane). Two gates in series with
   their own trees left registers 1.5 ns late.
2. The clock-tree stage splits each gate into groups of at most eight
   registers, halved across the longer side until each fits, with the gate at
   the group's centre and a leaf buffer beside it. The tree builder is given
   only the clock ports' nets and adds no dummy loads, so it builds nothing
   below a gate and the gate sits where a leaf buffer would.
3. Each leaf buffer is sized down to the smallest that keeps the slew at its
   registers under 0.12 ns at the slow corner.
4. Each gate moves up its branch while that brings its registers nearer the
   mean of the ungated registers (6 of 322 in the lane moved).

Attempts at the tree builder with the gates left whole, all from the same
lane placement and judged at the tree stage:

.. list-table::
   :header-rows: 1

   * - Attempt
     - core_clk mean (ns)
     - Spread (ns)
     - Tree cells
     - Cause
   * - Stock tree, whole gates
     - 2.625
     - 0.508
     - 135 delay and 892 tree buffers
     - The builder balanced each gated subtree with delay buffers on the
       free tree.
   * - ``-no_insertion_delay``
     - 2.026
     - 1.375
     - 877
     - No balancing at all.
   * - Gates split into groups of 8, trees below them
     - 2.033
     - 1.066
     - 1,312, 950 of them ``sg13g2_buf_16``
     - The builder put a ``sg13g2_buf_16`` root and two levels under every
       gate.
   * - Groups of 8, free nets only, no leaf buffer
     - 2.033
     - 1.545
     - 321
     - ``sg13g2_slgcp_1`` drove eight registers at 0.4 to 0.9 ns.
   * - Groups of 8 with leaf buffers, gates not yet folded
     - 1.972
     - 1.384
     - 656
     - Gates in series: an RTL gate drove eight synthesized gates.
   * - Folded, groups of 8 with leaf buffers (lane run 25)
     - 1.780
     - 0.207
     - 660
     -

Lane runs
=========

Lane run 25 (commit ef7fbe8 less its leaf sizing, 8 threads) routed with no
overflow at +0.030 ns, but its ECO stopped: ten hold buffers beside the
wander table's inputs left the incremental global route congested
(GRT-0116). The ECO's incremental route now allows congestion and leaves it
to the detailed router, whose markers it counts (0 in lane run 26).

Lane run 26 (the leaf sizing added, 57 min to the final stage) closed at
+0.102 ns setup and +0.010 ns hold (fast corner), with 0 router markers and 0
antenna violations. Its folded gates' AND cells shared their names with
their output nets, which the sign-off's gate-level simulation refused
(``Cannot add cell ... a signal with the same name``). The net is now named
``..._gate_enable``; sign-off's power check was run on a copy of the routed
database with only those 17 nets renamed.

.. list-table::
   :header-rows: 1

   * - jte_lane
     - Release 1.1 (lane run 24)
     - Lane run 26
   * - Power, sign-off (mW)
     - 33.18
     - 20.27
   * - Clock network
     - 12.17
     - 7.60
   * - Registers
     - 16.78
     - 8.74
   * - Combinational
     - 1.69
     - 1.38
   * - SRAMs
     - 2.54
     - 2.54
   * - Clock gates
     - 5
     - 322
   * - core_clk tree cells
     - 668 buffers, 224 dummy loads
     - 339 tree buffers (42 ``buf_2``, 109 ``buf_4``, 185 ``buf_8``,
       3 ``buf_16``), 321 gate leaf buffers (47 ``buf_2``, 205 ``buf_4``,
       69 ``buf_8``)
   * - core_clk insertion, final (min, mean, max, ns)
     - 1.744, 2.002, 2.343
     - 1.761, 1.937, 2.240
   * - Standard-cell area (um2)
     - 465,983
     - 431,421
   * - Die (um)
     - 877.20 x 1,304.10
     - 877.20 x 1,236.06
   * - 56% outline height (um)
     - 1,332.47
     - 1,261.31

By unit in sign-off's instance list (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Lane run 26
   * - Clock tree buffers
     - 12.15
     - 6.68
   * - Clock gates
     - 0.02
     - 0.92
   * - ``u_measure``
     - 5.97
     - 1.10
   * - ``u_rx``
     - 5.88
     - 5.23
   * - ``u_stim``
     - 2.64
     - 0.40
   * - Port and bus registers
     - 2.00
     - 1.73
   * - Other logic
     - 1.69
     - 1.38
   * - SRAMs
     - 2.54
     - 2.54

The receive side keeps most of its power: its framer, register copies and
PRBS checker take a new word every lane cycle, and their enables are high on
most of the workload.

Gate duty on the workload
=========================

The project's own estimate (``make power-estimate``: a Verilator run of the
workload on the routed netlist with SAIF output, read by OpenSTA at the
typical corner) gave 20.39 mW for lane run 26, against sign-off's 20.27 mW,
with every one of 84,912 pins annotated. Its gate table, by the duty of each
gate's enable:

.. list-table::
   :header-rows: 1

   * - Enable duty
     - Gates
     - Registers
     - Power of gates, leaf buffers and registers (mW)
   * - under 0.01
     - 221
     - 1,557
     - 0.56
   * - 0.01 to 0.1
     - 6
     - 48
     - 0.03
   * - 0.1 to 0.5
     - 61
     - 448
     - 1.63
   * - 0.5 to 0.9
     - 33
     - 241
     - 1.75
   * - 0.9 and over
     - 1
     - 4
     - 0.04

Of a lane's 3,405 registers, 2,296 are gated, at a register-weighted mean
duty of 0.133. A gate with its enable low draws 2.1 uW, a gated register
0.06 uW and an ungated one about 4.9 uW (release 1.1), so a group of two
idle registers saves about 7.6 uW and a single register about 2.7 uW at best.
A register whose enable is high most of the time saves nothing and pays for
the gate, so groups of one are left to their multiplexers and the smallest
group is two.

Lane run 27
===========

Lane run 27 came from one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
in a fresh clone of commit c8d2d5c with an empty build folder (the gate split
by span, the net names of the folded gates fixed). Its top was stopped at
global route (315 overflow, below), but the lane was built and signed off in
full: ``SIGNOFF PASS jte_lane: 29 passed``, power 20.368 mW against the
24.9 mW goal, setup +0.234 ns and hold +0.048 ns in sign-off, 0 DRC markers,
19,533 cells after synthesis, 432,462 um2 of standard cells on a die of
877.20 x 1,236.06 um (57.3%; the 56% outline is 1,263.46 um high). Its
core_clk registers span 1.763 to 2.247 ns at the slow corner (0.483 ns) and
0.732 to 0.967 ns at the fast corner. Later commits change only the top's
branches of the flow, and lane run 28 of the release build has the same GDS
byte for byte.

Top
===

The top uses the same flow, with two differences at the clock-tree stage.
The lanes come off the core clock while the tree is built and rejoin it at
the port, and the tree builder puts every sink into one tree
(``-no_insertion_delay``). With insertion delays it builds a second tree for
the gates and tables, on which the lanes hang too, so the delay that the
top's registers need to meet the lanes' (``delay_top_registers``) reached only
the ungated registers: the first top tree with gates had 1.76 ns of core_clk
spread. The tables are then tapped 1.8 ns ahead of the registers' mean, as in
release 1.1. The strip now takes the rows that 56% gives for the top's own
cells and tables (73) and four more for routing, so the die is 3,652.80 x
1,553.58 um with the lanes of lane run 26.

Scratch top run 15 (the flow of ef7fbe8 with those tree changes, the views
of lane run 26) reached the clock tree stage:

.. list-table::
   :header-rows: 1

   * - jte_top
     - Release 1.1 (top run 14)
     - Top run 15, tree stage
   * - Cells after synthesis
     - 15,588
     - 11,342 (99 gates)
   * - Placed slack, core_clk
     -
     - -0.547 ns
   * - core_clk setup after the tree
     - +0.058 ns
     - +0.001 ns
   * - core_clk registers (min, mean, max, ns)
     - 3.219, 3.346, 3.502 (final)
     - 2.442, 2.877, 3.463
   * - Tree cells on core_clk
     - 669 buffers
     - 256 tree, 62 wire repeaters, 11 delay, 281 gates with their leaf buffers
   * - ring_clk setup
     - +6.335 ns (final)
     - -3.053 ns

The project's estimate on top run 15's tree-stage database, with the workload
simulated on the top's netlist and the netlist of lane run 26 in each lane
(every pin annotated), gives the top's own cells 16.46 mW (clock network
9.71, registers 6.04, combinational 0.71) against 33.02 mW for top run 14 at
the same stage, and 98.01 mW for the block with the four lanes at 20.32 to
20.44 mW each. The registers that synthesis has since put back on the free
clock (below) drew about 3 mW in release 1.1 (``u_mask_check.queue_ms``
1.37, ``queue_pp`` 1.10, ``u_capture.hold_sample`` 0.58) and the ring node's
registers less, so the block should still lie well under the 124.0 mW goal.
This is an estimate at the tree stage; sign-off has not measured the top.

Two faults stopped it there:

- The core_clk spread of 1.02 ns is over the partition's 0.7 ns. Registers
  sit 18 to 24 cells deep, where the lane's sit 9 to 11: the gates moved up
  their branches at many levels (273 of 281), and the wire repeaters after
  the tree went onto some branches only. The ungated registers alone spread
  over 0.58 ns (2.625 to 3.205 ns, against 0.29 ns for all registers of
  top run 14 at the same stage) and the gated ones over 1.02 ns (2.442 to
  3.463 ns), so the free tree itself and the gates' moves both add to it.
- The ring node's registers that load a reply bit from the core clock had
  their enables folded into gates, so the crossing ended at a gate's enable,
  which the crossing bound does not name: -3.053 ns. Synthesis now keeps the
  crossing capture registers of the top on the free clock, and also the
  registers that load a lane output pin, since some of those pins are
  constant in the lane's view and such a register was left as an endpoint
  that no path reached (56 in the top's early sign-off). The top then has
  79 gates (12,778 cells); no layout has been run with that netlist.

Top run 16: the top's clock tree and strip
==========================================

Scratch top run 16 took the netlist with 79 gates (12,778 cells), the views
of lane run 26 and 8 threads, in its own folder. Each step below was judged
at the tree stage or at global route on the same placement, and the changes
were kept in the flow.

Why the spread
--------------

The project's clock tree report, extended to list every register's path,
split top run 15's tree-stage spread as follows:

- The latest ungated registers (``u_map0.input_*`` at the die's west end,
  3.205 ns) sat behind four wire repeaters at the end of a long leaf wire,
  the earliest (``map3_*``, 2.625 ns) behind none.
- Gates that moved up their branch were attached to the tree's long upper
  nets, whose delay then grew for every sink below them (0.20 to 0.26 ns per
  level on the latest paths, against 0.12 ns elsewhere).
- A register-bus gate (``reg_write``, ``reg_addr``) drove registers up to
  800 um from it through four repeaters, and one ring gate drove registers
  1,000 um away: the ring's latest unit came 1.0 ns after its median.

Changes
-------

1. The gate split also halves every group that spans more than 150 um
   (148 gates added at the top instead of 125; in the lane 240).
2. At the top, gates stay where the tree builder puts them. Each register
   on a branch net is moved behind a buffer shared by that net's registers
   (74), so that every register takes its clock through one unit: its gate,
   or the cell that drives its clock pin. Every unit that reaches its
   registers more than 0.05 ns before the latest unit of its clock is then
   delayed by ``sg13g2_buf_1`` cells in front of it, in passes that learn
   each unit's delay per buffer (four passes, 2,276 buffers). After the lane
   taps, the repeaters and legalization, the units are centred on their
   mean again (a unit more than 0.06 ns late loses a buffer, an early one
   gains one).
3. The lane keeps its own balancing (gates moved up short branches), which
   gave 0.231 ns at the tree stage with the 150 um split.

At the tree stage of top run 16, before timing repair:

.. list-table::
   :header-rows: 1

   * - core_clk, top registers
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Spread (ns)
   * - Top run 15 (gates moved up)
     - 2.442
     - 2.877
     - 3.463
     - 1.021
   * - Padded to the latest unit
     - 2.745
     - 2.912
     - 3.242
     - 0.497
   * - Then centred on the mean
     - 2.845
     - 2.911
     - 2.977
     - 0.132

The full clock-tree stage then gave 0.165 ns at the slow corner (2.835 to
3.000 ns) and 0.068 ns at the fast one; ring_clk spread 0.388 ns (3.235 to
3.623 ns), with its registers at 3.315 ns, after the core registers (2.900
ns) rather than just before them as in release 1.1, because its latest unit
set its padding.

The padding costs power. The project's estimate on the tree-stage database
(workload simulated on the top's netlist with lane run 26's netlist in each
lane) gives the top's own cells 25.67 mW (clock network 15.30, registers
9.67, combinational 0.70) and the block 107.22 mW against the 124.0 mW goal;
the 2,276 pad buffers take 5.23 mW of it (2.3 uW each). The rest of the rise
over top run 15's 16.46 mW comes from the registers that synthesis now keeps
on the free clock (``u_mask_check.queue_ms`` 1.37 mW, ``queue_pp`` 1.09,
``u_prbs.block`` 0.95, ``u_capture.read_data`` 0.75 and others, each with its
hold multiplexer). Fewer, slower delay cells in place of chains of
``sg13g2_buf_1`` were not tried.

The strip
---------

Global route on top run 16's placement, all with 100 congestion iterations
allowed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Overflow
     - Result
   * - 79 rows (56% rows plus four), grid of release 1.1
     - 315 (Metal5 234, Metal3 64)
     - -10.26 ns setup in the first repair round, from detours. Every
       congested gcell with cells in it had 24 tracks: the TopMetal1 strap
       columns. With three congestion iterations the worst path was -0.76
       ns (``u_mask_check.queue_fill[0]`` to ``work_pp[16]``).
   * - 79 rows, via stacks under the straps at most two cuts wide
     - 336 (Metal5 241)
     - Metal2 and Metal4 gained 9% of their tracks, Metal3 and Metal5 none;
       the grid was put back.
   * - 83 rows (56% rows plus eight), two-cut via stacks
     - 311 (Metal5 252)
     - 37 overflowing gcells lay inside the lanes' north edge, where nets to
       lane pins at x 2,419 to 2,520 um found no room above it.
   * - 83 rows, routability-driven global placement
     - 5
     - -10.83 ns in the first repair round.
   * - 83 rows, placement density 0.60 instead of 0.65
     - 0 after 35 iterations
     - -14.85 ns in the first repair round, from detours.
   * - 83 rows, Metal5 kept in full (adjustment 0 instead of 0.1)
     - 0 after 26 iterations
     - -0.732, -0.048, then +0.087 ns setup after three repair rounds,
       hold +0.028 ns.

The flow takes the last: 83 rows (die 3,652.80 x 1,576.26 um, 5,757,763
um2), and the top's global route keeps no Metal5 tracks back. At 83 rows the
die lies about 4.5 um of height inside the utilization check's outline of
top run 16's tree-stage cells with lane run 26's outline.

First release build: lane run 28, top run 17
============================================

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build
folder at commit 4dc0234 built lane run 28 (the same GDS as lane run 27) and
top run 17 (runs/make_signoff_runs_28_17.rst).

Both levels pass sign-off (``SIGNOFF PASS``), and both power goals are met:

.. list-table::
   :header-rows: 1

   * - Sign-off power, typical (mW)
     - Release 1.1
     - Release 1.2 build
     - Goal
   * - jte_lane
     - 33.18 (lane run 24)
     - 20.368 (lane run 28)
     - 24.9
   * - jte_top, four lanes included
     - 165.42 (top run 14)
     - 105.596 (top run 17)
     - 124.0

Sign-off setup and hold: lane +0.234 / +0.048 ns, top +0.537 / +0.061 ns.
The top's die is 3,652.80 x 1,576.26 um (5,757,763 um2, 4.8% under release
1.1), with an 83-row strip. The own checks pass but one, below.

The block's core_clk skew
-------------------------

``make check-clocks`` on that build failed one limit: core_clk skew across
the block 0.939 ns against 0.8 ns (slow corner). Each partition is within
its own limit (top 0.329 ns, each lane 0.483 ns), but the lanes' registers
sit 0.51 to 0.54 ns before the top's:

.. list-table::
   :header-rows: 1

   * - core_clk, slow corner (ns)
     - Top registers
     - Lane registers (mean of the four)
     - Difference
   * - Tree stage, before the units were centred
     - 2.756
     - 2.620
     - -0.136
   * - Final (extracted)
     - 3.185
     - 2.648 to 2.679
     - -0.506 to -0.537

The flow matches the lanes to the top's registers at the tree stage, on
estimated wires. From there to the routed block the top's registers moved
0.27 ns later (2.914 to 3.182 ns by the clock tree report, which walks the
tree from the port), while the lanes' registers moved 0.03 ns. By the same
report the top's register insertion grew in its tree buffers (1.936 to
2.102 ns, mean) and its wires (0.187 to 0.274 ns), and hardly at all in the
pad buffers and repeaters (0.598 to 0.616 ns) or the gates and leaf buffers.
A top register lies 19 to 23 cells from the port, and each lane pin hangs
from an upper net of the same tree, so the lanes take only a small part of
the routed wires' extra delay.

The fix, commit 0d663e7: at the top, a first step of the ECO stage
(flow/eco_lane_clocks.tcl) reads the detailed route and its extraction,
and puts ``sg13g2_buf_8`` cells beside each lane's core_clk pin, one at a
time, until the lane's registers (the pin's extracted arrival plus the lane
view's register mean) come within half a buffer of the top's register mean
at the slow corner. Only the new cells move in legalization and only their
nets are routed again; the two ECO rounds that follow repair timing on the
moved clocks. A first trial with ``sg13g2_buf_1`` read 1.32 ns for one
buffer: the lane view gives its core_clk pin 0.283 pF.

A scratch trial of the step on the route of top run 17 (same lane views, 6
threads) gave:

.. list-table::
   :header-rows: 1

   * - Top run 17's route, slow corner
     - Lane registers before (ns)
     - Buffers
     - Lane registers after, by the step's own estimate (ns)
   * - u_lane0
     - 2.664
     - 3
     - 3.118
   * - u_lane1
     - 2.649
     - 4
     - 3.184
   * - u_lane2
     - 2.682
     - 3
     - 3.124
   * - u_lane3
     - 2.651
     - 4
     - 3.198

against the top's registers at 3.185 ns. After the ECO rounds and the final
stage, ``make check-clocks`` read core_clk skew across the block 0.617 ns
(limit 0.8), the top 0.327 ns and each lane 0.483 ns, insertion 3.571 ns at
most; in the flat timing the lanes' register means lie 0.13 to 0.26 ns before
the top's, not 0.51 to 0.54. Flat timing passed both modes at both corners;
its smallest hold moved to the top-to-lane scan paths (+0.015 ns func and
+0.011 ns shift at the fast corner, ``scan_in[9]`` to
``u_lane3/u_measure.u_tie.client_sample[27]/SCD``), while the lane-to-top
paths went from +0.014 to +0.087 ns. ``signoff run --only timing`` of the
trial's top passed with setup +0.556 ns and hold +0.063 ns.

Release 1.2: lane run 29, top run 18
====================================

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build
folder at commit 0d663e7 built lane run 29 (the same GDS as lane runs 27 and
28) and top run 18 in 3 h 02 min, and exited with status 0
(runs/make_signoff_runs_29_18.rst). Up to its detailed route the top gave
the same reports and global-route DEF as top run 17; the ECO step then
put 3 or 4 ``sg13g2_buf_8`` before each lane's core_clk pin (14 in all),
and the final DEF equals the trial's above byte for byte (``cmp``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (lane run 24, top run 14)
     - Release 1.2 (lane run 29, top run 18)
     - Goal or limit
   * - Sign-off power, jte_lane (mW)
     - 33.18
     - 20.368 (38.6% less)
     - 24.9
   * - Sign-off power, jte_top, four lanes included (mW)
     - 165.42
     - 105.743 (36.1% less)
     - 124.0
   * - The top's own cells: clock network / registers / combinational (mW)
     - 14.43 / 17.42 / 0.84
     - 13.738 / 9.708 / 0.825
     -
   * - A lane: clock network / registers / combinational / SRAMs (mW)
     - 12.17 / 16.78 / 1.69 / 2.54
     - 7.691 / 8.740 / 1.394 / 2.542
     -
   * - Sign-off setup / hold, lane (ns)
     - +0.162 / +0.056
     - +0.234 / +0.048
     - >= 0
   * - Sign-off setup / hold, top (ns)
     - +0.524 / +0.074
     - +0.556 / +0.063
     - >= 0
   * - core_clk skew across the block (ns)
     - 0.567
     - 0.617
     - 0.8
   * - core_clk insertion, longest (ns)
     - 3.768
     - 3.571
     - 5.1
   * - Flat func hold, fast corner (ns)
     - +0.033
     - +0.015 (``scan_in[9]`` to ``u_lane3/u_measure.u_tie.client_sample[27]/SCD``)
     - >= 0
   * - Lane die (um)
     - 877.20 x 1,304.10
     - 877.20 x 1,236.06
     - 56% outline: 1,263.46 high
   * - Top die (um2)
     - 6,047,722
     - 5,757,763
     - goal 6,068,300; 56% outline 5,797,428

``signoff run --release`` and ``make handoff`` on this build are in its
run record.

The top's own power in top run 18
---------------------------------

Sign-off's instance list of top run 18 puts 24.27 mW on the top's own cells
(the lanes are counted apart, at 20.368 mW each), against 32.69 mW in top
run 14. Grouped by instance name:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - mW
   * - Clock tree buffers (tree, leaf, gate leaf, branch, SRAM and lane taps)
     - 717
     - 8.092
   * - Clock pad buffers (``sg13g2_buf_1``)
     - 1,753
     - 3.631
   * - Lane clock buffers of the ECO step (``sg13g2_buf_8``)
     - 14
     - 0.372
   * - Clock gates (``sg13g2_slgcp_1``)
     - 229
     - 0.513
   * - Registers of ``u_mask_check``
     - 588
     - 3.037
   * - Registers of ``u_prbs``
     - 315
     - 2.149
   * - Registers of ``u_capture``
     - 418
     - 1.445
   * - Port and bus registers outside the units
     - 1,048
     - 1.328
   * - Registers of ``u_deskew``, ``u_ring``, ``u_map0`` to ``u_map3`` and ``u_bus``
     - 762
     - 1.732
   * - Buffers named ``wire*`` (long-wire repeaters)
     - 227
     - 0.964
   * - Other logic
     - 62,746 (fill and tap cells included)
     - 0.991

The four reset synchronizer registers (0.016 mW) and the SRAMs (0.001 mW)
make up the rest. The clock pad buffers draw 2.1 uW each at sign-off, against the project's
estimate of 2.3 uW at top run 16's tree stage. The 14 buffers that bring
the lanes' clock pins to the top's registers take 0.37 mW, 0.35% of the
block.

By ``make clock-tree-report LEVEL=jte_top STAGE=final`` (slow corner), the
top's core_clk registers (2,837 sinks) sit 5 to 23 cells from the port, at a
mean insertion of 3.182 ns: 2.102 ns in tree buffers, 0.616 ns in wire
repeaters and pad buffers, 0.274 ns in wire, 0.165 ns in gates and their
leaf buffers and 0.024 ns in branch buffers. Its cells are 248
``sg13g2_buf_8``, 76 ``sg13g2_buf_4``, 6 ``sg13g2_buf_2`` and one
``sg13g2_buf_16`` in the tree, 218 gates with 218 leaf buffers (58
``sg13g2_buf_8``, 118 ``sg13g2_buf_4``, 42 ``sg13g2_buf_2``), 71 branch
buffers, and 1,247 ``sg13g2_buf_1`` pads with 39 larger repeaters. Levels 0
to 14 carry 1 to 32 buffers each at a mean fanout of 1.0 to 2.5, the trunk
that spans the 3.65 mm die; the pads sit at levels 15 to 21.

Not done
========

- The lane's lane clock still takes a 15-buffer delay chain and 58 tree
  buffers for 127 registers; it was left as it was.
- The top's 1,753 ``sg13g2_buf_1`` clock pad buffers were not replaced by
  fewer, slower delay cells.

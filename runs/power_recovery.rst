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

This record covers the flow at commit ef7fbe8 and the scratch runs made from
it. No clean ``make signoff`` of release 1.2 has been run yet, so the figures
below are scratch figures, each named with its run.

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

Not yet done
============

- The top after the tree stage, its power, and the fix of its clock spread.
- One clean ``make signoff`` with every own check, ``signoff run --release``
  and ``make handoff``, and the records that follow from them (gray report,
  bonded runs, integration notes, crossings, run table, pictures).
- The lane's lane clock still takes a 15-buffer delay chain and 58 tree
  buffers for 127 registers; it was left as it was.

###########################
Clock-domain crossing plan
###########################

Stevia-JTE has six functional clocks, all asynchronous to each other:
``core_clk``, the four lane clocks and ``ring_clk``. Inside a partition the
lane clock is called ``lane_clk``. Every signal that passes between two of
them uses one of five schemes:

* a two-flop synchronizer (``jte_sync``) on every bit of a Gray-coded bus or
  on a single flag or toggle,
* a reset synchronizer (``jte_reset_sync``), asserted asynchronously and
  released on the second edge of the receiving clock,
* data held stable and qualified by a synchronized flag,
* data through the two-port elastic SRAM, qualified by the synchronized write
  pointer,
* a constant, which is not a crossing in the logic but which the top sees
  without a clock.

Every signal between the top and a partition is on ``core_clk``, apart from
the raw resets and the lane clock, which only pass through the top. In shift
mode one test clock drives every clock pin, and no scan chain crosses a
domain or a level.

This plan covers release 1.3, the hand-off of lane run 30 and top run 20,
built with the flow of commit 2198ce5. The figures in the tables come from
those runs.


Crossings in each lane
======================

The crossings lie between ``lane_clk`` and ``core_clk`` in the receive path
``u_rx`` and at the lane's two raw reset pins. Instance names are relative to
``jte_lane``. The constraints are in ``constraints/jte_lane_crossings.sdc``,
which both modes read, and the section names below are its comment headings.
Each bound there is ``set_max_delay 6.0 -ignore_clock_latency`` from the
launch register to the first receiving flop, with ``set_false_path -hold`` on
the same paths.

.. list-table::
   :header-rows: 1
   :widths: 13 16 16 15 16 24

   * - Crossing
     - From
     - To
     - Scheme
     - Constraint
     - Why it is safe
   * - write pointer, 9 bits
     - ``u_rx.wptr_gray``, lane_clk
     - ``u_rx.u_sync_wptr``, core_clk
     - Gray code, ``jte_sync`` on each bit
     - bound and hold cut, "Gray buses, lane to core"
     - The pointer moves one step per lane edge, so one bit changes. The bits
       arrive within 1.0 ns of each other, so the core samples either the old
       or the new code.
   * - word counter, 16 bits
     - ``u_rx.words_gray``, lane_clk
     - ``u_rx.u_sync_words``, core_clk
     - Gray code, ``jte_sync`` on each bit
     - bound and hold cut, "Gray buses, lane to core"
     - As the write pointer. The counter steps on every lane edge while the
       lane is out of reset.
   * - interpolator phase, 7 bits
     - ``u_rx.phase_gray``, lane_clk
     - ``u_rx.u_sync_phase``, core_clk
     - Gray code, ``jte_sync`` on each bit
     - bound and hold cut, "Gray buses, lane to core"
     - The register only copies ``serdes_phase``. It is safe because the SerDes
       moves the phase by at most one step per ``lane_clk``, which is a rule
       for the chip (see the integration notes).
   * - read pointer, 9 bits
     - ``u_rx.rptr_gray``, core_clk
     - ``u_rx.u_sync_rptr``, lane_clk
     - Gray code, ``jte_sync`` on each bit
     - bound and hold cut, "Gray read pointer, core to lane"
     - The pointer moves one step per read. The lane's view lags, so the
       buffer's fill is over-estimated and never under-estimated.
   * - dropped words, 1 bit
     - ``u_rx.overflow_toggle``, lane_clk
     - ``u_rx.u_sync_overflow``, core_clk
     - toggle, ``jte_sync``
     - bound and hold cut, "Overflow toggle, lane to core"
     - The toggle changes at most once per lane cycle (at least 11.95 ns), so
       every level lasts longer than a core cycle (7.272 ns) and no flip is
       missed.
   * - elastic data, 32 bits
     - ``u_rx.u_elastic`` port A, lane_clk
     - ``u_rx.u_elastic`` port B, core_clk
     - two-port SRAM, qualified by the write pointer
     - none needed, since no arc of the SRAM's timing view joins the two
       ports
     - The core reads an address only once its synchronized write pointer
       shows the word, at least three core cycles (21.8 ns) after the write
       edge. The lane writes an address again only after its view of the read
       pointer has passed it. The two ports never meet on one address.
   * - restart from the core
     - ``u_rx.restarting``, core_clk
     - ``u_rx.u_reset_from_core``, lane_clk
     - ``jte_reset_sync``
     - bound and hold cut, "Resets between the sides"
     - Assertion reaches the write side at once, with no lane clock needed.
       Release passes two lane flops.
   * - lane reset to the core side
     - ``u_lane_reset.stage2``, lane_clk
     - ``u_rx.lane_up_stage1`` and ``lane_up_stage2``, core_clk
     - two-flop synchronizer, cleared at once only while the core reset is
       also low
     - bound and hold cut, "Resets between the sides"
     - Assertion and release both pass two core flops, so the read reset
       asserts on a core edge (see "Reset-domain crossings").
   * - lane reset to the lane side
     - ``u_rx.lane_up_stage2``, core_clk
     - ``u_rx.u_reset_to_lane``, lane_clk
     - ``jte_reset_sync``
     - bound and hold cut, "Resets between the sides"
     - Assertion reaches the lane side at once, with no lane clock needed,
       in the same instant as the read reset. Release passes two lane
       flops.
   * - raw lane reset
     - ``lane_rst_n`` pin, asynchronous
     - ``u_lane_reset``, lane_clk
     - ``jte_reset_sync``
     - bound from the pin and hold cut, "Raw resets"
     - Asynchronous assertion, release on the second lane edge.
   * - raw core reset
     - ``core_rst_n`` pin, asynchronous
     - ``u_core_reset``, core_clk
     - ``jte_reset_sync``
     - bound from the pin and hold cut, "Raw resets"
     - Asynchronous assertion, release on the second core edge.

No lane-stopped flag crosses from the lane. Stop detection runs in the core
domain on the synchronized word counter, so it works while the lane clock is
stopped.

Gray buses
----------

Each Gray launch register drives its synchronizer with no logic between.
After the second flop each bus is converted to binary in one register, so a
value is in use three receiving cycles after the launching edge.

A reset changes a Gray bus in more than one bit at once. A lane reset clears
the launch registers only when the read reset clears every core-side
synchronizer, so the core never samples a cleared launch register and no
stale value is compared. When the core starts a
restart, ``wptr_gray`` jumps to zero while the core's synchronizer is still
running. The core ignores that synchronizer for the eight cycles of its
restart timer, which covers the jump.

Restart handshake
-----------------

The restart uses the reset synchronizers as a handshake. The core holds the
write side in reset through ``u_reset_from_core`` for as long as it
restarts. The lane's synchronized reset passes ``lane_up_stage1`` and
``lane_up_stage2`` on ``core_clk``, which assert the core's read reset on a
core edge and clear the lane side through ``u_reset_to_lane`` at the same
moment. Each release passes two flops of the receiving clock.
The restart ends only after the core has seen the word counter move, so both
clocks are known to run. In test mode both synchronizers pass their input
straight through. The sequence is given in the specification, under
"Restart".


Crossings in the top
====================

The top's own crossings lie between ``ring_clk`` and ``core_clk`` in the ring
node ``u_ring`` and the request executor ``u_bus``. The constraints are in
``constraints/jte_top_crossings.sdc``, which both modes read.

.. list-table::
   :header-rows: 1
   :widths: 13 16 16 15 16 24

   * - Crossing
     - From
     - To
     - Scheme
     - Constraint
     - Why it is safe
   * - request flag
     - ``request``, ring_clk
     - ``u_bus.u_sync_request``, core_clk
     - ``jte_sync``
     - bound and hold cut, "Ring request, ring to core"
     - Four-phase handshake on two levels. Each level stays until the other
       side has answered it, or for 128 ring cycles when the core is in
       reset, so the receiving side never misses a change.
   * - acknowledge flag
     - ``acknowledge``, core_clk
     - ``u_ring.u_sync_acknowledge``, ring_clk
     - ``jte_sync``
     - bound and hold cut, "Core reply, core to ring"
     - As the request flag.
   * - core ready
     - ``core_ready``, core_clk
     - ``u_ring.u_sync_core_ready``, ring_clk
     - ``jte_sync``
     - bound and hold cut, "Core reply, core to ring"
     - A level that changes only at a core reset and after it. It feeds the
       ring side's sticky in-reset flag.
   * - request data
     - ``request_address`` (16), ``request_write``, ``request_data`` (32),
       ``request_dropped`` (16), ring_clk
     - ``u_bus.take_address``, ``capture_address``, ``capture_buffer``,
       ``mask_write``, ``mask_sram_wdata``, ``regs_dropped``, core_clk
     - held, qualified by the request flag
     - bound and hold cut, "Ring request, ring to core"
     - Loaded at least one ring cycle (20 ns) before the request rises and
       held until the acknowledge is seen. The core reads it only after its
       synchronized request is high.
   * - reply data
     - ``reply_data`` (64), ``reply_status`` (2), ``reply_clear_dropped``,
       core_clk
     - ``u_ring.service_data``, ``u_ring.service_status``,
       ``u_ring.dropped``, ring_clk
     - held, qualified by the acknowledge flag
     - bound and hold cut, "Core reply, core to ring"
     - Loaded in the cycle the acknowledge rises and held until the next
       access. The ring side reads it two ring cycles later, after its
       synchronized acknowledge is high.
   * - raw ring reset
     - ``ring_rst_n`` pin, asynchronous
     - ``u_ring_reset``, ring_clk
     - ``jte_reset_sync``
     - bound from the pin and hold cut, "Raw resets"
     - Asynchronous assertion, release on the second ring edge.
   * - raw core reset
     - ``core_rst_n`` pin, asynchronous
     - ``u_core_reset``, core_clk
     - ``jte_reset_sync``
     - bound from the pin and hold cut, "Raw resets"
     - Asynchronous assertion, release on the second core edge.
   * - resets into the lanes
     - ``core_rst_n`` and ``lane_rst_nN`` pins, asynchronous
     - ``core_rst_n`` and ``lane_rst_n`` pins of ``u_laneN``
     - passed through, synchronized in the lane
     - bound from the pin and hold cut, "Raw resets"
     - Each partition synchronizes both raw resets at its own level (the last
       two rows of the lane table).
   * - constant result bits
     - ``res_pp[23:19]`` and ``res_band[1:0]`` of ``u_laneN``, no clock
     - ``u_mask_check.queue_pp``, ``u_mask_check.queue_band``, core_clk
     - constant
     - none needed, since the lane's timing views give these pins no clock
     - The lane ties them to 0. It uses 19 bits of ``res_pp`` and has one
       band.

The request and reply data registers have no reset, so a reset on one side
never changes data that the other side is using. The handshake across resets
of either side is given in the specification, under "Handshake across
resets".


Reset-domain crossings
======================

A register that samples a register of another reset on the same clock sees
that register clear at the moment its reset asserts. If the assertion falls
at any point of the clock cycle, one edge can take some bits cleared and
others not, or go metastable. Every such pair is therefore safe in one of two
ways: the source's reset also clears the receiver, or it asserts on an edge of
the receiver's clock and keeps its recovery and removal checks.

Each lane's receive path has these resets:

.. list-table::
   :header-rows: 1
   :widths: 16 14 38 32

   * - Reset
     - Clock
     - Registers
     - Asserted by
   * - core reset (``u_core_reset``)
     - core_clk
     - framer, descrambler, lane checker, aligned outputs, register block,
       TIE, bands and every other core register of the lane
     - ``core_rst_n``, at once
   * - read reset (``read_rst_n``)
     - core_clk
     - restart state, read pointer, core-side synchronizers, stop detector,
       measurement outputs, SRAM output register, ``dsk_spare``
     - the core reset at once, or ``lane_up_stage2`` on a core edge
   * - overflow copy (``lane_up``)
     - core_clk
     - ``u_sync_overflow`` and ``overflow_seen``
     - ``lane_up_stage2`` on a core edge, or at once with the core reset
       and the lane reset both low
   * - lane side (``u_reset_to_lane``)
     - lane_clk
     - SerDes port registers, word counter, ``words_gray``, ``phase_gray``,
       overflow toggle
     - ``lane_up_stage2``, at once
   * - write reset (``write_rst_n``)
     - lane_clk
     - write pointer, ``wptr_gray``, ``u_sync_rptr``, the lane's view of the
       read pointer
     - the lane-side reset, or ``u_reset_from_core`` at once

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Source
     - Receivers
     - Why it is safe
   * - read reset and overflow copy
     - core-reset registers: TIE input stage, register block events and
       read data, framer, lane checker and aligned outputs in the lane,
       deskew and bonded checker in the top
     - The lane reset asserts them from ``lane_up_stage2`` on a core edge,
       timed by recovery and removal checks, so the next edge sees them
       wholly cleared. The core reset clears the receivers too.
   * - core reset
     - read reset and overflow copy
     - Both contain the core reset, except the overflow copy, which the core
       reset alone leaves running with its source.
   * - lane side, write reset
     - core side
     - These are clock-domain crossings, listed above. The lane side clears
       only in the instant that the read reset clears every core-side
       synchronizer.
   * - write reset
     - overflow toggle, on the lane-side reset
     - At a restart the write side clears at any point of a lane cycle. If a
       word is being dropped then, the toggle either counts it or not, and
       either is right. A metastable toggle feeds only itself and its
       synchronizer.
   * - lane-side reset
     - write reset registers
     - The write reset contains the lane-side reset, so both clear.

The top's registers are on the core reset or the ring reset. The ring and
the core cross only through the handshake above, on different clocks.

Bounds and spread
=================

No crossing is cut by a full false path or by clock groups. Each one keeps a
``set_max_delay -ignore_clock_latency 6.0`` bound, the specification's longest
maximum delay, and its hold check is removed. Both modes read the same bounds
because the clock trees differ in insertion between the modes. In the flow,
where ``scan_en`` and ``test_mode`` are left free, they and the raw resets also
get an input delay of 0 on each clock they reach and the same bound. Sign-off
holds ``scan_en`` and ``test_mode`` by case analysis, 0 in func mode and 1 in
shift mode.

The 6.0 ns bound is shorter than the fastest receiving period (7.272 ns), so
a Gray value is captured at most one receiving cycle after the ideal moment
and the latency of three receiving cycles holds. The held data of the ring
handshake is stable for at least 20 ns before its flag starts through a
synchronizer, which leaves at least 14 ns of margin over the bound.

The bits of each Gray bus must reach their first synchronizer flops within
1.0 ns of each other. This spread is far below the shortest launching period
(7.272 ns), so two successive codes never mix. The launch flops and the first
synchronizer stage of each bus sit together at the elastic SRAM's control
pins, which keeps both the delay and the spread short.

Gated clocks
============

From release 1.2 on, the design gates the clock of register groups that
share an enable. Each gate (``sg13g2_slgcp_1``) takes its clock from the free
tree of one clock and drives registers of that clock only, so no gate makes
a new domain and no crossing passes through a gate. A gate's enable is a signal of its own
domain, timed by the gate's own setup and hold checks against its clock.
The gate's test enable is ``scan_en``, so that every register shifts in
shift mode.

Synthesis leaves on the free clock, with their hold multiplexers:

- the registers that drive an output port, and in the top those that load
  a lane output pin;
- every crossing register: the Gray pointer and counter launch flops, the
  overflow toggle, the synchronizer stages, and in the top every register
  of the ring node, the register bus's address capture, and the capture
  address, capture buffer, mask write and drop-count registers that load
  data from the ring side.

A crossing therefore starts and ends at a register on a free clock, and the
crossing bounds above name the same registers as in release 1.1. The one
gate that took a ring reply bit as its enable in the first top layout with
gates (top run 15) ended a crossing at that enable; synthesis has kept the
capture registers free since.

Checks
======

============================================ ===============================================
What                                         How it is checked
============================================ ===============================================
Every crossing has a listed scheme and the   sign-off crossing check on the final netlist of
netlist has its structure                    each level, in func mode (shift mode only
                                             shifts the chains and is not searched)
Every crossing path is bounded, and no       sign-off timing (constrained, exceptions) and
bound is longer than 6.0 ns                  the early check in CI
Gray-bus spread within 1.0 ns and delay      ``make check-gray`` on each lane as placed in
within 6.0 ns, every bus of all four lanes   the top, at the slow and fast corners with
                                             each level's parasitics; the figures stand in
                                             the Gray-bus report in runs/
Gray coding, one bit per edge                assertions in the receive path on the write
                                             pointer, read pointer and word counter launch
                                             registers, and a bench assertion on each
                                             ``serdesN_phase`` at every ``lane_clkN`` edge,
                                             active in every bench run
No stale pointer compared after a restart    bench runs of each reset alone in mid-traffic,
                                             of a stopped lane clock and of a software
                                             restart
Handshake across resets                      bench runs of a ring reset and a core reset in
                                             mid-access, and of an access in the first
                                             cycle after each reset ends
Lane reset reaches the read side only on a   probe on each lane's read reset in the RTL
core edge                                    probe build (``make bench-probes``, part of
                                             ``make ci``), runs ``resets``, ``capture``
                                             and ``bond_restart``
No chain ends on a synchronizer              sign-off crossing check after layout
============================================ ===============================================

The sign-off crossing check does not judge Gray coding, data stability,
reconvergence or the order of resets, which is why the bench covers those.
The interpolator phase is only registered from ``serdes_phase``, so its one
step per ``lane_clk`` is a rule for the SerDes. Its crossing starts at
``phase_gray``. The path from the ``serdesN_phase`` pins to the port register
is a ``lane_clk`` path, judged by setup and hold, and the Gray check reports
it without holding it to the crossing limits. The testbench keeps that rule
in every run and asserts it at the ports (``serdes_phase_gray``): one bit and
one step at most between two lane clock edges.

In shift mode both ends of every crossing are on ``test_clk``, and the hold
cuts of the crossing bounds then lie inside one clock. They remove no real
check. With ``scan_en`` at 1 every register is a scan flop whose next state is
``SCD``, by the cell's function ``(SCE & SCD) | (!SCE & D)``, so no functional
``D`` input is captured while shifting.

No scan chain ends on the first stage of a synchronizer or on a Gray launch
flop. The scan output's load would otherwise add to the bus spread.


Results
=======

Sign-off's crossing check found every crossing of the final database of each
level in func mode and matched each one to a ``[[crossing]]`` entry of ``signoff/jte_lane.toml``
or ``signoff/jte_top.toml``. Neither level had an unlisted crossing or a
register without a clock.

.. list-table::
   :header-rows: 1
   :widths: 12 40 18 15 15

   * - Level
     - Entry (scheme, first name listed)
     - Covers
     - Crossings
     - Run
   * - lane
     - synchroniser, ``u_rx.wptr_gray``
     - write pointer, word counter, phase
     - 32
     - lane run 30
   * - lane
     - synchroniser, ``u_rx.rptr_gray``
     - read pointer
     - 9
     - lane run 30
   * - lane
     - synchroniser, ``u_rx.overflow_toggle``
     - dropped words
     - 1
     - lane run 30
   * - lane
     - reset, ``core_rst_n``
     - raw resets, the restart and both legs of the lane reset
     - 10
     - lane run 30
   * - top
     - synchroniser, ``request``
     - request, acknowledge, core ready
     - 3
     - top run 20
   * - top
     - qualified, ``request_address``
     - request data
     - 65
     - top run 20
   * - top
     - qualified, ``reply_data``
     - reply data
     - 82
     - top run 20
   * - top
     - other, ``core_rst_n``
     - resets into the lanes
     - 8
     - top run 20
   * - top
     - reset, ``core_rst_n``
     - raw core and ring resets
     - 4
     - top run 20
   * - top
     - static, ``u_lane*.res_pp[19]``
     - constant result bits
     - 56
     - top run 20

The lane has 52 crossings and the top 218. Sign-off's timing of both levels
found every path between clocks timed or bounded in both modes, every
exception with a reason and matching paths, no blanket exception, and no
bound longer than 6.0 ns (23 exceptions in the lane, 11 in the top).

``make check-gray`` measured the Gray buses of all four lanes of lane run 30
as placed in top run 20, at the slow corner, with clocks propagated, 5% OCV
and the extraction scaled by 1.12 as sign-off does. The four lanes gave the
same figures, which are listed below. The spread runs from the early arrival
of the faster edge to the late arrival of the slower one. The fast corner is
in the Gray-bus report.

===== ==== ================= ============= =====================
Bus   Bits Longest delay     Spread        Limits
===== ==== ================= ============= =====================
wptr  9    0.494 ns          0.136 ns      6.0 ns and 1.0 ns
rptr  9    0.594 ns          0.263 ns      6.0 ns and 1.0 ns
words 16   0.462 ns          0.134 ns      6.0 ns and 1.0 ns
phase 7    0.545 ns          0.117 ns      6.0 ns and 1.0 ns
===== ==== ================= ============= =====================

The chain ends were read from the flow's chain trace at global placement and
from the final netlists of lane run 30 and top run 20, in which each
``scan_out`` is driven through buffers by the same flop. The chains end on
``u_rx.u_regs.counter[120]``,
``u_measure.u_band_engine.g_band[0].u_state.sum[15]`` and
``u_rx.words[14]`` in the lane, and on ``mask_failures[23]``,
``u_mask_check.state[2]`` and ``u_ring.in_data[9]`` in the top. None of them
is a ``stage1`` flop or a Gray launch flop. ``make check-floorplan`` was not
run on the placed databases of these runs.


What was checked and what was not
=================================

.. list-table::
   :header-rows: 1
   :widths: 32 42 26

   * - Property
     - How it is checked
     - Run and result
   * - Every crossing has a listed scheme, and the synchronizer structure is
       present
     - sign-off's crossing check on the final database of each level, func mode
     - lane run 30, top run 20: pass
   * - Every crossing path is bounded, no bound is over 6.0 ns, every
       exception has a reason
     - sign-off timing (constrained, exceptions), both modes, three corners
     - lane run 30, top run 20: pass
   * - Gray spread within 1.0 ns and delay within 6.0 ns
     - ``make check-gray`` on every lane as placed in the top
     - lane run 30 in top run 20: pass
   * - Gray coding, one bit per edge
     - assertions ``wptr_gray_step``, ``words_gray_step`` and ``rptr_gray_step``
       in ``jte_lane_rx``, active in every bench run
     - eleven bench runs in sign-off of top run 20: pass
   * - No stale pointer compared after a restart
     - bench runs of each reset alone in mid-traffic, of a stopped lane clock
       and of a software restart
     - sign-off bench of top run 20: pass
   * - Handshake across resets
     - bench runs of a ring reset and a core reset in mid-access, and of an
       access in the first cycle after each reset ends
     - sign-off bench of top run 20: pass
   * - No chain ends on a synchronizer's first stage
     - ``make check-floorplan`` on the placed database
     - not run on lane run 30 and top run 20. Their chain ends, read from
       the final netlists, are listed above.

The following were not checked by any tool, and rest on the design arguments
above.

* Sign-off's crossing check judges structure only. It leaves Gray coding,
  pulse widths and the stability of held data to the bench, and it does not
  judge reconvergence of separately synchronized signals. No other check
  covers reconvergence.
* The crossing inside the elastic SRAM is not seen by any check, because the
  SRAM takes two unrelated clocks. The bench checks the data that leaves the
  buffer (frame alignment and PRBS-31), and a word read from an address
  during its write would show there as an error. The SRAM model that the
  bench uses does not flag a collision.
* The bench's ``serdes_phase_gray`` assertion checks the phase that the
  bench itself drives. Whether the chip's SerDes keeps the one-step rule is
  for the chip to show.
* The top's crossing check sees the lane as a hardened block and does not
  look inside it. The lane's crossings are covered by the lane's own
  sign-off. Sign-off lists the top's "other" and "static" entries with their
  reasons and does not verify them.
* Shift mode was not searched for crossings, because every clock pin carries
  the one test clock there.
* No mean time between failures was computed for the two-flop synchronizers.
* ``make check-floorplan`` checks the chain ends for ``stage1`` flops only,
  and it was not run on the databases of lane run 30 and top run 20. That no
  chain of these runs ends on a ``stage1`` or Gray launch flop was read from
  the chain ends listed above. On a final database its chain trace stops at
  the delay cells that the ECO adds and reports the chains as broken, so it
  is run on the placed database. The scan shift simulation passes every
  chain of both final netlists.

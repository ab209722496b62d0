#################################################################
Release 1.3: receive and capture repairs, lane run 30, top run 20
#################################################################

Release 1.3 carries four RTL repairs into a new layout of both levels. Each
repair has a check of its own that fails on the RTL of release 1.2 (commit
59f982b) and passes on the repaired RTL. The layout is lane run 30 and top
run 20, built with the flow of commit 2198ce5 and signed off with
``SIGNOFF PASS`` at both levels.

Repairs
=======

.. list-table::
   :header-rows: 1
   :widths: 18 32 26 24

   * - Item
     - Cause and repair
     - Check
     - On the RTL of 59f982b
   * - PRBS-31 polarity
     - Both checkers took a bit as right when it equalled the XOR of the
       bits 28 and 31 before it. ITU-T O.150 defines the 2^31 - 1 pattern
       as the register's inverted output, so every bit of that pattern was
       an error bit. ``jte_rx_prbs`` and ``jte_bonded_prbs`` now count a bit
       as an error when that XOR with the bit itself is 0. The model, the
       generated line frame case and the bench's line source send the O.150
       pattern.
     - ``resets``: lock and no error 4,000 cycles after framing, three
       error bits for one flipped line bit. ``bonded_plus`` and
       ``bonded_minus``: PRBS_STATUS 3 and PRBS_ERRORS 0 after 20,000
       cycles of lock
     - ``lane 0 RX_STATUS 00000301 4,000 cycles after framing on a clean
       O.150 line``; ``PRBS_STATUS (0008) reads 00000001, expected
       00000003``, PRBS_ERRORS 0x00167e80
   * - RX_OVERFLOWS after a core reset
     - ``overflow_toggle`` cleared only with the lane, and its synchronizer
       and ``overflow_seen`` with the core reset as well, so a core reset
       after an odd count left a difference that was counted as a dropped
       word. The synchronizer and ``overflow_seen`` now clear only with the
       lane reset, like the toggle, and track it through a core reset.
     - ``bonded_plus``: odd count, reads free, core reset alone for ten
       cycles, every count 0 at once and 400 cycles later
     - ``lane 1 RX_OVERFLOWS reads 0000000000000001 ... 68 core cycles
       after a core reset alone, expected 0``
   * - Lane reset into core registers
     - The read reset asserted the moment ``lane_rst_nN`` fell, at any point
       of the core cycle, while registers on the core reset alone sample
       what it clears. The lane reset now passes two core flops
       (``lane_up_stage1``, ``lane_up_stage2``), so the read reset asserts
       on a core edge with recovery and removal checks, and the lane side
       clears from ``lane_up`` through ``u_reset_to_lane`` in the same
       instant, after which no cleared lane register can reach the core.
       With the core reset also low, ``lane_up`` clears at once.
     - ``make bench-probes``: ``read_reset_on_core_edge`` on every fall of
       each lane's read reset, with lane resets driven at seven phases of
       the core cycle in ``resets``
     - ``lane 0 read-side reset fell at 290111000, 5.318 ns after the last
       rising core_clk edge, with core_rst_n high`` (all 32 lane resets of
       ``resets``)
   * - CAPTURE_STATUS at a change of buffer
     - ``fill_buffer`` moved one edge after the full flag, so for one cycle
       the status named the full buffer and showed a stop. The full flags
       and the fill buffer now change on the same edge, and bit 3 is both
       full flags.
     - ``make bench-probes``: ``capture_status_rule`` in every core cycle;
       ``capture``: CAPTURE_STATUS read back to back through five changes
     - ``capture at 71226000: full 01, filling buffer 0, stopped 1`` (the
       register reads alone did not meet the one cycle)

The read-reset probe checks the instant of the reset edge, because a
zero-delay simulation cannot show a half-cleared register. The crossing plan
now has a section on reset-domain crossings. The proof of the sby survivor
``rx_sync_rptr`` needed invariants on the new reset chain, and the mutation
patches were regenerated on the new line numbers. ``make equivalence``: nine
proofs pass, and each proof fails on its bad mutation.

Build
=====

``make signoff THREADS=8`` from an empty build folder at 4151812 (the RTL
repairs) stopped in the lane's ECO stage::

    eco: antenna round 1, 1 violations
    [INFO GRT-0015] Inserted 1 diodes.
    [ERROR DRT-0352] Input route guides are congested.

repair_antennas routes the diode's net again globally and marks its guides
congested next to the five hold buffers at the wander table's inputs. From
b858852 the ECO makes those guides again unmarked before the round's
detailed route (``eco: 21 congested guides marked plain``), and the router
left 0 markers. The build then went on to lane run 30 and top run 19.

Top run 19 passed sign-off but for ``gatesim``, and two own checks failed:

- Flat timing at the fast corner missed hold by 0.020 ns (func) and
  0.028 ns (shift) from ``scan_in[9]`` to
  ``u_lane3/u_measure.u_tie.ideal_sample[26]/SCD``. The top's views read
  +0.001 ns at ``u_lane3/scan_in[0]``, and the hold ECO took only negative
  slack. From 1cce5c7 it also takes lane pins below its 0.05 ns margin.
- ``gatesim`` failed from random starts (seeds 2 and 3) with
  ``words_gray_step`` at 12 ns in ``u_lane2``. A derived reset that starts
  low gives no falling edge in simulation, so the lane side kept its random
  state for an edge. From 2198ce5 the Gray assertions arm once their side
  has left reset. Synthesis reads them unarmed, and both levels' netlists
  stayed byte for byte the same.

A copy of that build folder was then brought to 2198ce5 with ``make final``
of both levels. The lane's ECO ran again and gave the same GDS (``cmp``),
synthesis ran again and gave the same netlists, and the top's ECO stage ran
again from top run 19's detailed route, as top run 20::

    eco: hold repair in func mode
    eco: hold u_lane3/scan_in[0] 0.001 ns, setup 2.173 ns
    eco: hold u_lane3/scan_in[0] 0.237 ns, setup 1.576 ns
    eco: hold u_lane3/scan_in[1] 0.013 ns, setup 2.125 ns
    eco: hold u_lane3/scan_in[1] 0.249 ns, setup 1.530 ns
    eco: 2 delay cells for hold added

Stages
======

Lane run 30: synthesis 19,471 cells (3,407 flops), outline 877.20 x
1,232.28 um (322 rows), global route overflow 0, detailed route 0 markers,
ECO 5 hold buffers and 3 shift-mode delay cells, final setup +0.502 ns
(slow) and hold +0.008 ns (fast), utilization 57.2%.

Top run 20: synthesis 12,842 cells (3,135 flops), ``top strip 83 rows``,
``top outline 3652.80 x 1572.48 um``, ``clock pads: 1960 buffers``, global
route overflow 0, detailed route 0 markers. The ECO's first step::

    eco: top registers at 3.241 ns on core_clk (slow_1p08V_125C, extracted)
    eco: u_lane0 registers at 2.773 ns, 0.469 ns before the top's; 3 buffers of 0.430 ns bring them to 3.202 ns
    eco: u_lane1 registers at 2.732 ns, 0.509 ns before the top's; 4 buffers of 0.511 ns bring them to 3.243 ns
    eco: u_lane2 registers at 2.686 ns, 0.556 ns before the top's; 4 buffers of 0.511 ns bring them to 3.196 ns
    eco: u_lane3 registers at 2.733 ns, 0.508 ns before the top's; 4 buffers of 0.521 ns bring them to 3.255 ns

Final: setup +0.323 ns (slow), utilization 53.3%.

.. figure:: jte_top_final.png
   :alt: Routed top of top run 20

   Top run 20, routed and filled.

.. figure:: top_run20_congestion.png
   :alt: Global-route congestion of top run 20

   Top run 20 at global route: no cell with overflow.

Sign-off and checks
===================

Both levels in that build folder, the lane's first, since the top's LVS
needs the lane's passing sign-off::

    SIGNOFF PASS jte_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jte_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``--record`` wrote their figures to runs/signoff.csv. ``make -k checks``:
``checks: passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (lane run 29, top run 18)
     - Release 1.3 (lane run 30, top run 20)
   * - Power, typical, workload (mW), lane / top
     - 20.368 / 105.743
     - 20.299 / 106.547
   * - core_clk setup, slow (ns), lane / top
     - +0.234 / +0.556
     - +0.606 / +0.405
   * - Hold (ns), lane / top
     - +0.048 / +0.063
     - +0.030 / +0.059
   * - Flat hold, fast, func / shift (ns)
     - +0.015 / +0.011
     - +0.008 / +0.008
   * - core_clk skew across the block (ns)
     - 0.617
     - 0.565
   * - Die (um2), lane / top
     - 1,084,272 / 5,757,763
     - 1,080,956 / 5,743,955
   * - Synthesis cells, lane / top
     - 19,533 / 12,778
     - 19,471 / 12,842
   * - IR drop, lane
     - 0.098%
     - 0.106%
   * - Mutants caught, lane / top (all, control)
     - 93.3%, 90.0% / 96.7%, 90.0%
     - 93.3%, 90.0% / 96.7%, 90.0%

The smallest flat hold margin is now inside the lanes, +0.008 ns from
``u_laneN/rb_wdata[3]`` to the wander table's SRAM at the fast corner; the
lane's own sign-off reads +0.030 ns there.

``signoff run --release`` on that build, each level into a folder of its
own: see the README's release table.

Rebuild from an empty build folder
==================================

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
2198ce5 with an empty build folder ran from 02:06 to 03:34 (88 minutes), with
the release runs above beside it for part of the time. It gave the same GDS
as lane run 30 and top run 20 at both levels (``cmp``), the same
runs/signoff.csv, ``SIGNOFF PASS`` at both levels and ``checks: passed``.

Not done
========

- The mutant draw is the same as in release 1.2 (lane survivors 9, 29, 94,
  99; top 29, 93, 103), and the survivors' answers stand.
- The read-reset probe checks when the reset falls, not the order in which
  the read side and the lane side then clear, and it runs only in the probe
  build, since sign-off's bench may not reach inside the design.

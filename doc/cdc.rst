###########################
Clock-domain crossing plan
###########################

Stevia-JTE has six functional clocks that are asynchronous to each other:
``core_clk``, the four lane clocks and ``ring_clk``. Every signal that passes
between them goes through one of four schemes:

* a two-flop synchronizer (``jte_sync``) on every bit of a Gray-coded bus or a
  single flag,
* a reset synchronizer (``jte_reset_sync``), asserted asynchronously and
  released on the second edge of the receiving clock,
* data held stable and qualified by a synchronized flag or pointer,
* data through the two-port elastic SRAM, qualified by the synchronized write
  pointer.

Nothing else crosses. In shift mode all clocks are one test clock and no
chain crosses a domain.


Crossings in each lane
======================

Each lane partition has the following crossings between its ``lane_clk`` and
``core_clk``. The launch registers and synchronizer instances are in
``u_rx``.

.. list-table::
   :header-rows: 1
   :widths: 17 8 10 21 21 23

   * - Crossing
     - Width
     - Direction
     - Launch
     - Receiver
     - Scheme
   * - write pointer
     - 9
     - lane to core
     - ``wptr_gray``
     - ``u_sync_wptr``
     - Gray code, two flops per bit
   * - read pointer
     - 9
     - core to lane
     - ``rptr_gray``
     - ``u_sync_rptr``
     - Gray code, two flops per bit
   * - word counter
     - 16
     - lane to core
     - ``words_gray``
     - ``u_sync_words``
     - Gray code, two flops per bit
   * - interpolator phase
     - 7
     - lane to core
     - ``phase_gray``
     - ``u_sync_phase``
     - Gray code, two flops per bit
   * - dropped words
     - 1
     - lane to core
     - ``overflow_toggle``
     - ``u_sync_overflow``
     - toggle, two flops
   * - elastic data
     - 32
     - lane to core
     - ``u_elastic`` port A
     - ``u_elastic`` port B
     - SRAM, qualified by the write pointer
   * - restart from the core
     - 1
     - core to lane
     - restarting flag
     - ``u_reset_from_core``
     - reset synchronizer
   * - restart from the lane
     - 1
     - lane to core
     - synchronized lane reset
     - ``u_reset_from_lane``
     - reset synchronizer
   * - raw lane reset
     - 1
     - pin to lane
     - ``lane_rst_n``
     - ``u_lane_reset``
     - reset synchronizer
   * - raw core reset
     - 1
     - pin to core
     - ``core_rst_n``
     - ``u_core_reset``
     - reset synchronizer

No lane-stopped flag crosses from the lane. Stop detection runs in the core
domain on the synchronized word counter, so it works while the lane clock is
stopped.

Gray buses
----------

Each Gray launch register drives its synchronizer with no logic between.
The write pointer and the word counter step by one on a lane edge, and the
read pointer by one on a core edge, so each changes in exactly one bit.
``phase_gray`` is loaded from the port register of ``serdes_phase``, which the
CDR moves by at most one step per ``lane_clk``. After the second flop, each
bus is converted to binary in one register, so a value is in use three
receiving cycles after the launching edge.

A reset clears a Gray bus in more than one bit at once. A lane reset clears
the launch registers and, through the restart, every core-side synchronizer
at the same moment, so nothing stale is compared. When the core starts a
restart, ``wptr_gray`` jumps to zero while the core's synchronizer is still
running. The core ignores that synchronizer for the eight cycles of its
restart timer, which covers the jump.

Toggle and SRAM data
--------------------

Each dropped word flips ``overflow_toggle``, and the core counts every flip
that it sees. A lane cycle (at least 11.95 ns) is longer than a core cycle, so
every level lasts at least one core cycle and no flip is missed.

A word is written to ``u_elastic`` on the same lane edge that advances the
write pointer. The core reads that address only after its synchronized view of
the pointer shows the word, at least three core cycles (21.8 ns) after the
write edge, which is more than the SRAM's write cycle of one lane period. The
lane writes an address again only after its own view of the read pointer has
moved past it, at least two lane cycles after the read. The two ports
therefore never meet on one address.

Restart handshake
-----------------

The restart uses two reset synchronizers as a handshake. The core holds the
write side in reset through ``u_reset_from_core`` for as long as it restarts,
and the lane's synchronized reset asserts the core's read reset through
``u_reset_from_lane``. Each entry into restart reaches the other domain at
once, with no clock needed there, and each release passes two flops of the
receiving clock. The restart ends only after the core has seen the word
counter move, so both clocks are known to run. In test mode both synchronizers
pass their input straight through.


Crossings in the top
====================

The top's own crossings are between ``ring_clk`` and ``core_clk``, in the ring
node ``u_ring``. Every lane signal that the top uses is already in the core
domain.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Crossing
     - Width
     - Direction
     - Scheme
   * - request flag
     - 1
     - ring to core
     - two flops
   * - acknowledge flag
     - 1
     - core to ring
     - two flops
   * - core ready
     - 1
     - core to ring
     - two flops, feeds the ring side's sticky in-reset flag
   * - request data
     - bus
     - ring to core
     - Held. Address (16), write flag, write data (32) and the dropped count
       used for a read of RING_DROPPED, loaded one ring cycle before the
       request rises and held until the acknowledge is seen
   * - reply data
     - bus
     - core to ring
     - Held. Data (64), status and the clear of the dropped count, loaded in
       the cycle the acknowledge rises and held until the next access
   * - raw ring reset
     - 1
     - pin to ring
     - reset synchronizer ``u_ring_reset``
   * - raw core reset
     - 1
     - pin to core
     - reset synchronizer ``u_core_reset``

The request and reply data registers have no reset, so a reset on one side
never changes data that the other side is using. The request data is stable
for at least one ring cycle (20 ns) before the request flag starts through its
synchronizer, and the reply data for the two ring cycles that the acknowledge
needs. The handshake itself is described in the specification, under
"Handshake across resets".


Constraints
===========

Every crossing path, from the launch register to the first flop that
receives it, is bounded by ``set_max_delay -ignore_clock_latency 6.0`` and has
its hold check removed by ``set_false_path -hold``. No crossing is cut by a
full false path or by clock groups. The specification's longest maximum delay
is 6.0 ns. The bounds of each level are kept in one file that both modes read
(``constraints/jte_lane_crossings.sdc`` and ``constraints/jte_top_crossings.sdc``),
because the clock trees differ in insertion between the modes.

The raw reset pins are asynchronous inputs and are bounded from the pin in the
same way. In the flow, where ``scan_en`` and ``test_mode`` are left free, they
and the raw resets get an input delay of 0 on each clock they reach and the
same bound. Sign-off holds ``scan_en`` and ``test_mode`` by case analysis, 0 in
func mode and 1 in shift mode.

The 6.0 ns bound is shorter than the fastest period on either side
(7.272 ns), so a Gray value is captured at most one receiving cycle after the
ideal moment, and the latencies of three receiving cycles hold. For the held
data of the ring handshake the bound leaves at least 14 ns of margin.

The bits of each Gray bus must reach their first synchronizer flops within
1.0 ns of each other. This spread is far below the shortest launching period
of 7.272 ns, so two successive codes never mix. Both figures come from
placement, because the launch flops and the first synchronizer stage of each
bus sit together at the elastic SRAM's control pins.

No scan chain ends on the first stage of a synchronizer or on a Gray launch
flop.


Checks
======

============================================ ===============================================
What                                         How it is checked
============================================ ===============================================
Every crossing has a listed scheme and the   sign-off crossing check on the final netlist of
netlist has its structure                    each level, in func mode and in test modes
                                             with the reset bypass
Every crossing path is bounded, and no       sign-off timing (constrained, exceptions) and
bound is longer than 6.0 ns                  the early check in CI
Gray-bus spread within 1.0 ns and delay      ``make check-gray`` on each lane as placed in
within 6.0 ns, every bus of all four lanes   the top, at the slow and fast corners with
                                             each level's parasitics; the figures stand in
                                             the Gray-bus report in runs/
Gray coding, one bit per edge                assertions in the receive path on the write
                                             pointer, read pointer and word counter launch
                                             registers, active in every bench run
No stale pointer compared after a restart    bench runs of each reset alone in mid-traffic,
                                             of a stopped lane clock and of a software
                                             restart
Handshake across resets                      bench runs of a ring reset and a core reset in
                                             mid-access, and of an access in the first
                                             cycle after each reset ends
No chain ends on a synchronizer              sign-off crossing check after layout
============================================ ===============================================

The sign-off crossing check does not judge Gray coding, data stability,
reconvergence or the order of resets, which is why the bench covers those.
The interpolator phase is only registered from ``serdes_phase``, so its one
step per ``lane_clk`` is a rule for the SerDes. Its crossing starts at
``phase_gray``. The path from the ``serdesN_phase`` pins to the port register
is a ``lane_clk`` path, judged by setup and hold, and the Gray check reports
it without holding it to the crossing limits. No assertion holds it, because
the bench moves its phase to a new centre in one jump in some runs.

In shift mode both ends of every crossing are on ``test_clk``, and the hold
cuts of the crossing bounds then lie inside one clock. They remove no real
check. With ``scan_en`` at 1 every register is a scan flop whose next state is
``SCD``, by the cell's function ``(SCE & SCD) | (!SCE & D)``, so no functional
``D`` input is captured while shifting.

#################
Design review
#################

Each finding below is a concrete case that fails under the plan as first
written, worked through step by step. A second pass over the revised plan
found five more cases, S1 to S5. Every fix is now part of the specification,
and the last column names the bench run or flow run that covers it.

Severity is high where the block gives wrong results in normal use, and
medium where it fails at a limit, in a rare sequence or in one corner.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ring reset after the core has taken a request clears the held address
       and data, and the core writes zeros. A core reset of 30 ns lets the core
       run a request that the ring has already refused.
     - high
     - Only the handshake flags are reset. The ring starts a request only with
       the acknowledge low, a core reset reaches the ring as a sticky flag, and
       the core acts only on a request seen low since its reset ended.
     - bench runs ``ring`` (ring reset at eight points of a write, core
       reset pulses in mid-write) and ``resets`` (a request in the first
       cycle after each reset ends)
   * - R2
     - A lane reset of 1 us in mid-traffic clears the word counter at once.
       The unwrap sees a step of up to 32,768 words, the high-pass biquads take
       it as a full-scale step, and every band of that lane fails its mask.
     - high
     - On a restart the lane freezes TIE and the bands and ignores the phase
       and counter inputs until the buffer restart completes. It then seeds the
       ideal phase afresh, clears filters and trackers and suppresses mask
       counting for the settling time. Enabling a band again does the same.
     - bench run ``resets`` (each lane reset alone in mid-traffic, no mask
       failure against all-zero limits)
   * - R3
     - With 64 words of skew the controller sees the effect of a hold about
       eight cycles late while the other lanes advance 0.61 words a cycle. It
       stops about five words late and locks with skew or oscillates.
     - medium
     - The four frame positions are latched with no hold in flight, each lead
       is computed once and held for exactly that many advances, and alignment
       is checked only after 16 cycles with no hold, which is longer than the
       14 cycles from an advance to the position of the word read.
     - bench runs ``bonded_plus`` and ``bonded_minus`` (64 words of skew,
       client at +100 and -100 ppm)
   * - R4
     - Gating the band engine with ``res_valid`` high leaves the result valid
       stuck, and the mask checker counts a failure every cycle. Gating the
       stimulus with ``map_valid`` high sends a stale Cn every frame. Gated
       table SRAMs never answer a ring access.
     - medium
     - Gates stop datapath registers only. Port registers, table SRAMs and
       their register path run on the free clock, and a gate closes only at
       the end of a schedule or after the last credit.
     - bench runs ``tie`` (band gating at random schedule points) and
       ``mapper`` (stimulus disabled with a Cn waiting, tables loaded with the
       stimulus off)
   * - R5
     - With a fixed ideal increment and the client at +100 ppm, TIE ramps at
       about 268,000 UI/s and wraps the 24-bit filter input in about 0.25 s,
       a full-scale step into the high-pass biquads.
     - medium
     - Phase arithmetic is modular, and a first-order frequency loop far below
       the lowest band corner trims the ideal increment. The TIE format and
       range are specified.
     - bench run ``tie`` (phase ramps at +100 and -100 ppm, one through the
       wrap of the client phase)
   * - O1
     - In bonded mode each lane carries one stripe of the client's PRBS-31, so
       each lane checker predicts the first bits of every block from the wrong
       history and reports about 12% errors on a clean line.
     - high
     - A bonded checker in the top checks the reassembled client from
       ``dsk_word``. Lane checkers are off in bonded mode, and the striping
       order is specified.
     - bench run ``bonded_plus`` (one flipped bit gives exactly three error
       bits, none without it)
   * - O2
     - With ``map_ready`` registered at the partition port, a two-entry slice
       that accepts on its current ready takes the same Cn twice after a stall,
       or drops one when ready falls.
     - medium
     - Credit flow between the lane and a four-entry slice in the top,
       registered in both directions.
     - bench run ``mapper`` (random ``mapN_ready`` with stalls)
   * - O3
     - Capturing all four lanes fills a buffer in 59.6 us, while reading it as
       two 32-bit ring accesses per entry takes 76 us, so samples are lost.
     - medium
     - Capture one lane, or all four decimated. A ring read returns a whole
       64-bit entry. On overrun capture stops and counts.
     - bench run ``capture`` (capture while the ring reads the other buffer,
       forced overrun)
   * - B1
     - The SerDes inputs are referred to the clock pin. At the slow corner with
       2.7 ns of lane insertion, hold needs about 2.1 ns of minimum input path,
       and the plan's 0.5 ns fits the fast corner only.
     - high
     - The lane tree is designed for 1.4 ns at the slow corner, about 0.7 ns of
       input path is placed beside the pins, and hold is judged at both
       corners. Changed in layout: shift mode's port-register rule, with the
       core registers at 3.4 ns at the top, needs the lane registers later, so
       the lane tree is delayed to 2.3 ns (under the 2.7 ns limit) and hold
       repair gives the SerDes inputs about 1.8 ns of input path (see the
       specification, Lane clocks). The 1.4 ns design value is withdrawn,
       and the tree is built to about 2.5 ns.
     - sign-off timing at both corners and both levels, ``make check-clocks``
       (lane tree insertion) and ``make flat-timing`` (hold at both corners)
   * - B2
     - At 14 um\ :sup:`2` per cell the top strip gave the top 35% utilization
       and the lanes 59%.
     - medium
     - 16 um\ :sup:`2` per cell, lanes about 877.2 x 1,030 um, top strip about
       190 um, die about 3,640 x 1,240 um, outlines resized from the first
       synthesis.
     - ``make check-floorplan`` and ``make check-utilization`` on each placed
       level, in CI
   * - B3
     - A lane whose writes stop without a reset during a run of advances reads
       a fifth word against a four-word ``dsk_spare``. The 9-bit difference
       wraps to 511 and the drain reads stale words.
     - medium
     - ``dsk_spare`` counts from the read pointer's next value at six words. A
       lane never reads past its write pointer, an advance on an empty buffer
       is ignored and counted, and the stop is reported.
     - bench run ``bonded_minus`` (a lane clock stopped in lockstep)
   * - B4
     - With the stimulus SRAMs on the north edge, about 150 registered port
       bits had 194 um of edge. Boundary registers at 0.8 ns of block skew
       miss hold by about 0.85 ns.
     - medium
     - The stimulus SRAMs moved 150 um below the north edge, which is kept
       whole for ports. Registers on both sides of a boundary are held within
       0.3 ns of each other.
     - ``make flat-timing`` (hold, both corners, both modes),
       ``make check-clocks`` (boundary registers) and ``make check-floorplan``
       in CI
   * - S1
     - TIE taken from the word counter resolves one word, 32 UI. A clean
       client at an offset from the ideal rate then shows a sawtooth of 32 UI
       peak-to-peak, which every band reports as jitter.
     - high
     - TIE comes from the interpolator phase in 1/128 UI, unwrapped in the
       core. The word counter serves stop detection and the word-rate register
       only.
     - bench runs ``tie`` and ``capture`` (clean clients at +100 and
       -100 ppm within a few steps)
   * - S2
     - In bonded mode a lane is read only on an advance, and the controller
       advances only once all four lanes are framed. A lane cannot frame
       without being read, so a lane that frames late never frames and its
       buffer overflows.
     - high
     - Until all four lanes are framed, each lane is advanced on its own
       ``dsk_spare``, which drains it before lock.
     - bench run ``bonded_plus`` (lane 3 starts late)
   * - S3
     - The line carries a scrambled OTU frame. Without a descrambler the
       PRBS-31 checkers see the scrambled payload and count errors on a clean
       line.
     - high
     - Each lane descrambles after alignment, as in ITU-T G.709, before the
       PRBS-31 checker and ``dsk_word``.
     - every bench run with traffic, ``workload`` first (the testbench
       scrambles every frame)
   * - S4
     - A five-word reply started while packets for other nodes are in the pass
       stages takes the output register in the same cycle as a passing word,
       and one of them is lost.
     - medium
     - Packets pass in exactly 6 cycles, longer than the longest reply, and a
       reply starts only when all six pass stages are empty.
     - bench run ``ring`` (foreign packets of every kind pass whole in
       exactly 6 cycles around a served request)
   * - S5
     - The lane-stopped flag came from a write-activity detector in the lane
       domain. When the lane clock stops, the detector stops with it and never
       reports the stop.
     - high
     - Stop detection runs in the core domain on the synchronized word
       counter, and the lane restarts when the counter moves again.
     - bench run ``bonded_minus`` (stop detected, restart when the clock
       returns)
   * - L1
     - Found after layout, in a reading of the executor. A lane access that
       times out answers status 4 and returns to idle. If the lane's reply
       then arrives while a later access to the same lane waits, that access
       takes it as its own and returns the earlier address's data with status
       0, and its own request was dropped by the still busy lane.
     - medium
     - The executor marks a lane that owes a reply, drops the late reply when
       it arrives, and issues a new access to that lane only once the mark is
       clear, within the same 256-cycle limit from the take.
     - unit test of the executor ``make unit-tests`` (cases a to c, and an
       assertion that no request reaches a lane that owes a reply)

The review also worked through the following and found them sound: the elastic
buffer depth (about 75 of 256 words at 64 words of skew), the 11.95 ns lane
period at +100 ppm, the SRAM read path (about 6.2 of 7.272 ns), the 1.9 mm
read-advance path, the core insertion (about 3.8 ns), the grid alignment
(907.2 um = 12 x 75.6 um), the IR-drop shares, the top pin count, the MAC
schedule (36 of 128 cycles at three bands) and the throughput figure
(10.709 Gb/s at the OTU2 lane rate).

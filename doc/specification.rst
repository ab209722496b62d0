########################
Stevia-JTE specification
########################

Stevia-JTE is the justification-jitter test engine of the OTN analyzer ASIC.
It receives four SerDes lanes, finds OTN frame alignment on each, checks a
PRBS-31 payload and measures the time interval error (TIE) of each client in
filtered bands. Band results are checked against mask limits. On
the stimulus side the engine computes one GMP Cn value per frame and client
for an outside mapper, modulated by a sine and a wander profile. Four lanes
can also carry one striped client at the OTU2 rate, which the top deskews and
checks as a whole.

The block is built in IHP SG13G2 at a core clock of 137.5 MHz, with 15 SRAMs
and about 108,600 cells from synthesis (four lanes of about 23,250 and a top
of about 15,600 at ``BANDS`` = 1). The plan's first estimate was 82,500. Ports and registers
are given in the interface description, and clock-domain crossings in the
crossing plan.


Levels and partitions
=====================

The engine is hardened as four identical lane partitions under one top. The
lane is one hardened block placed four times, ``u_lane0`` at the west to
``u_lane3`` at the east.

=============== ========== ========================= ================== =============== =====
Level           Module     Instances                 Cells, synthesis   First estimate  SRAMs
=============== ========== ========================= ================== =============== =====
Lane partition  jte_lane   u_lane0 to u_lane3        about 23,250 each  18,000 each     3
Top             jte_top    one                       about 15,600       10,500          3
=============== ========== ========================= ================== =============== =====

The sign-off limits give each level a ceiling on its cell count, which is not
an estimate.

The top instantiates ``jte_lane`` with no parameter override, so whatever
differs between lanes (bonded or independent mode, lane number) arrives
through ports or registers. The only sizing parameter is ``BANDS``, the number
of measurement bands per lane, which may be 1 to 3 and is fixed once after the
first synthesis to bring the lane nearest the plan's 18,000 cells. The first
synthesis gave the lane 26,357 cells at two bands, of which the measurement
unit took about 14,000, and one band fewer takes about 2,700 cells off.
``BANDS`` is therefore 1. Each lane measures one band, band 0, the wide band of
20 kHz to 400 kHz, and ``res_band`` is always 0. The rest of this
specification holds for any ``BANDS`` from 1 to 3.


Clocks
======

============== ================== ============ ======================== ===================================
Clock          Frequency          Timed period Source                   Clocks
============== ================== ============ ======================== ===================================
core_clk       137.5 MHz          7.272 ns     chip clock pad, north    all core logic at both levels
lane_clk0..3   77.76 to 83.68 MHz 11.95 ns     CDR of each lane, south  the write side of one lane
ring_clk       50 MHz             20.0 ns      west edge                the register-ring node
test_clk       25 MHz             40.0 ns      all six clock ports      every register, shift mode only
============== ================== ============ ======================== ===================================

All functional clocks are asynchronous to each other, and the lane clocks are
asynchronous among themselves. No clock is divided, muxed or generated inside
the block. Inside a partition the lane clock is called ``lane_clk``. Clock
gates (``jte_clock_gate``) stop datapath registers only and create no new
clock.


Modes
=====

===== ======== =========== =================================================
Mode  scan_en  test_mode   Clocks
===== ======== =========== =================================================
func  0        0           core_clk, lane_clk0..3 and ring_clk, asynchronous
shift 1        1           test_clk on all six clock ports
===== ======== =========== =================================================

In shift mode every domain shifts on the one test clock. Scan chains never
cross a clock domain or a level, so no lockup latch is needed. The reset
synchronizers pass the raw reset through while ``test_mode`` is 1, so shifting
never resets a register.


Resets
======

Each domain has its own active-low reset with asynchronous assertion and
synchronous release: ``core_rst_n``, ``lane_rst_n0`` to ``lane_rst_n3`` and
``ring_rst_n``. Inside a lane the lane reset reaches the core-clock side of the
receive path through a two-flop synchronizer, so it asserts there on a core
edge, and reaches the lane side of the receive path only after that (see
"Restart"). The top passes the raw ``core_rst_n`` and ``lane_rst_nN`` to
each partition, and every level synchronizes the resets of its own domains
with ``jte_reset_sync``. Logic leaves reset on the second clock edge after the
raw reset rises. The top and a lane may therefore leave core reset one cycle
apart. In that cycle only a frame pulse can cross the boundary, and it is
harmless because the stimulus is disabled after reset. A register request
needs a ring access first, and the deskew controller is off after reset.

Table contents are not reset. The sine, wander and mask tables and the
capture buffers keep what was written through any reset.

The following table gives what each reset does when it is asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Reset
     - Effect
     - Ports that accept no transfer during the reset
   * - lane_rst_nN
     - Lane N's write side is reset and stops writing. Its core side sees the
       reset through a synchronizer, restarts the elastic buffer, drops frame
       alignment and freezes TIE and the band engine. In bonded mode the top
       loses lock and starts again when all four lanes are framed. Other lanes
       are not affected.
     - ``serdesN_data`` and ``serdesN_phase``. The lane's core-side ports keep
       working, so its registers answer and its stimulus keeps sending Cn on
       ``mapN_cn``.
   * - core_rst_n
     - All core logic at both levels. Every lane's write side sees the reset
       through a synchronizer and stops writing. The ring node answers every
       request to this node with status "core in reset" and does not start the
       handshake. Passing ring traffic is not affected.
     - ``mapN_ready`` and ``mapN_fp`` are ignored and ``mapN_valid`` stays low.
       ``serdesN_*`` are ignored because every write side is in restart.
       Requests on the ring get the in-reset status, never an access.
   * - ring_rst_n
     - The ring node. ``ring_out_valid`` stays low and ``ring_in_*`` is
       ignored. An access that the core has already started is completed, a
       write in full, and its reply is discarded. Core and lane logic are not
       affected.
     - ``ring_in_data`` and ``ring_in_valid``. Packets on the ring during the
       reset are lost. A packet whose first word arrives before the node has
       left reset is discarded whole, whatever its destination.

The first transfer after a reset ends has the following outcome.

============== ===========================================================================
Reset ended    First transfer
============== ===========================================================================
lane_rst_nN    A SerDes word presented in the first cycle is dropped. Words are written
               once the restart of the elastic buffer has completed.
core_rst_n     ``mapN_ready`` and ``mapN_fp`` are taken, and a lane accepts a register
               request, from the first cycle after the synchronized release. The
               stimulus is disabled until it is enabled. A ring request is answered with
               status 1 until the ring side has seen the core ready (see Handshake across
               resets), which takes a few ring cycles.
ring_rst_n     A packet whose first word is sampled at the first or second rising edge of
               ``ring_clk`` after ``ring_rst_n`` rises is discarded with all its words and
               gets no reply. A request whose header is sampled at the third to ninth
               edge is answered with status 3 (busy). From the tenth edge on, requests
               are served.
============== ===========================================================================


Lane partition
==============

Data flows from the south edge to the north. The write side runs on
``lane_clk`` and everything after the elastic buffer on ``core_clk``.

================= ===== ==============================================================================
Unit              Clock Function
================= ===== ==============================================================================
lane receive      lane  Registers ``serdes_data`` and ``serdes_phase``, writes one word per cycle,
                        keeps the write pointer, the word counter and the captured phase.
elastic buffer    both  Two-port SRAM, written on ``lane_clk``, read on ``core_clk``.
drain             core  Reads at most one word per cycle, on its own or on ``dsk_advance``.
frame aligner     core  Finds frame alignment at any of 32 bit offsets and re-aligns the words.
descrambler       core  Removes the frame-synchronous scrambling.
PRBS-31 checker   core  Checks the payload of an independent lane.
aligned output    core  Passes each aligned payload word to the top (``dsk_word``).
TIE               core  Turns the interpolator phase into one TIE sample every 128 cycles.
band engine       core  Filters TIE in each band and reports peak-to-peak and mean square.
stimulus          core  Computes one Cn per frame for the mapper.
lane registers    core  Decodes the register bus from the top.
================= ===== ==============================================================================

Frame structure
---------------

A lane frame is one OTU frame of 4 rows of 4,080 bytes, carried as 4,080
words of 32 bits. Bytes are sent MSB first and word bit 31 is the first bit
on the line. Row r occupies words 1020r to 1020r + 1019, and within each row
the words fall into three groups.

============ ========= =============== =====================
Row words    Columns   Content         Words per row
============ ========= =============== =====================
0 to 3       1-16      overhead        4
4 to 955     17-3824   payload         952
956 to 1019  3825-4080 FEC             64
============ ========= =============== =====================

The frame alignment signal (FAS) is bytes 1 to 6 of row 0, F6 F6 F6 28 28 28.
Frame position 0 is the word that starts with the first FAS byte.

Lane receive and elastic buffer
-------------------------------

The write side registers ``serdes_data`` and ``serdes_phase`` at the port on
every ``lane_clk`` edge. On the next edge the word is written to the elastic
buffer (``u_elastic``, 256 words) at the write pointer, and the pointer
advances. The write pointer is 9 bits binary, bit 8 being the wrap bit, and
its Gray code ``wptr_gray`` changes on the same edge. The buffer is full when
the write pointer and the lane's view of the read pointer differ by exactly
256. That view lags the core by up to four lane cycles, so fullness is
over-estimated and never under-estimated. A word that arrives on a full buffer
is dropped and counted, and nothing unread is ever overwritten.

The 16-bit word counter advances on every lane edge while the lane is out of
reset, whether or not the word is written, so neither a restart nor a full
buffer stops it. ``words_gray`` holds its Gray code and ``phase_gray`` the
captured phase. Only the lane reset clears them.

The read side keeps a 9-bit read pointer and launches ``rptr_gray``. Its view
of the write pointer passes a two-flop synchronizer and a Gray-to-binary
register, three core cycles after the lane edge that moved the pointer. The
fill is that view minus the read pointer, 0 to 256 words. A read is issued
when the lane is not restarting, the fill is not 0, and either the lane is
independent or the registered ``dsk_advance`` is 1. An independent lane
therefore drains one word per cycle whenever one is present.

In bonded mode the timing from an advance to the output is fixed. Cycles are
counted as on the register bus: cycle A is the cycle in which ``dsk_advance``
is high at the port.

============================================== ========
Event                                          Cycle
============================================== ========
``dsk_advance`` high at the port               A
advance registered, SRAM read issued           A + 1
word in the register at the SRAM output        A + 3
the word on ``dsk_word`` and ``dsk_pos``       A + 9
============================================== ========

The read pointer advances on the edge that ends cycle A + 1. Each word read
pushes exactly one aligned word to the ports in cycle A + 9. The aligner forms
an aligned word from the word in which it starts and the next, and searches
the FAS across three words, so the word that leaves in cycle A + 9 is the one
that starts in the word read two reads earlier. The pipeline never
stalls, so lanes that receive the same advances keep the same distance in
``dsk_pos``.

An advance that finds the buffer empty, or the lane restarting, reads nothing
and is counted as an empty advance. In independent mode ``dsk_advance`` is
ignored and not counted.

``dsk_spare`` is registered on the edge of the read decision. It is 1 when the
write pointer view minus the next read pointer (the read pointer plus 1 when a
read is issued on that edge) is at least 6, and 0 while the lane restarts.

Frame alignment
---------------

The aligner sees the stream of words leaving the SRAM output register, one
slot per word. It keeps the last three words as a 96-bit window, oldest word
and bit 31 first, and in each slot compares the 48-bit FAS
(0xF6F6F6282828) at each bit offset 0 to 31 of the oldest word. Offset 0 means
the FAS starts at bit 31. The compare takes two stages, two 24-bit halves and
then their AND with a priority encoder that takes the lowest offset.

========= ===================================================================
State     Action in each slot
========= ===================================================================
hunt      When the FAS is found at any offset, take that offset, call the slot
          position 0 and go to presync.
presync   Count positions. At the next position 0, 4,080 slots later, go to
          in-frame if the FAS is there at the same offset, or else return to
          hunt.
in-frame  Count positions and check the FAS at each position 0. Five
          consecutive misses give out-of-frame, a return to hunt and one frame
          loss. A match clears the miss count and counts one frame.
========= ===================================================================

After a failed presync or a loss, the search starts again with the next slot.
A restart returns the aligner to hunt and clears the window without counting
a frame loss. This follows ITU-T G.709, "Frame alignment".

The re-alignment shifter forms each aligned word from 64 bits of the window at
the found offset, so aligned word 0 of a frame is 0xF6F6F628. Positions run
from 0 to 4,079 in slot order.

Scrambling
----------

The OTU frame is scrambled as in ITU-T G.709, "Scrambling". The scrambler is
frame synchronous with generator 1 + x + x\ :sup:`3` + x\ :sup:`12` +
x\ :sup:`16`. It is set to all ones at the MSB of row 0, byte 7, and runs over
every later bit of the frame. The FAS bytes are not scrambled. Each lane
frame is scrambled on its own, in bonded mode too.

The descrambler works on every aligned word in the presync and in-frame
states. Its sequence z(n) satisfies z(n) = z(n-1) XOR z(n-3) XOR z(n-12) XOR
z(n-16), and its first 16 bits are ones. z(0) falls on bit 48 of the frame and
the sequence covers the remaining 130,512 bits. Word 0 is therefore unchanged,
word 1 is XORed with 0x0000FFFF, and word k for k >= 2 with z(32k - 48) to
z(32k - 17), the first of them on bit 31. The descrambler comes before the
PRBS-31 checker and ``dsk_word``. A register bit turns it off, and it is on
after reset.

PRBS-31 and bonded striping
---------------------------

The test pattern is the 2\ :sup:`31` - 1 pattern of ITU-T O.150: the inverted
output of a register with x\ :sup:`31` + x\ :sup:`28` + 1, whose longest run
of zeros is 31. It is carried in payload words only. It continues across the
overhead and FEC words and across frames, so the checker advances on payload
words alone.

The lane checker takes the descrambled payload words while the lane is in
frame, its enable bit is 1 and the lane is not bonded. With b(n) the payload
bits in order, bit 31 of each word first, b(n) is an error bit when b(n) XOR
b(n-28) XOR b(n-31) = 0. The 31-bit history loads from every payload word that
leaves the descrambler, also while the checker is off, so one line error
gives three error bits. Lock is set after 64
consecutive payload words without an error bit and cleared after 8
consecutive payload words that each hold an error bit. It is also cleared at
once when the checker is off, the lane leaves frame or the lane restarts. The
error bits of a word are counted only when lock was 1 before that word. The
error bits of a word that is on ``dsk_word`` in the cycle before a restart
starts, or later, are not counted. Those of words that are in the checker
when it is switched off may still be counted.

In bonded mode the four lanes carry one client, and the top checks it. For
each payload position p the client continues with the words lane 0 [p],
lane 1 [p], lane 2 [p] and lane 3 [p], in that order, each with bit 31 first.

Aligned output
--------------

``dsk_framed`` is 1 in the in-frame state. For every aligned word in frame the
lane shows the word on ``dsk_word``, descrambled when enabled, and its position
on ``dsk_pos``. ``dsk_word`` and ``dsk_pos`` hold their last values between
words, and ``dsk_word_valid`` is high for one cycle with each payload word. Out of frame, ``dsk_framed``,
``dsk_word_valid`` and ``dsk_pos`` are 0.

Restart
-------

A restart empties the buffer on both sides. Its causes are a lane reset, a
core reset, a stop and a software restart. A stop starts one restart, which
completes when words arrive again. Both pointers go to zero and stay there until both domains have left
the restart, so no pointer value from before the restart is ever compared.

The restart is built from reset synchronizers used as a handshake.

============== ================================================ ==================================
Reset          Clears                                           Asserted by
============== ================================================ ==================================
lane-side      the SerDes port registers, the word counter,     the lane reset once the core side
reset (lane)   ``words_gray``, ``phase_gray`` and the overflow  has taken it, through a reset
               toggle                                           synchronizer on ``lane_clk``
write reset    write pointer and its Gray code, the read        the lane-side reset, or the core
(lane)         pointer synchronizer and the lane's view of the  side while it restarts, through a
               read pointer                                     reset synchronizer on ``lane_clk``
read reset     the restarting flag (to 1), read pointer and     the core reset, or the lane reset
(core)         its Gray code, every core-side synchronizer but  on the second core edge after it
               the overflow one, the stop detector and the      falls, through a two-flop
               measurement outputs                              synchronizer on ``core_clk``
============== ================================================ ==================================

The lane reset enters the core side on a core edge, so every core register
that only the core reset clears sees the read side either before its reset or
wholly cleared. Each entry into restart from the core side reaches the lane
side asynchronously, with no lane clock needed, and each release passes two
flops of the receiving clock. In test mode every one of these synchronizers
passes its input straight through, and the core no longer holds the write
side in reset.

The core side's restarting flag is set by the read reset, by a software
restart or by a stop. While it is set, a 3-bit timer counts core cycles and
stops at 7. The flag falls on the first edge at which the timer is 7 and the
synchronized word counter has changed in that cycle, with no software restart
pending. A restart therefore lasts at least eight core cycles and ends only
when the lane clock is known to run. On that edge ``meas_run`` rises and
``meas_restart`` is 1 for one cycle. The write side leaves reset on the next
``lane_clk`` edge after its reset synchronizer releases, and writes its first
word at address 0 on the fourth ``lane_clk`` edge after the flag fell.

While the lane restarts it reads nothing, drops a read in flight at the SRAM
output register, holds the aligner in hunt with an empty window, clears the
PRBS lock and reports a fill of 0. ``dsk_framed`` falls three cycles after the
restart starts, and words already in the aligner may still leave as valid in
the first two of those cycles. Counters and control bits keep their values.

The causes differ only in how the restart starts.

* Lane reset. The read reset asserts on the second core edge after the lane
  reset falls, or at once while the core reset is also low. The lane side,
  with the word counter, the phase and the overflow toggle, and the write side
  clear when the read reset asserts, with no lane clock needed. The read reset
  is released on the second core edge after the lane reset rises, and the word
  counter steps again from the third lane edge after that. The lane reset
  therefore needs ``core_clk`` running, unless the core reset is also low.
* Core reset. The read reset asserts with the core reset and holds the write
  side in reset at once. The word counter and phase keep running, and the
  overflow toggle and its synchronized copy keep their values, so the core
  counts no dropped word from before the reset.
* Stop and software restart. The restarting flag is set on the next edge and
  the write side is reset without a lane clock. Words still in the buffer are
  discarded.

A further reset of either side during a restart starts the sequence again, so
the restart ends only after both resets are released. When the core starts a
restart, ``wptr_gray`` jumps to zero in more than one bit. The core ignores its
write pointer synchronizer for the eight cycles of the timer, which covers
that jump.

Stop detection
--------------

Stop detection runs in the core domain, so it works while the lane clock is
stopped. When the synchronized word counter has not changed for 8 consecutive
core cycles, ``dsk_stopped`` rises and a restart begins on the next edge. A
running lane changes the counter at least every second core cycle, so eight
cycles leave a wide margin at the lowest lane rate. ``dsk_stopped`` falls one
edge after the counter changes again, and the restart that the stop began
then completes as after a lane reset, with the buffer, the alignment and the
measurement started afresh.

``dsk_stopped`` is 0 while the read reset is asserted, so a lane reset is not
reported as a stop. A lane clock that never runs after its reset cannot
release that reset, so such a lane shows ``dsk_stopped`` = 0 and stays in
restart.

TIE
---

``serdes_phase`` is the position of the CDR's interpolator in Gray code, 128
steps per unit interval (UI), measured against the CDR's nominal reference. A
larger value means later data. It moves by at most one step per ``lane_clk``.
The lane captures it, passes it across as a Gray bus and converts it to binary
in the core domain (``meas_phase``). The measurement unit registers its inputs
once, so every event below happens one cycle after its port.

The TIE unit is idle after reset until the first ``meas_restart``, which seeds
it:

=============== ====== ==============================================
Register        Width  Seed
=============== ====== ==============================================
phase_previous  7      ``meas_phase``
client_phase    32     ``meas_phase``, zero-extended
ideal_phase     48     client_phase in bits [47:16], zero fraction
cycle_count     7      0
phase_step      7      0
=============== ====== ==============================================

In every later cycle with ``meas_run`` = 1 (a running cycle) the unit works
in modular arithmetic:

* client_phase adds phase_step, sign-extended, which is the step found in the
  previous running cycle.
* phase_step becomes (``meas_phase`` - phase_previous) mod 128, taken as a
  signed 7-bit value, and phase_previous takes ``meas_phase``. Because the
  core samples faster than the lane clock, the step is -1, 0 or +1 in normal
  operation.
* ideal_phase adds the increment, a 24-bit signed value with 16 fraction bits
  in 1/128 UI per core cycle, sign-extended to 48 bits.
* cycle_count adds 1.

The client phase therefore trails ``meas_phase`` by one running cycle. A
running cycle with cycle_count = 127 is a tick, so ticks fall 128k running
cycles after the seed. While ``meas_run`` is 0 nothing changes, apart from the
processing of an earlier tick, which completes. At a tick the unit keeps the
new client_phase and the new ideal_phase bits [47:16] as the sample values,
and the increment that was used over the last 128 cycles. Three cycles after
the tick it emits

    tie_sample = sat24((client sample - ideal sample) mod 2\ :sup:`32`, read as signed)

with ``tie_valid`` high for one cycle. sat24 clamps to -8,388,608 to
8,388,607. One LSB is 1/128 UI, so the range is +-65,536 UI, and the sample
rate is 137.5 MHz / 128 = 1,074,218.75 Hz. ``tie_sample`` holds its value
until the next sample.

Acquisition
~~~~~~~~~~~

After reset the increment is 0 and the unit has not acquired the client
frequency. While it has not, and LOOP_HOLD is 0, it acquires before it
tracks, starting at once after a restart or at the next tick while tracking.
An acquisition measures the client phase over exactly 512 ticks (65,536
running cycles). Two cycles after the 512th tick it loads the trim accumulator
with sat24(client sample at the 512th tick - client phase at the start) x
2\ :sup:`16`, which is the client's slope in increment units. At the 513th tick
the increment takes this value, the ideal phase and the client sample are
seeded afresh from the client phase, the frequency is marked acquired and the
bands are seeded as after a restart. No TIE sample is emitted during
acquisition, and tracking emits its first sample 128 running cycles after the
513th tick. A client at +-100 ppm is therefore tracked within 6 steps about
0.49 ms after the restart. A restart after acquisition keeps the increment
and starts tracking at once.

Frequency loop
~~~~~~~~~~~~~~

While tracking, a first-order loop trims the increment. The loop keeps a
42-bit signed trim accumulator, modulo 2\ :sup:`42`, whose upper bits give the
increment (bits [41:16] saturated to 24 bits). For every emitted sample n:

    slope[n] = sat16(client sample[n] - client sample[n - 1])

    error[n] = 512 x slope[n] - increment used[n]

    trim = trim + error[n] x 2\ :sup:`16 - LOOP_SHIFT`

error[n] is the change of TIE over one sample in increment units, so the
increment moves by TIE / 2\ :sup:`LOOP_SHIFT` per sample. LOOP_HOLD stops the
update. LOOP_SHIFT is read when each error is shifted, four cycles after its
tick, and the update lands six cycles after the tick, so the increment used
between ticks n and n + 1 contains the errors of the samples up to n - 1. The
loop corner is

    f_c = -f_s ln(1 - 2\ :sup:`-S`) / 2 pi, with S = LOOP_SHIFT (at most 16)

========== =========== ========== ===========
LOOP_SHIFT Corner (Hz) LOOP_SHIFT Corner (Hz)
========== =========== ========== ===========
6          2,692       12         41.7
7          1,341       13         20.9
8          669         14         10.4
9          334         15         5.2
10         167         16         2.6
11         83.5
========== =========== ========== ===========

The reset value of 11 puts the corner at 83.5 Hz, 24 times below the lowest
default band corner of 2 kHz. A testbench that needs a shorter settling can
lower LOOP_SHIFT. A clean client whose rate differs from the
increment by F steps per sample settles to a constant TIE of about
2\ :sup:`S` x F steps. After acquisition F is at most 1/512 step per sample,
so a clean client settles within 2 + 2\ :sup:`S` / 512 steps, 6 steps at the
reset value. Jitter of amplitude A steps during acquisition adds up to
2A / 512 steps per sample to F, so a jittered client can settle with a
constant offset of up to 2\ :sup:`S` x 2A / 512 steps (320 steps for A = 40
at the reset value), which the bands remove exactly. Without the loop a
client at +100 ppm would ramp TIE by about 268,000 UI/s and wrap the 24-bit
filter input in about 0.25 s.

Word rate and restarts
~~~~~~~~~~~~~~~~~~~~~~

The word counter resolves whole words only and is never used for TIE. Every
512 ticks after a restart the unit stores the number of lane words counted in
the last 65,536 running cycles, so the lane clock is that count x 137.5 MHz /
65,536. The value is kept across a restart.

On ``meas_restart`` the client phase is seeded afresh, the ideal phase is set
equal to it and the increment is kept. The bands are cleared and settle again.
While ``meas_run`` is 0, TIE and the bands are frozen and ignore
``meas_phase`` and ``meas_words``. The read reset clears all four on one core
edge.

Band engine
-----------

Each lane has ``BANDS`` measurement bands. A band b is a high-pass biquad
followed by a low-pass biquad, each in direct form I. Data inside a band is
24 bits signed with 6 fraction bits (1/8,192 UI per LSB), so the TIE sample
is scaled on entry:

    x[n] = sat24(64 x tie_sample[n])

which limits the band input to +-1,024 UI. The extra bits keep the rounding
limit cycles of the low-corner sections well below one TIE step. Coefficients
are 18 bits signed in Q2.15 (value / 32,768). Products are exact and sums are
exact in 48 bits.

    h[n] = sat24(round15(hb0 x[n] + hb1 x[n-1] + hb2 x[n-2] - ha1 h[n-1] - ha2 h[n-2]))

    y[n] = sat24(round15(lb0 h[n] + lb1 h[n-1] + lb2 h[n-2] - la1 y[n-1] - la2 y[n-2]))

round15(v) = floor((v + 16,384) / 32,768), so halves round up. The history
before a band's first sample after a restart or enable is 0.

Results
~~~~~~~

From each output the band forms the square s[n] = y[n] x clamp(y[n],
-131,072, 131,071), which is exact for \|y\| up to 131,071 (2,048 TIE steps)
and never negative. Samples are counted from the band's first sample after a
restart or enable. Samples below the SETTLE register's value, read at that
first sample, are settling samples and give no result. The first window then
starts, and every window holds 2\ :sup:`W` samples, W being the WINDOW
register (at most 16). Over a window the band keeps the maximum and minimum of
y and the exact sum of s, flagged when it reaches 2\ :sup:`48`. At the
window's last sample it emits one result:

=========== ====================================================================
Field       Value
=========== ====================================================================
res_band    b
res_pp      floor((maximum - minimum + 32) / 64) in 1/128 UI, 19 bits used
res_ms      min(floor(sum / 2\ :sup:`W`), 2\ :sup:`32` - 1), or 2\ :sup:`32` - 1
            when the sum reached 2\ :sup:`48`, in (1/8,192 UI)\ :sup:`2`
=========== ====================================================================

The RMS in UI is sqrt(res_ms) / 8,192, and the largest RMS that does not
saturate is 8 UI. A window ends when its sample count reaches
2\ :sup:`W` - 1, so making WINDOW shorter in mid-window ends the window at
the next sample.

Default coefficients are second-order Butterworth sections from the bilinear
transform, prewarped at f_s and rounded to Q2.15. Each high-pass numerator is
exactly k, -2k, k, so a constant TIE and a phase ramp are removed exactly. The
400 kHz low-pass corner (0.37 f_s) is the highest that the sample rate leaves
room for.

=========== ========== ======== ====== ======= ====== ======= ======
Band        Section    Corner   b0     b1      b2     a1      a2
=========== ========== ======== ====== ======= ====== ======= ======
0 wide      high-pass  20 kHz   30166  -60332  30166  -60126  27772
0 wide      low-pass   400 kHz  18416  36832   18416  30213   10685
1 high      high-pass  100 kHz  21608  -43216  21608  -39299  14366
1 high      low-pass   400 kHz  18416  36832   18416  30213   10685
2 low       high-pass  2 kHz    32498  -64996  32498  -64994  32230
2 low       low-pass   20 kHz   103    206     103    -60126  27772
=========== ========== ======== ====== ======= ====== ======= ======

Schedule
~~~~~~~~

Every TIE sample starts one schedule of 12 x BANDS + 10 cycles on the shared
24x18 MAC, beginning in the cycle after ``tie_valid``. The schedule runs in
slots p = 0 to BANDS of 12 cycles c = 0 to 11. Slot b issues band b's ten
products and the square of band b - 1.

=== =============================== === ===============================
c   Product                         c   Product
=== =============================== === ===============================
0   hb0 x[n]                        6   lb1 h[n-1]
1   hb1 x[n-1]                      7   lb2 h[n-2]
2   hb2 x[n-2]                      8   la1 y[n-1], subtracted
3   square of band b - 1            9   la2 y[n-2], subtracted
4   ha1 h[n-1], subtracted          10  lb0 h[n]
5   ha2 h[n-2], subtracted          11  idle
=== =============================== === ===============================

The MAC has an operand register, two multiplier stages and a one-cycle
accumulate, so a product issued in cycle c is in the accumulator in cycle
c + 4 and the rounded section output is ready in cycle c + 5. h[n] is ready
in cycle 10, where the only product that needs it is issued, and y[n] in cycle
3 of the next slot, where its square is issued. The result is selected in
cycle 7 and scaled in cycle 8, so band b's ``res_valid`` is high in slot b + 1,
cycle 9, which is 12b + 22 cycles after ``tie_valid``. The results of one
sample are 12 cycles apart. Three bands use 46 of the 128 cycles.

Enables and gating
~~~~~~~~~~~~~~~~~~

BAND_ENABLE takes effect only between schedules. A band that is switched on
is cleared and settles again from its next sample. A band that is switched off
stops at the end of the current schedule. A restart, or the end of an
acquisition, also takes effect between schedules. A schedule in flight
completes with the old state, and then every band is cleared and settles. The
MAC's clock gate is open only while a schedule runs, and each band's gate only
while a schedule runs and the band is on. A schedule ends with the cycle of
its last ``res_valid``, so a gate never closes with a result pending.

Coefficients, WINDOW and SETTLE are read during the schedule. A write in
mid-schedule can affect that sample, so change them while the band is off.

Stimulus
--------

The stimulus computes one Cn per frame of its client. Each ``map_fp`` pulse
starts a frame step while the stimulus is enabled, no step is running and no
Cn waits for a credit. A pulse that finds a step running or a Cn waiting is
counted as a missed frame and moves nothing. A pulse while the stimulus is
disabled is ignored.

=========== ====================================================================
Step cycle  Work
=========== ====================================================================
0           Sine and wander reads are issued, the NCO phase and wander position
            advance.
1           The SRAM data is captured at the SRAM outputs.
2           Amplitude and sine magnitude go to the multiplier. Base = nominal Cn
            + wander entry.
3 to 18     Shift-and-add multiply, one bit per cycle.
19          The product is rounded.
20          Target = base + signed sine term.
21 to 23    MASH stages 1, 2 and 3, one accumulate per cycle.
24          Cn is formed, saturated and held in the output register.
=========== ====================================================================

Step cycle 0 is the cycle after the port register holds the pulse. A Cn with a
credit leaves in the cycle after step cycle 24, so ``map_valid`` is high at
the port 27 cycles after ``map_fp`` was high at the port. Frame pulses must be
at least 26 cycles apart, which is far less than a frame (about 7,000 core
cycles).

Arithmetic
~~~~~~~~~~

All values are integers and >> is an arithmetic shift. Frame steps are
numbered k = 0, 1, 2 and so on from the last restart, counting only the steps
that started. Step k works on the state left by step k - 1.

#. NCO. With p the phase (0 after a restart), the quadrant is q = p >> 30 and
   the index j = (p >> 22) mod 256. The sine address is j in quadrants 0 and 2
   and 255 - j in quadrants 1 and 3, and the sine is negative in quadrants 2
   and 3. The phase then becomes (p + STIM_NCO_INCREMENT) mod 2\ :sup:`32`.
#. Wander. The wander address is the wander index w. With
   s = max(STIM_WANDER_STEP, 1) and a 24-bit count c, if c + 1 >= s the count
   returns to 0 and w becomes (w + 1) mod 256, or else the count becomes
   c + 1. The position advances whether or not wander is enabled.
#. Sine term. With m the sine entry (16 bits unsigned) and A = STIM_AMPLITUDE,
   magnitude = (A x m + 128) >> 8, negated when the sine is negative.
#. Target. W is the wander entry, 32 bits signed, if wander was enabled in step
   cycle 0, or else 0. Target = STIM_CN_NOMINAL + W + sine term, in signed
   16.16, 34 bits, which never overflows.
#. MASH 1-1-1 on x = target mod 2\ :sup:`16`, with 16-bit accumulators a1, a2
   and a3:

   * s1 = a1 + x, c1 = s1 >> 16, a1 = s1 mod 2\ :sup:`16`
   * s2 = a2 + a1, c2 = s2 >> 16, a2 = s2 mod 2\ :sup:`16`
   * s3 = a3 + a2, c3 = s3 >> 16, a3 = s3 mod 2\ :sup:`16`
   * y = c1 + (c2 - c2') + (c3 - 2 c3' + c3''), where a prime marks the carry of
     step k - 1 and a double prime that of step k - 2 (0 after a restart).
     y lies in -3 to 4.

#. Cn = (target >> 16) + y, saturated to 0 to 65,535. The MASH keeps running
   when Cn saturates.

STIM_NCO_INCREMENT, STIM_WANDER_STEP and the wander enable are read in step
cycle 0, and STIM_CN_NOMINAL and STIM_AMPLITUDE in step cycle 2.

The sine table holds a quarter wave of magnitudes. The customary contents are
round(65,535 x sin(pi (i + 0.5) / 512)) for i = 0 to 255, so that the folded
wave is sin(2 pi (p10 + 0.5) / 1,024) for the 10-bit phase p10 = p >> 22, and
the mean Cn over a whole modulation period is the nominal Cn plus the mean
wander. The hardware uses whatever the table holds.

Restart and credits
~~~~~~~~~~~~~~~~~~~

Enabling the stimulus after it was disabled restarts it. The next frame step
then uses phase 0, wander index 0, wander count 0 and a cleared MASH with
cleared carry history. Disabling stops new frame steps only. A step already
running completes, and its Cn is sent when a credit comes. Neither touches the
credit counter or a waiting Cn.

The credit counter is 4 after reset. It falls by one for each ``map_valid`` and
rises by one for each registered ``map_credit``. A credit that would raise it
above 4 is ignored, and a credit together with a ``map_valid`` leaves it
unchanged. A credit at the lane port in cycle t lets a waiting Cn leave on
``map_valid`` in cycle t + 3. ``map_cn`` keeps the last value sent while
``map_valid`` is low.

The frame-step datapath (NCO, wander position, multiplier, target and MASH)
runs on a gated clock. The gate is open while the stimulus is enabled, while a
step runs or while a Cn waits, so it closes only after the last Cn has been
computed and sent. The port registers, the credit counter, the waiting Cn,
the registers, the SRAMs and the table access path run on the free clock.

Clock gating
------------

Clock gates (``jte_clock_gate`` on ``sg13g2_slgcp_1``, test enable on
``scan_en``) stop only datapath registers: the MAC, the band state and the
frame-step datapath. The port registers (``res_*``, ``map_*``, ``dsk_*``,
``tie_*``), the table SRAMs and their register path stay on the free-running
clock, so no valid is frozen high and a table stays accessible while its user
is stopped.


Top
===

============================ ===== ========================================================================
Unit                         Clock Function
============================ ===== ========================================================================
ring node (``u_ring``)       ring  One node of the chip's register ring.
request executor (``u_bus``) core  Runs ring requests on top registers, tables and the lanes' register buses.
deskew (``u_deskew``)        core  Aligns the four lanes of a bonded client.
bonded checker (``u_prbs``)  core  Checks the reassembled bonded client.
mask checker                 core  Compares band results with the mask table.
TIE capture                  core  Writes TIE samples into two capture buffers in turn.
mapper slices                core  One four-entry slice per client towards the mapper pins.
============================ ===== ========================================================================

Every signal to or from a lane is registered in the top beside that lane's
pins.

Ring node
---------

The node is a pipeline of six registers: the input register, four pass
registers and the output register that drives ``ring_out_*``. Packets for
other nodes and all replies pass through it in exactly 6 cycles, and a
request for this node (node 6'h21) is taken out in the input stage. A reply
starts only when all six registers are empty. The longest reply is 5 words,
shorter than the pass latency, so a word that enters in the reply's first
cycle reaches the output just after the reply's last word, and a reply never
collides with passing traffic. The packet format and what is seen at the
ports are given in the interface description.

The node serves one request at a time, from the header of a request that
arrives while it is idle. When the request's last word has arrived, it starts
the handshake to the core. The interface description gives the outcome of a
request that arrives meanwhile.

Handshake across resets
-----------------------

A request crosses to the core by a four-phase handshake on two flags,
request and acknowledge, each through a two-flop synchronizer. Only the flags
are reset. The request data (address, write flag, 32 bits of write data and
the dropped-request count) is loaded at least one cycle before the request
rises and held until the core acknowledges. The reply data (64 bits and
status) is loaded in the cycle the acknowledge rises.

#. The ring side loads the request data and raises the request while its
   synchronized acknowledge is low.
#. The core takes the request when it is ready and idle. It copies the
   request data, runs the access, loads the reply and raises the acknowledge.
#. The ring side copies the reply, drops the request and sends the reply. The
   core drops the acknowledge when it sees the request low.

The core is ready once its synchronized request has read low in 3
consecutive cycles after its reset. The synchronizer reads low for its first
2 cycles, so at least the last of those samples is real. A core reset clears the acknowledge and the ready flag. The ring side
keeps a sticky flag, set while its synchronized ready is 0. A request that
arrives while the flag is set is answered with status "core in reset" at once
and never raised. If the flag is set while the ring side waits for an
acknowledge, it keeps the request up for 128 more ``ring_clk`` cycles
(2.56 us, longer than the longest access of 258 core cycles plus both
synchronizers). A core that saw the request low before it rose takes it and
answers in that time, and the reply carries the access's own status. A core
that did not see it low never takes it, so the ring side then drops the
request and answers "core in reset", and the access did not happen. The flag
clears once the ring side is idle and sees the core ready.

One case stays open by nature. If the core resets after it has taken a
write but before the ring side has seen the acknowledge, the reply says "core
in reset" although the write may have landed. Read the target back after
such a reply.

A ring reset drops the request. If the core had taken the access, it
completes it, a write in full, and raises the acknowledge as soon as it sees
the request fall, so the ring side cannot start a new access before the old
one has ended. The discarded access gets no reply. After its release the node
answers busy for 8 ``ring_clk`` cycles, because its view of the acknowledge
needs those cycles to show the core's real state.

The node leaves reset on the second ``ring_clk`` edge after ``ring_rst_n``
rises. A packet whose first word arrives before then is discarded whole,
whatever its destination, and nothing of it is forwarded. The node keeps
sampling ``ring_in_valid`` during the reset for this purpose, and it takes
the first valid word after the next gap as a header. A requester whose
packet was discarded gets no reply and must retry after its own timeout.

Request executor
----------------

The executor decodes the 16-bit word address of a request. A lane access
drives ``reg_valid`` for one cycle and waits for ``reg_rvalid``. A lane answers
within 2 to 64 core cycles. If no answer comes within 256 cycles, the reply
has status "no answer from the lane", and a flag of that lane (``owed``)
records that a reply is still due. The executor drops the late reply when it
arrives and clears the flag, and it holds a later access to that lane, unissued,
until the flag is clear, so a late reply can never complete a later access.
Only one request is in the top at a time.

========================================= ==============================================
Access                                    Core cycles from take to acknowledge
========================================= ==============================================
bad address, capture write                2
top register                              4
mask table, capture read                  5, plus the cycles the logic holds the SRAM
lane                                      4 plus the lane's latency (2 to 64)
lane without an answer                    258
========================================= ==============================================

A take needs the core ready, the executor idle and the synchronized request
high. Each flag adds 2 to 3 cycles of its receiving clock, and the ring side
adds its own cycles, to the time from a request's last word to its reply.

Deskew
------

In bonded mode the four lanes carry one striped client whose lanes arrive
with up to 64 words of skew. In independent mode every ``dsk_advance`` is 0.
In bonded mode the controller runs through these states, in which a lockstep
step is a cycle where all four lanes show ``dsk_spare``:

#. Independent. Advance each lane on its own ``dsk_spare``, which drains every
   buffer before lock and keeps each fill near six words. Leave when all four
   lanes are framed and none is stopped.
#. Settle. Advance all four lanes on each lockstep step for 16 cycles.
#. Latch. Latch the four ``dsk_pos`` values in one cycle, with no hold in
   flight.
#. Lead. Find the lane that lags every other lane by at most 127 words, modulo
   4,080, and take each lane's lead over it, within 8 cycles. If no lane
   qualifies, count an alignment error and return to settle.
#. Hold. On each lockstep step, advance only the lanes whose remaining lead is
   0 and count the others down.
#. Check. Continue in lockstep for 16 cycles with no hold, then compare the
   four ``dsk_pos``. If any differs, count an alignment error and return to
   settle. A lane takes up to 14 cycles from its ``dsk_advance`` pin to the
   ``dsk_pos`` of the word read, so 16 cycles see every hold take effect.
#. Locked. Lockstep continues and the four ``dsk_pos`` are compared in every
   cycle. A difference counts an alignment error, drops lock and returns to
   settle.

A lane that drops ``dsk_framed`` or raises ``dsk_stopped`` in any state after
independent sends the controller back to independent, and a loss from locked
is counted. Leaving bonded mode turns the controller off at once.

The loop from a lane's ``dsk_spare`` register through the top's input register
and advance register back to the lane's advance register is five cycles,
within the six words that ``dsk_spare`` guarantees. A held lane misses
exactly its lead in reads, so its buffer holds at most 127 words more than the
six it starts with, 133 of its 256 words, and about 75 at 64 words of skew. Each lane's ``dsk_advance``
leaves the top from a register (``u_deskew.advance_port[N]``) placed beside
that partition's port and is captured beside the pin inside the partition, so
the path crosses at most 1.9 mm of top routing in one core cycle.

Bonded PRBS-31 checker
----------------------

The bonded checker runs while bonded lock is held and its enable bit is set.
In each cycle in which all four lanes show ``dsk_word_valid`` it takes a
128-bit block, lane 0's word first, then lanes 1, 2 and 3, each with bit 31
first. The first block after the checker starts only loads the 31-bit
history. Every later bit is predicted from the received bits 28 and 31
earlier, and each miss counts one error bit. PRBS lock is set after 4
consecutive blocks without an error and cleared after 4 consecutive blocks
with errors. The counter lags the data by 3 cycles.

Mask check
----------

The mask table holds 8 mask sets of 32 entries, a peak-to-peak and a
mean-square limit for every lane and band. While mask checking is enabled,
every ``res_valid`` enters a two-entry queue of its lane. A result that finds
the queue full is lost and sets the lane's overflow flag. The checker takes
the queues in turn, round robin from the lane after the last one served, and
reads the two limits in two consecutive SRAM cycles. A result occupies the
checker for 5 cycles and its counter changes one cycle later. Four lanes
with three bands give at most 12 results in 128 cycles, which take 60 cycles,
so a queue overflows only if one lane emits three results within about 20
cycles. A result fails when ``res_pp`` or ``res_ms`` is above its limit,
and each failure counts one in the counter of its lane and band. The mask set
is sampled when a result starts, and disabling the checker empties the
queues.

Bands emit no result while they settle, so mask counting is suppressed for
the settling time after every restart.

TIE capture
-----------

Two 256 x 64 capture buffers are filled in turn. The source is one selected
lane, or all four lanes. Either way a lane keeps one sample in D + 1, D being
the decimation register. Each lane has a one-entry holding register, and
entries are written one per cycle, lane 0 first. Each entry holds the sample,
the lane and its sample period, the core cycles since capture was enabled
divided by 128.

Enabling capture clears both full flags and the period count and starts at
entry 0 of buffer 0. Disabling it stops capture after the held samples have
been written. When a buffer is full its flag is set and filling moves to
entry 0 of the other buffer. If that buffer is still full, capture stops,
every further sample is counted as an overrun and lost, and nothing is
overwritten. Releasing a buffer by a register write clears its full flag, and
a stopped capture resumes at entry 0 of the released buffer. Samples are lost
only while their lane's holding register is occupied, which happens only
while capture is stopped.

All four lanes undecimated fill a buffer in 256 / (4 x 1.0742 MHz) = 59.6 us.
A ring read returns a whole 64-bit entry in 7 ring words, so reading a buffer
takes at least 256 x 7 x 20 ns = 35.8 us plus the handshake of each access.

Mapper slices
-------------

Each client has a four-entry slice between the lane's ``map_*`` ports and the
``mapN_*`` pins. The lane's ``map_valid`` and ``map_cn`` are registered on
entry, and ``mapN_valid`` and ``mapN_cn`` come straight from the slice's head
register. A Cn is accepted in a cycle in which ``mapN_valid`` and
``mapN_ready`` are both 1, and the next Cn is loaded into the head register at
that edge, so ``mapN_ready`` may change in any cycle. Each accepted Cn sends one
``map_credit`` pulse to the lane from a register. The lane starts with four
credits, one for each entry, so the slice never overflows and no Cn is
duplicated or lost. ``mapN_fp`` is registered once and drives the lane's
``map_fp``. In core reset ``mapN_valid`` is 0 and the slice is empty.


Memories
========

Every SRAM sits behind a wrapper in which ``A_DLY`` and ``B_DLY`` are tied to 1
and the BIST inputs are inactive. The clock-to-output of these macros is 5.0
to 5.6 ns at the slow corner, so read data goes straight into a register
beside the pins with no logic between, and the SRAM clock may be taken early
from the tree.

======= ================= ================================== ========================= ===============
Level   Instance          Macro                              Clocks                    Size (um)
======= ================= ================================== ========================= ===============
lane    u_rx.u_elastic    RM_IHPSG13_2P_256x32_c2_bm_bist    A lane_clk, B core_clk    702.83 x 136.97
lane    u_stim.u_sine     RM_IHPSG13_1P_256x16_c2_bm_bist    core_clk                  236.80 x 118.78
lane    u_stim.u_wander   RM_IHPSG13_1P_256x32_c2_bm_bist    core_clk                  416.64 x 118.78
top     u_mask            RM_IHPSG13_1P_256x32_c2_bm_bist    core_clk                  416.64 x 118.78
top     u_capture0, 1     RM_IHPSG13_1P_256x64_c2_bm_bist    core_clk                  784.48 x 118.78
======= ================= ================================== ========================= ===============

The single-port tables are shared between their logic and ring access. In
every case the logic wins the SRAM cycle and the ring access waits. The
interface description gives what each side sees.


Floorplan
=========

The die is a rectangle. The four partitions sit in a row along the south
edge of the core, ``u_lane0`` at the west, separated by plain 30 um channels
that hold no cells and no rows. The top's own logic and SRAMs fill the strip
north of the partitions.

Sizes
-----

Every outline holds its standard cells and macros at 56% utilization, the top
counted over its core outside the partitions and channels:

    A_core = (A_cells x 1.15 + A_macro) / 0.56

A_cells is the netlist's cell area with every flop counted as its scan twin,
and the factor 1.15 allows for growth through repair and the clock tree.
Before synthesis A_cells was estimated as N x 16 um\ :sup:`2` for N cells, a
mean that includes the scan flops, which take 63.5 um\ :sup:`2` and are about
one cell in eight. The flow applies the rule to every new netlist, so the
outline follows the design.

The lane width is fixed by the power grid. A partition and one channel span
12 TopMetal1 strap pitches, 907.2 um = 12 x 75.6 um, so the partition is
877.2 um wide. Its core is inset 4.8 um at the sides and two rows (7.56 um) at
the top and bottom, which leaves a core 867.36 um wide on the site grid. The
core height is A_core / 867.36 um rounded up to whole rows of 3.78 um.

The row of partitions is 4 x 877.2 + 3 x 30 = 3,598.8 um long, which is
3,599.04 um on the site grid. ``u_lane0`` sits 28.8 um from the west edge of
the die, and the same margin is kept at the east, so the die is 3,656.64 um
wide. The top strip has the height that gives the top's A_core over the core
width, in whole rows. The die height is the partition and the strip in rows
plus two rows of margin at the top and bottom.

================================ ======================= ===========================
Quantity                         Plan's estimate         First synthesis, BANDS = 1
================================ ======================= ===========================
lane A_cells (um2)               18,000 x 16             391,963
lane A_macro (um2)               173,882                 173,882
lane A_core (um2)                901,932                 1,115,428
lane outline (um)                877.2 x 1,058.4         877.2 x 1,304.1
top A_cells (um2)                10,500 x 16             306,055
top A_macro (um2)                235,793                 235,793
top A_core (um2)                 766,059                 1,049,565
top strip (um)                   215.46                  294.84
die (um)                         3,656.64 x 1,288.98     3,656.64 x 1,614.06
================================ ======================= ===========================

The plan's first figures (lane 877.2 x 1,030 um, strip about 190 um, die about
3,640 x 1,240 um) rest on the estimate and leave out the margins. The figures
from the first synthesis will move with the netlist.

Utilization is a die-cost target. A level may end denser than 56%, but its
die must never be larger than the outline that 56% gives for its routed
cells and macros. At the RTL freeze these outlines were fixed as the die-area
goals of sign-off: 877.2 x 1,332.5 um (1,169,000 um\ :sup:`2`) for the lane,
and 3,656.64 x 1,659.5 um (6,068,300 um\ :sup:`2`) for the top, which is the
top's strip at 56% above four lanes at their own 56% outline. ``make
check-utilization`` judges each level by its die against that outline.

Lane partition
--------------

The elastic SRAM sits flush in the south-west corner of the core, flipped (FS)
so that its pin edge faces north. The SerDes pins and ``lane_clk`` enter on the
south edge east of it, and the write side runs up that side into the channel
above the SRAM's pin edge. Both ports' data pins span the SRAM's full width
and the control pins sit near its middle, so the write data register, the read
capture register and both pointers share that channel. The Gray buses and
their synchronizers sit at the control pins.

The sine and wander SRAMs sit side by side at the west, flipped so that their
pins face north to the stimulus logic, with their pin edge 150 um below the
north edge of the core. A 40 um routing channel separates their halos. The
stimulus logic feeds the ``map_*`` ports above it. The framer and
PRBS checker sit above the elastic channel, and the TIE and band engine in the
middle, south and east of the stimulus SRAMs. No macro touches the north edge,
which is kept for the core-side ports.

About 450 nets join pins north of the table row to pins south of it. No
vertical Metal2 or Metal4 track crosses a table, because both table LEFs have
Metal4 shapes across their whole width, and the global router does not detour
a net from above a table as far as the strip east of the tables. The channel
between the tables and the strip east of the wander table, each as tall as the
table row with its halos, therefore carry hard placement blockages and are
kept for those nets. The channel has no cell rows, because its rails would
reach no strap of their own net.

The north-edge pins are grouped from west to east: ``map_*``, ``reg_*``,
``core_clk`` and ``core_rst_n``, ``dsk_*``, ``res_*``, ``tie_*``, and the test
ports. Each group gets a share of the edge in proportion to its pin count.
The partition's pins are on Metal4.

Top
---

The partitions sit in orientation N on the south edge of the core at a pitch
of 907.2 um. The three top SRAMs sit on the north edge, in orientation N with
their pins facing south, away from the middle of the strip. Every net between
the west and the east lanes crosses the middle, so the east-west routing
demand peaks there, and a table there would take Metal1 to Metal4 from the
top 130 um of the strip. ``u_capture0`` and ``u_capture1`` sit at the west end,
100 um apart, beside the ring node that reads them, and ``u_mask`` at the east
end. The mapper pins of each lane take the widest free stretch of the north
edge above that lane. Lane 2 shares its stretch with the test pins, which
take its east half. ``core_clk`` and ``core_rst_n`` enter within 10 um of the
north centre. The receive pins of lane N lie on the south edge directly below
the partition's own receive pins, and the ring pins on the west edge, below
the capture buffers.

The strip is 1.5 times the height that 56% of the top's own cells and tables
would need (438.48 um). The die-area goal leaves 84 rows (317.52 um) for it,
which overflowed in global routing (the record of the strip's redesign in
runs/).

The deskew controller, the bonded checker and the mask checker sit in the
middle of the strip, the ring node at its west end and one mapper slice above
each partition. The advance register and the bonded-mode register of each
lane (``u_deskew.advance_port[N]``, ``u_deskew.bonded_port[N]``) and its
request strobe register (``u_bus.lane_valid[N]``) sit beside that partition's
pins.

Placement rules
---------------

============================== ===========================================================
Rule                           Value
============================== ===========================================================
Macro orientation              N or FS only, pins facing the logic. Partitions N
Halo                           10 um on the three edges without pins
Pin-edge blockage              partial placement blockage 20 um deep in front of every
                               SRAM pin edge, at most 40% density
Channels between partitions    30 um, hard blockage and no rows
Partition pin sides            ``lane_clk``, ``lane_rst_n`` and ``serdes_*`` on the south
                               edge east of the elastic SRAM, all other ports on the
                               north edge
Top pin sides                  lane ports on the south edge below their lane, mapper
                               ports on the north edge above their lane, ``core_clk``,
                               ``core_rst_n`` and test ports on the north edge, ring
                               ports on the west edge
============================== ===========================================================


Power grid
==========

The supply nets are ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and ``VDDARRAY!``
pins join ``VDD`` and their ``VSS!`` pins join ``VSS``.

.. list-table::
   :header-rows: 1
   :widths: 14 13 10 12 51

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Where
   * - Metal1
     - horizontal
     - 0.44
     - one row
     - rails on every cell row, both levels
   * - Metal5
     - horizontal
     - 1.8
     - 75.6
     - over the partition's cell rows, each strap centred between two rails,
       ``VDD`` and ``VSS`` 9 rows (34.02 um) apart
   * - Metal5
     - horizontal
     - 2.0
     - 20.0
     - over each SRAM, ``VDD`` and ``VSS`` 10 um apart
   * - TopMetal1
     - vertical
     - 3.6
     - 75.6
     - whole partition and top, ``VSS`` and ``VDD`` 37.8 um apart

The rails connect straight up to TopMetal1 through via stacks, and the
Metal5 straps connect to TopMetal1 where they cross. A Metal5 strap that lay
on a rail of its own net would take that rail's via stack away, which the
grid generator refuses, so each cell-area strap lies between two rails. Over
the SRAMs the Metal5 straps cross the upright Metal4 supply pins, which the
standard grid does not reach. These pins lie in a band 47 um deep along the
pin edge, and the 20 um pitch keeps at least two straps of each net over
that band. The top has no Metal5 straps in its cell area.

The TopMetal1 straps are the partition's supply pins. They alternate between
``VSS`` and ``VDD`` every 37.8 um, starting with ``VSS`` 22.8 um from a
partition's west edge, which centres the 23 straps in its width. The top puts
its straps at 28.8 + 22.8 + 37.8k um from the die's west edge, on top of the
partitions' supply pins, and joins each pin to its strap with a short
TopMetal1 piece. Because a partition and a channel span exactly 12 pitches,
every partition lands on the grid when ``u_lane0`` does. The chip feeds
TopMetal1 from TopMetal2, which the block never uses.

Static IR drop is limited to 3% of the supply in total. Because the drops of
the two levels add, the limit is shared as 1.5% inside the partition and 1.5%
in the top (18 mV each at 1.2 V). Each level is measured with feed points that
model the chip's TopMetal2 grid.


Clock trees
===========

``core_clk``
------------

Insertion is at most 5.1 ns from the block pin to any register. The top's
tree reaches each partition's ``core_clk`` pin early by that partition's own
insertion, so top and partition registers share one mean arrival. Registers
on the two sides of a partition boundary are held within 0.3 ns of each
other. The block skew of 0.8 ns would otherwise land on a boundary path as a
hold miss, because each boundary path has only a port register on each side.
Skew is at most 0.7 ns inside a partition and 0.8 ns across the block.
Insertion and skew are measured over every register of the flat design
(``make check-clocks``), because a level-by-level run sees only its own
registers.

The SRAM clock pins are exempt from the balancing. The tree builder would
delay them to the registers' insertion with chains of buffers, so each SRAM
clock pin is connected ahead of its chain and the chain is removed. The SRAM
then sees the clock before the registers that capture its data, which gives
back part of its long clock-to-output.

Lane clocks
-----------

Each lane clock has at most 2.7 ns insertion and 0.5 ns skew, and the tree is
built to about 2.5 ns at the slow corner, measured from the top's pin. In shift
mode one test clock reaches every clock port, and sign-off holds every port
register within 1.2 ns (3% of the 40 ns test period) of the mean register
arrival, which the core registers set: about 2.2 ns inside a lane and 3.4 ns
at the top, where each lane's core registers are reached through the top's
tree. A lane tree of about 0.93 ns, as the tree builder first gave it, left
the lane clock's port registers 1.27 ns before that mean in the lane's own
sign-off. The lane tree is therefore delayed at its root to 2.3 ns inside the
partition, about 2.5 ns from the top's pin.

The SerDes inputs are timed against the lane clock at the block pin with a
minimum input delay of 1.0 ns. With 5% OCV, a hold time of about 0.1 ns and
the hold uncertainty of 0.05 ns, a lane tree of insertion L needs a minimum
input path d inside the block of

    d >= (1.05 L + 0.05 + 0.1 - 1.0) / 0.95, about 1.1 L - 0.9 ns

The check is worst at the slow corner, where L is largest. At 2.5 ns, d is
about 1.9 ns, which hold repair provides with delay cells beside the pins.
Hold is checked at both corners. An earlier design value of 1.4 ns, which
needed only 0.65 ns of input path, is withdrawn, because it cannot meet the
shift-mode port rule above.


Timing budgets
==============

Timing is closed at the slow corner (1.08 V, 125 C) with 5% OCV, and hold is
also checked at the fast corner.

========== ========= ============== ============
Clock      Period    Setup uncert.  Hold uncert.
========== ========= ============== ============
core_clk   7.272 ns  0.22 ns        0.05 ns
lane_clk   11.95 ns  0.36 ns        0.05 ns
ring_clk   20.0 ns   0.6 ns         0.05 ns
test_clk   40.0 ns   0.6 ns         0.05 ns
========== ========= ============== ============

Top ports.

=========================================== =========== ============================== ===================
Ports                                       Clock       Budget outside the block       Referred to
=========================================== =========== ============================== ===================
``serdesN_data``, ``serdesN_phase``         lane_clkN   input 1.0 ns min, 4.8 ns max   clock pin
``mapN_cn``, ``mapN_valid``                 core_clk    output 3.3 ns                  mean arrival
``mapN_ready``, ``mapN_fp``                 core_clk    input 3.3 ns                   mean arrival
``ring_in_*``, ``ring_out_*``               ring_clk    11 ns in and out               mean arrival
other ports (func)                          own clock   50% of the period              mean arrival
every port (shift)                          test_clk    40% of the period              mean arrival
=========================================== =========== ============================== ===================

Partition ports. Every partition port is registered right at its pin, so the
partition's own configuration gives the outside 70% of the period, 5.09 ns of
the core period, and the partition 2.18 ns.

Crossings. Every crossing path is bounded by ``set_max_delay
-ignore_clock_latency 6.0`` with its hold check cut, and the bits of each Gray
bus must arrive within 1.0 ns of each other. The crossing plan lists every
crossing and derives both figures.

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and the
uncertainties in, must be within 5% of the period before layout goes on. The
paths that set the clock are the SRAM read capture, the MAC accumulate, the
MASH accumulators, the 48-bit ideal-phase accumulator, the two-stage frame
search and the read advance from the top to the farthest partition.

The top is timed with each partition's timing views, written one corner at a
time from an SDC in which ``scan_en`` and ``test_mode`` are free. A flat timing
run of the whole hierarchy with each level's parasitics (``make flat-timing``)
checks every cross-boundary path in both modes.


Scan
====

Each partition has three chains, two in the core domain and one in the lane
domain. The top has three of its own, two in the core domain and one in the
ring domain. The block's 15 chains run on ``scan_in[14:0]`` and
``scan_out[14:0]``.

========= ============ =================
Bit       Level        Domain
========= ============ =================
3N        lane N       core_clk
3N + 1    lane N       core_clk
3N + 2    lane N       lane_clkN
12, 13    top          core_clk
14        top          ring_clk
========= ============ =================

Inside a partition the chains are ``scan_in[0]`` and ``scan_in[1]`` on
``core_clk`` and ``scan_in[2]`` on ``lane_clk``. The flow replaces every flop by
its scan twin before the power grid is built and stitches the chains by
location after global placement.

No chain crosses a clock domain or a level, and no chain ends on the first
stage of a synchronizer. No chain ends on a Gray launch flop either, because
the load of the scan output would widen the bus spread. Every chain ends on a
flop with a reset, so that its scan output is known after reset in func mode.
A scan-shift simulation (``make check-scan``) traces every chain and pushes a
pattern through it, and a four-state simulation (``make check-xcheck``) checks
that no control output is unknown after reset.


Throughput
==========

At the OTU2 lane rate of 10.709 Gb/s / 4 the lane clock runs at about
83.66 MHz, and four lanes of 32 bits deliver 10.709 Gb/s. The sustained
workload runs all four lanes at that rate with PRBS-31 and every band active
and reports the words drained on the core side times 32 bits over the
measured window. The figure must reach 10.70 Gb/s. The margin is about 0.1%,
so the window must start after lock.

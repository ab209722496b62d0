####################
Stevia-JTE interface
####################

The engine is reached through four groups of ports: the SerDes lanes on the
south edge, the mapper and test ports on the north edge, and the register
ring on the west edge. All configuration and status goes over the ring, as
accesses to a 16-bit word address space that the top decodes into its own
registers, its tables and the register bus of each lane.


Top ports
=========

``jte_top`` has the following ports. N is the lane or client, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 12 49

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 137.5 MHz.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``lane_clkN``
     - in
     - 1
     -
     - Recovered clock of lane N, 77.76 to 83.68 MHz.
   * - ``lane_rst_nN``
     - in
     - 1
     - async
     - Reset of lane N's write side, active low.
   * - ``serdesN_data``
     - in
     - 32
     - lane_clkN
     - One received word per cycle, bit 31 first on the line.
   * - ``serdesN_phase``
     - in
     - 7
     - lane_clkN
     - CDR interpolator position, Gray code, 128 steps per UI, moves at most
       one step per cycle.
   * - ``mapN_cn``
     - out
     - 16
     - core_clk
     - Cn value of client N, valid with ``mapN_valid``.
   * - ``mapN_valid``
     - out
     - 1
     - core_clk
     - A Cn is offered. It stays high until accepted.
   * - ``mapN_ready``
     - in
     - 1
     - core_clk
     - The mapper accepts the Cn in a cycle with ``mapN_valid`` high.
   * - ``mapN_fp``
     - in
     - 1
     - core_clk
     - Mapper frame pulse of client N, one cycle per frame.
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 50 MHz.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring node reset, active low.
   * - ``ring_in_data``
     - in
     - 16
     - ring_clk
     - Ring word from the previous node.
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - High on every word of a packet.
   * - ``ring_out_data``
     - out
     - 16
     - ring_clk
     - Ring word to the next node, 0 while ``ring_out_valid`` is low.
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - High on every word of a packet.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the clock gates' test enable. 0 in func mode.
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses the reset synchronizers. 0 in func mode.
   * - ``scan_in``
     - in
     - 15
     - test_clk
     - Chain inputs. Lane N uses bits 3N + 2 to 3N, the top bits 14 to 12.
   * - ``scan_out``
     - out
     - 15
     - test_clk
     - Chain outputs, numbered as ``scan_in``.


Lane ports
==========

``jte_lane`` has the following ports. The south-edge ports are on
``lane_clk``, and every north-edge port is on ``core_clk``. Every port is
registered right at the pin inside the lane, and the top registers every
signal to or from a lane beside that lane's pins.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 8 59

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``lane_clk``, ``lane_rst_n``
     - in
     - 1
     - south
     - Lane clock and raw lane reset.
   * - ``serdes_data``
     - in
     - 32
     - south
     - As ``serdesN_data``.
   * - ``serdes_phase``
     - in
     - 7
     - south
     - As ``serdesN_phase``.
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - north
     - Core clock and raw core reset.
   * - ``reg_valid``
     - in
     - 1
     - north
     - One-cycle request strobe.
   * - ``reg_write``
     - in
     - 1
     - north
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 10
     - north
     - Lane-local word address.
   * - ``reg_wdata``
     - in
     - 32
     - north
     - Write data.
   * - ``reg_rvalid``
     - out
     - 1
     - north
     - One-cycle answer strobe, for reads and writes alike.
   * - ``reg_rdata``
     - out
     - 32
     - north
     - Read data with ``reg_rvalid``, 0 for a write.
   * - ``dsk_bonded``
     - in
     - 1
     - north
     - Bonded mode.
   * - ``dsk_advance``
     - in
     - 1
     - north
     - Read one word now (bonded mode).
   * - ``dsk_spare``
     - out
     - 1
     - north
     - Fill, counted from the read pointer's next value, is at least six words.
   * - ``dsk_stopped``
     - out
     - 1
     - north
     - Writes have stopped without a reset.
   * - ``dsk_framed``
     - out
     - 1
     - north
     - The frame aligner is in frame.
   * - ``dsk_pos``
     - out
     - 12
     - north
     - Frame position (0 to 4,079) of the newest aligned word.
   * - ``dsk_word``
     - out
     - 32
     - north
     - Aligned, descrambled word.
   * - ``dsk_word_valid``
     - out
     - 1
     - north
     - High for one cycle with each payload word on ``dsk_word``.
   * - ``res_valid``
     - out
     - 1
     - north
     - One band result.
   * - ``res_band``
     - out
     - 2
     - north
     - Band of the result, always 0 with one band.
   * - ``res_pp``
     - out
     - 24
     - north
     - Peak-to-peak of the band output over the window, unsigned, 1/128 UI.
       Bits [18:0] are used and bits [23:19] are 0.
   * - ``res_ms``
     - out
     - 32
     - north
     - Mean square of the band output over the window, unsigned,
       (1/8,192 UI)\ :sup:`2`.
   * - ``tie_valid``
     - out
     - 1
     - north
     - One TIE sample, once every 128 cycles while the lane runs.
   * - ``tie_sample``
     - out
     - 24
     - north
     - TIE sample, signed, 1/128 UI.
   * - ``map_cn``
     - out
     - 16
     - north
     - Cn value, keeps the last value sent.
   * - ``map_valid``
     - out
     - 1
     - north
     - One-cycle strobe per Cn, sent only with a credit.
   * - ``map_credit``
     - in
     - 1
     - north
     - One-cycle strobe, one slot freed in the top's slice.
   * - ``map_fp``
     - in
     - 1
     - north
     - Mapper frame pulse, registered copy from the top.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - north
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - north
     - Chain inputs and outputs.


Port behaviour
==============

Mapper ports
------------

A Cn is transferred in a cycle in which ``mapN_valid`` and ``mapN_ready`` are
both 1. ``mapN_valid`` stays high with the same ``mapN_cn`` until the transfer,
and ``mapN_ready`` may change in any cycle. ``mapN_fp`` is one cycle per frame,
and successive pulses must be at least 26 core cycles apart. A pulse that
comes sooner is counted as a missed frame. At the lane ports, ``map_valid``
is high 27 cycles after the ``map_fp`` cycle when a credit is available.

Inside the block, the lane sends a Cn with a one-cycle ``map_valid`` only
while it holds a credit, and the slice returns one ``map_credit`` pulse for
each Cn transferred on the pins. The lane holds 4 credits after reset, one for
each slice entry. A credit that arrives at the lane port in cycle t lets a
waiting Cn leave on ``map_valid`` in cycle t + 3.

Register bus of a lane
----------------------

The top sends a request as a one-cycle ``reg_valid`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` and waits for ``reg_rvalid`` before it sends the
next. The lane answers every request with exactly one ``reg_rvalid``.

======================================= ============================================
Target                                  ``reg_valid`` to ``reg_rvalid`` at the ports
======================================= ============================================
rx, measure and stimulus registers      4 cycles
sine and wander tables                  5 cycles, or 6 when a frame step takes the SRAM
reserved range                          4 cycles
======================================= ============================================

A ``reg_valid`` that arrives while the lane is still answering the previous
request is dropped without an answer. The top never sends one.

Deskew ports
------------

``dsk_bonded`` is a level from BOND_CONTROL bit 0. In bonded mode a lane reads
its buffer only on ``dsk_advance``. An advance that is high at the lane port in
cycle A makes the SRAM read in cycle A + 1, and the word appears on
``dsk_word`` with its position on ``dsk_pos`` in cycle A + 9, counted as on the
register bus. ``dsk_spare``,
``dsk_stopped`` and ``dsk_framed`` are registered levels. ``dsk_word`` and
``dsk_pos`` hold their values between words, and ``dsk_word_valid`` is high
for one cycle with each payload word.

Results and TIE samples
-----------------------

``tie_valid`` is high for one cycle per TIE sample, once every 128 cycles
while the lane runs, and ``tie_sample`` holds the sample until the next one.
The first restart after a core reset runs a frequency acquisition of 513
samples (about 0.48 ms) in which neither ``tie_valid`` nor ``res_valid`` is
high. Later restarts emit TIE at once. ``res_valid`` is high for one cycle per band
result, with ``res_band``, ``res_pp`` and ``res_ms`` valid in that cycle. The
result of band b follows ``tie_valid`` of the window's last sample by
12b + 22 cycles, so the results of one sample are 12 cycles apart and never
meet.

SerDes ports
------------

A lane takes one word from ``serdes_data`` and one phase from ``serdes_phase``
in every ``lane_clk`` cycle. Words are written to the elastic buffer while
the lane runs and dropped while it restarts. The phase is captured in every
cycle.


Ring packets
============

The ring carries 16-bit words. ``ring_in_valid`` is high on every word of a
packet and the words of a packet are contiguous. A word with the valid low
ends any packet in progress, so a broken packet is dropped and the next valid
word is taken as a header.

Header word.

======== ======= ================================= ================================================
Field    Bits    Requests                          Replies
======== ======= ================================= ================================================
kind     [15:14] 0 read, 1 write                   2 read, 3 write
node     [13:8]  destination node                  replying node, 6'h21 for this block
tag      [7:4]   any                               copied from the request
status   [3:0]   0                                 0 ok, 1 core in reset, 2 bad address, 3 busy,
                                                   4 no answer from the lane
======== ======= ================================= ================================================

The kind gives the length of the packet, so packets may follow each other
with no idle word between them.

============== ===== ===========================================================
Packet         Words Contents
============== ===== ===========================================================
read request   2     header, address
write request  6     header, address, data[15:0], data[31:16], data[47:32],
                     data[63:48]
read reply     5     header, data[15:0], data[31:16], data[47:32], data[63:48]
write reply    1     header
============== ===== ===========================================================

Every access carries 64 data bits. Every writable target is 32 bits wide, so
a write uses data[31:0] and its last two data words are ignored. A 32-bit
target reads back with data[63:32] = 0. A read reply always carries four data words,
which are 0 unless the status is 0.

The node is a pipeline of six registers, so every reply and every packet for
another node leaves on ``ring_out_*`` exactly 6 cycles after it arrived on
``ring_in_*``. A request for node 6'h21 is removed, and its slots leave with
``ring_out_valid`` low. A reply starts only in a cycle in which all six
registers are empty, so it never collides with passing traffic. A ring that
is never idle for six cycles holds the reply back.

While ``ring_rst_n`` is low and until the node leaves reset on the second
``ring_clk`` edge after it rises, nothing is forwarded and no request is
taken. A packet whose first word arrives in that time is discarded with all
its words, whatever its destination, and the first valid word after the
next gap is taken as a header. Such a request gets no reply, so you must
send it again after your own timeout. A request whose header is sampled at
the third to ninth edge after the rise is answered with status 3 (busy), as
described below, and from the tenth edge on requests are served.


Address map
===========

The ring address is a 16-bit word address.

==================================== ======================================== ===========================
Address                              Target                                   Access
==================================== ======================================== ===========================
0x0000 to 0x00FF                     top registers                            read, write, 32 bits
0x0100 to 0x01FF                     mask table, entry address[7:0]           read, write, 32 bits
0x0200 to 0x02FF                     capture buffer 0, entry address[7:0]     read, 64 bits
0x0300 to 0x03FF                     capture buffer 1, entry address[7:0]     read, 64 bits
0x1000 + 0x400 N + a, a < 0x400      lane N, lane-local address a             read, write, 32 bits
other                                none                                     status 2
==================================== ======================================== ===========================

A write to a capture buffer is answered with status 2 and changes nothing.
A lane access that gets no ``reg_rvalid`` within 256 core cycles is answered
with status 4, and the lane is then marked as owing a reply. The late reply
is dropped when it arrives, and it clears the mark. An access to a lane that
owes a reply is not passed to the lane until the mark clears, since the lane
ignores requests until it has answered. The 256 cycles count from the take,
so such an access is answered with its own data and status 0 if the late
reply and its own reply both arrive in time, and with status 4 otherwise. A
late reply is never returned as the answer of a later access, and accesses
to the other lanes are not delayed by the mark.

Lane-local addresses.

================ ====================================================
Address          Target
================ ====================================================
0x000 to 0x01F   receive registers
0x020 to 0x07F   measurement registers
0x080 to 0x0FF   stimulus registers
0x100 to 0x1FF   sine table, 16-bit entries, read zero-extended
0x200 to 0x2FF   wander table, 32-bit entries
0x300 to 0x3FF   reserved, reads 0, writes ignored
================ ====================================================


Registers
=========

Unless a register says otherwise, addresses that are not listed read 0 and
ignore writes, and unused bits read 0. A counter is 32 bits, saturates at its
maximum and is cleared by a write of any value. A clearing write wins over an
increment in the same cycle. A write takes effect in the cycle after the
write reaches its unit.

Access codes: RW read and write, RO read only, WO write only (reads 0), CLR
counter cleared by a write.

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 8 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4A540121
     - [31:16] 0x4A54, [15:8] revision 1, [7:0] ring node 0x21.
   * - 0x01
     - BOND_CONTROL
     - RW
     - 0x2
     - [0] bonded, drives every lane's ``dsk_bonded``. [1] bonded PRBS-31
       check enable.
   * - 0x02
     - DESKEW_STATUS
     - RO
     - 0
     - [0] bonded lock. [3:1] controller state (see below). [4 + N]
       ``dsk_framed`` of lane N. [8 + N] ``dsk_stopped`` of lane N.
   * - 0x03
     - DESKEW_LEAD
     - RO
     - 0
     - Lead of lane N in words at [8N + 6:8N], from the last latch.
   * - 0x04
     - DESKEW_ALIGN_ERRORS
     - CLR
     - 0
     - Alignment errors.
   * - 0x05
     - DESKEW_LOCK_LOSSES
     - CLR
     - 0
     - Times bonded lock was lost.
   * - 0x08
     - PRBS_STATUS
     - RO
     - 0
     - [0] bonded checker running. [1] PRBS lock.
   * - 0x09
     - PRBS_ERRORS
     - CLR
     - 0
     - Bonded PRBS-31 error bits.
   * - 0x10
     - MASK_CONTROL
     - RW
     - 0
     - [0] enable. [10:8] mask set.
   * - 0x11
     - MASK_OVERFLOW
     - RO, write clears
     - 0
     - [3:0] the result queue of lane N overflowed, sticky.
   * - 0x20 + 4L + B
     - MASK_FAILURES_L_B
     - CLR
     - 0
     - Failed results of lane L, band B (B = 0 to 2). B = 3 reads 0, and so
       do the bands that a lane does not have.
   * - 0x30
     - CAPTURE_CONTROL
     - RW
     - 0
     - [0] enable. [1] all lanes. [3:2] lane. [11:8] decimation D.
   * - 0x31
     - CAPTURE_RELEASE
     - WO
     - 0
     - Writing 1 to [0] or [1] releases buffer 0 or 1.
   * - 0x32
     - CAPTURE_STATUS
     - RO
     - 0
     - [1:0] buffer full. [2] index of the buffer being filled. [3] stopped
       by overrun. [15:8] next entry index.
   * - 0x33
     - CAPTURE_OVERRUNS
     - CLR
     - 0
     - Samples lost because both buffers were full.
   * - 0x34
     - CAPTURE_ENTRIES
     - RO
     - 0
     - Entries written since capture was enabled.
   * - 0x40
     - RING_DROPPED
     - CLR, 16 bits
     - 0
     - Requests dropped by the ring node.

RING_DROPPED is kept in the ring domain and is cleared by a ring reset, not
by a core reset. A read returns the count at the time the request was taken,
and a write clears it when the ring side receives the write's reply.

Deskew states in DESKEW_STATUS[3:1].

===== ============ =================================================================
Code  State        Meaning
===== ============ =================================================================
0     off          independent mode, every ``dsk_advance`` is 0
1     independent  each lane advances on its own ``dsk_spare``
2     settle       lockstep for 16 cycles
3     latch        the four ``dsk_pos`` are latched
4     lead         leads are computed
5     hold         leading lanes are held
6     check        lockstep, no hold, for 16 cycles, then compare
7     locked       bonded lock
===== ============ =================================================================

Mask table
----------

The mask table holds 8 mask sets of 32 entries. The entry for one limit is at

    mask table address = set x 32 + lane x 8 + band x 2 + kind

Kind 0 is the peak-to-peak limit in bits [23:0], unsigned, in the units of
``res_pp`` (1/128 UI), with bits [31:24] ignored. Kind 1 is the mean-square
limit, 32 bits unsigned, in the units of ``res_ms`` ((1/8,192 UI)\ :sup:`2`).
A limit of L UI RMS is therefore (8,192 L)\ :sup:`2`. A result fails when ``res_pp`` or ``res_ms`` is above
its limit. The table is undefined after power-up, so load it before you set
MASK_CONTROL bit 0.

Capture buffer entries
----------------------

======== =============================================================================
Bits     Field
======== =============================================================================
[23:0]   TIE sample, signed, as ``tie_sample``
[25:24]  lane
[31:26]  0
[63:32]  sample period: core cycles since capture was enabled, divided by 128
======== =============================================================================

Each lane keeps one sample in D + 1. Consecutive entries of one lane differ
by D + 1 in the period field, so the samples of all lanes lie on one time
axis, and a larger gap shows a lost sample or a restart of that lane's
measurement. A read of an entry that has not been written since power-up
returns an undefined value.

Receive registers
-----------------

The lane-local addresses 0x000 to 0x01F belong to the receive path. They are
reset by the core reset only, so a lane reset or a restart changes none of
them apart from the status bits that follow the logic.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - RX_CONTROL
     - RW
     - 0x00000003
     - [0] descramble, descrambler enable. [1] prbs, lane PRBS-31 checker
       enable, off anyway while ``dsk_bonded`` is 1. [2] restart, writing 1
       starts a restart, reads 0.
   * - 0x001
     - RX_STATUS
     - RO
     - 0x00000004
     - [0] framed. [1] stopped. [2] restarting. [3] PRBS locked. [4] bonded,
       the registered ``dsk_bonded``. [5] spare, as ``dsk_spare``. [12:8] FAS bit
       offset. [24:16] fill in words, 0 to 256, 0 while restarting.
   * - 0x002
     - RX_FRAME_LOSSES
     - CLR
     - 0
     - Changes from in-frame to out-of-frame.
   * - 0x003
     - RX_PRBS_ERRORS
     - CLR
     - 0
     - Lane PRBS-31 error bits.
   * - 0x004
     - RX_EMPTY_ADVANCES
     - CLR
     - 0
     - Advances that found the buffer empty or the lane restarting.
   * - 0x005
     - RX_OVERFLOWS
     - CLR
     - 0
     - Words dropped on a full buffer.
   * - 0x006
     - RX_RESTARTS
     - CLR
     - 0
     - Completed restarts (``meas_restart`` pulses).
   * - 0x007
     - RX_STOPS
     - CLR
     - 0
     - Rising edges of ``dsk_stopped``.
   * - 0x008
     - RX_FRAMES
     - CLR
     - 0
     - FAS matches at position 0 that leave the aligner in frame, including
       the match that confirms presync.

Events are registered once before they are counted, so a counter moves two
cycles after its event. The status bits are registered and follow the logic
by one or two cycles. The error bits of a word are in RX_PRBS_ERRORS four
cycles after the word is on ``dsk_word``.

The lane's word rate is read from WORD_RATE in the measurement registers.

Measurement registers
---------------------

The lane-local addresses 0x020 to 0x07F belong to the measurement path.
Signed fields read sign-extended to 32 bits. Band registers exist for bands
b < BANDS, and those of absent bands read 0. With ``BANDS`` = 1 only band 0
exists, at 0x030 to 0x039, 0x03C and 0x03D.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 18 10 36

   * - Address
     - Name
     - Access
     - Field
     - Reset
     - Meaning
   * - 0x020
     - TIE_CONTROL
     - RW
     - [4:0] LOOP_SHIFT
     - 11
     - Loop shift S, values above 16 act as 16. Use 6 to 16, since below 6
       the loop does not settle.
   * -
     -
     - RW
     - [8] LOOP_HOLD
     - 0
     - 1 stops the trim and blocks a new acquisition.
   * -
     -
     - WO
     - [12] ACQUIRE
     - 0
     - Writing 1 clears the acquired flag.
   * - 0x021
     - TIE_STATUS
     - RO
     - [0] seeded
     - 0
     - A restart has been seen.
   * -
     -
     - RO
     - [1] acquiring
     - 0
     - Acquisition in progress.
   * -
     -
     - RO
     - [2] acquired
     - 0
     - The client frequency has been acquired.
   * - 0x022
     - TIE_LAST
     - RO
     - [23:0] signed
     - 0
     - Last emitted TIE sample.
   * - 0x023
     - TIE_INCREMENT
     - RW
     - [23:0] signed
     - 0
     - Current increment, 16 fraction bits, 1/128 UI per core cycle.
   * - 0x024
     - WORD_RATE
     - RO
     - [15:0]
     - 0
     - Lane words per 65,536 running cycles, every 512 ticks. Kept across a
       restart.
   * - 0x028
     - BAND_ENABLE
     - RW
     - [BANDS-1:0]
     - all ones
     - Band b is on.
   * - 0x029
     - WINDOW
     - RW
     - [4:0]
     - 10
     - W, window of 2\ :sup:`W` samples, values above 16 act as 16.
   * - 0x02A
     - SETTLE
     - RW
     - [15:0]
     - 4096
     - Settling samples after a restart or enable.
   * - 0x02B
     - BAND_STATUS
     - RO
     - [b] on, [4 + b] settling
     - 0
     - Band b is on. Band b is cleared or still settling.
   * - 0x030 + 16b + i
     - COEFFICIENT
     - RW
     - [17:0] signed
     - default table
     - i = 0 to 4: hb0, hb1, hb2, ha1, ha2. i = 5 to 9: lb0, lb1, lb2, la1,
       la2. Reset values are the default coefficients of the specification.
   * - 0x03C + 16b
     - LAST_PP
     - RO
     - [23:0]
     - 0
     - Band b's last ``res_pp``.
   * - 0x03D + 16b
     - LAST_MS
     - RO
     - [31:0]
     - 0
     - Band b's last ``res_ms``.

A write to TIE_CONTROL always writes LOOP_SHIFT and LOOP_HOLD, also when it
sets ACQUIRE. A write to TIE_INCREMENT loads the trim accumulator with the value times
2\ :sup:`16` and sets the acquired flag. The increment takes the new value at
the next tick. An acquisition in progress still ends and overwrites it, and a
write in the same cycle as a trim update wins.

Stimulus registers
------------------

The lane-local addresses 0x080 to 0x088 belong to the stimulus. Addresses
0x089 to 0x0FF read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 8 8 42

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x080
     - STIM_CONTROL
     - [0] enable
     - RW
     - 0
     - Frame pulses start frame steps while 1. Writing 1 while it is 0
       restarts the stimulus.
   * -
     -
     - [1] wander_enable
     - RW
     - 0
     - Adds the wander entry to the target while 1.
   * - 0x081
     - STIM_CN_NOMINAL
     - [31:0]
     - RW
     - 0
     - Nominal Cn, unsigned 16.16.
   * - 0x082
     - STIM_NCO_INCREMENT
     - [31:0]
     - RW
     - 0
     - NCO phase increment per frame step, full circle 2\ :sup:`32`.
   * - 0x083
     - STIM_AMPLITUDE
     - [15:0]
     - RW
     - 0
     - Sine amplitude in Cn units, unsigned 8.8.
   * - 0x084
     - STIM_WANDER_STEP
     - [23:0]
     - RW
     - 1
     - Frame steps per wander entry. 0 acts as 1.
   * - 0x085
     - STIM_STATUS
     - [2:0] credits
     - RO
     - 4
     - Credit counter.
   * -
     -
     - [3] waiting
     - RO
     - 0
     - 1 from step cycle 25 until the cycle that sends the Cn, so for at
       least one cycle with every Cn, also with credits free.
   * -
     -
     - [4] running
     - RO
     - 0
     - 1 in step cycles 1 to 24, while a frame step is computed.
   * - 0x086
     - STIM_LAST_CN
     - [15:0]
     - RO
     - 0
     - The last Cn sent.
   * - 0x087
     - STIM_MISSED_FRAMES
     - [31:0]
     - CLR
     - 0
     - Frame pulses that found the previous Cn still being computed or
       waiting.
   * - 0x088
     - STIM_FRAMES
     - [31:0]
     - CLR
     - 0
     - Frame steps started.


Requests that meet
==================

Two requests at the ring node
-----------------------------

The node serves one request at a time. It is busy from the header of a
served request until the edge that drives the last word of its reply, and
while it holds or sends a busy reply. The outcome of a request for this node
is decided in the cycle in which its header is in the input register, the
cycle after the header is on ``ring_in_data``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Node when the header is in the input register
     - Outcome
   * - Idle, including the cycle in which the last word of a reply is driven
     - Served.
   * - Serving a request, sending a reply, or in the busy cycles after a ring
       reset, with no busy reply held
     - Answered with status 3 (busy) after the reply in progress.
   * - Holding a busy reply that has not started
     - Dropped without a reply and counted in RING_DROPPED.

A busy reply is held from the last word of its request until its header is
driven. Replies leave in the order of their requests. A request broken by a
gap before its last word gets no reply and is not counted. Requests to other
nodes pass whatever this node is doing.

Register writes during traffic
------------------------------

Every register can be written at any time, and a clearing write to a counter
wins over an increment in the same cycle. The effect of a write on running
traffic is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Effect of a write during traffic
   * - STIM_CN_NOMINAL, STIM_NCO_INCREMENT, STIM_AMPLITUDE, STIM_WANDER_STEP,
       STIM_CONTROL wander_enable
     - A write whose ``reg_valid`` reaches the lane port 2 or more cycles
       before the ``map_fp`` pulse applies in full to that frame's Cn. A write
       whose ``reg_valid`` comes after the pulse applies from the next frame.
       A write in the two cycles between may apply in part, and a testbench
       must not rely on it.
   * - COEFFICIENT, WINDOW, SETTLE
     - Read during each band schedule, so a write in mid-schedule can affect
       that sample. Change them while the band is off. A shorter WINDOW ends
       the current window at the next sample.
   * - BAND_ENABLE
     - Applied between schedules. A band switched on is cleared and settles
       again. A band switched off stops after the current schedule.
   * - TIE_CONTROL, TIE_INCREMENT
     - LOOP_SHIFT is read four cycles after each tick. TIE_INCREMENT applies
       at the next tick.
   * - RX_CONTROL
     - descramble and prbs apply from the cycle after the write reaches the
       unit, to whatever word is then in the descrambler or the checker, so a
       change in mid-traffic can give errors on the words around it. restart
       sets the restarting flag two cycles after ``rb_valid`` reaches the
       unit.
   * - BOND_CONTROL
     - Clearing bit 0 turns the deskew controller off at once, stops the
       lock and the bonded checker, and every ``dsk_advance`` is 0 from the
       next cycle. Setting it starts the controller in the independent state.
   * - MASK_CONTROL
     - Results that start after a change of the mask set use the new set.
       Clearing the enable drops the queued results, and a result already in
       the checker is still counted.
   * - CAPTURE_CONTROL
     - With the enable staying 1, a new source or decimation applies from the
       next sample and nothing restarts. Setting the enable discards the held
       samples, clears both full flags, the period count and CAPTURE_ENTRIES,
       and starts at entry 0 of buffer 0. Clearing it stops capture after the
       held samples have been written.
   * - CAPTURE_RELEASE
     - Releasing a full buffer clears its flag, and a stopped capture resumes
       at entry 0 of that buffer. Releasing a buffer that is not full has no
       effect.

Mask table
----------

The mask checker always wins the table. A ring access waits for a cycle in
which the checker does not use the SRAM. The checker holds a result for 5
cycles and uses the SRAM in 2 consecutive cycles of them, so the wait is at
most 2 cycles.
A ring write to a limit that the checker is reading in the same few cycles
gives the checker either the old or the new limit, and that order is free.

Capture buffers
---------------

The capture writer always wins its buffer. A ring read of the buffer being
filled waits for a free cycle and returns the entry as it is at that moment.
A ring read of a full buffer never meets the writer, because the writer does
not enter a buffer until it has been released.

Sine and wander tables
----------------------

The tables can be read and written over the ring at any time, with the
stimulus running or stopped. A frame step takes one cycle of each SRAM, the
first cycle of the step, and the register access then waits exactly one
cycle. A register write and a frame step on the same entry are ordered by
that cycle, so the step reads the old entry and the write lands one cycle
later.

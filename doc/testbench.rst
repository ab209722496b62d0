#########
Testbench
#########

The top-level testbench ``jte_tb`` (tb/jte_tb.sv and its includes) drives
``jte_top`` only through its ports: four SerDes lines with their own clocks,
the mapper pins and the register ring. It checks what it reads back against
the interface description, the specification and the cases that the
reference model writes into tests/cases. Sign-off builds it with Verilator
and starts it once for each run in the ``plusargs`` list of
designs/jte_top.json. A run prints its progress and ends with ``BENCH PASS``
or ``BENCH FAIL``.

You can start one run by hand from the repository root with the command line
that sign-off writes beside its log, for example::

    signoff run signoff/jte_top.toml --only design,bench --out /tmp/bench
    /tmp/bench/bench/obj/bench +test=ring +period_ns=7.272

Runs
====

=============== ===================================================================
Run             What it checks
=============== ===================================================================
workload        Four independent jittered lanes with every band, the stimulus and
                ring traffic, the band results against the model's envelope, and
                the throughput figure ``lane_gbps``.
bonded_plus     Bonded deskew at 64 words of skew with the client at +100 ppm, a
                lane that starts late, and one injected error. A slow lane then
                makes the others drop words, and a core reset alone must clear
                every RX_OVERFLOWS count.
bonded_minus    Bonded deskew at -100 ppm with a lane clock stopped, without a
                reset, during lockstep advances.
resets          PRBS lock on clean lines, then each reset alone in mid-traffic, with
                an access in the first cycle after each, and lane resets between
                rising ``core_clk`` edges.
ring            Ring protocol, the register map, busy and dropped requests, and
                ring and core resets in mid-access.
mapper          Mapper back-pressure, stimulus gating with a Cn pending, and table
                accesses that meet frame steps.
capture         TIE capture into both buffers while the ring reads the other, a
                forced overrun, band results against the captured TIE, and
                CAPTURE_STATUS read back to back through changes of buffer.
tie             Clean clients at +100 and -100 ppm through the phase wrap,
                acquisition, the frequency loop and band gating.
limits          Band arithmetic at its rounding and saturation edges, the mask
                queue, and TIE and acquisition limits.
reset_race      A core reset at fine steps before the last word of a write: a
                write answered with status 1 must not land, one answered ok must.
bond_restart    A lane reset 42 to 46 core cycles after bonding is switched on,
                each followed by a clean lock with new leads.
=============== ===================================================================


SerDes phase
============

Each line moves its interpolator phase towards a target made of a centre, a
sine and a ramp, one step at most in every ``lane_clk`` cycle and the shorter
way round the 128 steps. A run that sets a new centre lets the phase walk
there while the lane is in reset and waits for it before the release, so no
run makes the phase jump. The phase holds while a lane clock is stopped.

An assertion (``serdes_phase_gray``) checks every rising edge of each lane
clock: ``serdesN_phase`` may change in one bit at most since the previous
edge, and its binary value by one step at most, modulo 128. Each run prints
the number of edges it checked.


Line pattern
============

Every payload word carries PRBS-31 as ITU-T O.150 defines it, which is the
output of the x\ :sup:`31` + x\ :sup:`28` + 1 register inverted, so each bit
XOR the bits 28 and 31 before it is 1. The pattern runs on across overhead,
FEC and frames, bit 31 of each word first. The line source and the reference
model keep the register's own state, and the seeds are register states, so a
seed of all ones is valid. The workload run compares the source's first frame
word by word with the model's frame in tests/cases, and the model's selftest
checks that the plain register output fails every checked bit.


Receive and capture checks
==========================

The following checks cover the PRBS polarity, the overflow count across a
core reset, lane resets between core edges and the capture status.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Sequence
     - Expected
   * - resets
     - Clean lines, RX_CONTROL at its reset value of 3. Each lane frames and
       runs 4,000 core cycles. One bit of a lane 0 payload word is then
       flipped on the line.
     - RX_STATUS bit 3 (PRBS lock) set and RX_PRBS_ERRORS 0 on every lane.
       After the flip, lane 0 counts the model's 3 error bits and keeps lock.
   * - bonded_plus, bonded_minus
     - Client at +100 or -100 ppm, lanes skewed by 0 to 64 words,
       BOND_CONTROL = 3. The client runs 20,000 core cycles after lock.
     - PRBS_STATUS 0x3 and PRBS_ERRORS 0.
   * - bonded_plus
     - Lane 3 at 77.76 MHz and the others at 83.68 MHz, so lanes 0 to 2 fill
       and drop words. BOND_CONTROL is cleared, the counts are read twice
       2,000 cycles apart, and bonding is repeated until one of lanes 0 to 2
       holds an odd count. The core is then reset alone for ten cycles.
     - The counts hold once the reads run free. Every RX_OVERFLOWS reads 0 in
       the first access that the ring serves after the release and again 400
       cycles later.
   * - resets
     - Each lane reset seven times, 1/8 to 7/8 of a core period after a
       rising ``core_clk`` edge, 300 cycles apart. Capture of all lanes for
       six sample periods afterwards.
     - RX_RESTARTS up by 7, RX_FRAME_LOSSES unchanged, the lanes frame again
       with TIE_STATUS 0x5, and each lane gives at least 4 TIE samples of 0.
   * - capture
     - CAPTURE_CONTROL = 0x3 with four lanes. CAPTURE_STATUS is read back to
       back, and each full buffer is released as soon as its flag is read,
       through three changes of buffer. Buffer 0 is then kept until capture
       stops, held stopped for four sample periods, and released.
     - On every read, bit 3 only with bits 1:0 = 11, and bit 2 never names a
       full buffer while the other is free. No overrun while every buffer is
       released at once, some while stopped, five changes of buffer in all.

A ring read samples CAPTURE_STATUS in one cycle out of more than a hundred,
so the read check rarely meets the single cycle of a change of buffer. The
RTL probes below check the same rule in every cycle.


RTL probes
==========

Two checks need signals inside the RTL. Sign-off's bench must not reach into
the design, and a netlist does not have these names, so the checks sit in
tb/jte_tb_probes.svh and are built only when ``JTE_RTL_PROBES`` is defined.
Sign-off never defines it, and its RTL and gate-level runs leave the probes
out. You build and run them on the RTL with::

    make bench-probes

The target builds the bench with Verilator and runs ``resets``, ``capture``
and ``bond_restart``, which hold every lane reset of the bench. It takes
about a minute and a half and is part of ``make ci``. ``PROBE_RTL`` can point at another checkout whose
rtl/ folder is used, and ``PROBE_BENCH`` sets where it writes (default
build/probe_bench). Each run prints how often each probe was checked.

======================= ===========================================================
Probe                   Rule
======================= ===========================================================
read_reset_on_core_edge While ``core_rst_n`` is high, ``u_rx.read_rst_n`` of each lane
                        falls only in the time step of a rising ``core_clk`` edge. A
                        lane reset must reach the read side through a register, so
                        that no core register samples a half-cleared value.
capture_status_rule     In every core cycle out of core reset, ``capture_stopped``
                        equals both full flags, and ``capture_full`` has no bit set
                        for ``capture_fill_buffer`` unless both are set.
======================= ===========================================================

The half-cleared value itself cannot show in a zero-delay simulation, so the
first probe checks the time of the reset edge instead.

Runs on the earlier RTL
-----------------------

The RTL at 59f982b checked the plain register output as PRBS-31, counted a
dropped word again after a core reset, cleared the read side as soon as a
lane reset fell, and showed a stop for one cycle at each change of buffer.
The bench and the probes fail on it. You can repeat this with::

    git worktree add /tmp/rtl_old 59f982b
    make bench-probes PROBE_RTL=/tmp/rtl_old PROBE_BENCH=/tmp/probe_old
    git checkout 59f982b -- rtl
    signoff run signoff/jte_top.toml --only design,bench --out /tmp/bench_old
    git checkout HEAD -- rtl

Sign-off's bench fails ``workload``, ``bonded_plus``, ``bonded_minus``,
``resets`` and ``tie`` and passes the other runs. The new checks give these
lines.

=============== ====================================================================================
Check           Lines on the RTL at 59f982b
=============== ====================================================================================
lane PRBS       ``lane 0 RX_STATUS 00000301 4,000 cycles after framing on a clean O.150 line:
                expected framed, PRBS locked``, the same for every lane, and ``lane 0
                RX_PRBS_ERRORS after one flipped line bit (1003) reads 00000000, expected
                00000003``, since a lane that never locks counts no error
bonded PRBS     ``PRBS_STATUS (0008) reads 00000001, expected 00000003`` and ``PRBS_ERRORS
                (0009) reads 00167e80, expected 00000000`` (1,474,176 error bits)
overflows       ``lane 1 RX_OVERFLOWS reads 0000000000000001 with status 0 68 core cycles after
                a core reset alone, expected 0``, and the same count 400 cycles later
lane resets     passes the register checks. The probe fails at every one of the 32 lane resets
                of the run, for example ``lane 0 read-side reset fell at 290111000, 5.318 ns
                after the last rising core_clk edge, with core_rst_n high``
capture status  passes the 997 reads. The probe fails at every change of buffer and at the
                release of a stopped capture, for example ``capture at 71226000: full 01,
                filling buffer 0, stopped 1``
=============== ====================================================================================


Register bus unit test
======================

A lane always answers within 64 cycles, so no input of ``jte_top`` can make
it miss the 256-cycle timeout of the request executor. The executor's
handling of late replies is therefore tested on ``jte_register_bus`` alone,
at its own ports, by ``register_bus_tb`` (tests/register_bus/register_bus_tb.sv).
You run it with::

    make unit-tests

It is part of ``make ci`` and runs in well under a second with Icarus. It
prints every access with its status, data and duration, and ends with
``register_bus: PASS``, or with ``register_bus: FAIL`` and a non-zero exit.
``UNIT_DIR`` sets where it writes (default build/unit), and
``REGISTER_BUS_RTL`` can point it at another copy of the executor.

The ring side of the bench loads the request data while ``request`` is low,
raises ``request`` in the first cycle in which ``acknowledge`` is low, copies
the reply when ``acknowledge`` rises and drops ``request`` again. An access
therefore follows the previous one in the first cycle that the handshake
allows. The executor synchronizes ``request`` itself, as in the top. The
driver samples and drives on the falling edge of the core clock, so Icarus
and Verilator (``--binary --timing``) print the same cycles. Durations are
counted from the cycle in which ``request`` rises to the cycle in which
``acknowledge`` is first high.

Four model lanes stand in for the lanes' register ports. Each holds 1,024
words with contents that differ between lanes and addresses, answers a write
with 0, and answers after a latency that the bench sets before each access:
4 cycles normally, 300 or 600 cycles for a late reply. A model lane is busy
from the cycle after its ``reg_valid`` to the cycle before its
``reg_rvalid`` and drops a request that arrives meanwhile, which is what the
lane's register front end (``jte_lane_regs``) does.

Two assertions run in every cycle. ``lane_idle`` fails when the executor
drives ``reg_valid`` to a lane that owes a reply, and ``lane_valid_onehot``
fails when more than one lane sees ``reg_valid``. At the end, every lane must
have answered each request that it took exactly once.

========= =============================================== ==================================================
Case      Sequence                                        Expected
========= =============================================== ==================================================
reference One read of each lane, then a write and a       Status 0 with the word read, 0 for the write. 11
          read-back of lane 2, with no reply owed.        cycles from request to acknowledge, which is the
                                                          reference latency of each lane.
a         Lane 0 answers a read after 300 cycles. A       First read status 4 with data 0. The late reply
          second read of lane 0, of another word,         arrives while the second read is in flight, and
          follows at once.                                the second read gets status 0 and its own word.
b         Lane 3 answers a read after 600 cycles. Two     First and second read status 4 with data 0 and
          more reads of lane 3 follow at once.            the same duration. The third read gets status 0
                                                          and its own word. Only the first and third reads
                                                          reach lane 3.
c         Lane 1 answers a read after 600 cycles. Reads   Lane 1 read status 4. Each other read gets status
          of lanes 0, 2 and 3 follow while lane 1 owes    0, its own word and the reference latency, and
          its reply.                                      lane 1 still owes its reply after the last one.
idle      Lane 1's late reply arrives with the executor   Status 0, its own word and the reference latency.
          idle, then lane 1 is read.
d         Every cycle of the cases above.                 Neither assertion fails.
========= =============================================== ==================================================

The bench compares durations with each other and with the reference, not
with the take-to-acknowledge table of the specification, because the take
is not seen at the ports.

Failing runs
------------

The bench fails on the executor as it was before lanes were marked as owing
a reply. You can repeat this with::

    git show a245ede^:rtl/top/jte_register_bus.sv > /tmp/register_bus_old.sv
    make unit-tests REGISTER_BUS_RTL=/tmp/register_bus_old.sv UNIT_DIR=/tmp/unit_old

That executor passes the next access to a lane that is still busy, so the
lane drops it and the late reply completes it. The run ends with
``register_bus: FAIL, 6 errors`` and these lines::

    register_bus: ERROR at cycle 360: reg_valid to lane 0 while it owes a reply
    register_bus: ERROR at cycle 398: (a) access 2 to lane 0: status 0 data 00000000a1696884, expected status 0 data 00000000a1696885
    register_bus: ERROR at cycle 672: reg_valid to lane 3 while it owes a reply
    register_bus: ERROR at cycle 936: reg_valid to lane 3 while it owes a reply
    register_bus: ERROR at cycle 1010: (b) access 3 to lane 3: status 0 data 00000000ad696884, expected status 0 data 00000000ad696885
    register_bus: ERROR at cycle 1010: (b) requests that reached lane 3: 1, expected 2

Case c passes on that executor. To see case c fail, an executor was built
that holds a lane access while any lane owes a reply (``!(|owed)`` in place
of ``!owed[take_lane]`` in ``issue_lane``). Its run fails with 4 errors,
among them::

    register_bus: ERROR at cycle 1554: (c) lane 0 read while lane 1 owes a reply: status 4 data 0000000000000000, expected status 0 data 00000000a1696884
    register_bus: ERROR at cycle 1643: (c) lane 2 latency: 86, expected 11


Lane band registers unit test
=============================

The product builds ``jte_lane`` with one band, and sign-off's bench cannot
override a parameter, so the registers of bands 1 and 2 are never seen by
``jte_tb``. ``lane_bands_tb`` (tests/lane_bands/lane_bands_tb.sv) tests
them on ``jte_lane`` alone, at its own ports, with ``BANDS`` set from the
Makefile. You run it with::

    make unit-tests

The target builds and runs the bench once for each of ``BANDS`` = 1, 2 and 3
after the register bus unit test, and fails when any run lacks the line
``lane_bands: PASS``. Icarus cannot read the lane RTL, so each build uses
Verilator (``--binary --timing``, ``-GBANDS``) with the C++ optimiser off.
The whole target takes about 20 seconds. ``LANE_BANDS`` selects the band
counts, ``LANE_MEASURE_RTL`` can point at another copy of the measurement
unit, and each run writes its log to lane_bands_N.log in ``UNIT_DIR``.

The bench runs ``core_clk`` at 7.272 ns and ``lane_clk`` at 11.95 ns, holds
the scan and test inputs at 0 and the SerDes inputs at 0. The lane therefore
never frames and gives no band result, so LAST_PP and LAST_MS stay 0 for the
whole run. Register access needs only the core reset released, since the
core-side ports keep working during a lane reset (specification, "Resets"),
but the bench releases the core reset and then the lane reset before its
first request.

Requests follow the lane register bus protocol of the interface description
("Register bus of a lane"). The bench drives a one-cycle ``reg_valid`` on the
falling edge of ``core_clk`` and waits for ``reg_rvalid`` before the next
request. A monitor checks that every ``reg_valid`` gets exactly one
``reg_rvalid`` 4 cycles later, that a write is answered with 0 and that no
``reg_rvalid`` comes without a request. A request that is not answered within
64 cycles, or a run past 100,000 cycles, ends the run with a failure. Each
phase prints its counts of writes, reads and errors, and each mismatch is
printed as ``lane_bands: ERROR`` with the address, the word read and the word
expected.

Expected values come from the interface description ("Measurement
registers") and the default coefficient table of the specification ("Band
engine"). Band b occupies the 16 words from 0x030 + 16b, and the bench reads
all four blocks, so the absent bands run up to band 3 (0x060 to 0x06F).

============== ======================================================== ================================================
Case           Sequence                                                 Expected
============== ======================================================== ================================================
reset          Every word of bands 0 to 3, BAND_ENABLE and BAND_STATUS  Coefficients of present bands at their default
               after both resets.                                       values, sign-extended. LAST_PP, LAST_MS,
                                                                        unlisted words and every word of an absent band
                                                                        0. BAND_ENABLE 2\ :sup:`BANDS` - 1. BAND_STATUS
                                                                        0 outside the bits of present bands.
one negative   For each of the 10 x BANDS coefficients in turn, write   Every coefficient reads its own value,
               all of them with magnitudes that differ between          sign-extended to 32 bits.
               coefficients and patterns, only that one negative, and
               read all of them back. Bits 31:18 of each write are 0.
one positive   As one negative with the signs inverted and bits 31:18   As one negative.
               of each write set.
range limits   0x1FFFF, 0x20000, 0x3FFFF and 0, rotated through the     0x0001FFFF, 0xFFFE0000, 0xFFFFFFFF and
               coefficients in four patterns. Bits 31:18 of each write  0x00000000, so only bits 17:0 are kept.
               are the inverse of bit 17.
absent words   A new set of coefficients with alternating signs, then   Every absent band word, LAST_PP, LAST_MS and
               two writes to every word of the absent bands and to      unlisted word still reads 0, and every
               words 10 to 15 of each present band.                     coefficient keeps its value.
band enable    BAND_ENABLE written with 0xFFFFFFFF, 0, 0x55555555,      The written value AND 2\ :sup:`BANDS` - 1.
               0xAAAAAAAA and all bands on, each read back.             Coefficients unchanged.
requests       Every access of the cases above.                         As many ``reg_rvalid`` as ``reg_valid``, each 4
                                                                        cycles later, and 0 for every write.
============== ======================================================== ================================================

With the RTL as it stands, the three runs take 749, 2,029 and 4,109 requests
and each ends with ``lane_bands: PASS``.

Failing runs
------------

To show that the bench sees a fault that only appears with more than one
band, it was run on a copy of the measurement unit in which a COEFFICIENT
read takes its sign from another coefficient:

.. code-block:: systemverilog

    read_data = {{14{coefficient[b*9+i][17]}}, coefficient[b*10+i]};

in place of ``coefficient[b*10+i][17]``. You repeat it with::

    sed 's/coefficient\[b\*10+i\]\[17\]/coefficient[b*9+i][17]/' rtl/lane/jte_lane_measure.sv \
        > /tmp/jte_lane_measure_bad.sv
    make unit-tests LANE_MEASURE_RTL=/tmp/jte_lane_measure_bad.sv UNIT_DIR=/tmp/unit_bad

======= ================================ ==============================================================
BANDS   Result                           Errors by case
======= ================================ ==============================================================
1       ``lane_bands: PASS``             none, since b is 0 and both indices are the same
2       ``lane_bands: FAIL, 84 errors``  reset 4, one negative 20, one positive 20, range limits 20,
                                         absent words 10, band enable 10
3       ``lane_bands: FAIL, 167 errors`` reset 7, one negative 40, one positive 40, range limits 60,
                                         absent words 10, band enable 10
======= ================================ ==============================================================

The default coefficients already expose it, because band 1 coefficient 1 is
negative and coefficient 0 before it is positive. The first lines of the
BANDS = 3 run are::

    lane_bands: ERROR reset value, band 1 coefficient 1 at 0x041: read 00035730, expected ffff5730
    lane_bands: ERROR reset value, band 1 coefficient 2 at 0x042: read fffc5468, expected 00005468
    lane_bands: ERROR reset value, band 1 coefficient 3 at 0x043: read 0003667d, expected ffff667d
    lane_bands: ERROR reset value, band 1 coefficient 4 at 0x044: read fffc381e, expected 0000381e
    lane_bands: ERROR reset value, band 2 coefficient 1 at 0x051: read 0003021c, expected ffff021c
    lane_bands: ERROR reset value, band 2 coefficient 5 at 0x055: read fffc0067, expected 00000067
    lane_bands: ERROR reset value, band 2 coefficient 8 at 0x058: read 00031522, expected ffff1522
    lane_bands: ERROR only coefficient 9 negative, band 1 coefficient 0 at 0x040: read fffca928, expected 0000a928
    lane_bands: ERROR only coefficient 10 negative, band 1 coefficient 0 at 0x040: read 000355d7, expected ffff55d7
    lane_bands: ERROR only coefficient 10 negative, band 1 coefficient 1 at 0x041: read fffcba2c, expected 0000ba2c

and the BANDS = 2 run starts with the same four lines for band 1.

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
                lane that starts late, and one injected error.
bonded_minus    Bonded deskew at -100 ppm with a lane clock stopped, without a
                reset, during lockstep advances.
resets          Each reset alone in mid-traffic, with an access in the first cycle
                after each.
ring            Ring protocol, the register map, busy and dropped requests, and
                ring and core resets in mid-access.
mapper          Mapper back-pressure, stimulus gating with a Cn pending, and table
                accesses that meet frame steps.
capture         TIE capture into both buffers while the ring reads the other, a
                forced overrun, and band results against the captured TIE.
tie             Clean clients at +100 and -100 ppm through the phase wrap,
                acquisition, the frequency loop and band gating.
limits          Band arithmetic at its rounding and saturation edges, the mask
                queue, and TIE and acquisition limits.
reset_race      A core reset at fine steps before the last word of a write: a
                write answered with status 1 must not land, one answered ok must.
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

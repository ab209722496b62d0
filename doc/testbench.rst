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
    /tmp/bench/bench/obj/bench +test=late_reply +period_ns=7.272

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
late_reply      Lane accesses that time out with status 4, the late replies, and
                the accesses that follow them (see below).
=============== ===================================================================

Late lane replies
-----------------

A lane always answers within 64 cycles, so no port input can make it miss
the 256-cycle timeout of the executor. The late_reply run therefore holds the
lanes from inside. tb/jte_tb_hold.svh binds a hold point into every
``jte_lane_stim`` and forces its ``table_go`` to 0 while the bench asks for
it, so a sine or wander table read waits and is answered when the force is
released. Register reads do not use the table port and are not held.

Each new read is sent so that its header reaches the node on the edge that
drives the last word of the previous read reply, which is the first edge at
which the node takes a request. The run first shows that a header one edge
sooner is answered busy.

===== ================================================= =====================================================
Case  Sequence                                          Expected
===== ================================================= =====================================================
a     Lane 0 table read held, then a read of lane 0's   Table read status 4 with data 0. Register read not
      STIM_CN_NOMINAL. The hold is released 100 core    answered before the release, then status 0 with its
      cycles after that read was sent.                  own register value.
b     Lane 3 table read held, then two reads of lane    Both first reads status 4 with data 0, the third
      3's STIM_CN_NOMINAL. The hold is released 100     status 0 with its own register value.
      core cycles after the third read was sent.
c     Lane 1 table read held, then a read of            Table read status 4. Each register read status 0
      STIM_CN_NOMINAL in each of lanes 0, 2 and 3.      with its own value, its reply no more than 2 ring
      Lane 1 is released with the top idle.             cycles later than a read with no lane owing a
                                                        reply. Lane 1 then reads back its register and
                                                        table entry.
===== ================================================= =====================================================

The hold point needs the RTL of ``jte_lane_stim``. Sign-off runs the bench on
the top's netlists with the lanes as RTL, where the run is complete. In the
top's mutant runs the whole design is one netlist, so no hold point exists,
the run finds fewer than four points, prints that the held-lane cases are
skipped and checks only the accesses before them. For the same reason the
run is not in the lane's list (designs/jte_lane.json), whose netlist runs
replace every lane.

With the register bus as it was before lanes were marked as owing a reply,
cases a and b fail. The top passes the register read to the held lane, which
drops it, and the late table word then answers that read with status 0.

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

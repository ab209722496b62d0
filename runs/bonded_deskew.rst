##############
Bonded deskew
##############

In bonded mode the four lanes carry one striped OTU2-rate client, and the
top aligns them on frame alignment across up to 64 words of skew. Two bench
runs exercise it. In both, each line has its own skew in words and the
client runs at an offset to ``core_clk``. After each lock the bench reads
DESKEW_STATUS (0xFF when all four lanes are framed and locked), requires
DESKEW_ALIGN_ERRORS = 0, the expected DESKEW_LOCK_LOSSES, PRBS_STATUS = 3
and PRBS_ERRORS = 0, and in each lane RX_PRBS_ERRORS = 0, RX_OVERFLOWS = 0
and RX_EMPTY_ADVANCES = 0 (at most 5 on a lane whose clock stopped). Any
miss is counted in the last line.

============== ==================================================================
Run            Stimulus
============== ==================================================================
bonded_plus    Line skews 0, 20, 64 and 5 words, client at +100 ppm, lane 3
               started late, one bit flipped on lane 1, a software restart of
               lane 2 in lock (one lock loss), then lane 3 slowed to 77.76 MHz
               so that the other lanes drop words, and last a core reset alone
               after bonding is left with an odd RX_OVERFLOWS count on one lane
bonded_minus   Line skews 64, 0, 31 and 9 words, client at -100 ppm, lane 2's
               clock stopped for 3 us without a reset while the lanes advance
               in lockstep
============== ==================================================================

What was simulated
==================

The lines below are the bench's own output in the sign-off of lane run 30
(release 1.3, build/signoff/jte_lane, Verilator 5.046), once on RTL and once
with the lane's final netlist (gate level, the lane's routed netlist in each
of the four lane instances, the top in RTL), each with seed 1. The
gate-level runs were also made with seeds 2 and 3 and with every register
starting at one, on the lane's synthesized netlist as well as its final
one, and each of those 16 runs ends ``0 ring timeouts, 0 failed checks``
and ``BENCH PASS``.

bonded_plus, on RTL and on the lane netlist (the lines are identical)::

    98901000: lanes 0111 framed
    99201000: lane 3 clock starts
    196701000: bonded lock, DESKEW_STATUS 000000ff
    DESKEW_LEAD 3a002c3f for line skews 0 20 64 5
    354537000: one bit flipped on lane 1
    539401000: bonded lock, DESKEW_STATUS 000000ff
    DESKEW_LEAD 3c002c41 for line skews 0 20 64 5
    575041000: lane 3 slowed to 77.76 MHz
    lane 0: 244 words dropped, 245 more words sent than lane 3, fill 250
    lane 1: 246 words dropped, 247 more words sent than lane 3, fill 248
    lane 2: 249 words dropped, 248 more words sent than lane 3, fill 252
    lane 3: 0 words dropped, 0 more words sent than lane 3, fill 7
    696981000: unbonded with RX_OVERFLOWS 378 358 314 0
    757461000: unbonded with RX_OVERFLOWS 386 366 322 0
    817961000: unbonded with RX_OVERFLOWS 394 373 330 0
    818521000: lane 1 RX_OVERFLOWS, 373 before the core reset, read 68 core cycles after the release
    266048 lane edges checked against the serdes_phase rule
    0 ring timeouts, 0 failed checks
    BENCH PASS

bonded_minus, on RTL and on the lane netlist (identical)::

    99941000: bonded lock, DESKEW_STATUS 000000ff
    DESKEW_LEAD 35204000 for line skews 64 0 31 9
    251001000: lane 2 clock stops
    254021000: lane 2 clock returns
    343141000: bonded lock, DESKEW_STATUS 000000ff
    464801000: lanes 0010 framed
    160470 lane edges checked against the serdes_phase rule
    0 ring timeouts, 0 failed checks
    BENCH PASS

The words dropped in bonded_plus come after the lock checks, once lane 3 is
slowed below the other lanes' rate. Lane 3 then paces the reads, so each
faster lane fills and drops every word it gets beyond lane 3's. The bench
requires each faster lane's drop count within 16 words of the words it sent
in excess, its fill at 248 words or more, and no drop on lane 3.

The run then leaves bonded mode and reads every lane's RX_OVERFLOWS. It
bonds and leaves again until a lane that drops words holds an odd count,
because an even count would hide a count that comes back from the lane side.
Then it holds the core reset alone for ten cycles. That lane's RX_OVERFLOWS
must read 0 at the first access that the ring node serves after the release,
and every lane's must read 0 right after that and again 400 cycles later. Here the third try left lane 1 at 373, and its count
read 0 when the ring node first served the read, 68 core cycles after the
release.

The sign-off of top run 20 (build/signoff/jte_top) ran both runs on RTL and
with the top's synthesized and final netlists, the lanes in RTL, at seeds 1
to 3 and with every register starting at one. All 16 gate-level runs end
``0 ring timeouts, 0 failed checks`` and ``BENCH PASS``. At seed 1 every run
of either sign-off, on RTL, on a synthesized netlist or on a final netlist,
prints exactly the lines listed above.

Netlists simulated: the lane's synthesized and final netlists (lane run 30)
with the top in RTL, and the top's synthesized and final netlists (top run
20) with the lanes in RTL. Not simulated: the top's and the lanes' netlists
together in one run, and any netlist with back-annotated delays (every
gate-level run is functional, with the cell models compiled without
delays).

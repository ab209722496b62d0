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
               started late, one bit flipped on lane 1 (one lock loss), then
               lane 3 slowed to 77.76 MHz so that the other lanes drop words
bonded_minus   Line skews 64, 0, 31 and 9 words, client at -100 ppm, lane 2's
               clock stopped for 3 us without a reset while the lanes advance
               in lockstep
============== ==================================================================

What was simulated
==================

The lines below are the bench's own output in the sign-off of lane run 29
(release 1.2, build/signoff/jte_lane, Verilator 5.046), once on RTL and once
with the lane's final netlist (gate level, the lane's routed netlist in each
of the four lane instances, the top in RTL), each with seed 1. The
gate-level runs were also made with seeds 2 and 3 and with every register
starting at one, on the lane's synthesized netlist as well as its final
one, and each of those 16 runs ends ``0 ring timeouts, 0 failed checks``
and ``BENCH PASS``. The RTL lines are the same as in release 1.1.

bonded_plus, on RTL and on the lane netlist (the lines are identical)::

    98901000: lanes 0111 framed
    99201000: lane 3 clock starts
    196701000: bonded lock, DESKEW_STATUS 000000ff
    DESKEW_LEAD 3a002c3f for line skews 0 20 64 5
    266474000: one bit flipped on lane 1
    490361000: bonded lock, DESKEW_STATUS 000000ff
    DESKEW_LEAD 3d002c44 for line skews 0 20 64 5
    526001000: lane 3 slowed to 77.76 MHz
    lane 0: 244 words dropped, 244 more words sent than lane 3, fill 249
    lane 1: 246 words dropped, 247 more words sent than lane 3, fill 253
    lane 2: 248 words dropped, 248 more words sent than lane 3, fill 250
    lane 3: 0 words dropped, 0 more words sent than lane 3, fill 5
    201908 lane edges checked against the serdes_phase rule
    0 ring timeouts, 0 failed checks
    BENCH PASS

bonded_minus, on RTL and on the lane netlist (identical)::

    99941000: bonded lock, DESKEW_STATUS 000000ff
    DESKEW_LEAD 35204000 for line skews 64 0 31 9
    149201000: lane 2 clock stops
    152221000: lane 2 clock returns
    246541000: bonded lock, DESKEW_STATUS 000000ff
    367481000: lanes 0010 framed
    127897 lane edges checked against the serdes_phase rule
    0 ring timeouts, 0 failed checks
    BENCH PASS

The words dropped in bonded_plus come after the lock checks, once lane 3 is
slowed below the other lanes' rate. Lane 3 then paces the reads, so each
faster lane fills and drops every word it gets beyond lane 3's. The bench
requires each faster lane's drop count within 16 words of the words it sent
in excess, its fill at 248 words or more, and no drop on lane 3.

The sign-off of top run 18 (build/signoff/jte_top) ran both runs with the
top's synthesized netlist and with its final netlist, the lanes in RTL, at
seeds 1 to 3 and with every register starting at one. All 16 runs end ``0
ring timeouts, 0 failed checks`` and ``BENCH PASS``, and at seed 1 both
runs print the same lines as on RTL, listed above.

Netlists simulated: the lane's synthesized and final netlists (lane run 29)
with the top in RTL, and the top's synthesized and final netlists (top run
18) with the lanes in RTL. Not simulated: the top's and the lanes' netlists together in
one run, and any netlist with back-annotated delays (every gate-level run is
functional, with the cell models compiled without delays).

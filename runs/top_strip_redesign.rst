#########################
Top strip, from data flow
#########################

The die-area goal of the top (6,068,300 um2, 3,656.64 x 1,659.5 um) leaves
84 rows, 317.52 um, for the strip above the lanes. Top run 9 used 438.48 um
(6,510,209 um2), because the 294.84 um strip of top run 1 overflowed by about
32,000 in global routing. This record measures where the strip's routing
demand comes from and judges each change at placement and a quick global
route. The scripts are in scripts/strip (demand.tcl, quick_grt.tcl,
unit_area.tcl), run on the top netlist of commit a245ede with the views of
lane run 19.


Measurements
============

Cell area of the top's units, from a synthesis with the hierarchy kept
(scripts/strip/unit_area.tcl, slow corner cells, before scan and repair; the
flat total is 261,037 um2):

============================ ============ =======================================
Unit                         Area (um2)   Serves
============================ ============ =======================================
u_mask_check                 88,638       all lanes (a result queue and three
                                          failure counters per lane)
u_capture (TIE capture)      34,618       all lanes (hold registers per lane)
u_prbs (bonded PRBS)         32,298       all lanes
u_deskew and its counters    28,080       all lanes (position registers per lane)
u_bus (request executor)     21,093       all lanes
u_ring (ring node)           21,062       ring pins, west edge
u_regs (top registers)       13,736       all units
u_map0 to u_map3             4 x 6,502    one lane each
============================ ============ =======================================

Nets at each lane's north pins (scripts/strip/demand.tcl on the placed top):
register request 44 (write, address and data shared by the four lanes, one
valid each), register reply 33, deskew word 33, deskew control 17, results
59, TIE 25, mapper 19, test 8, clock and reset 2. The 41 SerDes and lane
inputs enter on the south edge.

East-west demand is the number of nets whose pins lie on both sides of a
vertical cut, a lower bound on the horizontal tracks that the cut needs.
With the tables in the middle of the north edge (attempt A0) it peaks at the
middle of the strip, where the west lanes' traffic meets the east lanes':

======== ===================== ======================
Cut x    A0: lane / top nets   A2: lane / top nets
(um)
======== ===================== ======================
429      95 / 179              107 / 105
829      195 / 458             202 / 279
1229     203 / 463             184 / 347
1629     183 / 665             199 / 516
1929     194 / 669 (peak 863)  see 2029
2029     200 / 644             200 / 542 (peak 742)
2429     177 / 406             150 / 429
2829     180 / 374             197 / 298
3229     39 / 188              98 / 74
======== ===================== ======================

At 317.52 um a cut offers about 756 tracks on each of Metal3 and Metal5, of
which global routing uses half on Metal3 and nine tenths on Metal5. Under a
table, Metal1 to Metal4 are lost over its 118.78 um and halo, so a cut
through a table keeps about 220 Metal3 tracks. In A0 the mask table sat
exactly on the peak.


Attempts
========

Each attempt ran ``make place`` at the 84-row strip and
scripts/strip/quick_grt.tcl (10 congestion iterations, the flow's layer
adjustments) on its 6_place.odb.

A0, tables centred (the floorplan of top run 9 at 84 rows)
    Placement uses 49.4% of the strip, worst setup -0.424 ns (ideal clocks).
    Global route overflow 10,753 (Metal3 4,894, Metal5 5,405), all around
    the mask table and the capture buffers' inner ends; worst setup
    -1.88 ns on the global routes.

A1, per-lane registers held above their lanes
    The mapper slices, result queues, failure counters, TIE hold registers
    and deskew positions of each lane (1,648 flops) were put in a placement
    group over the lane. With regions over the whole width of each lane the
    placer found no room for the other cells (GPL-0301, 319.7%); with
    regions over the middle half of each lane it diverged (GPL-0305). The
    attempt did not reach global routing.

A2, tables off the middle
    The two capture buffers are placed at the west end, beside the ring node
    that reads them, and the mask table at the east end, pins facing south.
    Placement uses 48.9%, worst setup -0.77 ns on the global routes.
    Overflow 689 (Metal3 170, Metal5 497) after 10 iterations, at the east
    end of capture buffer 1, where the west edge of the logic meets it.

.. figure:: top_strip_a0_congestion.png
   :alt: Global-route overflow of attempt A0

   A0: cells with overflow (red) after 10 iterations, tables centred.

.. figure:: top_strip_a2_congestion.png
   :alt: Global-route overflow of attempt A2

   A2: cells with overflow after 10 iterations, capture buffers west and
   mask table east.

.. figure:: top_strip_a2_place.png
   :alt: Placement of attempt A2

   A2 placed: the logic fills the middle of the strip at full height.

A2 then ran through the flow's own clock tree and global route stages
(``make grt`` at 6 threads). The tree stage ended at +0.046 ns setup, but
global routing was still in its extra congestion iterations (57 of 100, about
a minute each) 28 minutes after it began, and was stopped there. The router
prints no overflow until it ends, so the last figure is the 689 of the quick
route.


A3, less Metal3 held back, and routability-driven placement
    The congestion map of A2 holds its overflow in one column, at the east
    end of capture buffer 1, where the traffic of the west half of the strip
    passes below the buffer. The top's global route holds back half of
    Metal3 for pin access, as the lane's does, but the strip is placed at
    49% and has few pins per gcell there. Two changes were judged, each on
    the 84-row strip with the tables as in A2 (scratch runs, lane run 21's
    views, 4 threads): Metal3's adjustment lowered from 0.5 to 0.3 at the
    top, and routability-driven placement at a target density of 0.55 with
    the route's own adjustments.

    ======================================== ========== ============ ===========
    Quick route, 30 iterations               Overflow   Placed WNS   Route WNS
    ======================================== ========== ============ ===========
    A2 placement, Metal3 0.5                 256        +0.113 ns    -9.18 ns
    A2 placement, Metal3 0.3                 13         +0.113 ns    -4.11 ns
    routability-driven, Metal3 0.5           105        -4.313 ns    -3.21 ns
    routability-driven, Metal3 0.3           0          -4.313 ns    -3.72 ns
    ======================================== ========== ============ ===========

    Routability-driven placement spread the logic over the whole strip and
    lost 4.4 ns of placed slack. Its tree stage ended at -2.61 ns behind a
    chain of 43 ``rebuffer`` buf_1 cells on one path, and the flow's global
    route stopped in repair with ``GRT-0228 Horizontal edge usage exceeds
    the maximum allowed ... usage=65535``, so it was dropped.

    The A2 placement with Metal3 at 0.3 went through the flow's own stages.
    The tree stage ended at +0.083 ns. The flow's global route converged
    with ``overflow 0``, but its repair stopped at ``grt: round 3, worst
    setup -1.893 ns`` (4 endpoints), and the detailed-route stage refused
    to start, since its rule is 5% of the period. The worst path is
    ``scan_out[0]`` from ``u_lane0``: the router took that net from the
    strip down the west margin, east along the south rows and up again to
    the test pins above lane 2, about 6.6 mm, and repair placed wire
    buffers along that detour.

    With the rule set aside in the scratch run only, detailed routing ended
    with ``router markers 0`` and 2 antenna violations. The extraction
    after it read worst setup +0.165 ns and worst hold -0.652 ns (ring_clk,
    fast corner). The ECO's first round added 83 cells and its second had
    nothing to repair (``eco: 9_eco extracted worst setup 0.145 ns, worst
    hold 0.033 ns``), and the flow's last check kept 1 antenna violation.
    The finished top is 3,656.64 x 1,659.42 um (6,067,902 um2, inside the
    goal) at 52.5% utilization, with worst setup +0.145 ns and worst hold
    +0.033 ns in the flow's final report.

    Sign-off of that scratch top (``signoff run signoff/jte_top.toml -j 5``
    in its own folder, with the lane's sign-off of the same views) passes
    the die goal and 24 checks, and fails on these:

    ============ ============================================================
    Check        Item
    ============ ============================================================
    slack        shift-mode hold -0.607 ns (fast), ``ring_in_data[1]`` to
                 ``u_ring.in_data[1]/D``, 20 endpoints; output hold -0.016 ns
                 from ``u_lane2/scan_out[2]`` to ``scan_out[8]``
    clocks       port skew of ``ring_clk`` 0.864 ns against 0.6 ns and of
                 ``test_clk`` 2.699 ns against 1.2 ns, both from
                 ``u_ring.dropped[4]/CLK`` at 6.223 ns (mean 5.359 ns)
    antenna      ``net12986`` on Metal2 at ``wire13002/A``, ratio 368.74
                 against 200, the one violation that the flow kept
    ============ ============================================================

    The remaining failures (drc, goals, record) come from the pending rows
    and recorded figures of the 438.48 um strip. The ring's port registers
    sit on the west edge, where the route's detours also ran, and the
    flow's hold ECO works in functional mode at the top, so the shift-mode
    port hold was never repaired.

    A3 ran in a scratch copy of the flow at commit cdd52ea, with
    ``strip_rows`` set to ``goal_rows`` in the top's floorplan script,
    Metal3's adjustment set to 0.3 in the global-route script, and the
    detailed-route rule disabled. The quick routes used
    ``scripts/strip/quick_grt.tcl`` with ``ITER=30`` and ``M3ADJ``.

.. figure:: top_strip_a3_congestion.png
   :alt: Global-route overflow of attempt A3

   A3, the A2 placement with Metal3 at 0.3: 13 cells with overflow after
   30 quick iterations, in the same column as A2's. The flow's own route
   (100 iterations) converged.

.. figure:: top_strip_a3r_congestion.png
   :alt: Global-route overflow of the routability-driven placement

   Routability-driven placement at 0.55, Metal3 at 0.5: the logic fills the
   whole strip, 105 overflow after 30 iterations.

Result
======

A0 to A2 did not route the 84-row strip that the die-area goal allows. A3
routed it: with Metal3 at 0.3 the flow's global route converged, and a
detailed route started against the flow's rule closed setup and hold in
the ECO. It is not in the flow, because the flow's own rule refused its
detailed route (-1.893 ns at global route) and its sign-off fails on
shift-mode port hold at the ring inputs, the ring clock's port skew and one
antenna. The flow keeps the tables off the middle (A2) at 1.5 times the
strip's 56% height (438.48 um), the height that routed in top run 9. The
die stays 3,656.64 x 1,780.38 um (6,510,209 um2), 7.3% over the goal,
which remains open.

What limits the 84-row strip is the demand that crosses the middle: about
200 lane nets and 540 nets of the top's own logic at 317.52 um, against
roughly 1,000 usable horizontal tracks with the grid's straps on Metal5.
With Metal3 at 0.3 the tracks suffice, but the router then takes long nets
round the lanes through the south rows and the west margin, which the
global-route estimate reads 2 ns slow and which moves the ring's clock and
port registers apart. Three steps would close A3 in the flow: keep the
strip's nets out of the south rows and the margins (routing blockages for
nets that do not end there), repair shift-mode hold at the top's ports in
the ECO as the lane does, and repeat the antenna repair after the ECO.
Lower demand instead needs a change of the data flow, such as narrower
register read data from the units that combine lanes, or the failure
counters and result queues of each lane moved into the lane, which changes
the lane's ports. Neither was attempted here.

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

A4, A3 closed in the flow
    A4 takes each of A3's misses back to its cause and changes the flow,
    not its rule for starting detailed routing (overflow 0, setup within 5%
    of each period at global route):

    - The detour. The lanes' scan pins sit on their north edges near the
      east ends, but every test port was gathered above lane 2, so the
      router ran lane 0's ``scan_out[0]`` round the lanes. Each lane's
      ``scan_in`` and ``scan_out`` bits now take the north edge above the
      lane's own scan pins, and lane 3's, under the mask table, the east
      edge just above the lane. The top's chains run out from their test
      pins and back (``order_from_home`` in flow/scan_chains.tcl): the core
      flops west of the middle form chain 12 and those east of it chain 13,
      and the ring's flops chain 14, whose pins join the ring's on the west
      edge. Routing blockages on every layer, from the die's south edge to
      the lanes' north edge, fill both margins beside the lanes and the
      three channels, so that no strip net reaches the south rows
      (flow/grt.tcl).
    - Shift-mode port hold. The top's ECO repairs hold in functional mode,
      then again in shift mode on a new extraction, and an output port that
      misses hold gets its delay cells in front of the port
      (flow/eco_hold.tcl).
    - Port skew. The ring's 35 port registers are held beside their pins on
      the west edge through global placement (flow/ring_registers.tcl), and
      chain 14 now starts and ends among them. A3's chain 14 began at
      ``u_ring.dropped[4]``, out in the ring's logic, and that flop set both
      port-skew misses.
    - Antennas. The last hold step repairs antennas whatever it changed,
      with diodes for three rounds at growing margins and jumpers after,
      so the final database carries what the router's check finds after the
      last change.

    The first placement with these changes (scratch, 8 threads) put the
    test controls and the core chains' pins beside the clock at the north
    centre. Its quick route left 105 overflow, and the flow's global route
    361 (Metal5 221, Metal3 97), in one column at the east end of capture
    buffer 1, where A2 and A3 had theirs and where those pins' nets, the
    scan enable's tree among them, now started. The same column held 13 in
    A3. The pins were then moved, placed again and routed quickly
    (30 iterations, Metal3 at 0.3):

    ============================================== ========== ============
    Test controls and core chains' pins            Overflow   Placed WNS
    ============================================== ========== ============
    north centre, x 1,778 to 1,878 um              105        -0.087 ns
    north centre, ring registers free              52         -1.001 ns
    x 2,150 to 2,250 um                            9          -0.517 ns
    middle of the widest free north stretch,       0          -0.717 ns
    x 2,405 to 2,505 um
    ============================================== ========== ============

    The placed slack is read with ideal clocks before any repair; the worst
    paths were mapper ready inputs behind a nand2_1 driving 0.2 pF, which
    the tree stage repairs. The flow keeps the last: the floorplan puts the
    test controls at the middle of the widest free stretch of the north
    edge.

    That placement then ran the flow's own stages in a scratch copy (lane
    run 21's views, 8 threads). The tree stage ended at +0.069 ns setup. The
    flow's global route converged with ``overflow 0`` and its repair rounds
    read -5.170, -10.233, -0.988 and -0.329 ns; the first two carried four
    gates whose output slew was 1.1 to 1.8 ns and 65 capacitance misses,
    which the slow-driver buffers and repair_design mended. The stage ended
    at -0.328 ns, inside the rule's 0.364 ns, so detailed routing started
    (17 minutes, ``router markers 0``, ``antenna violations 0``). The ECO's
    first round read +0.427 ns and +0.011 ns on the extraction, the
    functional and shift hold passes found nothing to repair, and the final
    report gave +0.427 / +0.031 ns at 51.5% in the goal's outline
    (3,656.64 x 1,659.42 um, 6,067,902 um2).

    Sign-off of that scratch top (``signoff run signoff/jte_top.toml -j 8``,
    with lane run 21's sign-off) passed slack (36 items, the shift-mode
    port hold included), clocks (13 items, the port skew of both clocks
    included), antenna and drc (1,134 s), and failed on three checks:
    electrical, one pin over its capacitance limit (``_13178_/Y``, an inv_1
    driving 335.4 fF against 300 over 500 um to a buf_2; the ECO had found
    the miss, and repair_design reported the net repaired but changed
    nothing); goals, on the pending row of the die goal, now met; and
    record, on the die, core and wire length of top run 11. Its figures:
    setup +0.524 ns, hold +0.052 ns, 164.31 mW. The ECO now puts a buf_8
    beside each driver that repair_design leaves over a limit; on that
    database it buffered ``_13178_/Y`` and routed one net again.

    A clean ``make signoff`` of that commit (233657e) placed the same
    floorplan with the test controls 2.4 um apart from the scratch run's,
    and placement came out differently: its global route ended the
    congestion iterations at 265 overflow (Metal5 187, Metal3 50), in the
    column at the east end of capture buffer 1 and around the test controls
    at x 2,400 to 2,600 um, and the run was stopped there. A quick route of
    its placement had read 17, so the quick route at placement, before the
    clock trees, repair and the lane-edge diodes, does not judge this strip
    closely enough; the remaining attempts were judged on the flow's own
    global route.

    What still crossed the hot column was traced to the mapper pins. Each
    lane's mapper pins took the widest free stretch of the north edge above
    the lane, and for lanes 0 and 1 that lay some 750 um east of the lanes'
    own mapper pins, which sit at each lane's west end under the capture
    buffers; their 38 nets ran along the strip under the buffers. The
    floorplan now puts each lane's mapper pins on the free stretch nearest
    its own, or on the west edge where that is nearer (lane 0, below the
    ring pins): lane 1's go to the gap between the capture buffers. A
    second change takes two of the six south rows for the strip (86 rows,
    the same die): each lane's 41 port buffers fit in four rows under its
    96 um of pins. Both ran through the tree stage and global route in
    scratch copies (8 threads):

    ================================= ========= =========== ==================
    Floorplan                         Quick     Tree stage  Flow global route
                                      route
    ================================= ========= =========== ==================
    test controls at the widest       0         +0.069 ns   0 overflow,
    stretch (scratch)                                       -0.328 ns
    the same, clean run at 233657e    17                    265 overflow
    mapper pins near the lanes        2         -0.219 ns   stopped by hand
                                                            in its first
                                                            route
    mapper pins near the lanes, four  0         +0.063 ns   0 overflow,
    south rows, 86-row strip                                +0.044 ns (round 2)
    ================================= ========= =========== ==================

    The flow keeps the last (commit 9cb45c7).

    That floorplan went through the flow's detailed route and ECO in the
    same scratch copy: ``router markers 0`` with one antenna violation, which
    the ECO's route removed; ``eco: 9_drt extracted worst setup 0.425 ns,
    worst hold -0.112 ns, 0 slew and 1 capacitance misses``, with the new
    buffer at ``mask_failures[197]/Q``; ``eco: 9_eco extracted worst setup
    0.424 ns, worst hold 0.037 ns``; and neither hold pass found anything to
    repair. Its sign-off passed every check but record (29 passed), with
    setup +0.589 ns, hold +0.060 ns and DRC clean, at 6,067,902 um2.

    ``make -k checks`` on that database passed the Gray buses, clocks, flat
    timing of both modes and the four-state check, and failed the top's
    utilization: ``die 6067902 um2 against the outline's 6065385 um2``. The
    check holds the die to the outline that 56% gives for the routed cells,
    391,421 um2 here, and that outline lies 2,915 um2 under the goal. Three
    more floorplans one row shorter (6,054,080 um2) went through the tree
    stage and the flow's global route in scratch copies:

    ================================= ========= =========== ==================
    Floorplan, one row shorter        Quick     Tree stage  Flow global route
                                      route
    ================================= ========= =========== ==================
    85-row strip, four south rows     4         +0.089 ns   12 overflow after
                                                            100 iterations
    86-row strip, three south rows    74        +0.082 ns   still in its
                                                            congestion
                                                            iterations after
                                                            70, stopped
    the same, Metal3 at 0.2           74        +0.082 ns   still in them
                                                            after 92, stopped
    ================================= ========= =========== ==================

    Each change of the floorplan gives a new global placement, and with it a
    new route: the same rules at 84 rows gave 0 overflow in one placement
    and 265 in another whose test pins lay 2.4 um apart. None of the three
    reached detailed routing, so the flow keeps the 86-row strip at the
    goal's full height (commit 37f1558, whose files equal those of
    9cb45c7).

    A clean ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of commit
    37f1558 in an empty build folder then built lane run 22 and top run 12.
    Lane run 22's GDS equals lane run 21's byte for byte; its sign-off gave
    ``SIGNOFF PASS`` (29 checks) and its ``signoff run --release`` passed
    30. Top run 12's GDS equals the scratch database above byte for byte,
    with the same flow figures (global route 0 overflow at +0.044 ns,
    detailed route 0 markers, final +0.468 / +0.037 ns, 51.2%). Its own
    checks failed the top's utilization as above, and the machine was shut
    down during the top's sign-off, which took the build folder with it, so
    top run 12 has no sign-off verdict of its own.

    Reading the floorplan against the specification's physical plan then
    showed that lane 0's mapper pins on the west edge broke it: the mapper
    port enters on the north, and only the ring on the west.

A5, the mapper port on the north, narrower margins
    Two changes of the floorplan, at the same 86-row strip (commit
    6753295):

    - Lane 0's 19 mapper pins go to the north edge above the west margin,
      next to the lane's own mapper pins, which capture buffer 0 covers from
      the north. The margin's stretch is narrower than 19 pins at the 2 um
      that place_pins keeps, so the floorplan places each on every second
      Metal4 track (0.96 um apart, x 4.80 to 22.08 um) before place_pins
      places the rest. The floorplan check again wants every mapper pin on
      the north edge.
    - The west and east margins shrink from 28.8 to 26.88 um, four sites
      each. The die, 3,652.80 x 1,659.42 um (6,061,529 um2), stays at 86
      strip rows and four south rows. The change was meant to bring the
      die inside the outline that 56% gives for the routed cells; it did
      not, since that outline narrows with the die (below, and A6).

    On lane views from placement, a quick route (30 iterations, Metal3 at
    0.3, the flow's blockages) read 0 overflow. The flow's own stages then
    ran in a scratch copy with the routed lane's views (8 threads): placed
    at 48.5%, tree stage +0.065 / +0.054 ns (slow setup, fast hold), global
    route ``overflow 0`` with rounds at -0.845 and +0.074 ns, so detailed
    routing started. The ECO found
    nothing to repair (``eco: 9_drt extracted worst setup 0.385 ns, worst
    hold 0.009 ns, 0 slew and 0 capacitance misses``), neither hold pass
    added a delay cell, and the final report gave +0.385 ns at 51.3%. The
    clean ``make signoff`` of the same commit (top run 13) gave the same
    GDS byte for byte and passed sign-off at both levels; the top's
    utilization check still fails (below).

A6, one row less, for the utilization check
    Top run 13 failed only the project's utilization check, by 0.43 um of
    height, and the check compares heights at the core's width, so the die
    has to lose one row. Both ways to take it were run through the flow's
    own stages in scratch copies of the A5 floorplan, with the routed
    lane's views of lane run 23 and 8 threads. Each gives a die of
    3,652.80 x 1,655.64 um (6,047,722 um2).

    ================================= ============ =========== ==================
    Floorplan, one row shorter        Placed WNS   Tree stage  Flow global route
                                      (ideal)
    ================================= ============ =========== ==================
    85-row strip, four south rows     -0.307 ns    +0.098 ns   3 overflow after
    (commit 9a79d88)                                           100 iterations,
                                                               round 1 -7.042 ns,
                                                               stopped
    86-row strip, three south rows    +0.208 ns    +0.058 ns   0 overflow after
    (commit 0577b53)                                           9 iterations,
                                                               rounds -0.803,
                                                               -0.156, +0.110 ns
    ================================= ============ =========== ==================

    The 85-row strip's route ended its congestion iterations with
    ``Metal3 ... 1 / 0 / 2`` and ``Metal5 ... 1 / 0 / 1`` (``GRT-0115
    Global routing finished with congestion``), and its first repair round
    was still running 60 minutes later, so it was stopped. Its three cells
    with overflow lie in one column at x 2,462.4 to 2,469.6 um, over the
    bonded PRBS checker (``u_prbs``, about a third of whose 32,298 um2 sits
    between x 2,380 and 2,550 um), each at one track over a capacity of 24
    (13 in the gcell that the lane's edge cuts). A quick route of the same
    placement with three iterations left 16 such cells, in five columns,
    and every one of those columns holds a TopMetal1 strap. Where a strap crosses
    a rail of its own net, the power grid's via stack from Metal1 to
    TopMetal1 puts a pad 3.57 um long on Metal3 (0.2 um high) and two on
    Metal5 (3.57 by 0.2 um, and 2.3 by 0.62 um for the TopVia1 landing)
    over the rail, which lies on a track of both layers; the larger Metal5
    pad also comes within spacing of the two tracks beside it. The route reads a capacity of 24 in these columns, against
    about 27 that 17 tracks of 0.42 um per 7.2 um gcell give at the
    layers' adjustments (Metal3 0.3, Metal5 0.1) where no pad lies; this
    second figure is computed, not read from the router. Every east-west
    net of the strip crosses a strap column every 37.8 um, and the columns
    are the same at every strip
    height; one row less took the last of the margin there.

    The south rows held 40 ``sg13g2_buf_4`` port buffers and their 40
    diodes under lane 0 in top run 13 (798 um2, about 6% of the four rows
    under the lane), so three rows hold them. Under A4 the same 86 rows over
    three south rows did not converge (above); with A5's floorplan the flow's
    route converged, so the flow takes that floorplan. Its scratch run went
    on through the detailed route (``router markers 0``, one antenna
    violation, repaired in the ECO's first round), the ECO (``eco: 9_drt
    extracted worst setup 0.422 ns, worst hold -0.062 ns``, one cell added;
    ``eco: 9_eco extracted worst setup 0.422 ns, worst hold 0.050 ns``),
    the two hold passes (no delay cell added) and finishing, at +0.422 /
    +0.050 ns and 52.1%. Its own utilization check passed: ``die 6047722
    um2 against the outline's 6066497 um2  ok``.

.. figure:: top_strip_a6_congestion.png
   :alt: Global-route overflow of the 85-row strip

   A6, 85-row strip over four south rows: the three cells with overflow
   after the flow's 100 congestion iterations (red), on the placement, in
   the column of the TopMetal1 strap at x 2,468.9 um.

Result
======

A6 closes the goal's strip in the flow inside both the die-area goal and the
project's utilization check, with every mapper pin on the north edge. Top
run 14, built by one ``make signoff`` from an empty build folder at commit
0577b53, has an 86-row strip (325.08 um) above three south rows and a die of
3,652.80 x 1,655.64 um (6,047,722 um2), inside the goal of 6,068,300 um2 and
the 6,066,497 um2 outline that 56% gives for its routed cells; it passes
sign-off, and ``signoff run --release`` passes both levels
(runs/make_signoff_runs_24_14.rst).

=========================== =============== =============== =============== ===============
Figure                      Top run 11      A3 (scratch)    Top run 13      Top run 14
=========================== =============== =============== =============== ===============
strip                       438.48 um       317.52 um       325.08 um       325.08 um
south rows                  6               6               4               3
die                         6,510,209 um2   6,067,902 um2   6,061,529 um2   6,047,722 um2
utilization check           fails           not run         fails           passes
flow's global route         0, +0.057 ns    0, -1.893 ns    0, +0.074 ns    0, +0.110 ns
detailed route              0 markers       0 markers       0 markers       0 markers
setup, sign-off             +0.382 ns       +0.276 ns       +0.492 ns       +0.524 ns
hold, sign-off              +0.037 ns       -0.607 ns       +0.050 ns       +0.074 ns
                                            (shift)
worst port skew             0.214 ns        2.699 ns        0.439 ns        0.396 ns
                                            (test_clk)
antenna violations          0               1               0               0
sign-off                    OPEN (die)      FAIL            PASS            PASS
=========================== =============== =============== =============== ===============

.. figure:: top_run14_congestion.png
   :alt: Global-route congestion of top run 14

   Top run 14 at the flow's global route: no cell with overflow.

The margin of the goal's strip is small. Each change of the floorplan gives a
new placement, and global routing then either converges within a few dozen
congestion iterations or stays congested: at 85 rows over four south rows it
stayed at 3 overflow, in columns where the power grid's via stacks take
Metal3 and Metal5 tracks, and at 86 rows over three south rows, the same die,
it converged after 9. Lowering the strip's east-west demand for good needs a
change of the data flow, such as narrower register read data from the units
that combine lanes, or the failure counters and result queues of each lane
moved into the lane, which changes the lane's ports. Neither was attempted
here.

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


Result
======

None of the three attempts routed the 84-row strip that the die-area goal
allows. The flow keeps the tables off the middle (A2), which lowered the peak
demand from 863 to 742 nets and the quick route's overflow from 10,753 to
689, with the strip at 1.5 times its 56% height (438.48 um), the height
that routed in top run 9. The die stays 3,656.64 x 1,780.38 um
(6,510,209 um2), 7.3% over the goal, which remains open.

What limits the strip is the demand that crosses the middle: about 200 lane
nets and 540 nets of the top's own logic at 317.52 um, against roughly
1,000 usable horizontal tracks with the grid's straps on Metal5. Lower demand
needs a change of the data flow, such as narrower register read data from
the units that combine lanes, or the failure counters and result queues of
each lane moved into the lane, which changes the lane's ports. Such a change
was not attempted here. Per-lane placement groups (A1) would be the next
placement step if the placer's divergence can be avoided, for example with a
lower target density in the groups.

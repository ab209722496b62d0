########################################
Lane congestion over the stimulus tables
########################################

In the lane the sine and wander tables sit side by side about 150 um below
the north edge, pins facing north, with 20 um between them. About 445 nets
join pins north of that row to pins south of it. The first global route of
the placed lane, with the routing adjustments of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above, ended in overflow::

    [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           82135         53216           64.79%             0 /  3 / 680
    Metal4          200753         65499           32.63%             0 /  4 / 1451
    Total           684827        225303           32.90%             4 /  9 / 2192

Of the 1,110 congested cells, 1,061 were vertical, and all of them lay in the
band of the tables (y from 1,000 to 1,150 um).


Diagnosis
=========

Every x position of both table LEFs carries some Metal4 shape, either an
obstruction or a supply pin, so the global router models no vertical Metal2
or Metal4 track across a table. It also blocks the 20 um gap between the
tables. Every north-south net must therefore pass the 184 um strip east of
the wander table, where placed cells take tracks as well. Lower adjustments
brought the overflow down to 784 at best, and CUGR did worse than FastRoute.

=========================== ========== =========
Adjustments M2/M3/M4/M5     Router     Overflow
=========================== ========== =========
0.65/0.5/0.15/0.15          FastRoute  2,192
0.3/0.3/0.05/0.05           FastRoute  928
0.5/0.5/0/0                 FastRoute  800
0.3/0.5/0/0                 FastRoute  784
0.5/0.5/0/0                 CUGR       3,134
=========================== ========== =========

A hard placement blockage over the east strip alone (run lane2) halved the
overflow to 1,124. About 57 nets were still routed straight over a table in
cells of zero capacity, because FastRoute does not take a detour of 400 um to
reach the strip.

.. figure:: lane_grt_overflow.png
   :alt: Global-route overflow of the lane with the east strip blocked

   Global-route cells with overflow (red) in run lane2, east strip blocked,
   overflow 1,124, drawn on that run's placement. The overflow sits over the
   two tables.


Fix
===

``flow/floorplan_jte_lane.tcl`` moves the wander table 40 um further east,
which opens a 40 um channel between the tables. Hard placement blockages
cover that channel and the east strip over the height of the table row and
its halos, and the rows in the channel are removed. The adjustments are now
0.3 on Metal2, 0.5 on Metal3 and 0.1 on Metal4 and Metal5. Run lane3
routed without overflow::

    Metal2          166447         87056           52.30%             0 /  0 /  0
    Metal4          217942         29571           13.57%             0 /  0 /  0
    Total           788851        204652           25.94%             0 /  0 /  0

============================== ========== ============ ===============
Run                            Overflow   Metal4 use   core_clk WNS
============================== ========== ============ ===============
plan floorplan (scratch lane)  2,192      32.6%        +0.311 at tree
east strip blocked (lane2)     1,124      33.6%
channel and strip (lane3)      0          13.6%        +0.056
============================== ========== ============ ===============

The shared lane runs 1 to 11 use this floorplan, and every one of them that
reached global route did so with overflow 0. The floorplan check still
passes.


What stays open
===============

Stacking the two tables would leave about 440 um free for vertical routing,
but the lower table's pin edge would then sit about 300 um below the north
edge, outside the floorplan rule of 150 +- 10 um, so it was not tried. The
channel's rows first left VSS rails with no strap above them
(``PDN-0178 Remaining channel (252.0000, 1020.3800) - (291.8400, 1149.3400)
on Metal1 for nets: VSS``), which is why its rows are removed. Cells at the
tables' pin-edge corners later gave three NW.b1 DRC markers, and the
blockages were extended over those corners (see Lane sign-off of run 11).

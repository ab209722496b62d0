#################
Top strip height
#################

The top places its four lanes in a row along the south edge and its own
logic and three SRAMs in a strip above them. The sizing rule gives the strip
the height at which the top's cells and macros fill 56% of it, which was
294.84 um for the first netlist (die 3,656.64 x 1,614.06 um). Every net
between a lane's north pins and the top's units has to run east-west inside
the strip, because the lane views block Metal1 to Metal5 over the lanes.


Top run 1
=========

Top run 1 used the views of lane run 11. It placed at -1.011 ns (46 failing
endpoints) and reached -0.157 ns after the clock tree (11 failing, from
``u_capture.hold_valid[3]`` to the early-tapped capture SRAM). Global routing
then went into extra congestion iterations and was stopped::

    [INFO GRT-0102] Start extra iteration 33/100
    make: *** [flow/pnr.mk:100: build/jte_top/8_grt.odb] Error 1

A separate global route of its ``7_cts.odb`` with 5 iterations gave overflow
of 1,293 on Metal2, 24,120 on Metal3, 447 on Metal4, 10,955 on Metal5 and 52
on TopMetal1. The horizontal layers carry almost all of it, and the overflow
runs from the strip down over the lanes, where no track is free.

.. figure:: top_grt_overflow.png
   :alt: Global-route overflow of the top at a strip of 294.84 um

   Global-route cells with overflow (red) in top run 1, strip 294.84 um,
   after 5 iterations. The congestion report keeps only the first 10,000
   horizontal cells, so the picture shows part of the overflow.


Strip height against overflow
=============================

The placed top was routed globally with 5 iterations in a scratch copy of the
flow at four strip heights.

============ ============== ===================================== ===========
Strip (um)   Die height     Overflow M2 / M3 / M4 / M5 / TM1      Die area
             (um)                                                 (mm2)
============ ============== ===================================== ===========
294.84       1,614.06       1,093 / 21,383 / 438 / 9,488 / 43     5.902
366.66       1,685.88       2 / 168 / 21 / 433 / 2                6.165
438.48       1,757.70       0                                     6.427
589.68       1,908.90       0                                     6.980
============ ============== ===================================== ===========

``flow/floorplan_jte_top.tcl`` now makes the strip 1.5 times the height
that the 56% rule gives, which is 438.48 um, the lowest height tried without
overflow.


Top run 2 and its cost
======================

Top run 2 used the 438.48 um strip and reached the final stage with a GDS
(362 cells).

=================== ============== ============== ============== ========== ===========
Stage of top run 2  Setup slow     Hold slow      Hold fast      Overflow   Utilization
                    core (ns)      core (ns)      core (ns)
=================== ============== ============== ============== ========== ===========
6_place (ideal)     -0.037 (1)                                              38.0%
7_cts               +0.056         +0.070         +0.057
8_grt               +0.105         +0.064         -0.015 (2)     0          39.8%
9_drt               -0.077 (4)     +0.030         -0.059 (3)     0 markers
final               +0.629         -0.032 (2)     +0.003                    39.8%
=================== ============== ============== ============== ========== ===========

The strip costs die area and utilization. The die grows by 525,240 um2
(8.9%), and the top's utilization outside the lanes after placement falls
from 58.0% in top run 1 to 38.0% (39.8% at the final stage), against the
specification's target of 56% and outside the floorplan check's band of
56 +- 5%. A strip of 366.66 um would cost half the area but leaves 626 overflow
cells, and no run took it past global route.


What stays open
===============

The utilization target is missed. Whether to accept the area, try a lower
strip or arrange the strip differently is not decided. Top figures rest on the
lane's abstract views and are estimates. After the final stage lane_clk1
also fails hold at the slow corner (-0.006 ns), and at detailed routing it
read -0.169 ns. The top has no sign-off run yet, and the own clock, flat
timing, scan and X checks have not been run on the routed top.

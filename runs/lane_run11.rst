###########
Lane run 11
###########

After the clock tree the lane is repaired on global routes in
``flow/grt.tcl``, and ``flow/drt.tcl`` refuses to start detailed routing
while the global-route estimate still fails setup or hold. Runs 4 to 10 of
the lane stopped on the way to the final stage, each for a different reason,
and run 11 is the first that reached the final stage with positive extracted
setup slack. Its database is the one signed off and the one whose views the
top uses.


Runs 4 to 10
============

Run 4 reached global route at -0.073 ns (11 failing endpoints) and was
stopped in detailed routing when its placement showed a broken scan chain
end (see Scan chain ends). Run 5 stopped in the incremental global route
after repair::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (87, 163) usage=65535 limit=2800

Run 4 had passed the same script on a placement that differed only in the
chain ends. Run 6 ended in the clock tree stage right after writing its
database, which make then deleted::

    Error: cts.tcl, 123 Ambiguous command name "h": help history.

The same script ran clean in run 7, and the cause was not found. Run 7
repaired, legalized and routed again without the incremental router. The new
route moved nets that had been fine, and detailed routing refused to start::

    drt: global route not ready for detailed routing:
    slack setup core_clk  slow_1p08V_125C  worst   -0.597  total     -3.174  failing 15

Run 8 alternated routing and repair until a route needed no repair and
finished (see Extracted RC against the placement estimate). Run 9 added the
scaled wire capacitance and re-routed in full after every repair round. Its
rounds read -3.649, -1.373, -0.294 and -0.562 ns, and detailed routing
refused at -0.547 ns (17 failing, TNS -4.114 ns). Run 10 was stopped in
global routing, because ``grt.tcl`` copied a congestion report that the
router writes only when there is overflow.


Fix
===

``grt.tcl`` repairs and routes incrementally again, and falls back to a full
re-route only when the incremental router stops. In run 11 the rounds of
setup and fast hold slack were -3.649 / -0.062, -0.639 / -0.068,
-0.163 / +0.041 and +0.019 / +0.041 ns. After detailed routing
``check_antennas`` found 4, then 1, then 1 net, so three repair rounds ran,
each routed again to 0 markers, and one antenna violation was left.

===================== ================== ================= ================= ========== ===========
Stage of run 11       Setup slow core /  Hold slow core /  Hold fast core /  Overflow   Utilization
                      lane (ns)          lane (ns)         lane (ns)
===================== ================== ================= ================= ========== ===========
6_place (ideal)       -0.629 (45) /                                                     53.8%
                      +1.343
7_cts                 +0.054 / +1.323    +0.155 / +0.141   +0.059 / +0.076
8_grt                 +0.019 / +1.761    +0.218 / +0.145   +0.038 / +0.142   0          56.5%
9_drt (estimate)      +0.024 / +1.779    -0.049 (1) /      -0.101 (13) /     1 antenna
                                         +0.166            +0.064
final (extracted)     +0.167 / +2.180    +0.149 / +0.217   -0.019 (4) /                 56.5%
                                                           +0.083
===================== ================== ================= ================= ========== ===========

======================================== =============== ===============
Figure                                   Run 9           Run 11
======================================== =============== ===============
setup at global route, slow (ns)         -0.547 (17)     +0.019
TNS at global route, slow (ns)           -4.114          0
hold at global route, fast (ns)          -0.075 (1)      +0.038
detailed routing                         refused         0 markers
setup after extraction, slow (ns)        not reached     +0.167
======================================== =============== ===============

Extracted at the slow corner, the core_clk registers of run 11 arrive at
1.914 / 2.236 / 2.625 ns (minimum, mean, maximum), a spread of 0.711 ns, and
the lane_clk registers at 0.906 / 0.927 / 0.965 ns. The final stage wrote
``final.gds`` (338 cells) and the lane views (``jte_lane.lef`` and one
Liberty file per corner) from the extracted database.


What failed or went unchecked
=============================

Fast-corner hold is -0.019 ns on 4 endpoints (TNS -0.036 ns) after
extraction. The estimate after detailed routing already failed hold at the
fast corner (-0.101 ns on 13 endpoints) and at the slow corner (-0.049 ns on
one). One antenna violation is left in ``9_drt.odb``. The core_clk spread
misses the plan's 0.7 ns by 11 ps. The flow repairs hold in functional mode only, and sign-off fails
shift mode (see Lane sign-off of run 11). The cause of the CTS error in run 6 is unknown.

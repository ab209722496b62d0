Top run 6 (flow after commit 4c7626a, with the changes of the commit that adds this file)
=========================================================================================

Changes against top run 5: six cell rows south of the lanes, where the
buffers of the south-edge ports (SerDes, lane resets) now stay; the top no
longer removes port buffers in front of lane pins; lane TopMetal1 supply
pins joined to the top's straps at both ends; the row touching each table's
south edge left empty (NW.b1 markers of top run 5); the hold ECO places its
delay cells at the driver and routes them globally first; the global-route
repair loop stops after a round without setup gain.

Lines from the stage logs (THREADS=8):

- floorplan: ``top outline 3656.64 x 1780.38 um, strip 438.48 um``
- place: ``Inserted 193 sg13g2_buf_4 input buffers.``, ``Inserted 100 sg13g2_buf_4 output buffers.``
- place: ``clock core_clk   WNS   -0.988 ns  TNS    -54.935 ns  failing 72``, ``utilization 36.2% of 1660046 um2``
- cts: ``slack setup core_clk  slow_1p08V_125C  worst   -0.289  total     -0.289  failing 1``
- cts: ``slack hold  core_clk  fast_1p32V_m40C  worst    0.064  total      0.000  failing 0``
- cts: ``arrival registers core_clk  slow_1p08V_125C  pins  2828  min  3.231  mean  3.271  max  3.332  spread  0.101 ns``
- cts: ``utilization 37.3% of 1660046 um2``
- grt: ``Total          1498478        308992           20.62%             0 /  0 /  0`` (no overflow)
- grt: ``grt: round 2, worst setup -0.112 ns, worst hold 0.059 ns``

The first attempt of this run (without the stop on no gain) ran a third
repair round from the same -0.112 ns; its incremental route stopped with
``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (224, 233)
usage=65535 limit=3000``, and so did the full route after it, ending the stage.

Detailed route, ECO and GDS then finished (``stream: wrote build/jte_top/final.gds (360 cells)``):

- eco: ``eco: 9_drt extracted worst setup 0.516 ns, worst hold -0.103 ns, 0 slew and 0 capacitance misses``
- eco: ``eco: 9_eco extracted worst setup 0.516 ns, worst hold -0.044 ns, 0 slew and 0 capacitance misses``
- eco hold step: ``eco: hold u_ring.in_data[8]/D -0.044 ns, setup 7.476 ns``, then ``0.187 ns``; ``router markers 0``, ``antenna violations 0``
- final: ``slack setup core_clk  slow_1p08V_125C  worst    0.516  total      0.000  failing 0``
- final: ``slack hold  core_clk  slow_1p08V_125C  worst    0.011  total      0.000  failing 0``
- final: ``slack hold  core_clk  fast_1p32V_m40C  worst    0.023  total      0.000  failing 0``
- final: ``utilization 37.9% of 1660046 um2``

Sign-off
========

The build folder was later emptied, and both levels were built again from a
clean folder with the same flow and ``THREADS=8``: the slack, clock arrival
and utilization lines of both levels' final reports came out the same as
recorded for lane run 16 and above. The whole
sign-off of that rebuild (``signoff 1.6d``, commit 51afd2b), the tool's own
lines::

    SIGNOFF PASS jte_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    figures: ... setup_slack_ns=0.062516 hold_slack_ns=0.012639 ...

    OPEN  drc          3 of 4 items passed, 2677 s
        fail rule/NW.b1: 6 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2921.08, 1653.03) in jte_top, (2136.68, 1653.03) in jte_top, (2036.52, 1653.03) in jte_top and 3 more
    SIGNOFF FAIL jte_top (not signed off): 24 passed; failed: routing, lvs, parasitics, slack, electrical; open: drc; not applicable: frozen, rebuilt, faults, record
    figures: bench_lane_gbps=10.71 synth_cells=15583 die_area_um2=6.5102e+06 core_area_um2=6.3532e+06 cell_area_um2=3.9398e+05 wire_length_um=2.2609e+06 power_mw=162.57 period_ns=7.272 setup_slack_ns=0.6125 hold_slack_ns=0.04905 timed_endpoints=15185 exceptions=11 excepted_endpoints=644 max_delays_ns=6

Routing, LVS, parasitics, slack and electrical fail only because their
pending rows from top run 5 had nothing left under them: the open net, the
unbuffered ports and the shift output hold are gone. The one real failure is
NW.b1, again 6 markers at the tables' south corners. The tables now sit at
y = 1654.04 um, the nearest row ends at 1651.86 um, and the 2 um blockage
under each table (1652.04 to 1654.04 um) covered no row, so cells such as
``mask_rdata[16]`` at (2036.64, 1648.08) still put their NWell closer than
1.8 um to the table's. The blockage now reaches down to that row's lower
edge.

========================  ===========  ===========
figure                    top run 5    top run 6
========================  ===========  ===========
setup slack (sign-off)    +0.387 ns    +0.612 ns
hold slack (sign-off)     -0.015 ns    +0.049 ns
open nets                 1            0
unbuffered ports          165          0
NW.b1 markers             6            6
power, typical            162.50 mW    162.57 mW
========================  ===========  ===========

Own checks
==========

``make -k checks`` on the rebuilt lane run 16 and this run: Gray buses,
scan shift (all 15 chains at the top, 3 in the lane), the four-state
simulation, flat func slow and shift slow pass. These fail::

    core_clk u_lane0         3278   3.196     3.971   5.1      -   0.742   0.7  FAIL
    core_clk block          15940   3.200     3.971   5.1      -   0.856   0.8  FAIL
    lane_clk0 u_lane0         127   2.324     2.503   2.7    1.4   0.071   0.5  FAIL
    core_clk mean of u_lane0 minus the top's: -0.312 ns (not judged)
    func     fast   hold       -0.010       -0.015  FAIL
    shift    fast   hold       -0.023       -0.028  FAIL
    jte_lane      57.0% of   1118010 um2, limit 56%  FAIL

All four lanes read the same skew and lane clock figures. The fast hold
misses are on two paths between a lane and the top: ``map3_ready`` to
``u_map3.lane_map_credit``, whose input delay counts from a lane register's
clock, and ``u_lane2/map_valid`` to ``u_map2.input_valid``. Both come from
the lanes' registers running 0.31 to 0.43 ns before the top's in flat timing,
while the top's own report had them within 0.072 ns. The top balances its
registers to the lane's final report, where the lane's SDC drives the
core_clk port from a buf_4. On the lane's long port net that adds 0.20 ns at
the slow corner (register mean 2.046 ns against 1.846 ns with a buf_8
driver, as the top's taps are). The lane now writes a second report with the
top's driver, which the top reads. The other 0.1 to 0.16 ns is not explained.

Inside the lane the latest registers (``u_stim`` behind its clock gate, up to
2.600 ns) sit north of the row of tables. The clock nets that reach them
detour through the channel beside the tables, because Metal4 is blocked over
the tables and Metal5 runs along them::

    clknet_1_1_1_core_clk           hpwl  740 um, routed 1833 um (Metal5 1176, Metal4 507, Metal3 150)
    clknet_3_7_0_u_stim.gated_clk   hpwl  560 um, routed 1726 um
    clknet_5_29_0_core_clk_regs     hpwl  327 um, routed 1202 um

The tree builder's estimate does not see the detour (spread 0.166 ns after
the tree, 0.482 ns at global route, 0.742 ns extracted). A scratch run that
moved the stimulus clock gate one level up the tree read 0.474 ns at global
route and -0.265 ns setup (against -0.045 ns), and was stopped there.

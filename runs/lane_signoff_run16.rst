########################
Lane sign-off of run 16
########################

``signoff run signoff/jte_lane.toml -j 4`` on lane run 16 (the flow of commit
d5a5805, ``THREADS=8``), in 22 minutes. The tool's own lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  structure    7 of 7 items passed, 17 s
    PASS  equiv        6 of 6 items passed, 55 s
    PASS  placement    3 of 3 items passed, 56 s
    PASS  crossings    6 of 6 items passed, 64 s
    PASS  parasitics   3 of 3 items passed, 96 s
    PASS  electrical   19 of 19 items passed, 96 s
    PASS  corners      12 of 12 items passed, 96 s
    PASS  slack        36 of 36 items passed, 97 s
    PASS  grid         7 of 7 items passed, 180 s
    PASS  routing      6 of 6 items passed, 283 s
    PASS  antenna      1 of 1 items passed, 359 s
    PASS  lvs          12 of 12 items passed, 514 s
    PASS  power        4 of 4 items passed, 539 s
    PASS  exceptions   3 of 3 items passed, 613 s
    PASS  clocks       13 of 13 items passed, 613 s
    PASS  constrained  19 of 19 items passed, 613 s
    PASS  sdc          23 of 23 items passed, 613 s
    PASS  bench        14 of 14 items passed, 772 s
    PASS  ir           2 of 2 items passed, 797 s
    PASS  coverage     3 of 3 items passed, 797 s
    PASS  macros       15 of 15 items passed, 920 s
    PASS  drc          3 of 3 items passed, 1011 s
    PASS  gatesim      20 of 20 items passed, 1084 s
    PASS  rtl          6 of 6 items passed, 1088 s
    PASS  mutants      2 of 2 items passed, 1309 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS jte_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults


Figures of the run (report.json): setup slack +0.063 ns (func, slow), hold
+0.013 ns (shift, fast), core_clk arrival 2.047 ns mean at the slow corner,
lane_clk 2.318 ns, skew 0.743 ns, port skew 0.362 ns, clock-pin slew 51.7 ps,
power 33.09 mW at the typical corner (clock 12.08 mW), static IR drop
1.39 mV (0.12%) with the supplies fed at the TopMetal1 pins, cell area
463,438 um2, macro area 173,882 um2, utilization 57.0%, 0 DRC violations,
lines 98.6% and branches 98.1% covered, mutants 86.7% (control 85.0%).

The core_clk skew of 0.743 ns is over the plan's 0.7 ns inside a partition,
which sign-off does not judge; the project's clock check does.

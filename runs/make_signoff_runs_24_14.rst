#####################################
Make signoff, lane run 24, top run 14
#####################################

Lane run 24 and top run 14 were built, signed off and checked by one
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 0577b53 with an empty build folder. Scratch builds of the top (attempt
A6 of the strip's redesign, 8 threads, their own folders) and a scratch
sign-off ran beside it for part of the time, so the run took 187
minutes:

=============================== ========== ==========
Step                            Start      End
=============================== ========== ==========
lane, synthesis to views        16:18      17:33
lane sign-off (6 jobs)          17:33      18:02
top, synthesis to GDS           17:33      18:37
top sign-off (6 jobs)           18:37      19:29
own checks (``make -k checks``)  18:37      19:08
=============================== ========== ==========

Lane run 24's GDS equals lane run 23's byte for byte (``cmp``); the lane's
RTL and flow are unchanged. Top run 14's GDS equals that of the A6 scratch
run of the same floorplan code (record of the strip's redesign), byte for
byte.

Stages
======

Lane:

- synthesis: ``synth: jte_lane has 23240 cells, 23228 without buffers and ties, 3405 flops, 3 macros``
- place: ``utilization 54.2% of 1118010 um2``
- eco: ``eco: 9_drt extracted worst setup -0.418 ns, worst hold -0.017 ns``, ``eco: 9_eco extracted worst setup -0.275 ns, worst hold 0.039 ns``
- final: ``utilization 57.2% of 1118010 um2``

Top:

- synthesis: ``synth: jte_top has 15588 cells, 15583 without buffers and ties, 3135 flops, 7 macros``
- floorplan: ``top strip 86 rows; 78 at 56% of its own cells and tables, 87 inside the die-area goal`` (three south rows, so the goal leaves 87), ``mapper pins above the west margin, x 4.80 to 22.08 um``, ``test controls on the north edge at x 2452.6 um``
- place: ``utilization 49.5% of 1211102 um2``
- cts: setup +0.058 ns (slow), hold +0.057 ns (fast)
- grt: 9 congestion iterations, ``grt: round 1, worst setup -0.803 ns``, ``grt: round 2, worst setup -0.156 ns``, ``grt: round 3, worst setup 0.110 ns``, ``overflow 0``
- drt: ``router markers 0``, ``antenna violations 1``
- eco: ``eco: 9_drt extracted worst setup 0.422 ns, worst hold -0.062 ns, 0 slew and 0 capacitance misses``, one cell added, the antenna violation repaired in the first antenna round; ``eco: 9_eco extracted worst setup 0.422 ns, worst hold 0.050 ns``, ``eco: nothing to repair``; the hold passes in func and shift mode added ``0 delay cells``
- final: ``slack setup core_clk slow_1p08V_125C worst 0.422``, ``utilization 52.1% of 1211102 um2``

.. figure:: jte_top_final.png
   :alt: Routed top of top run 14

   Top run 14, routed and filled.

.. figure:: top_run14_congestion.png
   :alt: Global-route congestion of top run 14

   Top run 14 at global route: no cell with overflow.

Sign-off
========

::

    SIGNOFF PASS jte_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jte_top: 30 passed; not applicable: frozen, rebuilt, faults, record

============================== ================ ================
Figure                         jte_lane         jte_top
============================== ================ ================
setup slack, slow corner       +0.162 ns        +0.524 ns
hold slack, fast corner        +0.056 ns        +0.074 ns
port skew                      0.347 ns         0.396 ns
static IR drop                 0.109%           0.074%
power, typical                 33.18 mW         165.42 mW
die                            1,143,957 um2    6,047,722 um2
DRC markers                    0                0
crossings                      50               218
mutants caught, all / control  93.3% / 90.0%    96.7% / 90.0%
line / branch coverage         98.6% / 98.1%    98.7% / 98.2%
TopMetal1 signal wire          0 um             265.7 um
============================== ================ ================

The top's DRC took 2,874 s of its sign-off. Its gate-level runs (gatesim,
22 items) include bonded_plus and bonded_minus on the top's synthesized and
final netlists at seeds 1 to 3 and with every register at one: all 16 end
``0 ring timeouts, 0 failed checks`` and ``BENCH PASS``, and at seed 1 each
prints the same lines as the RTL run of the same test.

Own checks
==========

``make -k checks`` passed every check:

- Gray buses: ``worst spread 0.427 ns, worst delay 0.743 ns`` (runs/gray_report.rst)
- clocks: core_clk insertion 3.768 ns at most, skew 0.474 to 0.475 ns in each lane, 0.283 ns in the top and 0.567 ns across the block; lane_clk 2.508 ns, skew 0.061 ns
- flat timing: func setup +0.426 ns (slow), hold +0.094 ns (slow) and +0.033 ns (fast, ``u_lane2/map_valid`` to ``u_map2.input_valid``); shift setup +3.929 ns (slow), hold +0.094 ns (slow) and +0.033 ns (fast)
- scan: ``every chain shifts its pattern in exactly its length`` (lane and top)
- four-state: ``51 control outputs and ring_out_valid known from the middle of reset on``
- utilization: ``jte_lane      57.2% of   1118010 um2; die 1143957 um2 against the outline's 1168843 um2  ok`` and ``jte_top       52.1% of   1211102 um2; die 6047722 um2 against the outline's 6066497 um2  ok``

``make check-floorplan LEVEL=jte_top`` on the placed top, which CI does
not run, passes every item but the placed utilization (``FAIL  utilization
49.5% (56 +- 5)``); its chains end on ``mask_failures[53]``,
``u_prbs.block_errors[5]`` and ``ring_out_valid``.

``make port-clock-means`` on the final top gave the means at the top's
registers listed in the integration notes (core_clk 3.346 / 2.091 / 1.408
ns, ring_clk 3.066 / 1.932 / 1.320 ns, test_clk 3.319 / 2.076 / 1.400 ns at
the slow, typical and fast corners).

Release runs
============

``signoff run --release`` then ran on the same build folder, with this
build's runs/signoff.csv and the signoff/pending of this record (no open
row), each level into a folder of its own::

    SIGNOFF PASS jte_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jte_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` collected 20 files from this build (GDS, the lane's LEF and
Liberty at three corners, netlists, SPEF at three corners, and the SDC of
each mode) and printed ``handoff: passed``.

####################################
Make signoff, lane run 21, top run 11
####################################

Lane run 21 and top run 11 were built, signed off and checked by one
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit cdd52ea with an empty build folder. The target now runs the lane's
sign-off beside the top's layout and the own checks beside the top's
sign-off, so the whole run took about 81 minutes on this machine:

============================== ========== ==========
Step                           Start      End
============================== ========== ==========
lane, synthesis to views       20:54      21:27
lane sign-off (6 jobs)         21:28      21:41
top, synthesis to GDS          21:28      21:50
top sign-off (6 jobs)          21:50      22:15
own checks (``make -k checks``) 21:50      22:08
============================== ========== ==========

An earlier ``make signoff`` of commit 978eecf in its own empty build folder
gave the same lane and top GDS, byte for byte, and the same sign-off figures.
Its top failed DRC on the pending row ``jte_top:drc:rule/pSD.k`` alone
(``nothing fails under the pending row``), since capture buffer 0 now sits
flush on the core edge and no pSD.k marker is left, so the row was removed.

Stages
======

Lane (identical to lane run 20):

- synthesis: ``synth: jte_lane has 23240 cells, 23228 without buffers and ties, 3405 flops, 3 macros``
- place: ``clock core_clk WNS -0.918 ns``, ``utilization 54.2% of 1118010 um2``
- grt: ``overflow 0``, setup -0.215 ns (30 endpoints, left to the ECO)
- eco: ``eco: 9_drt extracted worst setup -0.418 ns, worst hold -0.017 ns``, ``eco: 9_eco extracted worst setup -0.275 ns, worst hold 0.039 ns``, ``eco: 1 delay cells for hold added``
- final: ``slack setup core_clk slow_1p08V_125C worst 0.156``, ``slack hold core_clk fast_1p32V_m40C worst 0.039``, ``utilization 57.2% of 1118010 um2``

The hold ECO now loads the saved global routes before its incremental
route, as the ECO rounds do. The check found them, and the stage's result is
the same as in lane run 20.

Top:

- floorplan: ``top strip 116 rows; 78 at 56% of its own cells and tables, 84 inside the die-area goal``
- place: ``clock core_clk WNS -1.017 ns``, ``utilization 36.1% of 1660046 um2``
- cts: setup -0.259 ns (1 endpoint), hold +0.068 ns (fast)
- grt: ``overflow 0``, setup +0.057 ns
- drt: ``router markers 0``, 1 antenna violation, which the ECO's route removed
- eco: ``eco: 9_drt extracted worst setup 0.403 ns, worst hold -0.042 ns``, ``eco: 10 cells added, resized or moved``, ``eco: 9_eco extracted worst setup 0.254 ns, worst hold 0.006 ns``, ``eco: nothing to repair``
- final: ``slack setup core_clk slow_1p08V_125C worst 0.254``, ``utilization 37.8% of 1660046 um2``

.. figure:: jte_top_final.png
   :alt: Routed top of top run 11

   Top run 11, routed and filled.

.. figure:: top_run11_congestion.png
   :alt: Global-route congestion of top run 11

   Top run 11 at global route: no cell with overflow.

Sign-off
========

::

    SIGNOFF PASS jte_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN jte_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
    fail die_area_um2: 6.5102e+06 (at most 6.0683e+06)

The top's only open item is its die-area goal, listed in signoff/pending.
The lock check passes at both levels, since the clone sat beside the
specification's lock.

============================== ================ ================
Figure                         jte_lane         jte_top
============================== ================ ================
setup slack, slow corner       +0.162 ns        +0.382 ns
hold slack, fast corner        +0.056 ns        +0.037 ns
port skew                      0.347 ns         0.214 ns
static IR drop                 0.109%           0.058%
power, typical                 33.18 mW         163.88 mW
DRC markers                    0                0
mutants caught, all / control  93.3% / 90.0%    96.7% / 90.0%
line / branch coverage         98.6% / 98.1%    98.7% / 98.2%
============================== ================ ================

The top's setup slack is 0.260 ns below top run 10's (+0.642 ns), and its
hold 0.007 ns below. Only the position of capture buffer 0 changed in the
flow, by one site, and the placer and the ECO then took other paths.

Own checks
==========

``make -k checks`` passed every check but one:

- Gray buses: worst spread 0.427 ns, worst delay 0.743 ns (runs/gray_report.rst)
- clocks: core_clk insertion 3.663 ns at most, skew 0.475 ns in each lane, 0.311 ns in the top and 0.571 ns across the block; lane_clk 2.510 ns, skew 0.061 ns
- flat timing: func setup +0.306 ns (slow), hold +0.007 ns (fast); shift setup +3.481 ns (slow), hold +0.034 ns (fast)
- scan: ``every chain shifts its pattern in exactly its length``
- four-state: ``51 control outputs and ring_out_valid known from the middle of reset on``
- utilization: the lane passes; the top fails, with a die of 6,510,209 um2 against the 6,066,837 um2 outline that 56% gives. This is the item of the die-area goal, listed in signoff/pending.

``make signoff`` ends with an error, because ``make -k checks`` fails on
the top's utilization.

Hand-off and release
====================

``make handoff`` collected 20 files from this build (GDS, the lane's LEF
and Liberty at three corners, netlists, SPEF at three corners, and the SDC
of each mode) and printed ``handoff: passed``.

``signoff run --release`` then ran on the same build folder, at commit
cdd52ea with this build's runs/signoff.csv, each level into a folder of its
own::

    SIGNOFF PASS jte_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL jte_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
    fail die_area_um2: 6.5102e+06 (at most 6.0683e+06)

The release bars let no pending row stand, so the top's open die-area goal
fails there, and only there.

The flat func hold at the fast corner (+0.007 ns, against +0.031 ns in
top run 10) is the smallest margin of the build. It passes, and was not
repaired further.

Top run 9: the top on the views of lane run 19
==============================================

``make final LEVEL=jte_top THREADS=8`` after lane run 19. The lane's LEF
changed (its routing obstruction reaches 0.48 um further east), so the top
ran again from its floorplan; its flow is that of top run 8, apart from the
ECO's delay-cell step, which at the top still runs in func mode.

Stage lines
-----------

- cts: ``cts: top registers at 2.608 ns, so lane core_clk pins are wanted at 0.894 ns``
- cts: ``slack setup core_clk  slow_1p08V_125C  worst   -0.145  total     -0.145  failing 1``
- grt: ``grt: round 2, worst setup 0.072 ns, worst hold 0.075 ns``, ``overflow 0``
- drt: ``router markers 0``, ``antenna violations 0``
- eco: ``eco: 9_drt extracted worst setup 0.571 ns, worst hold -0.035 ns, 0 slew and 0 capacitance misses``, ``eco: 16 cells added, resized or moved; 0 nets routed again``
- eco: ``eco: 9_eco extracted worst setup 0.571 ns, worst hold 0.012 ns, 0 slew and 0 capacitance misses``, ``eco: nothing to repair``; the second round's setup repair did not run, so RSZ-0074 did not come up
- final: ``slack setup core_clk  slow_1p08V_125C  worst    0.571``, ``slack hold  core_clk  fast_1p32V_m40C  worst    0.087``, ``utilization 37.9% of 1660046 um2``

Sign-off
--------

``signoff run signoff/jte_top.toml --record -j 10``, with the lane's sign-off
of lane run 19 in place::

    PASS  slack        36 of 36 items passed, 94 s
    PASS  drc          3 of 3 items passed, 3042 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS jte_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Own checks (``make -k checks THREADS=4``)::

    core_clk u_lane0         3278   3.211     3.753   5.1      -   0.468   0.7  ok
    core_clk block          15940   3.164     3.753   5.1      -   0.579   0.8  ok
    lane_clk0 u_lane0         127   2.338     2.510   2.7    1.4   0.061   0.5  FAIL
    jte_lane      57.2% of   1118010 um2, limit 56%  FAIL

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 8 (lane run 17)
     - Top run 9 (lane run 19)
   * - setup slack, sign-off (ns)
     - +0.193
     - +0.615
   * - hold slack, sign-off (ns)
     - +0.038
     - +0.015
   * - flat timing, worst setup / hold (ns)
     - +0.012 / +0.014
     - +0.430 / +0.038
   * - core_clk skew in a lane (ns)
     - 0.742
     - 0.470
   * - core_clk skew across the block (ns)
     - 0.807
     - 0.579
   * - lane_clk insertion at the block (ns)
     - 2.50
     - 2.51
   * - shift-mode port skew (ns)
     - 0.442
     - 0.414
   * - power, typical (mW)
     - 162.59
     - 162.75
   * - static IR drop
     - 0.057%
     - 0.064%
   * - DRC markers
     - 0
     - 0
   * - mutants caught, draw "all" / "control"
     - 96.7% / 80.0%
     - 96.7% / 85.0%
   * - standard-cell area outside the lanes (um2)
     - 392,420
     - 392,919
   * - utilization
     - 37.8%
     - 37.9%

At 56% the top's die would be 3,656.64 x 1,631.11 um (make
check-utilization). The lanes' core_clk means sit 0.06 to 0.17 ns before the
top's in flat timing, inside the 0.3 ns that boundary registers are held to.

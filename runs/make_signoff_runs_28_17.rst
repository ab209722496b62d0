#####################################
Make signoff, lane run 28, top run 17
#####################################

Lane run 28 and top run 17 were built, signed off and checked by one
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 4dc0234 with an empty build folder, the candidate for release 1.2.
Scratch runs of the top (top run 16 and its scratch sign-off, 3 to 6
threads) ran beside it for most of the time.

=============================== ========== ==========
Step                            Start      End
=============================== ========== ==========
lane, synthesis to views        08:33      09:53
lane sign-off (6 jobs)          09:54      10:25
top, synthesis to GDS           09:54      11:19
top sign-off (6 jobs)           11:19      12:10
own checks (``make -k checks``)  11:19      about 11:55
=============================== ========== ==========

Lane run 28's GDS equals that of lane run 27 (the lane of the ``make
signoff`` at c8d2d5c, whose top stopped at global route) byte for byte
(``cmp``); the commits between them change only the top's branches of the
flow.

Stages
======

Lane:

- synthesis: ``synth: jte_lane has 19533 cells, 19518 without buffers and ties, 3405 flops, 3 macros``
- place: ``utilization 53.9% of 1058995 um2``
- eco: ``eco: 9_drt extracted worst setup -0.326 ns, worst hold -0.134 ns, 2 slew and 0 capacitance misses``, ``eco: 9_eco extracted worst setup 0.134 ns, worst hold 0.033 ns, 0 slew and 0 capacitance misses``
- final: ``utilization 57.3% of 1058995 um2``, core_clk registers 1.763 to 2.247 ns (slow), 0.732 to 0.967 ns (fast)

Top:

- synthesis: ``synth: jte_top has 12778 cells, 12773 without buffers and ties, 3135 flops, 7 macros``
- floorplan: ``top strip 83 rows; 75 at 56% of its own cells and tables, 105 inside the die-area goal``, ``top outline 3652.80 x 1576.26 um, strip 313.74 um``
- clock tree: core_clk registers 2.841 to 2.980 ns (0.139 ns), ring_clk 3.287 to 3.765 ns, setup +0.103 ns (estimated wires)
- global route: overflow 0, ``grt: round 1, worst setup -0.877 ns, worst hold -0.083 ns``, ``grt: round 2, worst setup 0.073 ns, worst hold 0.050 ns``, 0 antenna violations (the extra round after the antenna repair was not needed)
- detailed route: 0 router markers, 0 antenna violations
- eco: ``eco: 9_drt extracted worst setup 0.404 ns, worst hold -0.166 ns, 0 slew and 2 capacitance misses``, then ``eco: 9_eco extracted worst setup -1.277 ns, worst hold 0.032 ns`` after the first round, which the second round repaired (2 cells)
- final: setup +0.410 ns (slow), +2.440 ns (fast); core_clk registers 3.045 to 3.375 ns (slow, 0.329 ns), 1.247 to 1.375 ns (fast); ring_clk 3.382 to 4.006 ns (slow); ``utilization 53.2% of 1170273 um2``; 1,753 clock pad buffers (``clock pads: 1753 buffers``)

Sign-off
========

Both levels, in build/signoff of that build::

    SIGNOFF PASS jte_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jte_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``--record`` wrote their figures to runs/signoff.csv (committed from this
build). The ``record`` check is not applicable when the figures are written.

.. list-table::
   :header-rows: 1

   * - Figure
     - jte_lane (lane run 28)
     - jte_top (top run 17)
   * - Power, typical, workload 414,781.3 ns (mW)
     - 20.368 (goal 24.9; release 1.1 33.18)
     - 105.596, four lanes included (goal 124.0; release 1.1 165.42)
   * - Setup / hold slack (ns)
     - +0.234 / +0.048
     - +0.537 / +0.061
   * - Cells after synthesis
     - 19,533
     - 12,778
   * - Standard-cell area (um2)
     - 432,462
     - 386,231
   * - Die (um2)
     - 1,084,272
     - 5,757,763
   * - Static IR drop, VDD / VSS
     - 0.10% / 0.10%
     - 0.06% / 0.09%
   * - Wire length (um)
     - 1,446,040
     - 2,517,000

Own checks
==========

``make -k checks`` ran beside the top's sign-off. Every check passed but
one, so the target, and with it ``make signoff``, exited with status 2
after 3 h 37 min:

- ``check-gray``: every spread within 1.0 ns and every delay within 6.0 ns,
  both corners.
- ``check-clocks``: FAIL. core_clk skew across the block 0.939 ns against
  0.8 ns; in the top 0.329 ns, in each lane 0.483 ns, insertion 3.569 ns at
  most against 5.1 ns; lane_clk 2.596 ns at most and 0.133 ns of skew. The
  lanes' registers sit 0.51 to 0.54 ns before the top's (runs/power_recovery.rst).
- ``flat-timing``: setup and hold met in both modes at both corners; the
  smallest hold is +0.013 ns (func and shift, slow corner) and +0.014 ns at
  the fast corner (func: ``u_lane2/dsk_word[0]_reg`` to ``u_prbs.block[32]``),
  against +0.033 ns in release 1.1.
- ``check-utilization``: lane 57.3%, die 1,084,272 um2 against the
  outline's 1,108,305 um2; top 53.2%, die 5,757,763 um2 against 5,797,537
  um2 (about 11 um of height to spare).
- ``check-xcheck``: 51 control outputs and ``ring_out_valid`` known from
  the middle of reset on.
- ``check-scan``: every chain shifts its pattern in exactly its length.

Not done from this build
========================

- ``signoff run --release`` of either level, and ``make handoff``.
- The records rebuilt from a build: runs/gray_report.rst, the gate-level
  runs of runs/bonded_deskew.rst, doc/integration.rst (pins, clock means,
  power) and the layout pictures.

##############################################
Lane run 20 and top run 10: the clean rebuild
##############################################

Both levels were rebuilt from an empty build folder with ``THREADS=8`` in a
fresh clone.

The lane was built first at commit 6e41e3c, the flow of lane run 19. Its
final database and GDS came out byte for byte equal to lane run 19's
(final.odb SHA-256 4566df1d..., final.gds 09dd92d4...), so the flow repeats
exactly at a fixed thread count. The ECO's fix for RSZ-0074 (the record of
that error) then changed flow/eco.tcl, and ``make final LEVEL=jte_lane`` at
commit 47900c5 reran the lane from its ECO stage. That is lane run 20. The
top was built at commit 66be2a6 on lane run 20's views (``make final
LEVEL=jte_top``), with the tables off the middle of the strip (the record of
the strip's redesign). That is top run 10. No input of a layout stage changed
after those commits, and sign-off and the own checks ran at commit 96b5ff5.
These are the steps of ``make signoff``, run as separate commands so that the
lane's sign-off, the top's and the checks could run side by side.

Lane run 20
===========

The ECO now loads the saved global routes before repair. Its first round
repaired differently from lane run 19's::

    eco: 9_drt extracted worst setup -0.418 ns, worst hold -0.017 ns, 0 slew and 0 capacitance misses
    eco: 15 cells added, resized or moved; 0 nets routed again
    eco: 9_eco extracted worst setup -0.275 ns, worst hold 0.039 ns, 0 slew and 0 capacitance misses
    eco: 2 cells added, resized or moved; 0 nets routed again
    eco: hold u_rx.serdes_word[6]/SCD -0.053 ns, setup 22.561 ns
    eco: 1 delay cells for hold added

Round 2 ran its setup repair on the loaded routes without an error, and the
extraction after it read +0.156 ns setup. In lane run 19 round 1 reached
+0.149 ns and round 2 had nothing to repair.

Final stage::

    slack setup core_clk  slow_1p08V_125C  worst    0.156
    slack hold  core_clk  fast_1p32V_m40C  worst    0.039
    slack hold  lane_clk  fast_1p32V_m40C  worst    0.046
    utilization 57.2% of 1118010 um2

Sign-off of lane run 20 (``signoff run signoff/jte_lane.toml --record -j 5``)::

    PASS  slack        36 of 36 items passed, 632 s
    PASS  mutants      2 of 2 items passed, 1782 s
    PASS  drc          3 of 3 items passed, 1604 s
    SIGNOFF PASS jte_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures: setup +0.162 ns, hold +0.056 ns (func, fast corner), 33.18 mW,
IR drop 0.109%, port skew 0.347 ns, clock skew 0.490 ns, mutants 93.3% and
90.0% caught. The lock comparison did not apply in the clone that ran the build,
and ``signoff lock`` in the working checkout gives ``LOCK PASS``.

Top run 10
==========

The capture buffers sit at the west end of the strip and the mask table at
the east end. The strip is 438.48 um, as in top run 9.

- floorplan: ``top strip 116 rows; 78 at 56% of its own cells and tables, 84 inside the die-area goal``
- place: ``clock core_clk WNS 0.286 ns``, ``utilization 36.1% of 1660046 um2``
- cts: ``cts: top registers at 2.635 ns, so lane core_clk pins are wanted at 0.918 ns``, setup -0.011 ns (1 endpoint)
- grt: ``grt: round 1, worst setup -0.678 ns``, ``grt: round 2, worst setup 0.090 ns, worst hold 0.070 ns``, ``overflow 0``
- drt: ``router markers 0``, ``antenna violations 0``
- eco: ``eco: 9_drt extracted worst setup 0.523 ns, worst hold -0.096 ns, 1 slew and 0 capacitance misses``, ``eco: 15 cells added, resized or moved; 15 nets routed again``, ``eco: 9_eco extracted worst setup 0.523 ns, worst hold 0.031 ns``, ``eco: nothing to repair``
- final: ``slack setup core_clk slow_1p08V_125C worst 0.523``, ``slack hold core_clk fast_1p32V_m40C worst 0.040``, ``utilization 37.8% of 1660046 um2``

The ECO's second round had nothing to repair, so at the top the loaded
routes were not exercised by a setup repair in this run.

.. figure:: jte_top_final.png
   :alt: Routed top of top run 10

   Top run 10, routed and filled: the lanes along the south edge, the
   capture buffers at the west end of the strip and the mask table at the
   east end.

.. figure:: top_run10_congestion.png
   :alt: Global-route congestion of top run 10

   Top run 10 at global route: no cell with overflow.

Sign-off of top run 10
======================

The first sign-off of the top was started beside the lane's and stopped,
because its LVS check reads the lane's verdict and found none yet
(``error inside/jte_lane: nothing shows that this macro is clean``). It ran
again once the lane's sign-off had ended (``signoff run signoff/jte_top.toml
--record -j 14``)::

    PASS  lvs          12 of 12 items passed, 811 s
    FAIL  drc          3 of 4 items passed, 3061 s
            fail rule/pSD.k: 2 of 'Min. pSD area (µm²) = 0.25' at (29.04, 1648.08) in jte_top, (29.04, 1640.52) in jte_top
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 6.5102e+06 (at most 6.0683e+06)
    SIGNOFF FAIL jte_top (not signed off): 27 passed; failed: drc; open: goals; not applicable: lock, frozen, rebuilt, faults, record

Its figures: setup +0.642 ns, hold +0.044 ns, 163.21 mW, IR drop 0.058%,
port skew 0.134 ns, mutants 96.7% and 90.0% caught.

Both markers lie at x = 29.04 um, in rows 86 and 87 just below capture
buffer 0. The final database holds a ``sg13g2_fill_1`` at x = 28.8 um in
each of rows 84 to 87, and the buffer starts at x = 29.28 um, one site east
of the core's west edge. The floorplan rounded 28.8 / 0.48 up to 61 sites,
so the rows cut round the buffer's halo kept a stub of one site at the core
edge, and each stub took a lone fill cell whose pSD area is below the rule.
The floorplan now places the first buffer at the core's edge itself. The top
has not been rebuilt with that change, so the markers stay open in
signoff/pending.

Own checks (``make -k checks THREADS=4``) on lane run 20 and top run 10::

    ok   gray buses slow: every spread within 1.0 ns and every delay within 6.0 ns
    ok   clocks: every insertion and skew within its limit
    ok   flat timing func slow / func fast / shift slow / shift fast
    jte_top       37.8% of   1660046 um2; die 6510209 um2 against the outline's 6064770 um2  FAIL
    ok   xcheck: 51 control outputs and ring_out_valid known from the middle of reset on
    ok   scan: every chain shifts its pattern in exactly its length

Flat timing: func setup +0.425 ns (slow), hold +0.031 ns (fast); shift hold
+0.010 ns (fast). core_clk skew 0.475 ns in each lane and 0.607 ns across the
block, lane_clk insertion 2.51 ns. ``make handoff`` was not run on this
build.

#####################################
Make signoff, lane run 29, top run 18
#####################################

Lane run 29 and top run 18 were built, signed off and checked by one
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 0d663e7 with an empty build folder. This is release 1.2. A scratch
trial of the top's new ECO step (6 threads) ran beside it for the first 40
minutes, and the lane's release run from 14:45.

=============================== ========== ==========
Step                            Start      End
=============================== ========== ==========
lane, synthesis to views        12:57      14:10
lane sign-off                   14:10      14:36
top, synthesis to GDS           14:11      15:21
top sign-off                    15:21      15:59
own checks (``make -k checks``)  15:21      15:52
=============================== ========== ==========

``make signoff`` exited with status 0 after 3 h 02 min. Lane run 29's GDS
equals that of lane run 28 byte for byte (``cmp``), and the top's flow up to
its detailed route gave the same reports and global-route DEF as top run 17.
The only change to the flow since then is at the top's ECO stage.

Stages
======

Lane: as lane run 28 (runs/make_signoff_runs_28_17.rst).

Top:

- synthesis: ``synth: jte_top has 12778 cells, 12773 without buffers and ties, 3135 flops, 7 macros``
- floorplan: ``top strip 83 rows; 75 at 56% of its own cells and tables, 105 inside the die-area goal``, ``top outline 3652.80 x 1576.26 um, strip 313.74 um``
- clock tree: setup +0.103 ns (slow), hold +0.057 ns (fast), ``clock pads: 1753 buffers``
- global route: overflow 0, 0 antenna violations
- detailed route: 0 router markers, 0 antenna violations
- lane clocks (new step on the extracted route)::

    eco: top registers at 3.185 ns on core_clk (slow_1p08V_125C, extracted)
    eco: u_lane0 registers at 2.664 ns, 0.521 ns before the top's; 3 buffers of 0.454 ns bring them to 3.118 ns
    eco: u_lane1 registers at 2.649 ns, 0.536 ns before the top's; 4 buffers of 0.534 ns bring them to 3.184 ns
    eco: u_lane2 registers at 2.682 ns, 0.503 ns before the top's; 3 buffers of 0.441 ns bring them to 3.124 ns
    eco: u_lane3 registers at 2.651 ns, 0.534 ns before the top's; 4 buffers of 0.547 ns bring them to 3.198 ns
    eco: 14 lane clock buffers added; 4 nets routed again
    router markers 0
    antenna violations 0

- eco: ``eco: 9_lanes extracted worst setup 0.404 ns, worst hold -0.020 ns, 0 slew and 2 capacitance misses``, 11 cells changed; then ``eco: 9_eco extracted worst setup -1.284 ns`` at ``u_mask.u_macro/A_WEN``, which the second round repaired by resizing four cells (the extraction of the same database in its own session read +0.438 ns for core_clk, see below); 0 hold delay cells in either mode
- final: setup +0.438 ns (slow), +2.440 ns (fast); core_clk registers 3.045 to 3.373 ns (slow, 0.327 ns), 1.247 to 1.374 ns (fast); ring_clk 3.380 to 4.004 ns (slow); ``utilization 53.2% of 1170273 um2``

.. figure:: jte_top_final.png
   :alt: Routed top of top run 18

   Top run 18, routed and filled.

.. figure:: top_run18_congestion.png
   :alt: Global-route congestion of top run 18

   Top run 18 at global route: no cell with overflow.

Sign-off
========

Both levels, in build/signoff of that build::

    SIGNOFF PASS jte_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jte_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``--record`` wrote their figures to runs/signoff.csv (committed from this
build; the lane's are unchanged from lane run 28).

.. list-table::
   :header-rows: 1

   * - Figure
     - jte_lane (lane run 29)
     - jte_top (top run 18)
   * - Power, typical, workload 414,781.3 ns (mW)
     - 20.368 (goal 24.9; release 1.1 33.18)
     - 105.743, four lanes included (goal 124.0; release 1.1 165.42)
   * - Clock network / registers / combinational / SRAMs (mW)
     - 7.691 / 8.740 / 1.394 / 2.542
     - the top's own cells: 13.738 / 9.708 / 0.825 / about 0
   * - Setup / hold slack (ns)
     - +0.234 / +0.048
     - +0.556 / +0.063
   * - Cells after synthesis
     - 19,533
     - 12,778
   * - Standard-cell area (um2)
     - 432,462
     - 386,171
   * - Die (um2)
     - 1,084,272 (877.20 x 1,236.06 um)
     - 5,757,763 (3,652.80 x 1,576.26 um)
   * - Static IR drop, worst
     - 0.098% (1.18 mV)
     - 0.069% (0.83 mV)
   * - Wire length (um)
     - 1,446,038
     - 2,515,319

``signoff run --release`` of each level on this build, each with its own
output folder:

========== =============================== ======
Level      Verdict                         Open
========== =============================== ======
jte_lane   SIGNOFF PASS (30 passed)        none
jte_top    SIGNOFF PASS (31 passed)        none
========== =============================== ======

The release runs and ``make gray-report LANE_RUN=29 TOP_RUN=18
FLOW_COMMIT=0d663e7`` ran in the same clone after ``make signoff``. Its only
change from 0d663e7 was then runs/signoff.csv as ``--record`` had written it,
which is committed with this record, so the Gray report names the commit
``0d663e7cd60f-dirty``.

``make handoff`` on this build: ``handoff: manifest build/handoff/manifest.tsv,
20 files`` and ``handoff: passed``.

Own checks
==========

``make -k checks`` ran beside the top's sign-off, and every check passed
(``checks: passed``):

- ``check-gray``: every spread within 1.0 ns and every delay within 6.0 ns,
  both corners (runs/gray_report.rst).
- ``check-clocks``: core_clk skew across the block 0.617 ns against 0.8 ns
  (0.939 ns in top run 17); in the top 0.327 ns, in each lane 0.483 ns;
  insertion 3.571 ns at most against 5.1 ns; lane_clk 2.596 ns at most and
  0.133 ns of skew. The lanes' register means lie 0.129 to 0.264 ns before
  the top's (0.51 to 0.54 ns in top run 17).
- ``flat-timing``: setup and hold met in both modes at both corners. The
  smallest func hold at the fast corner is +0.015 ns, from ``scan_in[9]`` to
  ``u_lane3/u_measure.u_tie.client_sample[27]/SCD`` (top to lane), and the
  smallest shift hold +0.011 ns on the same path. The lane-to-top paths
  have +0.087 ns at least (``u_lane2/dsk_word[5]_reg`` to
  ``u_prbs.block[37]``).
- ``check-utilization``: lane 57.3%, die 1,084,272 um2 against the
  outline's 1,108,305 um2; top 53.2%, die 5,757,763 um2 against 5,797,428
  um2 (10.9 um of height to spare).
- ``check-xcheck``: 51 control outputs and ``ring_out_valid`` known from
  the middle of reset on.
- ``check-scan``: every chain shifts its pattern in exactly its length.

Left as found
=============

- The ECO's second round reads its spef files in a session of its own and
  saw -1.284 ns at ``u_mask.u_macro/A_WEN`` (-1.277 ns in top run 17),
  while the extraction of the same database read +0.438 ns for core_clk and
  sign-off +0.556 ns. Repair resized four cells for it. That session's log
  shows EST-0027 (no estimated parasitics, wire load models used); the
  cause was not traced.

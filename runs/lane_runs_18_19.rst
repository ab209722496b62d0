Lane runs 18 and 19: clock gate clones
======================================

The lane's core_clk spread was 0.742 ns in lane runs 16 and 17, against the
plan's 0.7 ns. One net of the stimulus gate's tree, south of the row of
tables, drove five leaf buffers north of it and took 0.65 ns round the tables
(Lane core_clk skew: where the 0.742 ns comes from). Two clock gates had
registers on both sides of the row, read from the placed database of lane
run 17 (gate place in um, registers north and south of the tables)::

    u_measure.u_band_engine.g_band[0].u_gate.u_cell  at (530.4, 703.1)   north  29  south 237
    u_stim.u_gate.u_cell                             at (161.3, 1205.8)  north  50  south 240

The clock tree stage now clones each such gate before the trees are built.
The clone takes the same enable, test enable and clock and sits at the
middle of the registers on the far side, which it drives, so that each gated
tree stays on one side of the tables. Equivalence takes cloned clock gates as
enables. The ungated tree still reaches both sides from the core_clk pin at
the north edge::

    cts: row of tables from y 1024.4 to 1143.2 um
    cts: u_measure.u_band_engine.g_band\[0\].u_gate.u_cell cloned as u_measure.u_band_engine.g_band\[0\].u_gate.u_cell_north for its 29 registers north of the tables
    cts: u_stim.u_gate.u_cell cloned as u_stim.u_gate.u_cell_south for its 240 registers south of the tables

Setup at global route
---------------------

From the placed database of lane run 17 with the clones alone, global route
ended at -0.482 ns, beyond the 5% of the period that detailed routing
accepts. Five repair rounds did not move the worst path, from ``rb_addr[6]``
north of the tables to ``measure_rb_rdata[12]`` south of them::

    grt: round 4, worst setup -0.482 ns, worst hold 0.065 ns
    grt: round 5, worst setup -0.482 ns, worst hold 0.065 ns
      _25999_/Y (sg13g2_nor3_2)   fanout 1   0.153 pF   slew 1.507   delay 1.185 ns

The nor3_2 at (418, 1187) drove the net east along the tables and down the
strip east of them to a wire buffer at (736, 1009). In lane run 17 the same
gate drove a wire buffer at (653, 1191) in 0.554 ns. A buf_8 placed beside
the gate by hand on that database took the worst slack to -0.068 ns. Global
route now gives a buf_8 to every logic gate whose output slew on a failing
path is above 1 ns (one gate in this run), and the stage ended at -0.215 ns.

Stage lines
-----------

Lane run 18 is ``make final LEVEL=jte_lane THREADS=8`` from the placed
database of lane run 17::

    7_cts.rpt:  arrival registers core_clk  slow_1p08V_125C  pins  3278  min  1.669  mean  1.940  max  2.067  spread  0.398 ns
    8_grt.rpt:  slack setup core_clk  slow_1p08V_125C  worst   -0.215  total     -2.901  failing 30
    8_grt.rpt:  arrival registers core_clk  slow_1p08V_125C  pins  3278  min  2.071  mean  2.248  max  2.444  spread  0.372 ns
    9_eco.rpt:  eco: 9_drt extracted worst setup -0.418 ns, worst hold -0.017 ns, 0 slew and 0 capacitance misses
    9_eco.rpt:  eco: 9_eco extracted worst setup 0.149 ns, worst hold 0.040 ns, 0 slew and 0 capacitance misses
    final.rpt:  arrival registers core_clk  slow_1p08V_125C  pins  3278  min  1.871  mean  2.000  max  2.337  spread  0.465 ns

Its sign-off (run from a scratch checkout, so without the lock) failed on one
item::

    fail hold/shift/fast_1p32V_m40C: -0.030022 ns (at least 0), scan_in[2] to u_rx.serdes_word[6]/SCD; 1 of 6890 endpoints miss, by 0.03002 ns in all
    SIGNOFF FAIL jte_lane (not signed off): 27 passed; failed: slack; ...

The lane's timing repair after the clock tree works in func mode only. Its
ECO now ends with the delay-cell step of the top, run in shift mode, which
saw the miss at -0.054 ns in the flow's extraction and met it with one delay
cell. The route of that cell left one antenna violation, so the step now
repairs antennas as the ECO rounds do. Lane run 19 is the result::

    eco: hold u_rx.serdes_word[6]/SCD -0.054 ns, setup 22.564 ns
    eco: hold u_rx.serdes_word[6]/SCD 0.095 ns, setup 22.069 ns
    eco: 1 delay cells for hold added

Sign-off of lane run 19
-----------------------

``signoff run signoff/jte_lane.toml -j 7``::

    PASS  slack        36 of 36 items passed, 244 s
    PASS  mutants      2 of 2 items passed, 1408 s
    PASS  drc          3 of 3 items passed, 1594 s
    SIGNOFF PASS jte_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane run 17
     - Lane run 19
   * - setup slack, slow corner (ns)
     - +0.063
     - +0.156
   * - hold slack (ns)
     - +0.013 (shift, fast)
     - +0.056 (func and shift, fast)
   * - core_clk spread, final report (ns)
     - 0.742
     - 0.465
   * - clock skew in sign-off (ns)
     -
     - 0.494
   * - shift-mode port skew (ns)
     - 0.352
     - 0.352
   * - power, typical (mW)
     - 33.09
     - 33.17
   * - static IR drop
     - 0.12%
     - 0.11%
   * - standard-cell area (um2)
     - 463,438
     - 465,983
   * - utilization
     - 57.0%
     - 57.2%
   * - mutants caught, draw "all" / "control"
     - 86.7% / 85.0%
     - 93.3% / 90.0%

The final database is ``build/jte_lane/final.odb`` 4566df1d0c129207... and the
GDS that sign-off judged ``build/jte_lane/final.gds`` 09dd92d41719b937....
Utilization rose by 0.2 points with the clones, the slow-driver buffer and
the repair cells, and stays above the 56% target.

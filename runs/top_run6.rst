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

The top's sign-off of this run has not been run, so its sign-off figures
stay those of top run 5; this run's GDS is in the build folder only.

Top run 7 (flow of commit a6b6bcc)
==================================

Changes against top run 6: the blockage under each table reaches down to the
lower edge of the nearest row (NW.b1 markers of top run 6), and the top
balances its registers to a lane report in which the lane's clock ports are
driven by a buf_8, as the top's taps drive them, in place of the lane SDC's
buf_4. The lane's layout is that of lane run 16; only its final stage ran
again, to write that report::

    arrival registers core_clk  slow_1p08V_125C  pins  3278  min  1.658  mean  1.846  max  2.400  spread  0.742 ns

against a mean of 2.046 ns in its own report.

Lines from the stage logs (``THREADS=8``):

- place: ``clock core_clk   WNS   -0.454 ns  TNS     -9.515 ns  failing 44``, ``utilization 36.2% of 1660046 um2``
- cts: ``cts: top registers at 2.793 ns, so lane core_clk pins are wanted at 0.947 ns``, then ``cts: lane registers at 3.208 ns, top registers at 3.173 ns`` after four delay buffers
- cts: ``slack setup core_clk  slow_1p08V_125C  worst   -0.336  total     -0.336  failing 1``
- grt: ``Total          1498478        311149           20.76%             0 /  0 /  0``, ``grt: round 2, worst setup 0.113 ns, worst hold 0.004 ns``
- eco: ``eco: 9_drt extracted worst setup 0.461 ns, worst hold -0.109 ns, 0 slew and 0 capacitance misses``, then ``eco: 9_eco extracted worst setup 0.461 ns, worst hold 0.034 ns``; the hold step added no cell
- final: ``slack setup core_clk  slow_1p08V_125C  worst    0.626``, ``slack hold  core_clk  fast_1p32V_m40C  worst    0.034``, ``utilization 37.8% of 1660046 um2``
- final: ``lane u_lane0  core_clk  slow_1p08V_125C  pin  1.580  registers  3.426 ns  top registers  3.441  difference -0.016 ns``

No cell other than fill lies within 6 um below a table in the final DEF.

Own checks
==========

``make -k checks`` on lane run 16 and this run. Gray buses, scan shift, the
four-state simulation and flat timing func slow, func fast and shift slow
pass. Flat timing func fast, which failed by -0.010 ns in top run 6, passes
with +0.004 ns. What still fails::

    core_clk u_lane0         3278   3.329     4.107   5.1      -   0.742   0.7  FAIL
    core_clk block          15940   3.287     4.107   5.1      -   0.868   0.8  FAIL
    lane_clk0 u_lane0         127   2.324     2.503   2.7    1.4   0.071   0.5  FAIL
    core_clk mean of u_lane0 minus the top's: -0.113 ns (not judged)
    core_clk mean of u_lane2 minus the top's: -0.239 ns (not judged)
    shift    fast   hold       -0.015       -0.015  FAIL
    jte_lane      57.0% of   1118010 um2, limit 56%  FAIL

The shift fast miss is ``map0_ready`` to ``u_map0.lane_map_credit``. The
input delay counts from the mean test clock arrival over every register of
the flat design, which the lanes' earlier registers pull down, while the
capturing register is a top one.

The lanes' offset from the top's registers fell from 0.31 to 0.43 ns to 0.11
to 0.24 ns. The top's own report still places them 0.10 to 0.16 ns later
than flat timing does, lane by lane:

==========  ==================  ============
lane        top's report (ns)   flat (ns)
==========  ==================  ============
u_lane0     3.426               3.329
u_lane1     3.407               3.248
u_lane2     3.362               3.202
u_lane3     3.334               3.236
==========  ==================  ============

That difference is not explained yet. One likely cause, not checked: the
lane's timing view gives its core_clk pin 0.288 pF lumped, the whole port
net, which the top's tap drives slower than flat timing's distributed
parasitics of the same net. A clock buffer at the lane's pin would take that
net inside the lane's own report. The core_clk skew across the block
grew from 0.856 to 0.868 ns, because the lanes' own spread (0.742 ns) is
unchanged and their means now differ by 0.127 ns.

Sign-off
========

The whole sign-off of this run (``signoff 1.6d``, ``-j 10``) passed 26 checks
in its first 14 minutes, slack, electrical, routing, parasitics, clocks, IR
and power among them. LVS and DRC had not finished after 106 minutes and the
run was stopped, so it has no verdict. The last DRC figures of the top are
those of top run 6.

The cause is the lane's GDS. The lane's final stage ran again after its
sign-off, only to write the report above; its database came out identical,
but the GDS writer put a new date into the file::

    lane sign-off input build/jte_lane/final.gds  80536b1c9f8f69d2...
    build/jte_lane/final.gds now                   43ff8c2573b1eae0...
    build/jte_lane/final.odb, both                 8569c286c877b4bf...

The top's sign-off treats a lane as signed off only on the GDS of that run,
so DRC and LVS went into the lanes as well (the checked GDS was 114 MB,
against 78.5 MB in top run 6, and the DRC decks ran 5 to 10 times longer).
``flow/stream.py`` now writes no dates: two writes of the same lane DEF gave
byte-identical files. The lane's sign-off must run again on the new GDS
before the top's.

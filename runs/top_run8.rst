Lane run 17 and top run 8: make signoff from an empty build folder
===================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone with an
empty build folder. It started at commit 8deb44d; commits de9e8d0 and 0ea14be
(ECO) and c017343 (pending) came into the clone while it ran, each before the
stage that reads it, so every stage ran on the files of the last commit. The
lane's ECO and final stages ran twice, since the ECO script changed after
their first run; both times they gave the same database and GDS, the one that
the lane's sign-off judged::

    build/jte_lane/final.odb  8569c286c877b4bf...  (the same as lane run 16)
    build/jte_lane/final.gds  b944db10390d6230...  (lane sign-off input, and after the second run)

The top's placement is that of top run 7 (the same database). Lane run 17 is
lane run 16 rebuilt; its figures are those of lane run 16.

Changes against top run 7
-------------------------

Lane register arrivals for the top's tree. The top balanced its registers to
the lane's register mean from a report in which a buf_8 drove the lane's
clock pins. The top's own timing already counts its driver into the pin's
load, so the driver was counted twice. The arrivals now come from the view
sessions, with the pins undriven and given the clock slew that the top's tree
gave them in top run 7 (core_clk 0.23 ns slow, 0.12 ns fast). Lines from the
lane, slow corner::

    buf_8 driver:                  arrival registers core_clk ... min  1.658  mean  1.846  max  2.400  spread  0.742 ns
    undriven, 0.23 ns input slew:  arrival registers core_clk ... min  1.563  mean  1.752  max  2.305  spread  0.742 ns

At the fast corner the mean went from 0.826 to 0.806 ns.

Top ECO. A scratch run of the top from the clock tree on, with the new
arrivals and the ECO of top run 7 (``THREADS=6``), ended at -0.715 ns setup.
Its first ECO round found two slew misses at SRAM data pins (0.63 and 0.65 ns
against 0.6) and a fanout of 19 against 8, and repair_design mended them with
a chain of buf_1 and buf_2 that, once extracted, had slews of 0.84 and 0.99
ns (``eco: 9_eco extracted worst setup -1.561 ns``). The top's ECO now takes
no buf_1 or buf_2. The first round then ended at -0.115 ns, and the second
round's setup repair stopped with ``[ERROR RSZ-0074] Failed to build tree
from global routes for pin 'fanout14574/X' and net 'net14560' ... found route
to 1 pins, expected 5`` (also with buffering left out). The ECO now writes
such a stop to its report and goes on to hold repair and routing; the
extraction after it gives the slack that is left. The ECO report and the
final slack lines of the scratch run (six threads) and of top run 8 (eight
threads) are the same.

Stage lines (top, ``THREADS=8``)
--------------------------------

- cts: ``cts: top registers at 2.793 ns, so lane core_clk pins are wanted at 1.041 ns``, then ``cts: lane registers at 3.284 ns, top registers at 3.267 ns`` after five delay buffers
- cts: ``slack setup core_clk  slow_1p08V_125C  worst   -0.439  total     -0.495  failing 2``
- grt: ``Total          1498478        310981           20.75%             0 /  0 /  0``, ``grt: round 2, worst setup 0.053 ns, worst hold 0.061 ns``
- drt: ``router markers 0``, ``antenna violations 0``
- eco: ``eco: 9_drt extracted worst setup 0.467 ns, worst hold -0.106 ns, 2 slew and 0 capacitance misses``, ``eco: 25 cells added, resized or moved; 23 nets routed again``
- eco: ``eco: 9_eco extracted worst setup -0.115 ns, worst hold 0.080 ns, 0 slew and 0 capacitance misses``, ``eco: setup repair stopped: RSZ-0074``, ``eco: 2 cells added, resized or moved; 0 nets routed again``; the hold step added no cell
- final: ``slack setup core_clk  slow_1p08V_125C  worst    0.015``, ``slack hold  core_clk  fast_1p32V_m40C  worst    0.080``, ``utilization 37.8% of 1660046 um2``
- final: ``lane u_lane0  core_clk  slow_1p08V_125C  pin  1.717  registers  3.469 ns  top registers  3.540  difference -0.071 ns``

Sign-off
--------

Lane (``signoff 1.6d``, ``-j 8``)::

    SIGNOFF PASS jte_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

Top, first run (``-j 8``), with the lane as a black box on the GDS that the
lane's run judged::

    PASS  lvs          12 of 12 items passed, 638 s
    FAIL  drc          3 of 4 items passed, 2673 s
            fail pending/*: nothing fails under the pending row jte_top:drc: remove the row
            note: black boxes, not checked inside: jte_lane (passed in build/signoff/jte_lane/report.json)
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=3.9242e+05 wire_length_um=2.2747e+06 power_mw=162.59 period_ns=7.272 setup_slack_ns=0.19338 hold_slack_ns=0.038091 ...
    SIGNOFF FAIL jte_top (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, rebuilt, faults, record

DRC found no marker, so the NW.b1 markers of top run 6 are gone, and the
only failure was the open row for them. The row was removed (commit c017343)
and the top's sign-off ran again on the same files (below). Other figures of the first run: IR drop
0.057%, clock skew 0.582 ns, shift-mode port skew 0.442 ns, coverage 99.0%
of lines and 98.6% of branches, mutants 96.7%.

Top, second run (``-j 10``), after the row's removal, on the same build::

    PASS  lvs          12 of 12 items passed, 629 s
    PASS  drc          3 of 3 items passed, 2725 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS jte_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Its figures equal the first run's (setup +0.193 ns, hold +0.038 ns, 162.59
mW, written to runs/signoff.csv with ``--record``).

Own checks
----------

``make -k checks`` as the last step of ``make signoff``. Gray buses,
scan shift (every chain of both levels), the four-state simulation and flat
timing in both modes at both corners pass::

    func     slow   setup       0.012        0.000  ok
    func     fast   hold        0.014        0.000  ok
    shift    fast   hold        0.014        0.000  ok

The shift fast hold miss of top run 7 (-0.015 ns) is gone. What still fails::

    core_clk u_lane0         3278   3.458     4.248   5.1      -   0.742   0.7  FAIL
    core_clk block          15940   3.458     4.260   5.1      -   0.807   0.8  FAIL
    lane_clk0 u_lane0         127   2.324     2.503   2.7    1.4   0.071   0.5  FAIL
    core_clk mean of u_lane1 minus the top's: -0.135 ns (not judged)
    jte_lane      57.0% of   1118010 um2, limit 56%  FAIL

The lanes' offset from the top's registers in flat timing fell from 0.11 to
0.24 ns (top run 7) to 0.07 to 0.14 ns, and the block's skew from 0.868 to
0.807 ns. The top's own report still places the lanes 0.01 to 0.08 ns later
than flat timing does; the lumped pin load of the lane's view remains the
suspected cause, not checked.

Utilization: lane 57.0% (standard cells 463,438 um2, macros 173,882 um2,
877.20 x 1,304.10 um; at 56% 877.20 x 1,327.23 um); top 37.8% (standard cells
392,420 um2, macros 235,850 um2 outside the lanes, die 3,656.64 x 1,780.38
um; at 56% 3,656.64 x 1,630.86 um).

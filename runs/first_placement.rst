##############################
First placement of both levels
##############################

The first placement used the ``BANDS = 1`` netlist of both levels and the
outlines that the sizing rule gives for it. The lane is 877.2 x 1,304.10 um
(341 rows) with the elastic SRAM in the south-west corner and the sine and
wander tables side by side below the north edge. The top is
3,656.64 x 1,614.06 um, with the four lanes along the south edge and a strip
of 294.84 um above them for the top's logic and its three SRAMs. Both levels
ran floorplan, scan insertion, power grid, timing-driven global placement,
``repair_design`` and detailed placement. Slack is estimated from placement
with ideal clocks at the slow corner.

.. figure:: jte_lane_place.png
   :alt: Placed lane partition

   The lane after the first placement (BANDS = 1). The elastic SRAM is at
   the bottom left, the two stimulus tables side by side near the top, and
   the TopMetal1 straps run north to south.

.. figure:: jte_top_place.png
   :alt: Placed top level

   The top after the first placement, strip 294.84 um, placed against the
   placed lane's views. The lanes are the four blocks along the south edge.


Results
=======

========================= ======================== ===========================
Figure                    jte_lane                 jte_top
========================= ======================== ===========================
placed cells              26,355 and 3 SRAMs       20,304, 3 SRAMs, 4 lanes
utilization               52.6%                    54.4% outside the lanes
core_clk WNS / TNS (ns)   +0.559 / 0               +0.720 / 0
other clocks WNS (ns)     lane_clk +2.170          lane_clk0-3 at least +3.29,
                                                   ring_clk +7.86
worst hold (ns)           -0.579                   -0.235
scan flops (chains)       3,405 (1,639, 1,639,     3,121 (1,414, 1,414, 293)
                          127)
========================= ======================== ===========================

The lane's worst setup path runs from ``u_rx.u_regs.counter[32]`` to
``counter[63]`` through 24 cells (+0.559 ns), and the other saturating 32-bit
counters of ``u_rx.u_regs`` follow it. An earlier RTL of the lane
failed at -0.648 ns from ``u_measure.u_tie.restart_now`` to
``counter[64..71]`` (38 cells) and at -0.576 ns from
``u_rx.u_descrambler.history`` to ``u_rx.clear_word``. Both paths are gone
in the RTL placed here, where ``restart_now`` to ``counter[95]`` has
+0.652 ns. The top's worst path is the ``u_capture1`` SRAM read into
``u_capture.read_data`` (+0.720 ns).

The worst hold paths are ``serdes_word`` into the elastic SRAM's ``A_DIN``
(-0.579 ns) and ``rb_wdata`` into the wander table (-0.427 ns) in the lane,
and the capture write data in the top (-0.235 ns). With ideal clocks these
figures only show where hold repair will be needed after the clock tree.
``check_power_grid`` is clean on both levels after legalization, and the
floorplan check passes on both placed databases. The same check fails as
intended on damaged copies (a rotated elastic SRAM, removed blockages, a
clock pin moved to the north edge).


What followed
=============

The flow went on to the clock tree and routing from this placement. Three
questions were left open by it. The power grid has no Metal5 straps over the
cell rows, the top strip is 294.84 um against the plan's 190 um, and the top
is timed against placed lane views, so its figures are estimates. The first
is taken up in Metal5 straps in the lane grid, the second in Top strip
height.


What was not checked
====================

No IR drop analysis and no decap were run. The reports of these runs were
overwritten by later runs in the shared build, so the figures above are the
ones recorded when the runs ended, and the pictures are the only files kept
from them.

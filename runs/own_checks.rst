######################################
Own checks seen to fail on a bad input
######################################

Each check that the project writes was run once on an input damaged on
purpose, and failed. The damage is selected by a make variable, so the same
run can be repeated. The lines below are the checks' own output.

========================= ===================================================== ====================================================================
Check                     Damaged input                                         Output
========================= ===================================================== ====================================================================
check-floorplan           ``DAMAGE=macro``, elastic SRAM rotated R180           5 FAIL lines (orientation, pins face north, flush, halo, partial)
check-floorplan           ``DAMAGE=halo``, every blockage removed               6 FAIL lines (halo and partial blockage of each SRAM)
check-floorplan           ``DAMAGE=pin``, lane_clk moved to the north edge      ``FAIL pin sides {lane_clk (north)}``
check-gray                ``DAMAGE=gray``, bit 4 of u_lane2's write pointer     ``u_lane2 wptr 9 0.332 3.750 3.418 1.0 3.750 6.0 FAIL``
                          through 16 buffers of 15 fF each                      (slow), spread 1.332 ns at fast, both corners FAIL
check-gray                the top's fast SPEF cut after half of its nets        ``FAIL 10431 drivers lack extracted parasitics``
check-gray                the top's fast SPEF empty                             ``FAIL gray buses fast: no verdict`` after the reader's
                                                                                syntax error
check-gray                lane netlist with ``u_rx.phase_gray[6]`` renamed      ``FAIL u_lane0 phase: bits {6} missing``, and alike
                                                                                for the other three lanes
gray-report               the fast table without the u_lane2 ``words`` row      ``FAIL gray report: ... has no row for u_lane2 words``
check-clocks              ``DAMAGE=clock``, 12 buffers on one lane clock pin    ``lane_clk2 u_lane2 127 0.792 1.927 2.7 1.4 1.036 0.5 FAIL``
check-clocks              placed views, no tree                                 ``FAIL no clock tree: u_lane0/core_clk drives 2470 pins directly``
flat-timing               ``VIEWS_DIR`` pointing at an empty folder             ``FAIL missing input build/checks/none/jte_lane/jte_lane.v``
check-utilization         ``DAMAGE=die``, die 10% taller (lane run 19 and top   ``jte_lane 57.2% of 1118010 um2; die 1258352 um2 against the
                          run 9)                                                outline's 1168843 um2 FAIL``
check-xcheck              ``DAMAGE=x``, a lane valid forced unknown             the unknown is reported at ``u_lane2.map_valid`` and ``map2_valid``
check-scan                ``DAMAGE=scan``, D and SCD swapped on one flop        ``chain 1: length 1639, pattern out after -1 shifts, 0 wrong bits,
                                                                                1703 unknown FAIL``
ci-cases                  one Cn in tests/cases/cn_expected.hex changed         ``diff`` reports the line and make exits 2
Gray assertions           the write pointer launched in binary                  ``Assertion failed in jte_tb.dut.u_lane3.u_rx.wptr_gray_step``, 7 of
                                                                                10 bench runs fail
========================= ===================================================== ====================================================================

The undamaged inputs passed each check at the time, except where the
undamaged design itself failed: check-xcheck and check-scan found the scan
faults described in the record of the scan-chain ends, and flat-timing failed
on the placed views, before any clock tree existed.

These runs were made on the placed databases and on the routed lane of the
first routing runs, except those of check-gray and gray-report, which were
made on lane run 19 and top run 9. The damaged SPEFs and netlist were copies
in a build folder of their own, read through ``VIEWS_DIR``. The checks have not been run on lane run 11 or top run 2
as a set. That is open in signoff/pending.

The utilization check had a fault of its own: it took fill cells out of the
count a second time, although the shared count already leaves them out. On
lane run 12's filled database it read 20.1% against the true 57.0%, a pass
where the level fails. The double subtraction was removed; run on a placed
database, where there is no fill, the old and new counts agree.


The utilization check now judges each level by its die against the outline
that 56% gives for its cells and macros, with the top's lanes taken at their
own outline. A level may be denser than 56%. The margins of that outline are
the floorplan's two rows at the north and south, so a taller die is not hidden
in the margin. On lane run 19 and top run 9 the lane passes (1,143,957 against
1,168,843 um2) and the top fails (6,510,209 against 6,068,105 um2).

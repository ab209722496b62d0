####
Runs
####

Stevia-JTE is built in two levels, the lane partition ``jte_lane`` and the
top ``jte_top``, by one staged flow from synthesis through floorplan, scan,
power grid, placement, clock tree, global and detailed routing to a filled
GDS. The table lists every run that reached a stage, lane first and each
level in the order of its runs. The scratch runs ran in their own build
folders, and the numbered runs in the shared build.

Slack is core_clk setup at the slow corner (1.08 V, 125 C) at the stage the
run reached. Before the final stage it rests on estimated wire parasitics,
with ideal clocks at placement. At the final stage and in sign-off the
parasitics are extracted, with capacitance scaled by 1.12 at the slow corner
and 0.88 at the fast corner. Worst hold is the worst over every clock at the
slow and fast corners, with the corner in parentheses. DRC is the router's
marker count after detailed routing, or the marker count of the sign-off
deck. Utilization counts cells and macros over the core, for the top over its
core outside the lanes. An empty cell means that the run did not record the
figure. Top figures rest on the lane's abstract views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 8 8 11 8 8 11 10

   * - Level
     - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Area or utilization
     - Record
   * - jte_lane
     - First synthesis, BANDS = 2
     - synthesis
     -
     -
     -
     -
     -
     - 26,357 cells
     - Lane size at first synthesis
   * - jte_lane
     - Synthesis, BANDS = 2
     - synthesis
     -
     -
     -
     -
     -
     - 26,025 cells
     - Lane size at first synthesis
   * - jte_lane
     - ABC ``map -B 0.9``
     - global placement and repair_design
     - -5.85
     - -1,114
     -
     -
     -
     - 26,204 cells, about 389,000 um2
     - ABC mapping script
   * - jte_lane
     - ABC default, ``-D 7272``
     - global placement and repair_design
     - -6.66
     - -2,015
     -
     -
     -
     - 21,636 cells, about 370,000 um2
     - ABC mapping script
   * - jte_lane
     - ABC ``amap``
     - synthesis
     -
     -
     -
     -
     -
     - 23,890 cells
     - ABC mapping script
   * - jte_lane
     - Synthesis, BANDS = 1
     - synthesis
     -
     -
     -
     -
     -
     - 23,257 cells
     - Lane size at first synthesis
   * - jte_lane
     - First placement
     - detailed placement
     - +0.559
     - 0
     - -0.579 (slow, ideal clocks)
     -
     -
     - 52.6%
     - First placement of both levels
   * - jte_lane
     - Metal5 core straps, trials
     - scan, stopped in the power grid (PDN-0179)
     -
     -
     -
     -
     -
     -
     - Metal5 straps in the lane grid
   * - jte_lane
     - Scratch run lane
     - global route
     - +0.311 at the tree
     -
     - +0.064 (fast) at the tree
     - 2,192
     -
     - 54.8% at the tree
     - Lane congestion over the stimulus tables
   * - jte_lane
     - Scratch run lane2
     - global route
     -
     -
     -
     - 1,124
     -
     -
     - Lane congestion over the stimulus tables
   * - jte_lane
     - Scratch run lane3
     - global route
     - +0.056
     -
     - +0.061 (fast)
     - 0
     -
     - 52.6% at placement
     - Lane congestion over the stimulus tables
   * - jte_lane
     - Run 1
     - global route, stopped at detailed routing (DRT-0509)
     - +0.056
     - 0
     - +0.061 (fast)
     - 0
     -
     - 54.6%
     - Extracted RC against the placement estimate
   * - jte_lane
     - Run 2
     - detailed route, stopped in the final stage
     - +0.055
     - 0
     - +0.061 (fast)
     -
     - 0 markers
     -
     - Extracted RC against the placement estimate
   * - jte_lane
     - Run 3
     - final, GDS
     - -3.558
     - -919.045
     - +0.032 (fast)
     -
     -
     - 93.9% with fill
     - Extracted RC against the placement estimate
   * - jte_lane
     - Sign-off of runs 1 to 3
     - sign-off, FAIL
     - -3.450
     -
     - +0.044
     -
     - 3
     - 436,280 um2 of cells
     - Lane sign-off of run 11
   * - jte_lane
     - Run 4
     - global route, stopped in detailed routing
     - -0.073
     - -0.341
     - +0.064 (fast)
     - 0
     -
     - 55.1%
     - Lane run 11
   * - jte_lane
     - Run 5
     - clock tree, stopped in global route (GRT-0229)
     - +0.083
     - 0
     - +0.063 (fast)
     -
     -
     -
     - Lane run 11
   * - jte_lane
     - Run 6
     - clock tree, database deleted after a script error
     - +0.083
     - 0
     - +0.063 (fast)
     -
     -
     - 54.9%
     - Lane run 11
   * - jte_lane
     - Run 7
     - global route, detailed routing refused
     - -0.597
     - -3.174
     - -0.098 (fast)
     - 0
     -
     -
     - Lane run 11
   * - jte_lane
     - Run 8
     - final, GDS
     - -1.192
     - -90.763
     - +0.007 (fast)
     - 0
     - 0 markers
     - 55.1%, 93.9% with fill
     - Extracted RC against the placement estimate
   * - jte_lane
     - Run 9
     - global route, detailed routing refused
     - -0.547
     - -4.114
     - -0.075 (fast)
     - 0
     -
     - 53.8% at placement
     - Lane run 11
   * - jte_lane
     - Run 10
     - stopped in global route
     -
     -
     -
     -
     -
     -
     - Lane run 11
   * - jte_lane
     - Run 11
     - final, GDS
     - +0.167
     - 0
     - -0.019 (fast)
     - 0
     - 0 markers, 1 antenna
     - 56.5%
     - Lane run 11
   * - jte_lane
     - Sign-off of run 11
     - sign-off, FAIL
     - +0.258
     -
     - -0.420 (shift, slow)
     -
     - 0
     - 56.5%
     - Lane sign-off of run 11
   * - jte_lane
     - Run 12, clock nets on any layer
     - global route, detailed routing refused
     - -0.741
     - -1.570
     - +0.062 (fast)
     - 124 at the first route
     -
     - 57.0%
     - Lane runs 12 to 16
   * - jte_lane
     - Scratch route of run 12's tree, clock nets on Metal4 and Metal5
     - global route, 5 rounds
     - -0.227
     - -0.362
     - +0.064 (fast)
     - 0
     -
     - 57.0%
     - Lane runs 12 to 16
   * - jte_lane
     - Run 12
     - final, GDS
     - -0.216
     - -0.605
     - -0.044 (slow)
     - 0
     - 0 markers, 1 antenna
     - 57.0%
     - Lane runs 12 to 16
   * - jte_lane
     - Sign-off of a copy of run 12
     - sign-off, FAIL
     - -0.443 (output)
     -
     - -0.031 (slow)
     -
     - 0
     - 57.0%
     - Lane runs 12 to 16
   * - jte_lane
     - Scratch ECO on run 12
     - ECO, extracted
     - +0.075
     - 0
     - +0.013 (fast)
     -
     - 0 markers
     - 57.0%
     - Lane runs 12 to 16
   * - jte_lane
     - Run 13
     - detailed route, stopped
     - +0.046
     - 0
     - -0.052 (slow)
     - 0
     - 0 markers, 1 antenna
     - 57.0%
     - Lane runs 12 to 16
   * - jte_lane
     - Run 14
     - final, GDS
     - +0.082
     - 0
     - +0.036 (slow)
     - 0
     - 0 markers, 0 antenna
     - 57.0%
     - Lane runs 12 to 16
   * - jte_lane
     - Sign-off of run 14
     - sign-off, FAIL
     - -0.160 (output)
     -
     - +0.014
     -
     - 0
     - 57.0%
     - Lane runs 12 to 16
   * - jte_lane
     - Run 15, run 14 with the ECO again
     - final, GDS
     - +0.066
     - 0
     - +0.031 (fast)
     - 0
     - 0 markers, 0 antenna
     - 57.0%
     - Lane runs 12 to 16
   * - jte_lane
     - Sign-off of run 15
     - sign-off, FAIL (two stale open-item rows)
     - +0.068
     -
     - +0.016
     -
     - 0
     - 57.0%
     - Lane runs 12 to 16
   * - jte_lane
     - Run 16, run 14 with two ECO rounds
     - final, GDS
     - +0.058
     - 0
     - +0.014 (fast)
     - 0
     - 0 markers, 0 antenna
     - 57.0%
     - Lane runs 12 to 16
   * - jte_lane
     - Sign-off of run 16
     - sign-off, PASS
     - +0.063
     -
     - +0.013 (shift, fast)
     -
     - 0
     - 57.0%
     - Lane sign-off of run 16
   * - jte_lane
     - Run 17, run 16 rebuilt by ``make signoff``; sign-off
     - final, GDS; sign-off PASS
     - +0.063 (sign-off)
     - 0
     - +0.013 (sign-off)
     - 0
     - 0 markers; 0 in sign-off
     - 57.0%
     - Lane run 17 and top run 8
   * - jte_lane
     - Scratch run from run 17's placement, clock nets across the tables buffered at the channel
     - global route
     - -0.006
     - -0.006
     - +0.068 (fast)
     - 0
     -
     -
     - Lane core_clk skew: where the 0.742 ns comes from
   * - jte_lane
     - Scratch run from run 17's placement, clock gates cloned
     - global route; detailed route refused
     - -0.482
     - -6.306
     - +0.065 (fast)
     - 0
     -
     -
     - Lane runs 18 and 19
   * - jte_lane
     - Run 18, from run 17's placement, clock gates cloned, slow drivers buffered at global route; sign-off
     - final, GDS; sign-off FAIL (shift hold)
     - +0.149
     - 0
     - +0.040 (fast); -0.030 in sign-off (shift, fast)
     - 0
     - 0 markers; 0 in sign-off
     - 57.2%
     - Lane runs 18 and 19
   * - jte_lane
     - Run 19, run 18 with the shift-mode delay-cell step; sign-off
     - final, GDS; sign-off PASS
     - +0.156 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 0
     - 0 markers; 0 in sign-off
     - 57.2%
     - Lane runs 18 and 19
   * - jte_lane
     - Run 20, rebuilt from an empty build folder; the ECO loads the saved global routes; sign-off
     - final, GDS; sign-off PASS
     - +0.162 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 0
     - 0 markers; 0 in sign-off
     - 57.2%
     - Lane run 20 and top run 10
   * - jte_lane
     - Run 21, one make signoff from an empty build folder at cdd52ea; sign-off
     - final, GDS; sign-off PASS
     - +0.162 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 0
     - 0 markers; 0 in sign-off
     - 57.2%
     - Make signoff, lane run 21, top run 11
   * - jte_lane
     - Run 22, one make signoff from an empty build folder at 37f1558 (GDS equal to run 21's); sign-off
     - final, GDS; sign-off PASS, release run PASS
     - +0.162 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 0
     - 0 markers; 0 in sign-off
     - 57.2%
     - Top strip, from data flow (A4)
   * - jte_lane
     - Run 23, one make signoff from an empty build folder at 6753295; sign-off
     - final, GDS; sign-off PASS, release run PASS
     - +0.162 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 0
     - 0 markers; 0 in sign-off
     - 57.2%
     - Make signoff, lane run 23, top run 13
   * - jte_lane
     - Run 24, one make signoff from an empty build folder at 0577b53 (GDS equal to run 23's); sign-off
     - final, GDS; sign-off PASS, release run PASS
     - +0.162 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 0
     - 0 markers; 0 in sign-off
     - 57.2%
     - Make signoff, lane run 24, top run 14
   * - jte_lane
     - Scratch run 25 (clock gating, commit ef7fbe8 without leaf sizing)
     - ECO, stopped
     - +0.051 (detailed route)
     - 0
     - -0.093 (fast, extracted)
     - 0
     - 0 markers (detailed route)
     -
     - Power recovery
   * - jte_lane
     - Scratch run 26 (clock gating, commit ef7fbe8)
     - final
     - +0.102
     - 0
     - +0.010 (fast)
     - 0
     - 0 markers
     - 57.2%
     - Power recovery
   * - jte_lane
     - Run 27, make signoff from an empty build folder at c8d2d5c (the top stopped at global route)
     - sign-off
     - +0.234 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0 markers; 0 in sign-off
     - 57.3%
     - Power recovery
   * - jte_lane
     - Run 28, make signoff from an empty build folder at 4dc0234 (GDS equal to run 27's)
     - sign-off
     - +0.234 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0 markers; 0 in sign-off
     - 57.3%
     - Make signoff, lane run 28, top run 17
   * - jte_lane
     - Run 29, make signoff from an empty build folder at 0d663e7, release 1.2 (GDS equal to run 28's)
     - sign-off
     - +0.234 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0 markers; 0 in sign-off
     - 57.3%
     - Make signoff, lane run 29, top run 18
   * - jte_lane
     - Run 30, make signoff from an empty build folder at 4151812 (RTL repairs), ECO resumed at b858852, release 1.3
     - sign-off
     - +0.606 (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - 0 markers; 0 in sign-off
     - 57.2%
     - Release 1.3
   * - jte_top
     - First synthesis
     - synthesis
     -
     -
     -
     -
     -
     - 15,343 cells
     - Lane size at first synthesis
   * - jte_top
     - Synthesis
     - synthesis
     -
     -
     -
     -
     -
     - 15,630 cells
     - Lane size at first synthesis
   * - jte_top
     - First placement
     - detailed placement
     - +0.720
     - 0
     - -0.235 (slow, ideal clocks)
     -
     -
     - 54.4%
     - First placement of both levels
   * - jte_top
     - Run 1
     - clock tree, stopped in global route
     - -0.157
     - -0.751
     - +0.059 (fast)
     - 36,867 in a separate route
     -
     - 58.0% at placement
     - Top strip height
   * - jte_top
     - Strip 294.84 um
     - global route, 5 iterations
     -
     -
     -
     - 32,445
     -
     -
     - Top strip height
   * - jte_top
     - Strip 366.66 um
     - global route, 5 iterations
     -
     -
     -
     - 626
     -
     -
     - Top strip height
   * - jte_top
     - Strip 438.48 um
     - global route, 5 iterations
     -
     -
     -
     - 0
     -
     -
     - Top strip height
   * - jte_top
     - Strip 589.68 um
     - global route, 5 iterations
     -
     -
     -
     - 0
     -
     -
     - Top strip height
   * - jte_top
     - Run 2
     - final, GDS
     - +0.629
     - 0
     - -0.032 (slow)
     - 0
     - 0 markers
     - 39.8%
     - Top strip height
   * - jte_top
     - Run 3
     - global route, stopped
     -
     -
     -
     - 7,132
     -
     -
     - Top runs 3 to 5
   * - jte_top
     - Run 4
     - final, GDS
     - -0.528
     -
     -
     - 0
     -
     -
     - Top runs 3 to 5
   * - jte_top
     - Run 5
     - final, GDS; sign-off FAIL
     - +0.250
     - 0
     - +0.026 (fast)
     - 0
     - 0 markers; 6 NW.b1 in sign-off
     - 39.8%
     - Top runs 3 to 5
   * - jte_top
     - Run 6
     - final, GDS; sign-off FAIL
     - +0.612 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0 markers; 6 NW.b1 in sign-off
     - 37.9%
     - Top run 6
   * - jte_top
     - Run 7
     - final, GDS
     - +0.626
     - 0
     - +0.034 (fast)
     - 0
     - 0 markers
     - 37.8%
     - Top run 7
   * - jte_top
     - Scratch run from the tree, lane arrivals undriven, ECO of run 7
     - final
     - -0.715
     - -0.715
     - +0.080 (fast)
     - 0
     - 0 markers
     - 37.8%
     - Lane run 17 and top run 8
   * - jte_top
     - Run 8, ``make signoff``
     - final, GDS; sign-off FAIL on the old DRC row only, then PASS
     - +0.193 (sign-off)
     - 0
     - +0.038 (sign-off)
     - 0
     - 0 markers; 0 in sign-off
     - 37.8%
     - Lane run 17 and top run 8
   * - jte_top
     - Run 9, on the views of lane run 19; sign-off
     - final, GDS; sign-off PASS
     - +0.615 (sign-off)
     - 0
     - +0.015 (sign-off)
     - 0
     - 0 markers; 0 in sign-off
     - 37.9%
     - Top run 9
   * - jte_top
     - Scratch A0, tables centred, 84-row strip of the die-area goal
     - quick global route (10 iterations)
     - -1.88
     - -435.32
     -
     - 10,753
     -
     - 49.4%
     - Top strip, from data flow
   * - jte_top
     - Scratch A1, per-lane placement groups
     - global placement stopped (GPL-0301, then GPL-0305)
     -
     -
     -
     -
     -
     -
     - Top strip, from data flow
   * - jte_top
     - Scratch A2, tables off the middle, 84-row strip
     - quick global route (10 iterations); the flow's global route stopped in iteration 57
     - -0.77
     - -16.21
     -
     - 689
     -
     - 48.9%
     - Top strip, from data flow
   * - jte_top
     - Run 10, rebuilt on the views of lane run 20, tables off the middle of the strip; sign-off
     - final, GDS; sign-off FAIL (DRC pSD.k, 2 markers; die goal open)
     - +0.642 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0 markers; 2 in sign-off
     - 37.8%
     - Lane run 20 and top run 10
   * - jte_top
     - Scratch A3, A2 placement with Metal3 at 0.3, 84-row strip; detailed route forced past the flow's rule; sign-off
     - final, GDS; sign-off FAIL (shift hold -0.607, ring port skew, 1 antenna; die goal met)
     - +0.276 (sign-off)
     - 0
     - -0.607 (sign-off, shift, fast)
     - 0 (flow's global route; 13 in a quick route)
     - 0 markers
     - 52.5%
     - Top strip, from data flow
   * - jte_top
     - Scratch A3r, routability-driven placement at 0.55, 84-row strip
     - global route, stopped by GRT-0228 in repair
     - -2.61 (tree)
     - -195.23 (tree)
     -
     - 105 (quick route, 30 iterations)
     -
     - 49.6%
     - Top strip, from data flow
   * - jte_top
     - Run 11, one make signoff from an empty build folder at cdd52ea; sign-off
     - final, GDS; sign-off OPEN (die goal)
     - +0.382 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0 markers; 0 in sign-off
     - 37.8%
     - Make signoff, lane run 21, top run 11
   * - jte_top
     - Scratch A4, test pins by their chains, ring registers by their pins, blockages beside the lanes, 84-row strip; sign-off
     - final, GDS; sign-off FAIL (one capacitance miss; pending row and record of run 11)
     - +0.524 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0 (flow's global route; 0 in a quick route)
     - 0 markers; 0 in sign-off
     - 51.5%
     - Top strip, from data flow
   * - jte_top
     - Clean make signoff at 233657e, stopped in global route
     - global route
     - -4.069 (round 1)
     -
     - -0.011 (round 1)
     - 265
     -
     - 48.9% (placed)
     - Top strip, from data flow
   * - jte_top
     - Scratch A4, mapper pins near the lanes, four south rows, 86-row strip; sign-off
     - final, GDS; sign-off FAIL on record only (figures of run 11), 29 checks pass
     - +0.589 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 0 (flow's global route; 0 in a quick route)
     - 0 markers
     - 51.2%
     - Top strip, from data flow
   * - jte_top
     - Scratch A4, mapper pins near the lanes, six south rows, 84-row strip
     - global route, stopped by hand in its first route
     - -0.219 (tree)
     -
     -
     - 2 (quick route)
     -
     - 48.7% (placed)
     - Top strip, from data flow
   * - jte_top
     - Scratch A4, 85-row strip, four south rows
     - global route, stopped
     - +0.089 (tree)
     -
     -
     - 12 after 100 iterations (4 in a quick route)
     -
     - 49.3% (placed)
     - Top strip, from data flow
   * - jte_top
     - Scratch A4, 86-row strip, three south rows (Metal3 at 0.3 and at 0.2)
     - global route, stopped in its congestion iterations
     - +0.082 (tree)
     -
     -
     - 74 (quick route)
     -
     -
     - Top strip, from data flow
   * - jte_top
     - Run 12, one make signoff from an empty build folder at 37f1558 (GDS equal to the scratch run above); sign-off cut off by a machine shutdown
     - final, GDS; no sign-off verdict
     - +0.468 (final)
     - 0
     - +0.037 (final)
     - 0
     - 0 markers
     - 51.2%
     - Top strip, from data flow (A4)
   * - jte_top
     - Scratch A5, lane 0's mapper pins on the north edge, margins of 26.88 um, at 6753295
     - final, GDS (equal to run 13's)
     - +0.385 (final)
     - 0
     - +0.009 (final)
     - 0 (flow's global route; 0 in a quick route)
     - 0 markers
     - 51.3%
     - Top strip, from data flow (A5)
   * - jte_top
     - Run 13, one make signoff from an empty build folder at 6753295; sign-off
     - final, GDS; sign-off PASS, release run PASS
     - +0.492 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0 markers; 0 in sign-off
     - 51.3%
     - Make signoff, lane run 23, top run 13
   * - jte_top
     - Scratch A6, 85-row strip over four south rows, at 9a79d88; stopped in the first repair round of global routing
     - global route
     - -7.042 (global route, round 1)
     -
     - +0.051 (global route)
     - 3 (Metal3 2, Metal5 1)
     -
     - 49.3% (placed)
     - Top strip, from data flow (A6)
   * - jte_top
     - Scratch A6, 86-row strip over three south rows (the floorplan code of 0577b53); sign-off
     - final, GDS (equal to run 14's); sign-off PASS
     - +0.524 (sign-off)
     - 0
     - +0.074 (sign-off)
     - 0
     - 0 markers; 0 in sign-off
     - 52.1%
     - Top strip, from data flow (A6)
   * - jte_top
     - Run 14, one make signoff from an empty build folder at 0577b53; sign-off
     - final, GDS; sign-off PASS, release run PASS
     - +0.524 (sign-off)
     - 0
     - +0.074 (sign-off)
     - 0
     - 0 markers; 0 in sign-off
     - 52.1%
     - Make signoff, lane run 24, top run 14
   * - jte_top
     - Scratch run 15 (clock gating, lane run 26 views)
     - clock tree
     - +0.001
     - 0
     -
     -
     -
     - 51.2% placed
     - Power recovery
   * - jte_top
     - Scratch run 16, 79 rows (79 gates, lane run 26 views, padded clock units)
     - global route
     - -10.260
     -
     -
     - 315
     -
     - 55.0% at the tree stage
     - Power recovery
   * - jte_top
     - Scratch run 16, 79 rows, two-cut via stacks
     - global route
     - -14.660
     -
     -
     - 336
     -
     -
     - Power recovery
   * - jte_top
     - Scratch run 16, 83 rows, two-cut via stacks
     - global route
     - -23.027
     -
     -
     - 311
     -
     -
     - Power recovery
   * - jte_top
     - Scratch run 16, 83 rows, routability-driven placement
     - global route
     - -10.834
     -
     -
     - 5
     -
     -
     - Power recovery
   * - jte_top
     - Scratch run 16, 83 rows, placement density 0.60
     - global route
     - -14.849
     -
     -
     - 0
     -
     -
     - Power recovery
   * - jte_top
     - Scratch run 16, 83 rows, Metal5 kept in full, repair after the antenna repair
     - final
     - +0.337
     - 0
     - +0.011 (slow)
     - 0
     - 0 markers
     - 53.5%
     - Power recovery
   * - jte_top
     - Run 17, make signoff from an empty build folder at 4dc0234
     - sign-off
     - +0.537 (sign-off)
     - 0
     - +0.061 (sign-off)
     - 0
     - 0 markers; 0 in sign-off
     - 53.2%
     - Make signoff, lane run 28, top run 17
   * - jte_top
     - Scratch ECO trial on run 17's route: lane clock pins delayed to the top's registers
     - final
     - +0.438
     - 0
     - +0.063 (sign-off timing)
     -
     - 0 markers
     - 53.2%
     - Power recovery
   * - jte_top
     - Run 18, make signoff from an empty build folder at 0d663e7, release 1.2
     - sign-off
     - +0.556 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 0
     - 0 markers; 0 in sign-off
     - 53.2%
     - Make signoff, lane run 29, top run 18
   * - jte_top
     - Run 19, the same build as lane run 30; flat hold -0.020 ns (func) and -0.028 ns (shift) at the fast corner, gatesim failed from random starts
     - sign-off
     - +0.405 (sign-off)
     - 0
     - +0.028 (sign-off)
     - 0
     - 0 markers
     - 53.3%
     - Release 1.3
   * - jte_top
     - Run 20, run 19's detailed route with the ECO stage run again at 2198ce5, release 1.3
     - sign-off
     - +0.405 (sign-off)
     - 0
     - +0.059 (sign-off)
     - 0
     - 0 markers; 0 in sign-off
     - 53.3%
     - Release 1.3
   * - jte_top
     - Scratch ECO on run 8's route, saved global routes loaded
     - ECO, extracted
     - +0.247
     - 0
     - +0.080 (fast)
     -
     - 0 markers
     -
     - ECO round 2 and RSZ-0074


About the runs
==============

Runs 2 and 3 of the lane continued the database of run 1 after fixes to the
routing and final scripts. The sign-off of runs 1 to 3 ran on a copy of that
layout. Run 10 of the lane and run 1 of the top were stopped by hand. The
top's strip heights were tried on the placed top in a scratch copy of the
flow, with global routing only. Top run 1's overflow comes from a separate
global route of its clock-tree database, since its own global route did not
finish.

The records named in the last column give the tool's lines, the cause and
the fix for each run that decided something. Lane run 16 passes sign-off
(Lane sign-off of run 16). Top runs 3 to 5 are in their own record (Top runs
3 to 5); the whole sign-off of top run 5 fails. Lane run 17 and top run 8
were built by ``make signoff`` from an empty build folder. Lane run 19 was built
by ``make final`` from the placed database of lane run 17, and top run 9 from
the top's synthesis of top run 8. Lane run 20 and top run 10 were rebuilt from
an empty build folder; their record gives the commits. Lane run 21 and top
run 11 were built, signed off and checked by one ``make signoff`` from an
empty build folder, and their GDS equals that of an earlier ``make signoff``
of commit 978eecf. The A3 scratch runs used lane run 21's views. Lane run 22
and top run 12 were built by one ``make signoff`` from an empty build folder;
the machine was shut down during the top's sign-off, and the build folder
went with it. Lane run 23 and top run 13 were built, signed off and checked
by one ``make signoff`` from an empty build folder, and a scratch build of
the same commit gave the same GDS at both levels. Lane run 24 and
top run 14 were built, signed off and checked by one ``make signoff`` from an
empty build folder; lane run 24's GDS equals lane run 23's, and top run 14's
equals that of the A6 scratch run of the same floorplan. The A6 scratch runs
used lane run 23's views. Lane run 29 and top run 18 (release 1.2) were built,
signed off and checked by one ``make signoff`` from an empty build folder;
lane run 29's GDS equals lane run 28's, and top run 18's flow up to its
detailed route gave the same reports as top run 17's. Lane run 30 and top run 19 were built by one ``make signoff``
from an empty build folder at the RTL repairs, resumed after a fix to the
lane's ECO stage. Top run 20 is top run 19 with its ECO stage run again after
two flow changes, in a copy of that build folder, where lane run 30 was built
again with the same GDS; both levels were signed off there (release 1.3).
One ``make signoff`` from an empty build folder at 2198ce5 then gave the same
GDS at both levels.

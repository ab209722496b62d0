# Stevia-JTE

Stevia-JTE is the four-client justification-jitter test engine of an OTN analyzer ASIC, built in
IHP SG13G2 at a 137.5 MHz core clock. Four lane partitions each take a 32-bit SerDes word per
recovered clock through a two-clock elastic buffer, find OTN frame alignment at any bit offset,
descramble and check a PRBS-31 payload, turn the CDR's interpolator phase into TIE and measure it
in a filtered band on a time-shared 24x18 MAC, and compute one GMP Cn value per frame for an
outside mapper. The top deskews four lanes of one striped OTU2-rate client, checks the bonded
PRBS-31, compares band results with a mask table, captures TIE samples and carries the register
ring node. The RTL is hand-written SystemVerilog; the flow is Yosys and OpenROAD Tcl, one script
per stage, driven by make.

![Routed top level with the four lane partitions](runs/jte_top_final.png)

Release 1.2 (power recovery) is the last signed-off release. Its figures come from lane run 29
and top run 18, which one `make signoff THREADS=8 SIGNOFF_FLAGS=--record` built, signed off and
checked from an empty build folder at commit 0d663e7 (runs/make_signoff_runs_29_18.rst). Both
levels pass sign-off (`SIGNOFF PASS`) with their power goals met: the lane partition `jte_lane`
at 20.368 mW against 24.9 mW, and the top `jte_top`, which reads the lane as a signed-off block,
at 105.743 mW for the block against 124.0 mW. Every own check of `make -k checks` passes, and
`signoff run --release` passes both levels. See "Closed and open" below.

## Targets and measured results

Figures come from lane run 29 and top run 18, their sign-off runs and `make -k checks` in the same
`make signoff` at commit 0d663e7. Top figures rest on the lane's abstract views. Slow corner is
1.08 V and 125 C with 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| DRC markers | 0 | lane 0; top 0 | sign-off of lane 29 and top 18 |
| core_clk setup, slow corner | slack >= 0 at 7.272 ns | lane +0.234 ns; top +0.556 ns | sign-off of lane 29 and top 18 |
| hold, slow and fast, both modes | slack >= 0 | lane +0.048 ns; top +0.063 ns; flat timing +0.015 ns (func) and +0.011 ns (shift), fast corner | sign-off; make checks |
| core_clk insertion / skew in a partition | <= 5.1 ns / <= 0.7 ns | insertion 3.571 ns at most; skew 0.483 ns in each lane, 0.327 ns in the top | make checks (flat, top run 18) |
| core_clk skew across the block | <= 0.8 ns | 0.617 ns | make checks (flat, top run 18) |
| lane_clk insertion / skew | <= 2.7 ns / <= 0.5 ns | 2.596 ns at the block (the lane's tree is built to about 2.3 ns for shift-mode port skew) / 0.133 ns | make checks (flat, top run 18) |
| Gray bus spread / datapath delay | <= 1.0 / 6.0 ns | 0.558 / 0.883 ns at most (`phase`, slow corner, all four lanes) | make check-gray (lane run 29, top run 18; runs/gray_report.rst) |
| utilization (die cost) | die no larger than the outline at 56% | lane 57.3%, die 1,084,272 um2 against 1,108,305 um2; top 53.2%, die 5,757,763 um2 against 5,797,428 um2 | make check-utilization |
| die area goal | lane <= 1,169,000 um2, top <= 6,068,300 um2 | lane 1,084,272 um2; top 5,757,763 um2 | sign-off goals |
| static IR drop | 1.5% per level | lane 0.098%; top 0.069% | sign-off of both |
| power, typical, workload 414,781.3 ns | lane <= 24.9 mW; top <= 124.0 mW (four lanes included) | lane 20.368 mW; top 105.743 mW (release 1.1: 33.18 and 165.42 mW) | sign-off of lane 29 and top 18 |
| bonded throughput, FIGURE lane_gbps | >= 10.70 Gb/s | 10.71 Gb/s | bench run workload |
| cells (synthesis): lane, top | ceilings of the limits | 19,533, 12,778 | synthesis |
| SRAMs | 15 | 15 | |

## Closed and open

Closed: RTL of both levels, the bench and model, the flow from synthesis to GDS with an ECO stage
on the extracted route, one `make signoff` from an empty build folder that builds both levels,
signs them off and runs the own checks (lane run 29, top run 18), sign-off of both levels with the
top inside its die-area goal and both power goals met, `signoff run --release` of both levels,
every own check of `make -k checks` (Gray buses, clocks, flat timing of both modes at both
corners, scan shift, four-state, utilization of both levels), the hand-off views (`make
handoff`), the power recovery of release 1.2 (clock gating from synthesis, gate groups split and
placed beside their registers, leaf buffers sized for their loads, the top's clock units padded
to their mean and each lane's clock pin delayed to the top's registers on the extracted route;
runs/power_recovery.rst), the late lane reply (the executor drops a reply owed to a timed-out
access; unit test `make unit-tests`), the one-step rule of `serdes_phase` in every bench run with
an assertion on it, and the ECO's RSZ-0074 (runs/eco_rsz0074.rst). Every mutant survivor has an
answer (runs/mutant_survivors.rst): the top's `lead_phase` mutant is caught by the bench run
`bond_restart`, the capture period's upper half by `make capture-wrap`, and the other six are
proved equivalent with sby (`make equivalence`, nine proofs, each also seen to fail on a mutation
that changes an output).

Open, with its figure in signoff/pending: none.

Also open, outside signoff/pending:

- The smallest hold margins of the block are now on the top-to-lane scan paths: +0.015 ns (func)
  and +0.011 ns (shift) at the fast corner in flat timing, from `scan_in[9]` to
  `u_lane3/u_measure.u_tie.client_sample[27]/SCD` (top run 18). They were +0.033 ns in release
  1.1 (`u_lane2/map_valid` to `u_map2.input_valid`). The lanes' clock pins are now delayed by
  3 or 4 `sg13g2_buf_8` each, which moved margin from these paths to the lane-to-top paths
  (+0.087 ns at least).
- In the flat check the lanes' core registers still lie 0.13 to 0.26 ns before the top's (block
  skew 0.617 ns against 0.8 ns). The ECO step aims at the lane view's register mean, which
  differs from the flat one.
- The top balances its clock with `sg13g2_buf_1` delay buffers in front of its clock gates and
  leaf buffers: 1,753 in top run 18; the 2,276 of top run 16's tree stage took about 5.2 mW by
  the project's estimate. Fewer, slower delay cells were not tried. Its ring clock registers sit
  about 0.5 ns after the core registers (means 3.650 and 3.185 ns at the slow corner, top run
  18), not just before them as in release 1.1. The lane's lane clock keeps a 15-buffer delay
  chain.
- The top's global route keeps no Metal5 tracks back (83-row strip); with 0.1 kept it overflowed
  311 times at 83 rows (scratch top run 16). The top's die lies 10.9 um of height inside the
  utilization check's outline in top run 18.
- In the top's second ECO round, the session that reads the extracted spef files reports
  -1.284 ns at `u_mask.u_macro/A_WEN`, while the extraction of the same database reads +0.438 ns
  for core_clk and sign-off +0.556 ns; repair resizes four cells for it. The cause was not traced
  (runs/make_signoff_runs_29_18.rst).
- Sign-off does not read the sby proofs, so the survivors it draws stay survivors in its figures
  (release 1.2: lane 93.3% and 90.0%, top 96.7% and 90.0%). `make capture-wrap` (about 13
  minutes to build, one minute to run) is outside sign-off's bench runs.
- Lane mutant 99's proof leaves out the lane port `dsk_framed` between the fall of the core reset
  and the next core edge, where the mutant differs. No check at the chip pins can see it.
- The late-reply case is tested at the executor's ports only, since no pin can make a lane answer
  late.
- The project's floorplan check (`make check-floorplan`) holds placed utilization to 56 +- 5%.
  It is run in CI on the lane only; on the top's placed database (top run 18) it reads 48.8% and
  fails, since the strip's height is set by its routing. `make check-utilization`, which holds
  each die to the 56% outline of its routed cells, passes on both levels.
- `.ci/run` (which calls `make ci`) took 21 min 27 s on this machine with an empty HOME at commit
  d5f44dd, over its 20-minute aim.

## Releases

Each release is named by the commit whose flow built its figures. The layouts and hand-off views
are not committed: `make signoff` and `make handoff` build them from the files of that commit and
the IHP SG13G2 kit.

### Release 1.2

Release 1.2 is the flow of commit 0d663e7, which built lane run 29 and top run 18. The commits
after it change only records, documents and signoff/pending. Against release 1.1 it recovers
power: the lane draws 20.368 mW instead of 33.18 (38.6% less) and the block 105.743 mW instead of
165.42 (36.1% less), on the same workload of 414,781.3 ns at the typical corner. Synthesis gates
the clock of every register group that shares an enable (`sg13g2_slgcp_1`, test enable on
`scan_en`), and the layout splits each gate into groups of at most eight registers within 150
um, places it at its group's centre, sizes the leaf buffers for their loads and balances the
units by padding. The cells shrank (lane 23,240 to 19,533, top 15,588 to 12,778), and so did
the dies: the lane is 877.20 x 1,236.06 um and the top 3,652.80 x 1,576.26 um (5,757,763 um2)
with an 83-row strip, and both lie inside their 56% outlines. The top's global route keeps all
Metal5 tracks, and its ECO stage first delays each lane's core_clk pin to the top's registers on
the extracted route, which brought the block's core_clk skew from 0.939 ns (top run 17, the
first build of this flow) to 0.617 ns. runs/power_recovery.rst has the figures and every attempt.
`signoff run --release` on the build of lane run 29 and top run 18:

| level | verdict | open |
|---|---|---|
| jte_lane | SIGNOFF PASS (30 passed) | none |
| jte_top | SIGNOFF PASS (31 passed) | none |

### Release 1.1

Release 1.1 is the flow of commit 0577b53, which built lane run 24 and top run 14. The commits
after it change only records, documents and signoff/pending. Its flow includes `make
port-clock-means` (commit 37757f1), which reads a figure of the integration notes and builds
nothing.
Against release 1.0 it closes the top's die-area goal: the strip above the lanes is 86 rows
(325.08 um) instead of 438.48 um, above three south rows instead of six, so the die is 3,652.80 x
1,655.64 um (6,047,722 um2, 7.1% smaller) and lies inside the 56% outline of its routed cells as
well, and every mapper pin enters on the north edge as the specification's physical plan wants.
To get there the test pins sit beside the ends of their chains, the mapper pins beside each lane's
own, the ring's port registers beside the ring pins, routing blockages keep the strip's nets out
of the margins and the channels, Metal3 keeps 0.3 of its tracks back at the top, the hold ECO
runs in both modes and repairs antennas last, and the ECO buffers drivers that repair_design
leaves over a limit. The lane's flow and RTL are unchanged since lane run 21, and lane run 24's
GDS equals lane run 23's. `signoff run --release` on the build of lane run 24 and top run 14:

| level | verdict | open |
|---|---|---|
| jte_lane | SIGNOFF PASS (30 passed) | none |
| jte_top | SIGNOFF PASS (31 passed) | none |

An earlier build of release 1.1's flow, commit 6753295 (lane run 23, top run 13, an 86-row strip
above four south rows, 6,061,529 um2), passed sign-off and both release runs but failed the
top's utilization check by 0.43 um of height (runs/make_signoff_runs_23_13.rst); 0577b53 takes
that row from the south rows.

### Release 1.0

Release 1.0 is commit a3e7481, whose flow is that of commit cdd52ea, which built lane run 21 and
top run 11 (runs/make_signoff_runs_21_11.rst). Its top was `SIGNOFF OPEN` on the die-area goal
(6,510,209 um2, a strip of 438.48 um), and `signoff run --release` passed the lane and failed the
top on that goal alone. Checking out a3e7481 rebuilds it.

To rebuild a release from a clean checkout of its commit, with the kit under
`$PDK_ROOT/ihp-sg13g2` and the tools below on the path:

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make handoff

The first took 182 minutes on 15 cores for lane run 29 and top run 18 (187 minutes for
release 1.1), with a scratch run of the top and the lane's release run beside it for part of
the time. Results repeat exactly at `THREADS=8`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: reference model and cases, `signoff run --only lock,design,bench,coverage,mutants` on the top, the lane through global placement with its floorplan checks and early sign-off, the top's synthesis and early sign-off (about 20 to 24 minutes on 4 threads) |
| `make place LEVEL=jte_lane` | synthesis, floorplan, scan replacement, power grid, global and detailed placement of one level (`jte_top` needs the lane's views: `make abstract LEVEL=jte_lane` first) |
| `make final LEVEL=jte_lane` | clock tree, global and detailed route, fill, GDS and the lane's LEF and Liberty views |
| `make unit-tests` | the unit test of the request executor's late lane replies (part of `make ci`) |
| `make -k checks` | the project's own checks: Gray-bus spread and delay, clock insertion and skew, flat timing, utilization, the four-state and scan-shift simulations |
| `make gray-report LANE_RUN=29 TOP_RUN=18 FLOW_COMMIT=0d663e7` | reruns the Gray check and writes runs/gray_report.rst, naming the runs and commit that built the databases |
| `make power-estimate LEVEL=jte_lane STAGE=7_cts` | the project's own power estimate (not sign-off's): the workload run on the stage's netlist in Verilator with SAIF output, read by OpenSTA at the typical corner, with the clock gates' enable duty and power by register group; `LEVEL=jte_top` adds each lane and the block (about 15 minutes for the lane and 30 for the top on 4 threads, most of it the bench's build) |
| `make clock-tree-report LEVEL=jte_lane STAGE=final` | each clock tree from its port: register insertion by part (tree buffers, wire, delay, gates), cells by kind, size and level |
| `make port-clock-means` | prints the mean clock arrival at the top's registers, the reference of the port budgets, for each corner and mode from the routed top (the insertion table of doc/integration.rst) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the checks above (`SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv; the lane's sign-off runs beside the top's layout and the checks beside the top's sign-off; about 180 to 220 minutes at `THREADS=8`) |
| `make equivalence`, `make capture-wrap` | the sby proofs of mutant survivors and the long capture-period run (outside CI; the capture run builds for about 13 minutes) |
| `make cases` | rewrites tests/cases from the reference model in model/ |
| `make handoff` | copies the GDS, the lane's LEF and Liberty, netlists, SPEF and SDC of both levels from the final build into build/handoff, with a manifest of sizes and SHA-256 (`make pin-sides` prints the pins of each final database) |

Stages save a database under build/LEVEL/ and rerun only when the content of their inputs
changes. `THREADS` (default 4) is passed to every tool, and results repeat exactly at a fixed
thread count.

Tools the project needs: `signoff` (the sign-off command, which judges every level), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module,
Python 3, GNU make, and the IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`, read in place.

## Where things are

| folder | contents |
|---|---|
| rtl/common, rtl/lane, rtl/top | RTL: wrappers for SRAMs, synchronizers and clock gates; the lane partition `jte_lane`; the top `jte_top` |
| tb/, model/, tests/cases/ | the self-checking testbench, the Python reference model, and the cases it writes |
| constraints/ | SDC by level and mode (func, shift) and the crossing bounds |
| flow/ | synthesis, floorplan, scan, power grid, placement, clock tree, routing and finishing scripts |
| scripts/, tests/scan, tests/xcheck | the project's own checks |
| signoff/ | sign-off configurations, the specification's limits and the open items (pending) |
| doc/ | specification, interface, clock-domain crossing plan, design review, integration notes |
| runs/ | the run table, records of the runs that decided something, and layout pictures |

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

Release 1.1 is the last signed-off release. The figures come from lane run 24 and top run 14,
which one `make signoff THREADS=8 SIGNOFF_FLAGS=--record` built, signed off and checked from an
empty build folder at commit 0577b53 (runs/make_signoff_runs_24_14.rst). Both levels pass
sign-off (`SIGNOFF PASS`): the lane partition `jte_lane`, and the top `jte_top`, which reads the
lane as a signed-off block and lies inside its die-area goal. Every own check of `make -k checks`
passes, the top's utilization included. See "Closed and open" below.

The flow at commit 4dc0234 is the candidate for release 1.2 (power recovery: clock gating and
leaner clock trees, runs/power_recovery.rst). One `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
from an empty build folder at that commit built lane run 28 and top run 17
(runs/make_signoff_runs_28_17.rst): the lane is `SIGNOFF PASS` at 20.368 mW against its 24.9 mW
goal, and the top is `SIGNOFF PASS` at 105.596 mW for the block against 124.0 mW. Every own check
of `make -k checks` passes but one: core_clk skew across the block is 0.939 ns against 0.8 ns, so
the `make signoff` target exited with status 2 and the build is not a release. The release runs,
`make handoff` and the records that follow from that build (Gray report, bonded runs, integration
notes, pictures) have not been made yet, so release 1.1 stays the last release and its figures stay
in the table below. runs/signoff.csv holds the figures that this build recorded.

## Targets and measured results

Figures come from lane run 24 and top run 14, their sign-off runs and `make -k checks` in the same
`make signoff`. Top figures rest on the lane's abstract views. Slow corner is 1.08 V and 125 C
with 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| DRC markers | 0 | lane 0; top 0 | sign-off of lane 24 and top 14 |
| core_clk setup, slow corner | slack >= 0 at 7.272 ns | lane +0.162 ns; top +0.524 ns | sign-off of lane 24 and top 14 |
| hold, slow and fast, both modes | slack >= 0 | lane +0.056 ns; top +0.074 ns; flat timing +0.033 ns (func) and +0.033 ns (shift), fast corner | sign-off; make checks |
| core_clk insertion / skew in a partition | <= 5.1 ns / <= 0.7 ns | insertion 3.768 ns at most; skew 0.474 to 0.475 ns in each lane, 0.283 ns in the top | make checks (flat, top run 14) |
| core_clk skew across the block | <= 0.8 ns | 0.567 ns | make checks (flat, top run 14) |
| lane_clk insertion / skew | <= 2.7 ns / <= 0.5 ns | 2.508 ns at the block (built to about 2.5 ns for shift-mode port skew) / 0.061 ns | make checks (flat, top run 14) |
| Gray bus spread / datapath delay | <= 1.0 / 6.0 ns | 0.427 / 0.743 ns at most (`phase`, slow corner, all four lanes) | make check-gray (lane run 24, top run 14; runs/gray_report.rst) |
| utilization (die cost) | die no larger than the outline at 56% | lane 57.2%, die 1,143,957 um2 against 1,168,843 um2; top 52.1%, die 6,047,722 um2 against 6,066,497 um2 | make check-utilization |
| die area goal | lane <= 1,169,000 um2, top <= 6,068,300 um2 | lane 1,143,957 um2; top 6,047,722 um2 | sign-off goals |
| static IR drop | 1.5% per level | lane 0.109%; top 0.074% | sign-off of both |
| power, typical, release 1.1 | - | lane 33.18 mW; top 165.42 mW (four lanes included) | sign-off of both |
| power, typical, release 1.2 goal | lane <= 24.9 mW; top <= 124.0 mW (four lanes included) | lane 20.368 mW (lane run 28); top 105.596 mW (top run 17, four lanes included); core_clk setup in sign-off lane +0.234 ns, top +0.537 ns; hold lane +0.048 ns, top +0.061 ns | sign-off of lane 28 and top 17 at 4dc0234 (runs/make_signoff_runs_28_17.rst) |
| bonded throughput, FIGURE lane_gbps | >= 10.70 Gb/s | 10.71 Gb/s | bench run workload |
| cells (synthesis): lane, top | ceilings of the limits | 23,240, 15,588 | synthesis |
| SRAMs | 15 | 15 | |

## Closed and open

Closed: RTL of both levels, the bench and model, the flow from synthesis to GDS with an ECO stage
on the extracted route, one `make signoff` from an empty build folder that builds both levels,
signs them off and runs the own checks (lane run 24, top run 14), sign-off of both levels with the
top inside its die-area goal (an 86-row strip of 325.08 um above three south rows,
runs/top_strip_redesign.rst, attempts A4 to A6), every own check of `make -k checks` (Gray buses,
clocks, flat timing of both modes at both corners, scan shift, four-state, utilization of both
levels), the hand-off views (`make handoff`), the late lane
reply (the executor drops a reply owed to a timed-out access; unit test `make unit-tests`), the
one-step rule of `serdes_phase` in every bench run with an assertion on it, and the ECO's RSZ-0074
(runs/eco_rsz0074.rst). Every mutant survivor has an answer (runs/mutant_survivors.rst): the top's
`lead_phase` mutant is caught by the bench run `bond_restart`, the capture period's upper half by
`make capture-wrap`, and the other six are proved equivalent with sby (`make equivalence`, nine
proofs, each also seen to fail on a mutation that changes an output).

Open, with its figure in signoff/pending: none.

Also open, outside signoff/pending:

- Release 1.2's build fails one own check: core_clk skew across the block is 0.939 ns against
  0.8 ns (`make check-clocks` on lane run 28 and top run 17; each partition is within 0.7 ns). The
  lanes' registers sit 0.51 to 0.54 ns before the top's: the flow matches them at the tree stage
  on estimated wires, and the routed tree made the top's registers 0.27 ns later and the lanes'
  0.03 ns (runs/power_recovery.rst). The fix planned is an ECO step on the extracted route that
  delays each lane's clock pin to the top's register mean.
- Release 1.2 (power recovery) is built but not released: `signoff run --release`, `make
  handoff` and the rebuilt records (runs/gray_report.rst, the gate-level runs of
  runs/bonded_deskew.rst, the pins, clock means and power of doc/integration.rst, the run table's
  pictures) have not been made from lane run 28 and top run 17. doc/cdc.rst already describes the
  gated clocks.
- The top balances its clock with `sg13g2_buf_1` delay buffers in front of its clock gates and
  leaf buffers: 1,753 in top run 17; the 2,276 of top run 16's tree stage took about 5.2 mW by
  the project's estimate.
  Fewer, slower delay cells were not tried. Its ring clock registers sit about 0.5 ns after the
  core registers (means 3.654 and 3.185 ns at the slow corner, top run 17), not just before them
  as in release 1.1.
- The top's global route keeps no Metal5 tracks back (83-row strip); with 0.1 kept it overflowed
  311 times at 83 rows (scratch top run 16). The top's die lies 10.9 um of height inside the
  utilization check's outline in top run 17.
- Sign-off does not read the sby proofs, so the survivors it draws stay survivors in its figures
  (release 1.1: lane 93.3% and 90.0%, top 96.7% and 90.0%). `make capture-wrap` (about 13 minutes to build,
  one minute to run) is outside sign-off's bench runs.
- Lane mutant 99's proof leaves out the lane port `dsk_framed` between the fall of the core reset
  and the next core edge, where the mutant differs. No check at the chip pins can see it.
- The late-reply case is tested at the executor's ports only, since no pin can make a lane answer
  late.
- The top's strip routes in the flow at 86 rows above three south rows, but the margin is small:
  85 rows above four south rows, the same die, stayed at 3 overflow after the route's congestion
  iterations (attempt A6), and at 84 rows the same rules gave 0 overflow in one placement and
  265 in another whose test pins lay 2.4 um apart.
- The project's floorplan check (`make check-floorplan`) holds placed utilization to 56 +- 5%.
  It is run in CI on the lane only; on the top's placed database (top run 14) it reads 49.5% and
  fails. `make check-utilization`, which holds each die to the 56% outline of its routed cells,
  passes on both levels.
- The flat func hold at the fast corner is +0.033 ns, the smallest hold margin of the build
  (`u_lane2/map_valid` to `u_map2.input_valid`, top run 14).

## Releases

Each release is named by the commit whose flow built its figures. The layouts and hand-off views
are not committed: `make signoff` and `make handoff` build them from the files of that commit and
the IHP SG13G2 kit.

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

The first took 187 minutes on 15 cores for lane run 24 and top run 14, with scratch runs
of the top beside it for part of the time. Results repeat exactly at `THREADS=8`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: reference model and cases, `signoff run --only lock,design,bench,coverage,mutants` on the top, the lane through global placement with its floorplan checks and early sign-off, the top's synthesis and early sign-off (about 20 to 24 minutes on 4 threads) |
| `make place LEVEL=jte_lane` | synthesis, floorplan, scan replacement, power grid, global and detailed placement of one level (`jte_top` needs the lane's views: `make abstract LEVEL=jte_lane` first) |
| `make final LEVEL=jte_lane` | clock tree, global and detailed route, fill, GDS and the lane's LEF and Liberty views |
| `make unit-tests` | the unit test of the request executor's late lane replies (part of `make ci`) |
| `make -k checks` | the project's own checks: Gray-bus spread and delay, clock insertion and skew, flat timing, utilization, the four-state and scan-shift simulations |
| `make gray-report LANE_RUN=24 TOP_RUN=14 FLOW_COMMIT=0577b53` | reruns the Gray check and writes runs/gray_report.rst, naming the runs and commit that built the databases |
| `make power-estimate LEVEL=jte_lane STAGE=7_cts` | the project's own power estimate (not sign-off's): the workload run on the stage's netlist in Verilator with SAIF output, read by OpenSTA at the typical corner, with the clock gates' enable duty and power by register group; `LEVEL=jte_top` adds each lane and the block (about 15 minutes for the lane and 30 for the top on 4 threads, most of it the bench's build) |
| `make clock-tree-report LEVEL=jte_lane STAGE=final` | each clock tree from its port: register insertion by part (tree buffers, wire, delay, gates), cells by kind, size and level |
| `make port-clock-means` | prints the mean clock arrival at the top's registers, the reference of the port budgets, for each corner and mode from the routed top (the insertion table of doc/integration.rst) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the checks above (`SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv; the lane's sign-off runs beside the top's layout and the checks beside the top's sign-off; about 150 to 190 minutes at `THREADS=8`) |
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

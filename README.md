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

![Placed top level with the four lane partitions](runs/jte_top_place.png)

The figures come from lane run 19 and top run 9, built by `make final` with the flow of commit
f822419 (the lane from the placed database of lane run 17, which `make signoff` had built from an
empty build folder; the top from its synthesis). Both pass sign-off (`SIGNOFF PASS`): the lane
partition `jte_lane`, and the top `jte_top`, which reads the lane as a signed-off block. Of the
project's own checks, the lane clock's 1.4 ns design value and the lane's utilization still fail.
See "Closed and open" below.

## Targets and measured results

Figures come from lane run 19 and top run 9 (`THREADS=8`), their sign-off runs and
`make -k checks`, recorded in runs/ (lane_runs_18_19.rst, top_run9.rst). Top figures rest on the lane's
abstract views. Slow corner is 1.08 V and 125 C with 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup, slow corner | slack >= 0 at 7.272 ns | lane +0.156 ns; top +0.615 ns | sign-off of lane 19 and top 9 |
| hold, slow and fast, both modes | slack >= 0 | lane +0.056 ns; top +0.015 ns; flat timing +0.038 ns (func and shift, fast corner) | sign-off; make checks |
| core_clk insertion / skew in a partition | <= 5.1 ns / <= 0.7 ns | insertion 3.75 ns at most; skew lane 0.470 ns at most, top 0.176 ns | make checks (flat, top run 9) |
| core_clk skew across the block | <= 0.8 ns | 0.579 ns | make checks (flat, top run 9) |
| lane_clk insertion / skew | <= 2.7 ns (designed for 1.4) / <= 0.5 ns | 2.51 ns at the block (over the 1.4 ns design value, open) / 0.061 ns | make checks (flat, top run 9) |
| shift-mode port skew | within 1.2 ns of the mean | lane 0.352 ns, top 0.414 ns | sign-off of both |
| Gray bus spread / datapath delay | <= 1.0 / 6.0 ns | 0.427 / 0.743 ns at most (`phase`, slow corner, all four lanes) | make check-gray (lane run 19, top run 9; runs/gray_report.rst) |
| utilization | 56% | lane 57.2% (open); top 37.9%, die 3,656.64 x 1,780.38 um; at 56% it would be 3,656.64 x 1,631.11 um | make check-utilization (top run 9) |
| static IR drop | 1.5% per level | lane 0.11%, top 0.06% | sign-off of both |
| power, typical | - | lane 33.17 mW, top 162.75 mW (four lanes included) | sign-off of both |
| bonded throughput, FIGURE lane_gbps | >= 10.70 Gb/s | 10.71 Gb/s | bench run workload |
| coverage, lines / branches | >= 90% | lane 98.6% / 98.1%; top 99.0% / 98.6% | sign-off of both |
| cells (estimates): lane, top | 18,000, 10,500 | 23,240, 15,583 (synthesis) | synthesis |
| SRAMs | 15 | 15 | |

Lane (run 19): standard cells 465,983 um2, macros 173,882 um2, outline 877.2 x 1,304.1 um, 57.2%;
at 56% the outline would be 877.2 x 1,332.5 um. Top (run 9): standard cells 392,919 um2 and macros
235,850 um2 outside the lanes, die 3,656.64 x 1,780.38 um, 37.9%; at 56% the die would be
3,656.64 x 1,631.11 um (make check-utilization).

## Closed and open

Closed: RTL of both levels, the bench and model, the flow from synthesis to GDS with an ECO stage
on the extracted route, `make signoff` end to end from an empty build folder (last run on lane
run 17 and top run 8, before the flow of commit f822419), sign-off of both levels
(`SIGNOFF PASS`, lane run 19 and top run 9), core_clk skew inside the lanes (0.470 ns) and across
the block (0.579 ns) since each clock gate is cloned on the far side of the lane's tables
(runs/lane_runs_18_19.rst), scan-shift and four-state simulations (pass on both final netlists),
Gray-bus check (passes), flat timing of both modes at both corners (passes), CI (`make ci`, 20
minutes on 4 threads with other jobs on the machine).

Open, each with its figure in signoff/pending:

- The lane clock's 2.51 ns insertion is above its 1.4 ns design value, kept for shift-mode port
  skew. The top's own report places the lanes' registers up to 0.06 ns later than flat timing does
  (suspected cause: the lumped clock pin load of the lane's view, not checked).
- Lane utilization 57.2% against 56%; top 37.9%.
- Cell counts above the plan's estimates; the locked cells figures are twice the specification's.

Also open, outside signoff/pending: `make signoff` has not yet been run from an empty build
folder with the flow of commit f822419. On top run 8 the ECO's second round stopped its setup
repair with RSZ-0074, which the ECO reports and passes over; top run 9 did not reach that
repair. Sign-off's mutant check passes (lane 93.3% of its draw caught, top 96.7%). Eight
survivors are left: six are argued, from the RTL and not proved, to change nothing that the pins
show in functional use, and two (the capture period's upper half and `u_deskew.lead_phase` in
LATCH) are not reached in the bench's run time (runs/mutant_survivors.rst).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: reference model and cases, `signoff run --only lock,design,bench,coverage,mutants` on the top, the lane through global placement with its floorplan checks and early sign-off, the top's synthesis and early sign-off (about 20 minutes on 4 threads) |
| `make place LEVEL=jte_lane` | synthesis, floorplan, scan replacement, power grid, global and detailed placement of one level (`jte_top` needs the lane's views: `make abstract LEVEL=jte_lane` first) |
| `make final LEVEL=jte_lane` | clock tree, global and detailed route, fill, GDS and the lane's LEF and Liberty views |
| `make -k checks` | the project's own checks: Gray-bus spread and delay, clock insertion and skew, flat timing, utilization, the four-state and scan-shift simulations |
| `make gray-report LANE_RUN=19 TOP_RUN=9 FLOW_COMMIT=f822419` | reruns the Gray check and writes runs/gray_report.rst, naming the runs and commit that built the databases |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the checks above (`SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv; about 3.5 hours at `THREADS=8`) |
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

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

The figures come from lane run 20 and top run 10, rebuilt from an empty build folder with
`THREADS=8` (the lane at commit 47900c5, the top at commit 66be2a6; sign-off and the own checks at
commit 96b5ff5; runs/clean_rebuild_runs_20_10.rst). The lane partition `jte_lane` passes sign-off
(`SIGNOFF PASS`, 28 checks). The top `jte_top` reads the lane as a signed-off block and gives `SIGNOFF FAIL`: 27 checks
pass, its die-area goal is open, and DRC found 2 pSD.k markers beside capture buffer 0, whose
cause is fixed in the floorplan script but not yet rebuilt. See "Closed and open" below.

## Targets and measured results

Figures come from lane run 20 and top run 10, their sign-off runs and `make -k checks`,
recorded in runs/. Top figures rest on the lane's abstract views. Slow corner is 1.08 V and
125 C with 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| DRC markers | 0 | lane 0; top 2 (pSD.k, open) | sign-off of lane 20 and top 10 |
| core_clk setup, slow corner | slack >= 0 at 7.272 ns | lane +0.162 ns; top +0.642 ns | sign-off of lane 20 and top 10 |
| hold, slow and fast, both modes | slack >= 0 | lane +0.056 ns; top +0.044 ns; flat timing +0.031 ns (func) and +0.010 ns (shift), fast corner | sign-off; make checks |
| core_clk insertion / skew in a partition | <= 5.1 ns / <= 0.7 ns | insertion 3.65 ns at most; skew 0.475 ns in each lane, 0.264 ns in the top | make checks (flat, top run 10) |
| core_clk skew across the block | <= 0.8 ns | 0.607 ns | make checks (flat, top run 10) |
| lane_clk insertion / skew | <= 2.7 ns / <= 0.5 ns | 2.51 ns at the block (built to about 2.5 ns for shift-mode port skew) / 0.061 ns | make checks (flat, top run 10) |
| Gray bus spread / datapath delay | <= 1.0 / 6.0 ns | 0.427 / 0.743 ns at most (`phase`, slow corner, all four lanes) | make check-gray (lane run 20, top run 10) |
| utilization (die cost) | die no larger than the outline at 56% | lane 57.2%, die 1,143,957 um2 against 1,168,843 um2; top 37.8%, die 6,510,209 um2 against 6,064,770 um2 (open) | make check-utilization |
| die area goal | lane <= 1,169,000 um2, top <= 6,068,300 um2 | lane 1,143,957 um2; top 6,510,209 um2 (open) | sign-off goals |
| static IR drop | 1.5% per level | lane 0.11%; top 0.058% | sign-off of both |
| power, typical | - | lane 33.18 mW; top 163.21 mW (four lanes included) | sign-off of both |
| bonded throughput, FIGURE lane_gbps | >= 10.70 Gb/s | 10.71 Gb/s | bench run workload |
| cells (synthesis): lane, top | ceilings of the limits | 23,240, 15,588 | synthesis |
| SRAMs | 15 | 15 | |

## Closed and open

Closed: RTL of both levels, the bench and model, the flow from synthesis to GDS with an ECO stage
on the extracted route, a rebuild of both levels from an empty build folder (lane run 20, top
run 10), sign-off of the lane, the own checks (Gray buses, clocks, flat timing of both modes at
both corners, scan shift, four-state), the late lane reply (the executor now drops a reply owed
to a timed-out access; unit test `make unit-tests`), the one-step rule of `serdes_phase` in every
bench run with an assertion on it, and the ECO's RSZ-0074 (the router held no route in a new
session until the saved guides were loaded; runs/eco_rsz0074.rst).

Open, each with its figure in signoff/pending:

- The top's sign-off fails DRC on 2 pSD.k markers (minimum pSD area) at x = 29.04 um, beside
  capture buffer 0: it was placed one site east of the core's west edge by a rounding error, and
  the one-site stubs of row left there took lone fill cells. The floorplan now places it flush;
  the top has not been rebuilt with that fix.
- The top's die is 6,510,209 um2 against its goal of 6,068,300 um2 (7.3% over). The tables now
  sit off the middle of the strip, which lowered the routing demand there, but three attempts at
  the 317.52 um strip that the goal allows did not route, and the strip stays 438.48 um
  (runs/top_strip_redesign.rst).

Also open, outside signoff/pending: release 1.0 has not been made, because the top is not
signed off. `make signoff` ran as its separate steps in one build folder, and the lane's ECO
stage ran again there after the ECO fix (runs/clean_rebuild_runs_20_10.rst). Of the eight mutant
survivors, the top's
`lead_phase` mutant is now caught by the bench run `bond_restart`, the capture period's upper
half by `make capture-wrap` (outside sign-off's runs, 100 to 120 s of simulation), and four are
proved equivalent with sby, `rb_wdata` (lane 9) by one proof of the register front end and one of
each unit that reads the bus data; `u_sync_rptr.stage1` (top 29) and `dsk_framed` (lane 99) remain
undecided (runs/mutant_survivors.rst). The late-reply
case is tested at the executor's ports only, since no pin can make a lane answer late.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: reference model and cases, `signoff run --only lock,design,bench,coverage,mutants` on the top, the lane through global placement with its floorplan checks and early sign-off, the top's synthesis and early sign-off (about 20 minutes on 4 threads) |
| `make place LEVEL=jte_lane` | synthesis, floorplan, scan replacement, power grid, global and detailed placement of one level (`jte_top` needs the lane's views: `make abstract LEVEL=jte_lane` first) |
| `make final LEVEL=jte_lane` | clock tree, global and detailed route, fill, GDS and the lane's LEF and Liberty views |
| `make unit-tests` | the unit test of the request executor's late lane replies (part of `make ci`) |
| `make -k checks` | the project's own checks: Gray-bus spread and delay, clock insertion and skew, flat timing, utilization, the four-state and scan-shift simulations |
| `make gray-report LANE_RUN=20 TOP_RUN=10 FLOW_COMMIT=66be2a6` | reruns the Gray check and writes runs/gray_report.rst, naming the runs and commit that built the databases |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the checks above (`SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv; about 3.5 hours at `THREADS=8`) |
| `make equivalence`, `make capture-wrap` | the sby proofs of mutant survivors and the long capture-period run (outside CI; the capture run builds for about 34 minutes) |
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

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

The design is **not signed off**. See "Closed and open" below.

## Targets and measured results

Layout figures come from the runs recorded in runs/ (named in the last column), made in the
working build while the flow was written. Commit 89a024f holds the flow scripts as they stood
after those runs; the runs have not yet been repeated from a clean checkout. They predate the
last RTL changes (the ring handshake fix and the Gray assertions). Bench, coverage and mutant
figures come from the sign-off runs of commit 0e443e0. Slow corner is 1.08 V and 125 C with
5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup, slow corner, uncertainty 0.22 ns | slack >= 0 at 7.272 ns | lane +0.258 ns (sign-off); top +0.629 ns (flow, extracted) | lane run 11 sign-off; top run 2 |
| lane_clk setup, uncertainty 0.36 ns | slack >= 0 at 11.95 ns | lane +2.180 ns | lane run 11 |
| hold, 50 ps, slow and fast | slack >= 0 | lane func +0.007 ns fast, shift -0.420 ns (scan_out[2]); top func -0.005 ns, shift -1.865 ns | lane run 11 sign-off; top run 2 sign-off (partial) |
| core_clk insertion from the block pin | <= 5.1 ns | lane 2.63 ns (max register); top: every register by 3.55 ns | lane run 11; top run 2 |
| core_clk skew in a partition / across the block | <= 0.7 / 0.8 ns | lane 0.711 ns (open); lanes within 0.05 ns of the top's registers, flat check not run | lane run 11; top run 2 |
| lane_clk insertion / skew | <= 2.7 ns (designed for 1.4) / <= 0.5 ns | 0.965 ns / 0.059 ns | lane run 11 |
| Gray bus spread / datapath delay, every bus | <= 1.0 / 6.0 ns | 0.225 ns (rptr) / 0.597 ns (rptr[8]) | check-gray on the routed lane of 00:19 (run 8) |
| utilization, partitions and top | 56% | lane 56.5%; top 39.8% (open) | lane run 11; top run 2 |
| channels between partitions | 30 um | 30 um, hard blockages | floorplan check in CI |
| static IR drop | 3% per rail, 1.5% per level | not measured (open) | |
| bonded throughput, FIGURE lane_gbps | >= 10.70 Gb/s | 10.71 Gb/s | bench run workload, CI |
| bonded deskew at 64 words, +-100 ppm | error-free | 0 alignment and bonded PRBS errors | bench runs bonded_plus, bonded_minus |
| coverage, lines / branches | >= 90% | 99.0% / 98.6% | signoff coverage, top bench |
| mutants, all / control | 26 of 30 / 14 of 20 | top 29 of 30 / 16 of 20; lane 26 of 30 / 17 of 20 | signoff mutants at each level |
| cells (estimates): lane, top, block | 18,000, 10,500, 82,500 | 23,240, 15,585, 108,545 (synthesis) | first synthesis, BANDS = 1 |
| SRAMs | 15 | 15 | |

## Closed and open

Closed: the full RTL of both levels at BANDS = 1 (the plan's sizing rule gave the lane 26,357
cells at two bands and 23,240 at one), the specification and interface documents, the crossing
plan and the design review table, the self-checking testbench with its reference model (ten
runs, 15 s of simulation), coverage at the top and mutants at both levels, the flow from synthesis to
GDS for both levels, and CI (`make ci`, about 15 minutes).

Open, each listed with its figure in signoff/pending:

- Sign-off does not pass at either level. The lane's whole run (run 11) passes structure,
  equivalence, routing, antennas, grid, DRC and LVS, and fails on shift-mode hold and
  port skew, a few slew and capacitance pins, and the power and IR checks, which cannot read the
  parasitics of some output-port nets (cause not found). The top's whole run has not finished.
- Shift mode puts one test clock on ports whose trees differ by 1.3 to 2.3 ns (the lane tree
  is kept short for SerDes hold), so port skew and output hold miss in shift. The flow repairs
  hold in func mode only.
- The top strip had to grow from 294.84 um to 438.48 um to route, so the top sits at 39.8%
  against the 56% target.
- IR drop is not measured. Flat timing, clock skew across the block, the four-state and
  scan-shift simulations have not been rerun on the routed databases; top scan chains 12 and
  14 end on flops without a reset.
- Cell counts are above the plan's estimates at both levels.
- The locked cells figures (36,000 for the lane and 21,000 for the top) are twice the
  specification's 18,000 and 10,500; the size check is judged against the locked figures.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: reference model and cases, `signoff run --only lock,design,bench,mutants` on the top, the lane through global placement with its floorplan checks and early sign-off, the top's synthesis and early sign-off (about 15 minutes on 4 threads) |
| `make place LEVEL=jte_lane` | synthesis, floorplan, scan replacement, power grid, global and detailed placement of one level (`jte_top` needs the lane's views: `make abstract LEVEL=jte_lane` first) |
| `make final LEVEL=jte_lane` | clock tree, global and detailed route, fill, GDS and the lane's LEF and Liberty views |
| `make -k checks` | the project's own checks: Gray-bus spread and delay, clock insertion and skew, flat timing, utilization, the four-state and scan-shift simulations |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the checks above |
| `make cases` | rewrites tests/cases from the reference model in model/ |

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

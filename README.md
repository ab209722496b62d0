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

The lane partition `jte_lane` passes sign-off (`SIGNOFF PASS`, lane run 16); the top `jte_top`
failed it on one DRC rule in top run 6, and the sign-off of top run 7, which addresses that
rule, was stopped without a verdict. See "Closed and open" below.

## Targets and measured results

Figures come from lane run 16 (rebuilt from an empty build folder), top run 6 (flow of commit
51afd2b) and top run 7 (flow of commit a6b6bcc), all at `THREADS=8`, their sign-off runs and
`make -k checks`, recorded in runs/ (lane_runs_12_16.rst, lane_signoff_run16.rst, top_run6.rst,
top_run7.rst). Top figures rest on the lane's abstract views. Slow corner is 1.08 V and 125 C with 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup, slow corner | slack >= 0 at 7.272 ns | lane +0.063 ns; top +0.612 ns (run 6), +0.626 ns (run 7, flow) | sign-off of lane 16 and top 6; top run 7 final report |
| hold, slow and fast, both modes | slack >= 0 | lane +0.013 ns; top +0.049 ns (run 6); flat timing -0.015 ns in shift at the fast corner (run 7, open) | sign-off; make checks |
| core_clk insertion / skew in a partition | <= 5.1 ns / <= 0.7 ns | insertion 4.11 ns at most; skew lane 0.742 ns (open), top 0.142 ns | make checks (flat, top run 7) |
| core_clk skew across the block | <= 0.8 ns | 0.868 ns (open) | make checks (flat, top run 7) |
| lane_clk insertion / skew | <= 2.7 ns (designed for 1.4) / <= 0.5 ns | 2.50 ns at the block (over the 1.4 ns design value, open) / 0.071 ns | make checks (flat, top run 7) |
| shift-mode port skew | within 1.2 ns of the mean | lane 0.352 ns, top 0.485 ns | sign-off of both |
| Gray bus spread / datapath delay | <= 1.0 / 6.0 ns | passes (make check-gray) | lane run 16 |
| utilization | 56% | lane 57.0% (open); top 37.8%, die 3,656.64 x 1,780.38 um; at 56% it would be 3,656.64 x 1,630.73 um | make check-utilization (top run 7) |
| static IR drop | 1.5% per level | lane 0.12%, top 0.06% | sign-off of both |
| power, typical | - | lane 33.09 mW, top 162.57 mW (four lanes included) | sign-off of both |
| bonded throughput, FIGURE lane_gbps | >= 10.70 Gb/s | 10.71 Gb/s | bench run workload |
| coverage, lines / branches | >= 90% | lane 98.6% / 98.1%; top 99.0% / 98.6% | sign-off of both |
| cells (estimates): lane, top | 18,000, 10,500 | 23,240, 15,583 (synthesis) | synthesis |
| SRAMs | 15 | 15 | |

Lane: standard cells 463,438 um2, macros 173,882 um2, outline 877.2 x 1,304.1 um, 57.0%; at 56%
the outline would be 877.2 x 1,327.2 um. Top (run 7): macros 235,850 um2 outside the lanes, die
3,656.64 x 1,780.38 um, 37.8%; at 56% the die would be 3,656.64 x 1,630.73 um (make
check-utilization). The top's standard-cell area was 393,979 um2 in run 6.

## Closed and open

Closed: RTL of both levels, the bench and model, the flow from synthesis to GDS with an ECO stage
on the extracted route, lane sign-off (`SIGNOFF PASS`), the top's sign-off apart from one DRC
rule, scan-shift and four-state simulations (pass on both final netlists), Gray-bus check
(passes), flat timing of func at both corners and of shift at the slow corner, CI (`make ci`,
about 15 minutes).

Open, each with its figure in signoff/pending:

- Top sign-off: 6 NW.b1 DRC markers at the tables' south corners (top run 6). In top run 7 the
  blockage under each table reaches the nearest row, and no cell but fill lies within 6 um
  below a table. Its sign-off passed 26 checks but was stopped with DRC and LVS unfinished after
  106 minutes: the lane's GDS had been written again with a new date, so the top no longer took
  the lane as signed off and checked inside it. The GDS is now written without dates; the
  lane's and then the top's sign-off must run again.
- Flat timing: shift hold -0.015 ns at the fast corner from map0_ready (top run 7). The top now
  balances to a lane report with its own clock driver (func fast went from -0.010 to +0.004 ns),
  but the lanes' registers still run 0.11 to 0.24 ns before the top's.
- Clock skew: 0.742 ns inside each lane (0.7) and 0.868 ns across the block (0.8), from clock nets
  that detour round the lane's row of tables; the lane clock's 2.50 ns insertion is above its
  1.4 ns design value, kept for shift-mode port skew.
- Lane utilization 57.0% against 56%; top 37.8%.
- `make signoff` has not run end to end. Its steps (final of each level from an empty build
  folder, `signoff run` on each, `make -k checks`) ran one by one.
- Cell counts above the plan's estimates; the locked cells figures are twice the specification's.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: reference model and cases, `signoff run --only lock,design,bench,coverage,mutants` on the top, the lane through global placement with its floorplan checks and early sign-off, the top's synthesis and early sign-off (about 15 minutes on 4 threads) |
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

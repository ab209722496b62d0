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

Both levels were built from an empty build folder by `make signoff` (lane run 17, top run 8; the
layout flow of commit 0ea14be, unchanged since: at commit b7e1e53 `make final` found every stage
up to date). Both pass sign-off
(`SIGNOFF PASS`): the lane partition `jte_lane`, and the top `jte_top`, which reads the lane as a
signed-off block. The project's own clock-skew and utilization checks still fail.
See "Closed and open" below.

## Targets and measured results

Figures come from lane run 17 (lane run 16 rebuilt, the same database) and top run 8, both built
by `make signoff THREADS=8` from an empty build folder, their sign-off runs and `make -k checks`,
recorded in runs/ (top_run8.rst, lane_signoff_run16.rst). Top figures rest on the lane's
abstract views. Slow corner is 1.08 V and 125 C with 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup, slow corner | slack >= 0 at 7.272 ns | lane +0.063 ns; top +0.193 ns | sign-off of lane 17 and top 8 |
| hold, slow and fast, both modes | slack >= 0 | lane +0.013 ns; top +0.038 ns; flat timing +0.014 ns (func and shift, fast corner) | sign-off; make checks |
| core_clk insertion / skew in a partition | <= 5.1 ns / <= 0.7 ns | insertion 4.26 ns at most; skew lane 0.742 ns (open), top 0.166 ns | make checks (flat, top run 8) |
| core_clk skew across the block | <= 0.8 ns | 0.807 ns (open) | make checks (flat, top run 8) |
| lane_clk insertion / skew | <= 2.7 ns (designed for 1.4) / <= 0.5 ns | 2.50 ns at the block (over the 1.4 ns design value, open) / 0.071 ns | make checks (flat, top run 8) |
| shift-mode port skew | within 1.2 ns of the mean | lane 0.352 ns, top 0.442 ns | sign-off of both |
| Gray bus spread / datapath delay | <= 1.0 / 6.0 ns | passes (make check-gray) | lane run 17 |
| utilization | 56% | lane 57.0% (open); top 37.8%, die 3,656.64 x 1,780.38 um; at 56% it would be 3,656.64 x 1,630.86 um | make check-utilization (top run 8) |
| static IR drop | 1.5% per level | lane 0.12%, top 0.06% | sign-off of both |
| power, typical | - | lane 33.09 mW, top 162.59 mW (four lanes included) | sign-off of both |
| bonded throughput, FIGURE lane_gbps | >= 10.70 Gb/s | 10.71 Gb/s | bench run workload |
| coverage, lines / branches | >= 90% | lane 98.6% / 98.1%; top 99.0% / 98.6% | sign-off of both |
| cells (estimates): lane, top | 18,000, 10,500 | 23,240, 15,583 (synthesis) | synthesis |
| SRAMs | 15 | 15 | |

Lane: standard cells 463,438 um2, macros 173,882 um2, outline 877.2 x 1,304.1 um, 57.0%; at 56%
the outline would be 877.2 x 1,327.2 um. Top (run 8): standard cells 392,420 um2 and macros
235,850 um2 outside the lanes, die 3,656.64 x 1,780.38 um, 37.8%; at 56% the die would be
3,656.64 x 1,630.86 um (make check-utilization).

## Closed and open

Closed: RTL of both levels, the bench and model, the flow from synthesis to GDS with an ECO stage
on the extracted route, `make signoff` end to end from an empty build folder (lane run 17, top
run 8), sign-off of both levels (`SIGNOFF PASS`), scan-shift and four-state simulations (pass on
both final netlists), Gray-bus check (passes), flat timing of both modes at both corners (passes),
CI (`make ci`, about 19 minutes on 4 threads).

Open, each with its figure in signoff/pending:

- Clock skew: 0.742 ns inside each lane (0.7) and 0.807 ns across the block (0.8), from clock nets
  that detour round the lane's row of tables (runs/lane_clock_skew.rst: one net south of the
  tables that drives leaves north of them takes 0.65 ns); the lane clock's 2.50 ns insertion is above its
  1.4 ns design value, kept for shift-mode port skew. The top's own report places the lanes 0.01
  to 0.08 ns later than flat timing does (suspected cause: the lumped clock pin load of the
  lane's view, not checked).
- Lane utilization 57.0% against 56%; top 37.8%.
- Cell counts above the plan's estimates; the locked cells figures are twice the specification's.

Also open, outside signoff/pending: on top run 8 the ECO's second round stopped its setup repair
with RSZ-0074, which the ECO reports and passes over, so the top's slack comes from the resizing
done before the stop. Sign-off's mutant check passes (lane 86.7% of its draw caught,
top 96.7%), but it names survivors, such as `u_rx.rptr_gray` and `u_regs.rb_wdata` never reset in
the lane and `u_deskew.lead_phase` at the top, that want bench tests of their own.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: reference model and cases, `signoff run --only lock,design,bench,coverage,mutants` on the top, the lane through global placement with its floorplan checks and early sign-off, the top's synthesis and early sign-off (about 19 minutes on 4 threads) |
| `make place LEVEL=jte_lane` | synthesis, floorplan, scan replacement, power grid, global and detailed placement of one level (`jte_top` needs the lane's views: `make abstract LEVEL=jte_lane` first) |
| `make final LEVEL=jte_lane` | clock tree, global and detailed route, fill, GDS and the lane's LEF and Liberty views |
| `make -k checks` | the project's own checks: Gray-bus spread and delay, clock insertion and skew, flat timing, utilization, the four-state and scan-shift simulations |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the checks above (`SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv; about 3.5 hours at `THREADS=8`) |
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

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

FIGURES_TABLE

## Closed and open

STATUS_TEXT

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: reference model and cases, `signoff run --only lock,design,bench,mutants` on the top, the lane through global placement with its floorplan checks and early sign-off, the top's synthesis and early sign-off (about 12 minutes on 4 threads) |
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

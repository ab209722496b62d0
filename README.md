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

Release 1.3 (receive and capture repairs) is the last signed-off release. It repairs the PRBS-31
polarity of both checkers (ITU-T O.150 sends the register's inverted output), the RX_OVERFLOWS
count after a core reset alone, the lane reset's assertion into core-clock registers, and the
CAPTURE_STATUS stop bit at a change of buffer, and lays the result out again. Its figures come
from lane run 30 and top run 20, built with the flow of commit 2198ce5 and signed off in one build
folder (runs/make_signoff_runs_30_20.rst). One `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from
an empty build folder at 2198ce5 then gave the same GDS at both levels, the same sign-off figures
and verdicts, and passing own checks, in 88 minutes. Both levels pass sign-off (`SIGNOFF PASS`) with their
power goals met: the lane partition `jte_lane` at 20.299 mW against 24.9 mW, and the top
`jte_top`, which reads the lane as a signed-off block, at 106.547 mW for the block against
124.0 mW. Every own check of `make -k checks` passes, and `signoff run --release` passes both
levels. See "Closed and open" below.

## Targets and measured results

Figures come from lane run 30 and top run 20, their sign-off runs and `make -k checks` in the same
build folder, flow of commit 2198ce5. Top figures rest on the lane's abstract views. Slow corner
is 1.08 V and 125 C with 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| DRC markers | 0 | lane 0; top 0 | sign-off of lane 30 and top 20 |
| core_clk setup, slow corner | slack >= 0 at 7.272 ns | lane +0.606 ns; top +0.405 ns | sign-off of lane 30 and top 20 |
| hold, slow and fast, both modes | slack >= 0 | lane +0.030 ns; top +0.059 ns; flat timing +0.008 ns (func and shift), fast corner | sign-off; make checks |
| core_clk insertion / skew in a partition | <= 5.1 ns / <= 0.7 ns | insertion 3.627 ns at most; skew 0.416 ns in each lane, 0.344 ns in the top | make checks (flat, top run 20) |
| core_clk skew across the block | <= 0.8 ns | 0.565 ns | make checks (flat, top run 20) |
| lane_clk insertion / skew | <= 2.7 ns / <= 0.5 ns | 2.512 ns / 0.057 ns | make checks (flat, top run 20) |
| Gray bus spread / datapath delay | <= 1.0 / 6.0 ns | 0.263 / 0.594 ns at most (`rptr`, slow corner, all four lanes) | make check-gray (lane run 30, top run 20; runs/gray_report.rst) |
| utilization (die cost) | die no larger than the outline at 56% | lane 57.2%, die 1,080,956 um2 against 1,103,937 um2; top 53.3%, die 5,743,955 um2 against 5,781,537 um2 | make check-utilization |
| die area goal | lane <= 1,169,000 um2, top <= 6,068,300 um2 | lane 1,080,956 um2; top 5,743,955 um2 | sign-off goals |
| static IR drop | 1.5% per level | lane 0.106%; top 0.090% | sign-off of both |
| power, typical, workload 414,781.3 ns | lane <= 24.9 mW; top <= 124.0 mW (four lanes included) | lane 20.299 mW; top 106.547 mW (release 1.2: 20.368 and 105.743 mW) | sign-off of lane 30 and top 20 |
| bonded throughput, FIGURE lane_gbps | >= 10.70 Gb/s | 10.71 Gb/s | bench run workload |
| cells (synthesis): lane, top | ceilings of the limits | 19,471, 12,842 | synthesis |
| SRAMs | 15 | 15 | |

## Closed and open

Closed: RTL of both levels, the bench and model, the flow from synthesis to GDS with an ECO stage
on the extracted route, sign-off of both levels (lane run 30, top run 20) with the top inside its
die-area goal and both power goals met, `signoff run --release` of both levels, every own check of
`make -k checks` (Gray buses, clocks, flat timing of both modes at both corners, scan shift,
four-state, utilization of both levels), the hand-off views (`make handoff`), and the repairs of
release 1.3, each with a check that fails on the RTL of release 1.2: the O.150 polarity of both
PRBS-31 checkers (bench runs `resets`, `bonded_plus`, `bonded_minus`), RX_OVERFLOWS across a core
reset alone (`bonded_plus`), the lane reset reaching the read side only on a core edge and the
lane side after it (probe `read_reset_on_core_edge` of `make bench-probes`, and the reset-domain
section of the crossing plan), and CAPTURE_STATUS at a change of buffer (probe
`capture_status_rule` and the `capture` run). Still closed from earlier releases: the power
recovery of release 1.2 (runs/power_recovery.rst), the late lane reply (`make unit-tests`), the
band registers of a lane built with two and three bands (`make unit-tests`), the
one-step rule of `serdes_phase` in every bench run, the ECO's RSZ-0074 (runs/eco_rsz0074.rst), and
an answer for every mutant survivor (runs/mutant_survivors.rst; the draw of release 1.3 has the
same survivors: lane 9, 29, 94 and 99, top 29, 93 and 103), six of them proved equivalent with sby
(`make equivalence`, nine proofs, each also seen to fail on a mutation that changes an output).

Open, with its figure in signoff/pending: none.

Also open, outside signoff/pending:

- The smallest hold margin of the block is +0.008 ns in flat timing at the fast corner (func and
  shift), from `u_laneN/rb_wdata[3]` to the wander table's SRAM inside a lane; the lane's own
  sign-off reads +0.030 ns there. The top's hold ECO now gives lane pins 0.05 ns on the views,
  since the views read hold at the lane pins up to 0.021 ns more optimistically than flat timing.
- The read-reset and capture-status probes reach inside the RTL, so they run in their own build
  (`make bench-probes`, part of `make ci`) and not in sign-off's bench or at gate level. The
  read-reset probe checks the instant at which the read reset falls, not the order in which the
  read side and the lane side then clear. The overflow test bonds again, up to eight times, until
  a lane holds an odd count, and does not check the alignment errors of those attempts.
- The Gray-step assertions of the receive path are armed in simulation only after their side has
  left reset: from a random start a derived reset that starts low gives no falling edge. Synthesis
  reads them unarmed, so that its netlist is unchanged.
- A lane reset clears the write side at any point of a lane cycle, so the overflow toggle can take
  a word that is being dropped at that instant or not (the crossing plan, "Reset-domain
  crossings"). Either count is right, and the toggle feeds only itself and its synchronizer.
- In the flat check the lanes' core registers lie 0.08 to 0.23 ns before the top's (block skew
  0.565 ns against 0.8 ns). The ECO step aims at the lane view's register mean.
- The top balances its clock with 1,960 `sg13g2_buf_1` delay buffers (top run 20); fewer, slower
  delay cells were not tried. Its ring clock registers sit about 0.2 ns after the core registers
  (means 3.436 and 3.241 ns at the slow corner). The lane's lane clock keeps a 15-buffer chain.
- The top's global route keeps no Metal5 tracks back (83-row strip); with 0.1 kept it overflowed
  311 times at 83 rows (scratch top run 16).
- Sign-off does not read the sby proofs, so the survivors it draws stay survivors in its figures
  (lane 93.3% and 90.0%, top 96.7% and 90.0%). `make capture-wrap` (about 13 minutes to build, one
  minute to run) is outside sign-off's bench runs.
- Lane mutant 99's proof leaves out the lane port `dsk_framed` between the fall of the core reset
  and the next core edge, where the mutant differs. No check at the chip pins can see it.
- The late-reply case is tested at the executor's ports only, since no pin can make a lane answer
  late.
- The product's lanes have one band, and sign-off's bench cannot set `BANDS`, so bands 1 and 2
  are tested only by the lane band registers unit test. It reads and writes their registers but
  gives the lane no input that frames, so no bench sees band results of bands 1 and 2, and
  LAST_PP and LAST_MS are read only at 0.
- The project's floorplan check (`make check-floorplan`) holds placed utilization to 56 +- 5%.
  It is run in CI on the lane only; on the top's placed database it reads 48.8% and fails, since
  the strip's height is set by its routing. `make check-utilization`, which holds each die to the
  56% outline of its routed cells, passes on both levels.

## Releases

Each release is named by the commit whose flow built its figures. The layouts and hand-off views
are not committed: `make signoff` and `make handoff` build them from the files of that commit and
the IHP SG13G2 kit.

### Release 1.3

Release 1.3 is the flow of commit 2198ce5, with lane run 30 and top run 20. The commits after it
change only records, documents, tests and signoff/pending. Against release 1.2 it repairs the RTL:

- Both PRBS-31 checkers take the ITU-T O.150 pattern, the register's inverted output, as
  error-free: a bit is an error when it XOR the bits 28 and 31 before it is 0.
- The overflow toggle's synchronizer and last seen value clear only with the lane reset, like the
  toggle, so a core reset alone counts no dropped word.
- The lane reset passes two core flops before it asserts the read reset, on a core edge, and the
  lane side of the receive path clears from there after it, so no register on the core reset
  alone samples a half-cleared value and the read side never samples a cleared lane register.
- The capture's fill buffer moves on the edge that fills or frees a buffer, so CAPTURE_STATUS
  shows a stop only with both buffers full and always names the buffer being filled.

The flow gained two ECO changes on the way (runs/make_signoff_runs_30_20.rst): guides that
repair_antennas marks congested are made again unmarked before the next detailed route (the
lane's ECO stopped at DRT-0352), and the top's hold ECO gives lane pins 0.05 ns of margin on the
views. Power is 20.299 mW for the lane and 106.547 mW for the block, against 20.368 and 105.743
in release 1.2. `signoff run --release` on the build of lane run 30 and top run 20:

| level | verdict | open |
|---|---|---|
| jte_lane | SIGNOFF PASS (30 passed) | none |
| jte_top | SIGNOFF PASS (31 passed) | none |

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

On this machine (15 cores) the layout of both levels took about 80 minutes at `THREADS=8` for
release 1.3, and each level's sign-off 15 to 25 minutes; release 1.2's whole `make signoff` took
182 minutes on an earlier machine, and release 1.3's 88 minutes on this one. Results repeat exactly at `THREADS=8`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: reference model and cases, the unit tests, the RTL probe build (`make bench-probes`), `signoff run --only lock,design,bench,coverage,mutants` on the top, the lane through global placement with its floorplan checks and early sign-off, the top's synthesis and early sign-off (`.ci/run` with an empty HOME took 16 min 29 s at commit 2756c74 on this machine's 15 cores, 4 threads) |
| `make place LEVEL=jte_lane` | synthesis, floorplan, scan replacement, power grid, global and detailed placement of one level (`jte_top` needs the lane's views: `make abstract LEVEL=jte_lane` first) |
| `make final LEVEL=jte_lane` | clock tree, global and detailed route, fill, GDS and the lane's LEF and Liberty views |
| `make unit-tests` | the unit tests (part of `make ci`, about 20 s): the request executor's late lane replies, and the band registers of `jte_lane` alone, built with `BANDS` = 1, 2 and 3 |
| `make bench-probes` | the bench built on the RTL with its probes inside the design (lane read reset on a core edge, capture status in every cycle), runs `resets`, `capture` and `bond_restart` (part of `make ci`, about a minute and a half) |
| `make -k checks` | the project's own checks: Gray-bus spread and delay, clock insertion and skew, flat timing, utilization, the four-state and scan-shift simulations |
| `make gray-report LANE_RUN=30 TOP_RUN=20 FLOW_COMMIT=2198ce5` | reruns the Gray check and writes runs/gray_report.rst, naming the runs and commit that built the databases |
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

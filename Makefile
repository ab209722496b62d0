# Stevia-JTE build

LEVEL ?= jte_lane
THREADS ?= 4
export LEVEL THREADS

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth ci signoff clean-level FORCE

BUILD := build/$(LEVEL)

all: synth

# RTL in tool order, packages first in each folder
rtl_in = $(sort $(wildcard $(1)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/*.sv)))
RTL_jte_lane := $(call rtl_in,rtl/common) $(call rtl_in,rtl/lane)
RTL_jte_top := $(RTL_jte_lane) $(call rtl_in,rtl/top)
RTL_FILES := $(RTL_$(LEVEL))
export RTL_FILES

# Content stamps
# A stage's NAME.hash holds the hash of its prerequisites' names and contents and of the text
# given to this macro (settings, tool versions). The file is rewritten only when that hash changes,
# so a stage reruns when its inputs change and never for a new date alone.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } | sha256sum | cut -d' ' -f1 > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@:.hash=): inputs changed"; fi
endef

FORCE:

# Synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v.hash: $(RTL_FILES) flow/synth.tcl FORCE
	$(call stamp,$(LEVEL) $(PDK_ROOT) $(shell yosys -V))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.v.hash
	@mkdir -p $(BUILD)/logs
	@echo "synth: $(LEVEL) from $(words $(RTL_FILES)) RTL files"
	BUILD_DIR=$(BUILD) yosys -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl

# Floorplan, scan, power grid and placement
include flow/pnr.mk
include flow/checks.mk
include flow/handoff.mk
include flow/power.mk

# Continuous integration
# Mutants join the bench checks from the first landing whose testbench passes,
# and line and branch coverage from the RTL's freeze.
CI_MUTANTS ?= 1
CI_OUT := build/ci
comma := ,
CI_FUNCTION := lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

# Each part runs under make -k, so one failure still lets the others report.
.PHONY: ci-function ci-lane ci-top ci-cases cases unit-tests
ci: ci-cases unit-tests bench-probes ci-function ci-lane ci-top
	@echo "ci: passed"

ci-function:
	@echo "ci: function checks of the top ($(CI_FUNCTION))"
	signoff run signoff/jte_top.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_OUT)/top_function

ci-lane:
	@echo "ci: lane partition through global placement"
	$(MAKE) gplace check-place check-floorplan LEVEL=jte_lane
	signoff run signoff/jte_lane.toml --early build/jte_lane/5_gplace.odb -j $(THREADS) --out $(CI_OUT)/lane_early

# The placed lane's views let the top's early run judge the paths into the partitions.
ci-top:
	@echo "ci: top synthesis and constraints"
	$(MAKE) abstract LEVEL=jte_lane VIEW_STAGE=6_place
	$(MAKE) synth LEVEL=jte_top
	signoff run signoff/jte_top.toml --early build/jte_top/1_synth.v -j $(THREADS) --out $(CI_OUT)/top_early

# Sign-off of both levels from a clean build, then the project's own checks
# The lane's sign-off runs beside the top's layout, and the own checks beside
# the top's sign-off, since neither reads the other's output. The top's
# sign-off waits for the lane's, because its LVS reads the lane's verdict.
# Each sign-off writes its lines to build/signoff/LEVEL.log, printed when it
# ends. A failing verdict does not stop the later levels and checks, but the
# target fails. SIGNOFF_FLAGS passes more options to signoff run, such as
# --record; SIGNOFF_JOBS is its job count while a layout or the checks run
# beside it.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6
signoff:
	@status=0; mkdir -p build/signoff; \
	$(MAKE) final LEVEL=jte_lane || exit 1; \
	signoff run signoff/jte_lane.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/jte_lane \
	    > build/signoff/jte_lane.log 2>&1 & lane=$$!; \
	$(MAKE) final LEVEL=jte_top || { wait $$lane; cat build/signoff/jte_lane.log; exit 1; }; \
	wait $$lane || status=1; cat build/signoff/jte_lane.log; \
	signoff run signoff/jte_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/jte_top \
	    > build/signoff/jte_top.log 2>&1 & top=$$!; \
	$(MAKE) -k checks || status=1; \
	wait $$top || status=1; cat build/signoff/jte_top.log; \
	exit $$status

clean-level:
	rm -rf $(BUILD)

# Testbench cases from the reference model
cases:
	python3 model/make_cases.py

# Request executor alone, with model lanes that can answer after its timeout
# REGISTER_BUS_RTL can name another copy of the executor, such as an older one.
UNIT_DIR ?= build/unit
REGISTER_BUS_RTL ?= rtl/top/jte_register_bus.sv

# Lane band registers at the lane's own ports, one build for each band count
# Icarus cannot read the lane RTL, so Verilator builds it with the C++ optimiser off, as for
# bench-probes. LANE_MEASURE_RTL can name another copy of the measurement unit, such as a
# mutated one.
LANE_BANDS ?= 1 2 3
LANE_MEASURE_RTL ?= rtl/lane/jte_lane_measure.sv
LANE_BANDS_RTL = $(patsubst rtl/lane/jte_lane_measure.sv,$(LANE_MEASURE_RTL),$(RTL_jte_lane))
unit-tests:
	@mkdir -p $(UNIT_DIR)
	@echo "unit-tests: register bus from $(REGISTER_BUS_RTL)"
	$(IVERILOG) -o $(UNIT_DIR)/register_bus.vvp -s register_bus_tb tests/register_bus/register_bus_tb.sv \
	    rtl/common/jte_sync.sv $(REGISTER_BUS_RTL)
	vvp -n $(UNIT_DIR)/register_bus.vvp | tee $(UNIT_DIR)/register_bus.log
	@grep -q '^register_bus: PASS$$' $(UNIT_DIR)/register_bus.log
	@status=0; for bands in $(LANE_BANDS); do \
	    echo "unit-tests: lane band registers, BANDS = $$bands, measurement unit from $(LANE_MEASURE_RTL)"; \
	    mkdir -p $(UNIT_DIR)/lane_bands_$$bands; \
	    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	        -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	        --Mdir $(UNIT_DIR)/lane_bands_$$bands --top-module lane_bands_tb -o lane_bands -GBANDS=$$bands \
	        -DFUNCTIONAL $(SRAM_MODELS) tests/scan/sg13g2_slgcp_1.v $(LANE_BANDS_RTL) tests/lane_bands/lane_bands_tb.sv \
	        > $(UNIT_DIR)/lane_bands_$$bands/build.log 2>&1; then \
	        tail -n 20 $(UNIT_DIR)/lane_bands_$$bands/build.log; \
	        echo "unit-tests: lane_bands build failed for BANDS = $$bands"; status=1; continue; \
	    fi; \
	    $(UNIT_DIR)/lane_bands_$$bands/lane_bands > $(UNIT_DIR)/lane_bands_$$bands.log 2>&1 || true; \
	    grep '^lane_bands: ' $(UNIT_DIR)/lane_bands_$$bands.log || true; \
	    grep -qx 'lane_bands: PASS' $(UNIT_DIR)/lane_bands_$$bands.log || status=1; \
	done; exit $$status

# Check the model against itself and the committed cases against the model
ci-cases:
	@echo "ci: reference model and testbench cases"
	python3 model/selftest.py
	python3 model/make_cases.py --out $(CI_OUT)/cases
	diff -r --exclude=.gitkeep tests/cases $(CI_OUT)/cases

# Equivalence of mutant survivors, outside CI
# Each mutation is proved against the original module, and a mutation that changes the outputs
# must fail the same proof. The rb_wdata proofs are one of the register front end and one of
# each unit that reads the bus data.
EQUIVALENCE_PROOFS := tie_process_trim tie_process_error rx_rptr_gray rx_sync_rptr rx_dsk_framed \
	regs_rb_wdata rx_regs_rb_wdata measure_rb_wdata stim_rb_wdata
EQUIVALENCE_BAD := tie_process_trim tie_process_error rx_rptr_gray rx_sync_rptr rx_dsk_framed \
	regs_rb_wdata rx_regs_rb_wdata measure_rb_wdata stim_rb_wdata
.PHONY: equivalence
equivalence:
	@status=0; \
	for proof in $(EQUIVALENCE_PROOFS); do \
		python3 tests/equivalence/prove.py $$proof || status=1; \
	done; \
	for proof in $(EQUIVALENCE_BAD); do \
		python3 tests/equivalence/prove.py $$proof --patch tests/equivalence/$${proof}_bad.patch --expect fail || status=1; \
	done; \
	exit $$status

# Capture past 65,536 sample periods, outside CI
# The build takes about 13 minutes on one thread and the run about a minute. Verilator prints its
# own report after the verdict, so the log is searched rather than its last line.
LONG_BENCH := build/long_bench
.PHONY: capture-wrap
capture-wrap:
	@mkdir -p $(LONG_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		--Mdir $(LONG_BENCH) --top-module jte_tb -o bench -DFUNCTIONAL -Itb $(SRAM_MODELS) tests/scan/sg13g2_slgcp_1.v \
		$(RTL_jte_top) tb/jte_tb.sv \
		> $(LONG_BENCH)/build.log 2>&1
	$(LONG_BENCH)/bench +test=capture_wrap +period_ns=7.272 | tee $(LONG_BENCH)/capture_wrap.log
	@grep -qx "BENCH PASS" $(LONG_BENCH)/capture_wrap.log && ! grep -q "BENCH FAIL" $(LONG_BENCH)/capture_wrap.log

# Testbench with its probes inside the RTL
# The probes name RTL signals, which no netlist has and which sign-off's bench must not
# reach, so only this build defines JTE_RTL_PROBES. The optimiser is off for the C++, since
# the bench's long run processes take many minutes to compile otherwise and every run here
# lasts a few seconds. PROBE_RTL can point at another copy of the RTL tree.
PROBE_BENCH ?= build/probe_bench
PROBE_RTL ?= .
PROBE_RUNS := resets capture bond_restart
.PHONY: bench-probes
bench-probes:
	@mkdir -p $(PROBE_BENCH)
	@echo "bench-probes: building the bench on $(PROBE_RTL)/rtl with its RTL probes"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-j $(THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
		--Mdir $(PROBE_BENCH) --top-module jte_tb -o bench -DFUNCTIONAL -DJTE_RTL_PROBES -Itb \
		$(SRAM_MODELS) tests/scan/sg13g2_slgcp_1.v $(addprefix $(PROBE_RTL)/,$(RTL_jte_top)) tb/jte_tb.sv \
		> $(PROBE_BENCH)/build.log 2>&1
	@status=0; for run in $(PROBE_RUNS); do \
	    $(PROBE_BENCH)/bench +test=$$run +period_ns=7.272 > $(PROBE_BENCH)/$$run.log 2>&1 || true; \
	    grep -h "checked against" $(PROBE_BENCH)/$$run.log; \
	    if grep -qx "BENCH PASS" $(PROBE_BENCH)/$$run.log && ! grep -q "BENCH FAIL" $(PROBE_BENCH)/$$run.log; then \
	        echo "bench-probes: $$run passed"; \
	    else \
	        grep -h "^error:" $(PROBE_BENCH)/$$run.log | head -n 5; \
	        echo "bench-probes: $$run failed, see $(PROBE_BENCH)/$$run.log"; status=1; \
	    fi; \
	done; exit $$status
